# Power grid of the strip: M8 and M9 mesh, M7 down to the lanes' M6 pins, M1 rails in the bands and ends

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top straps and rails
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.88 -pitch 12.96 -offset 3.24
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# Default via arrays break the deck's spacing on V8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: the top's M7 straps land on each lane's M6 supply pins. Default V6 arrays
# stand 34 nm apart where the deck wants 45.
define_pdn_grid -name lane -macro -cells pme_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
