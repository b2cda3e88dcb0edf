# Lane pin placement
#
# North edge, west to east: control and segment fields over the scheduler,
# then the payload over the top of the pipeline channel with the clock in its
# centre. South edge: events and read-back across the foot of the pipeline
# channel, scan at its ends. Pins are on M5 tracks, in the order below, and
# the order is written out for the top.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

set layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_size {0.024 0.192}

set bank_width [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $dbu}]
set pipeline_left [expr {$core_left + 2 * $bank_width + $::env(LANE_BANK_GAP)}]
set pipeline_right [expr {$core_right - 2 * $bank_width - $::env(LANE_BANK_GAP)}]
set pipeline_centre [expr {($pipeline_left + $pipeline_right) / 2}]

# Bits of a bus, lowest first
proc lane_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set pin_order {}

# Place a list of pins from x, at a pitch in tracks
proc lane_pins {edge start pitch_tracks names} {
    upvar pin_order pin_order
    upvar layer layer track_offset track_offset track_pitch track_pitch pin_size pin_size die_top die_top
    set half_length [expr {[lindex $pin_size 1] / 2}]
    set y [expr {$edge eq "north" ? $die_top - $half_length : $half_length}]
    set x [expr {round(($start - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            utl::error FLW 950 "pins: port $name not found"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
        lappend pin_order [list $name $edge $layer [format %.3f $x]]
        set x [expr {$x + $pitch_tracks * $track_pitch}]
    }
    return $x
}

# North: control and segment fields
set control [list rst_n enable {*}[lane_bits lane_id 3] credit ready idle bus_valid {*}[lane_bits bus_kind 2] \
    {*}[lane_bits bus_lane 3] {*}[lane_bits bus_slot 9] {*}[lane_bits bus_offset 18] bus_last bus_eof \
    {*}[lane_bits bus_bytes 4]]
set pitch 8
set payload_start [expr {$pipeline_centre - (64 + 1) * $pitch * $track_pitch}]
lane_pins north [expr {$payload_start - ([llength $control] + 2) * $pitch * $track_pitch}] $pitch $control

# North: payload, low half west of the clock, high half east
set payload [concat [lrange [lane_bits bus_data 128] 0 63] clk [lrange [lane_bits bus_data 128] 64 127]]
lane_pins north $payload_start $pitch $payload

# South: events and read-back under the pipeline, scan at the ends
set south [list scan_en scan_in\[0\] scan_out\[0\] evt_valid evt_ready {*}[lane_bits evt_slot 9] \
    {*}[lane_bits evt_offset 22] {*}[lane_bits evt_node 10] rd_valid {*}[lane_bits rd_data 32] \
    scan_in\[1\] scan_out\[1\]]
set pitch 7
set south_start [expr {$pipeline_centre - ([llength $south] - 1) * $pitch * $track_pitch / 2}]
lane_pins south $south_start $pitch $south

# Every port placed, and the order written out for the top
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$signal_ports != [llength $pin_order]} {
    utl::error FLW 951 "pins: [llength $pin_order] of $signal_ports ports placed"
}

set order_file [open $::env(RESULTS_DIR)/pme_lane.pins w]
puts $order_file "# port edge layer x_um"
foreach entry $pin_order {
    puts $order_file [join $entry " "]
}
close $order_file
utl::info FLW 952 "pins: [llength $pin_order] ports placed on $layer"
