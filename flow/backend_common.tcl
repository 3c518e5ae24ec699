# Measurements shared by the stages after placement

# Lead of the macro clock pins on the registers' mean arrival at a corner,
# in ps: {smallest largest mean}
proc macro_clock_lead {corner} {
  set mean [mean_clock_arrival clk $corner]
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrival clk $corner]} {
        utl::error FLW 62 "[get_full_name $pin] has no clk arrival at $corner"
      }
      lappend leads [expr {$mean - [sta::time_sta_ui [dict get $arrival clk $corner]]}]
    }
  }
  set sum [tcl::mathop::+ {*}$leads]
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [expr {$sum / [llength $leads]}]]
}

# Setup at SS and hold at both corners, to a report and the log
proc report_stage_timing {stage} {
  set lines {}
  foreach {label corner side} {"setup SS" slow max "hold FF" fast min "hold SS" slow min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    lappend lines [format "%-9s WNS %8.1f ps  TNS %10.1f ps" $label $worst $total]
  }
  lappend lines [format "max slew violations %d, max capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set file [open $::reports/${stage}_timing.txt w]
  puts $file [join $lines \n]
  close $file
  foreach line $lines {
    utl::info FLW 63 "$stage $line"
  }
}

# Hold slack of every endpoint over both corners, in 2 ps bins
proc report_hold_histogram {file_name} {
  set bins {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e29} {
      continue
    }
    set bin [expr {int(floor($slack / 2.0))}]
    if {$bin > 15} {
      set bin 15
    } elseif {$bin < -5} {
      set bin -5
    }
    dict incr bins $bin
  }
  set file [open $file_name w]
  puts $file "hold slack (ps)   endpoints"
  foreach bin [lsort -integer [dict keys $bins]] {
    set label [format "%4d to %4d" [expr {2 * $bin}] [expr {2 * $bin + 2}]]
    if {$bin == -5} {
      set label [format "     below %3d" -8]
    } elseif {$bin == 15} {
      set label [format "  %3d and more" 30]
    }
    puts $file [format "%-16s %8d" $label [dict get $bins $bin]]
  }
  close $file
}

# Area of the standard cells, and of the instances named
proc cell_area {{names {}}} {
  set block [ord::get_db_block]
  set area 0
  if {[llength $names]} {
    set insts {}
    foreach name $names {
      lappend insts [$block findInst $name]
    }
  } else {
    set insts [$block getInsts]
  }
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Hold buffers, which the resizer names hold<N>, against the cell area
proc report_hold_buffers {stage} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set area [cell_area $names]
  set share [expr {100 * $area / [cell_area]}]
  set file [open $::reports/${stage}_hold_buffers.txt w]
  puts $file [format "%d hold buffers, %.1f um2, %.2f%% of standard-cell area" [llength $names] $area $share]
  puts $file [join [lsort -dictionary $names] \n]
  close $file
  utl::info FLW 65 [format "%s %d hold buffers, %.2f%% of standard-cell area" $stage [llength $names] $share]
}
