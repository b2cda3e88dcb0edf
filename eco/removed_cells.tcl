# Cells of the base top that the ECO leaves without a load (openroad)
#
# Run as: ECO_BASE_ODB=FILE ECO_REMOVED=FILE openroad -exit -no_splash eco/removed_cells.tcl

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The patch deletes the east stage and its reset copy outright.
set removed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_event_east.* $name] || [string match u_evt_port_reset/* $name]} {
    dict set removed $name 1
  }
}

# Logic whose every load is removed or is an event pin goes too, repeaters and
# port buffers included. Registers elsewhere stay even when they lose a load.
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $removed $name] || [$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      incr outputs
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal] && ![dict exists $removed [[$load getInst] getName]]} {
          set live 1
        }
      }
      foreach bterm [$net getBTerms] {
        if {![string match evt_* [$bterm getName]]} {
          set live 1
        }
      }
    }
    if {$outputs > 0 && !$live} {
      dict set removed $name 1
      set grown 1
    }
  }
}

# Clock buffers left without sinks, walked up from each removed register's leaf
# while a buffer drives nothing else; a leaf keeping only a clkload cell counts
# as sinkless.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc live_sinks {net} {
  global removed
  set count 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![dict exists $removed $name] && ![string match clkload* $name]} {
      incr count
    }
  }
  return $count
}

set sinkless {}
set leaves {}
foreach name [dict keys $removed] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} {
    set leaf [driver_of [input_net $inst]]
    if {$leaf ne "NULL" && [lsearch -exact $leaves [$leaf getName]] < 0} {
      lappend leaves [$leaf getName]
    }
  }
}
foreach leaf $leaves {
  set buffer [$block findInst $leaf]
  while {$buffer ne "NULL"} {
    set out NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {[live_sinks $out] > 0 || [lsearch -exact $sinkless [$buffer getName]] >= 0} {
      break
    }
    lappend sinkless [$buffer getName]
    foreach iterm [$out getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match clkload* $name]} {
        lappend sinkless $name
        dict set removed $name 1
      }
    }
    dict set removed [$buffer getName] 1
    set buffer [driver_of [input_net $buffer]]
  }
  if {$buffer ne "NULL" && [lsearch -exact $leaves [$buffer getName]] < 0} {
    lappend leaves [$buffer getName]
  }
}
set changed_buffers {}
foreach leaf $leaves {
  if {[lsearch -exact $sinkless $leaf] < 0} {
    lappend changed_buffers $leaf
  }
}

# Report: one removed cell a line, then the clock buffers
set out [open $::env(ECO_REMOVED) w]
foreach name [lsort -dictionary [dict keys $removed]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $out
puts "removed cells: [dict size $removed]"
puts "sinkless clock buffers: $sinkless"
puts "clock buffers that lose some sinks: $changed_buffers"
