# Hold buffers of a database (HOLD_DB) by what their chain ends on: macro
# input, flop data or scan input, clock gate, output port
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Follow a hold buffer's output through further hold buffers to the sinks
proc sinks_of {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[hold_buffer [$load getInst]]} {
          lappend queue [$load getInst]
        } else {
          lappend found $load
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend found port
      }
    }
  }
  return $found
}

set counts {}
set first_buffers 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set kind other
  foreach sink [sinks_of $inst] {
    if {$sink eq "port"} {
      set kind port
      break
    }
    set master [[$sink getInst] getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* [$master getName]]} {
      set kind clock_gate
    } elseif {[$master isSequential]} {
      set kind [expr {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "SI" ? "scan_input" : "flop_data"}]
    } else {
      set kind logic
    }
    break
  }
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts [format "HOLD %-12s %6d" $kind $count]
}
