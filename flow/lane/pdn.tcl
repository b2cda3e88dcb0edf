# Lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M6 straps are the lane's supply pins, where the top's M7 lands.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs start LANE_M5_OFFSET um in, 0.156 by default. At 0.300 the
# VDD strap at x = 71.7 um ended 14 nm inside the halo of the SRAMs west of
# x = 73.8 um and the macro grid took it away, so the rows from 66.4 to
# 71.8 um were fed from one side along M2 and the lane's worst drop was at
# their far end (0.975% of VDD at sign-off). At 0.156, three M5 tracks
# (144 nm) west, the strap stays (runs/lane-grid-3.rst). One track west was
# not enough, since pdngen keeps the strap's spacing (72 nm) clear of the
# halo as well. Making the macro grid's halo 1.9 um kept that strap but lost
# the channel strap that pdngen adds on M6 between bank B1 and the lower
# segment-buffer half (VSS 0.66% at placement there, against 0.22%).
set m5_offset 0.156
if {[info exists ::env(LANE_M5_OFFSET)]} {
    set m5_offset $::env(LANE_M5_OFFSET)
}
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Macros
# An SRAM's M4 supply rails are thin (0.096 um) and draw 4 to 8 mA, so they are
# tapped by M5 straps of their own every 1.536 um, joined to the M6 straps above.
define_pdn_grid -name lane_macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid lane_macros -layer M5 -width $::env(LANE_MACRO_STRAP_WIDTH) -spacing $::env(LANE_MACRO_STRAP_SPACING) \
    -pitch $::env(LANE_MACRO_STRAP_PITCH) -offset 0.384
add_pdn_connect -grid lane_macros -layers {M4 M5}
add_pdn_connect -grid lane_macros -layers {M5 M6}
