# Production ECO of cic on the routed base: hold and slew repair under the production constraints
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] prod_common.tcl]
set base_db [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/cic/8_final.odb"}]
set base_spef [expr {[info exists ::env(BASE_SPEF)] ? $::env(BASE_SPEF) : "[file rootname $base_db].spef"}]
# A later attempt (ROUTE_ATTEMPT above 0) routes the repaired database that
# the attempt before wrote, after the router had stopped on a pin without an
# access point (DRT-1231).
set attempt [expr {[info exists ::env(ROUTE_ATTEMPT)] ? $::env(ROUTE_ATTEMPT) : 0}]
set log [expr {[info exists ::env(ROUTE_LOG)] ? $::env(ROUTE_LOG) : ""}]
set repaired_db $build/8_eco_repaired.odb

read_db [expr {$attempt ? $repaired_db : $base_db}]
set block [ord::get_db_block]
set_flow_parasitics
set_flow_dont_use
set_flow_routing

# Timing and slew at both corners, with the output budgets apart
proc report_eco_timing {stage} {
  set lines {}
  foreach scene {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $check $scene $worst $total]
    }
    set paths [find_timing_paths -path_delay max -corner $scene -to [all_outputs] -group_path_count 1]
    if {[llength $paths]} {
      lappend lines [format "%-11s outputs WNS %8.1f ps" "setup $scene" [get_property [lindex $paths 0] slack]]
    }
    lassign [slew_violation_counts $scene {90 120}] counts worst
    lappend lines [format "slew  %-5s %d pins over 90 ps, %d over 120 ps, worst %.1f ps" \
      $scene [dict get $counts 90] [dict get $counts 120] $worst]
  }
  set file [open $::reports/${stage}_timing.txt w]
  puts $file [join $lines \n]
  close $file
  foreach line $lines {
    utl::info FLW 120 "$stage $line"
  }
}

