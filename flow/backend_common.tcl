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

# Detailed routing of a database with routed and unrouted nets
# Should the router stop on a pin without an access point (DRT-1231), the
# wires of the nets on the pins that it names are cleared, the database is
# written to retry_db, and the stage stops with FLW-0093, so that the next
# attempt routes it in a new session.
proc detailed_route_or_clear {drc_report maze_log log retry_db} {
  set block [ord::get_db_block]
  if {![catch {
    detailed_route \
      -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -output_drc $drc_report \
      -output_maze $maze_log \
      -verbose 1
  } message]} {
    return
  }

  # The error's text stands only in the log
  set text ""
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*ERROR DRT-1231*" $line]} {
      append text $line "\n"
    }
  }
  close $channel
  if {![string match *DRT-1231* $message] || $text eq ""} {
    utl::error FLW 91 "detailed routing failed: $message"
  }

  # The message names the pin as instance/terminal, with the instance's
  # escapes as the database holds them
  set cleared 0
  foreach word [regexp -all -inline {\S+} $text] {
    set slash [string last / $word]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {!$cleared} {
    utl::error FLW 92 "DRT-1231 names no routed net to clear: $text"
  }
  write_db $retry_db
  utl::error FLW 93 "DRT-1231: wires of $cleared nets cleared in [file tail $retry_db], route again"
}

# Markers, antennas and open nets after detailed routing
# Markers left here are for sign-off's routing check to judge, so the run
# goes on to the final views and the whole sign-off.
proc check_routed_design {drc_report antenna_report} {
  set markers 0
  set channel [open $drc_report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
  utl::info FLW 81 "$markers routing violations"
  check_antennas -report_file $antenna_report
  if {![design_is_routed]} {
    utl::error FLW 82 "the design has unrouted nets"
  }
  if {$markers} {
    utl::warn FLW 84 "$markers routing violations left, see $drc_report"
  }
}
