First synthesis and the lane count
==================================

The first synthesis of each level at full size, with ``LANES`` = 8, gives
the cell counts below.  The lane is counted from its ORFS synthesis at the
slow corner (runs ``lane-place-1``), the top from its synthesis with the lane
as a black box (runs ``top-place-standin``, the real RTL, and ``top-place``).
Placed counts are standard cells without taps and end caps.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesis
     - placed
   * - ``pme_lane``, each
     - 24,000
     - 21,847 (4,490 flops, 64 clock gates, 7 SRAMs)
     - 21,375 (1,625 taps and end caps besides)
   * - ``pme_top``, own cells
     - 16,000
     - 13,383
     - 16,206 (placement run 2, with port and wire buffers)
   * - block, ``LANES`` = 8
     - 208,000
     - 8 x 21,847 + 13,383 = 188,159
     - 8 x 21,375 + 16,206 = 187,206, about 201,000 with taps

The rule of the plan keeps eight lanes unless six would come nearer 208,000
placed cells, which needs a lane over about 27,000 cells.  A lane of 21,375
placed cells gives 187,206 with eight lanes and 144,456 with six, so
``LANES`` stays 8.  The corrected planned size is about 187,000 placed
standard cells, or about 201,000 with taps and end caps, 3% under the
statement of work's figure.  Nothing was added or cut to reach a size.
