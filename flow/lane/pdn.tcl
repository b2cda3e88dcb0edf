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
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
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
