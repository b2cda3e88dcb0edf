# Pin sides of the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set centre [expr {$die_width / 2.0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Ingress, its ready, and the core clock and reset: north, at the centre
set ingress [port_names {seg_* clk rst_n}]
set_io_pin_constraint -pin_names $ingress \
  -region [format "top:%.2f-%.2f" [expr {$centre - 60}] [expr {$centre + 60}]]

# Events: east short edge
set_io_pin_constraint -pin_names [port_names {evt_*}] -region right:*

# APB with its clock and reset: west short edge
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] -region left:*

# Scan: south, clear of the central 300 um that the ECO's event pins take. Each lane's
# chains sit on its own side of the centre, and the top's pclk chain goes west with the
# APB. The top's clk chain is stitched from west to east along the strip, so its input
# stands west and its output east.
set lanes [llength [get_cells -filter "ref_name == pme_lane" *]]
set chains [expr {2 * $lanes + 2}]
set core_chain [expr {2 * $lanes}]
set west {}
set east {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $core_chain} {
    lappend west "scan_in\[$chain\]"
    lappend east "scan_out\[$chain\]"
  } elseif {$chain < $lanes || $chain == $chains - 1} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_io_pin_constraint -pin_names $west \
  -region [format "bottom:%.2f-%.2f" 60.0 [expr {$centre - 190}]]

# scan_en reaches every lane within its one-period bound, so it stands next to the
# central keep-out, not at the west end.
set_io_pin_constraint -pin_names {scan_en scan_mode} \
  -region [format "bottom:%.2f-%.2f" [expr {$centre - 185}] [expr {$centre - 160}]]
set_io_pin_constraint -pin_names $east \
  -region [format "bottom:%.2f-%.2f" [expr {$centre + 160}] [expr {$die_width - 60.0}]]
