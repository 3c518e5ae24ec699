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
# wires of the signal nets on the instances within halo um of each pin that
# it names are cleared, the database is written to retry_db, and the stage
# stops with FLW-0093, so that the next attempt routes it in a new session.
# The pins named so far were SE and SI pins of unchanged flops on nets that
# had kept their wires.
proc detailed_route_or_clear {drc_report maze_log log retry_db {halo 2.0}} {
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
  if {$log eq "" || ![file readable $log]} {
    utl::error FLW 91 "detailed routing failed, and no log to read: $message"
  }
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
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($halo * $dbu)}]
  set nets {}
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
    lappend nets [$iterm getNet]
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $reach}]
    set y_min [expr {[$box yMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    set y_max [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max
          || [$other_box yMax] < $y_min || [$other_box yMin] > $y_max} {
        continue
      }
      foreach other_iterm [$other getITerms] {
        set net [$other_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
          lappend nets $net
        }
      }
    }
  }
  set cleared 0
  foreach net [lsort -unique $nets] {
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

# Masters of every instance, by name
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Pins and places of every signal net, to find the nets that an edit touches
proc net_pin_places {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Legalization of new and resized cells only
# Every other placed cell is locked for the detailed placer, so that its
# wires stay as routed, and is placed again afterwards.
proc legalize_changed_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every net whose pins changed or moved go, so that the router
# connects those nets again. Returns the names of the nets.
proc clear_changed_wires {pins_before} {
  set pins_after [net_pin_places]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $pins_after $name]} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}

# Pins over each of the slew limits given at a scene, and the worst slew
# The report lists only pins over the design's limit, so that limit is
# lowered to the smallest one given while it runs.
proc slew_violation_counts {scene limits} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $scene -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $text -> design_limit]} {
    utl::error FLW 124 "no slew limit read at $scene"
  }
  set_max_transition [tcl::mathfunc::min {*}$limits] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene -digits 1
  set text [sta::redirect_string_end]
  set_max_transition $design_limit [current_design]
  set counts {}
  foreach limit $limits {
    dict set counts $limit 0
  }
  set worst 0
  foreach line [split $text \n] {
    if {![regexp {^\S+\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> slew]} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    foreach limit $limits {
      if {$slew > $limit} {
        dict incr counts $limit
      }
    }
  }
  return [list $counts $worst]
}

# Routing layers and the global router's adjustments of the stages that route
proc set_flow_routing {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Fill, supplies and the final database, DEF and netlist in a build folder
# Plain fillers only: decap cells put in after routing can break spacing
# to the wires above them. The filler placer matches each gap's implant to
# its neighbours' (DPL-0050 with the first flavour alone), so every
# flavour's fillers are offered. The views are written ahead of extraction,
# which drops the router's patches.
proc write_final_views {folder} {
  set fillers {}
  foreach vt $::env(VT_LIST) {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  write_db $folder/8_final.odb
  write_def $folder/8_final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/8_final.v
}
