# Global route: layer settings, and repair margins for this stage only

source flow/top/fastroute.tcl

# The routed bus to the west lanes read 0.43 ns of slew at sign-off after a
# global-route repair that met the 0.32 ns limit on its estimate, so repair
# here aims 20% under the limits.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10

# The clock trunk's spacing rule, ahead of its first route
source flow/top/clock_ndr.tcl
