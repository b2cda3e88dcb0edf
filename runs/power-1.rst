Power and IR drop with the corrected SRAM power (power-1)
=========================================================

The locked limits now add 1.2 mW to each 256x128 bank and nothing to the
register files, in place of 4.0 and 1.5 mW.  Both levels' existing databases
were run again with ``signoff run ... --only power,ir`` before anything else
changed: the lane's ECO database of run lane-signoff-3 (out
``build/signoff/lane-pwr-1``) and the top's tree database of run
top-signoff-2 (out ``build/signoff/top-pwr-1``).

The top passes both::

    PASS  power        4 of 4 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 1798 s
    figures: power_mw=14.178

The lane's power step computes every instance and then stops on the
register files' entries::

    ERROR power        0 of 1 items passed, 2628 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 2628 s

The command takes only ``macro_mw`` entries above zero, and the locked
limits give 0.0.  That is a fault of the command against the limits, so
both items stand in signoff/pending with a reason that starts with
``tool:``, and ``checks/lane_ir.tcl`` stands in for the drop.  It reads the
instance table that the power step wrote before it stopped.

.. list-table::
   :header-rows: 1

   * - level
     - before (assumed SRAM power)
     - after (corrected)
   * - lane power
     - 58.4 mW, SRAMs 48.3 mW (lane-signoff-3)
     - 42.7 mW: SRAMs 27.8 mW from their views plus 4.8 mW added, logic 10.0 mW
   * - lane drop
     - 1.43% (sign-off, lane-signoff-3)
     - 1.12% (``check-lane-ir``, fails against 0.8%)
   * - top power
     - 14.18 mW of the top's own cells (top-signoff-2)
     - 14.18 mW
   * - top drop
     - 2.18%
     - 1.31% on VDD, 2.18% on VSS, at most 2.2%

The lanes enter the top's figures only through their Liberty views, so the
top's drop is the top's own share.  The register files take 5.5 mW each from
their views (two clocks), which is what the specification now states.