if {!$attempt} {
  remove_fillers

  # Parasitics that the final stage extracted from the base
  # With extraction in this session ahead of routing, the router found
  # zero-length segments and broken connectivity on kept nets and crashed.
  foreach corner {slow fast} {
    read_spef -corner $corner $base_spef
  }
  set ::clock_tree_built 1
  read_flow_constraints
  report_eco_timing eco_before
  report_hold_buffers eco_before
  set masters [instance_masters]
  set places [instance_places]
  set pins_before [net_pin_places]
  lassign [worst_clock_pin_slew] base_clock_slew base_clock_pin
  set file [open $reports/eco_before_clock_slew.txt w]
  puts $file [format "%.1f %s" $base_clock_slew $base_clock_pin]
  close $file

  # The clock tree, the macros and the flops keep their masters and places
  # Flop masters are barred from the resizer, and any other kept cell that
  # it resizes takes its base master back. Being unchanged, they all stay
  # locked through legalization. Only the clock nets are untouchable: an
  # untouchable cell would also refuse a buffer ahead of its data pins.
  set_dont_use [get_lib_cells {*/DFF* */DHL* */DLL*}]
  set kept [eco_kept_cells]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      lappend clock_nets $net
    }
  }
  utl::info FLW 121 "[llength $kept] clock-tree cells, macros and flops kept, [llength $clock_nets] clock nets untouchable"

  # Threshold swaps in place, then slew, setup should the buffers cost any,
  # and hold, in rounds
  # Buffers are neither removed nor cloned, so every base cell stays. A
  # resized base cell keeps its place, and where its new master does not
  # fit there it takes one that does and stays out of the next round, whose
  # buffers then serve.
  # Nets within the select margin of the limit are taken, and repair aims
  # at the repair margin. A mending pass (flow/prod.mk) takes only the nets
  # that its routed input leaves over the routed target, and repairs them
  # with a wider margin.
  set select_margin [expr {[info exists ::env(PROD_SELECT_MARGIN)] ? $::env(PROD_SELECT_MARGIN) : $::env(ECO_SLEW_SELECT_MARGIN)}]
  set repair_margin [expr {[info exists ::env(PROD_REPAIR_SLEW_MARGIN)] ? $::env(PROD_REPAIR_SLEW_MARGIN) : $::env(ECO_SLEW_MARGIN)}]
  set families [in_place_masters]
  set swapped [swap_slew_drivers slow $select_margin $kept $families]
  utl::info FLW 133 "$swapped drivers of nets over the slew target took the fastest threshold in place"
  report_eco_timing eco_swapped

  # Slew repair takes only the nets over the target on extracted parasitics
  # and the nets that it makes, and the others are untouchable while it
  # runs. The resizer estimates every net from its placement, which read
  # 643 slew misses where extraction had 198 pins, and buffered nets that
  # met the limit. Its source for changed nets alone (detailed_routing)
  # needs global routes of every net, and those of a routed database are
  # incomplete (RSZ-0074). A pass after the first scales the wire estimate
  # by PROD_WIRE_SCALE, since the nets still over the target there are
  # routed several times longer than their pins' spread.
  # Nets to ports stay as well. The output ports stand 0.192 um apart on
  # the south edge, and a port net routed again there went the long way
  # round (cim_data[112] from 21 to 95 um, 166 ps).
  set repairable [slew_violating_nets slow $select_margin]
  set guarded {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
        && (![dict exists $repairable [$net getName]] || [llength [$net getBTerms]])} {
      lappend guarded $net
    }
  }
  utl::info FLW 134 "[dict size $repairable] nets over the slew limit less $select_margin%, [llength $guarded] untouchable in slew repair at a margin of $repair_margin%"
  est::set_parasitics_src placement
  set scale $::env(PROD_WIRE_SCALE)
  set held {}
  for {set round 1} {$round <= $::env(PROD_REPAIR_ROUNDS)} {incr round} {
    foreach net $guarded {
      $net setDoNotTouch 1
    }
    if {$scale != 1} {
      set_wire_rc -signal -resistance [expr {$scale * 3.5e-2}] -capacitance [expr {$scale * 2.0e-1}]
    }
    repair_design -slew_margin $repair_margin -cap_margin $::env(CAP_MARGIN)
    if {$scale != 1} {
      set_flow_parasitics
    }
    foreach net $guarded {
      $net setDoNotTouch 0
    }
    repair_timing -setup -setup_margin 0 -max_passes $::env(SETUP_PASSES) \
      -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin $::env(PROD_HOLD_MARGIN_PS) -skip_buffer_removal -skip_gate_cloning
    set restored 0
    foreach inst $kept {
      set base [dict get $masters [$inst getName]]
      if {[[$inst getMaster] getName] ne $base} {
        $inst swapMaster [[ord::get_db] findMaster $base]
        incr restored
      }
    }
    if {$restored} {
      utl::warn FLW 126 "round $round: $restored clock-tree cells or flops resized by the repair took their base masters back"
    }
    set missed [fit_resized_cells $masters $families]
    utl::info FLW 128 "round $round: [llength $missed] resized base cells took a master that fits in place"
    foreach row $missed {
      lassign $row inst wanted chosen
      utl::info FLW 129 "round $round: [$inst getName] $wanted does not fit, $chosen"
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {![llength $missed]} {
      break
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  report_eco_timing eco_repaired

  # Touched instances against the base
  set touched {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend touched [list $name - $master added]
    } elseif {[dict get $masters $name] ne $master} {
      lappend touched [list $name [dict get $masters $name] $master]
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set share [expr {100.0 * [llength $touched] / [dict size $masters]}]
  set file [open $reports/eco_touched.txt w]
  puts $file [format "%d instances touched of %d in the base (%.2f%%): %d added, %d resized, %d removed" \
    [llength $touched] [dict size $masters] $share [expr {[llength $touched] - $resized}] $resized $removed]
  foreach row [lsort -index 0 -dictionary $touched] {
    lassign $row name old new added
    puts $file [format "%s %s %s" $name [expr {$added eq "added" ? "-" : $old}] \
      [expr {$added eq "added" ? "added" : $new}]]
  }
  close $file
  utl::info FLW 122 [format "%d instances touched (%.2f%% of the base), %d resized, %d removed" \
    [llength $touched] $share $resized $removed]

  # Only the added cells move, and only the nets whose pins changed or moved,
  # or whose base cells took another footprint, lose their wires
  legalize_added_cells $places
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
  set changed [clear_eco_wires $pins_before $masters]
  utl::info FLW 123 "[llength $changed] nets to route again"

  # Global routes of the cleared nets alone, against the wires of the rest
  # Routed incrementally against the base's guides, which claim whole gcells
  # on several layers, 278 of 972 nets took guides over twice their spread
  # along the south edge's output ports and in the message queue (cim_data
  # ports from 17 to 97 um). A global route in this session counts the
  # wires that stay instead: 50 such nets, with the ECO's lower adjustments.
  foreach {layer adjustment} $::env(PROD_GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -resistance_aware -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
  report_guide_detours $reports/eco_guides.txt $changed
  write_db $repaired_db
}

detailed_route_or_clear $reports/eco_route_drc.rpt $build/logs/eco_route_maze.log $log $repaired_db
check_routed_design $reports/eco_route_drc.rpt $reports/eco_route_antennas.txt

# Fill, supplies and views, as in the final stage
# The views are written before extraction, which reorders the wires in the
# session: a database written after it lost 13 wires in its DEF and GDS
# (run P, sign-off lvs). The slew re-read after the ECO's own route
# (flow/prod_slew.tcl) therefore runs in a session of its own.
write_final_views $build

# Extracted timing
extract_flow_parasitics $build/8_final.spef
set ::clock_tree_built 1
read_flow_constraints
report_eco_timing eco_after
report_hold_buffers eco_after
report_hold_histogram $reports/eco_after_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_after_electrical.txt

# Clock pins against the base
# The clock wires stay, but new wires beside them add coupling: the clock
# net of u_desc_pipe.g_stage[6] took 2.4 fF more from detoured ECO nets,
# and its far register 2.2 ps more slew.
set file [open $reports/eco_before_clock_slew.txt]
lassign [gets $file] base_clock_slew base_clock_pin
close $file
lassign [worst_clock_pin_slew] clock_slew clock_pin
set file [open $reports/eco_after_clock_slew.txt w]
puts $file [format "base %.1f ps at %s\nECO  %.1f ps at %s" $base_clock_slew $base_clock_pin $clock_slew $clock_pin]
close $file
if {$clock_slew > $base_clock_slew} {
  utl::warn FLW 135 [format "clock pin slew %.1f ps at %s, over the base's %.1f ps" $clock_slew $clock_pin $base_clock_slew]
}
