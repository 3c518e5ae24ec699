# Timing ECO on the routed cic: the flavour swaps that slew, setup and hold call for
# A swap between the kit's flavours keeps the cell's size and pin shapes, so
# no cell moves and every wire stays. The swaps are plain swapMaster calls,
# with neither the resizer nor the global router in the session: after the
# resizer's swaps (which need the global router to follow them) the wires of
# the swapped cells' nets no longer reached their pins, and sign-off's LVS
# found them open. Timing stays on the parasitics extracted after routing.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
read_db $build/7_route.odb
set block [ord::get_db_block]
set_flow_parasitics
set_flow_dont_use

# Flavours from fast to slow, as the kit's cell names end
set flavours {SL L R}
proc flavour_master {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# The port budgets count from the clock's mean arrival at the moment the
# constraints are read, so the parasitics come first. Read the other way
# round, an input path's hold read 2 ps better than sign-off's (run G).
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
set ::clock_tree_built 1
read_flow_constraints
report_stage_timing 7_3_eco_before

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Power recovery: slower flavours where setup has room
# A logic cell whose output has more than ECO_RECOVER_SLACK_PS of setup
# slack at SS takes one step to a slower flavour, which cuts its internal
# power and leakage. The step slows a cell by about a fifth, so the margin
# must cover a path on which every cell takes it. The slew, setup and hold
# swaps below then take back what they need. Only nets whose slew stays
# under ECO_RECOVER_SLEW_PS are taken, since the step raises it by up to
# half and the production revision allows 90 ps: without that bound, run L's
# database went from 9 to 2,492 pins over 90 ps at SS.
set recovered 0
set recover {}
foreach cell [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAPCELL|FILLER|TIE|DECAP)} [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  if {[$inst isDoNotTouch] || [[$output getNet] isDoNotTouch]} {
    continue
  }
  set slower [flavour_master $master 1]
  if {$slower eq ""} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $pin] != 1 || [get_property $pin slack_max] < $::env(ECO_RECOVER_SLACK_PS)} {
    continue
  }
  set slew 0
  foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
    set slew [expr {max($slew, [get_property $net_pin slew_max])}]
  }
  if {$slew > $::env(ECO_RECOVER_SLEW_PS)} {
    continue
  }
  lappend recover $inst $slower
}
foreach {inst slower} $recover {
  $inst swapMaster $slower
  incr recovered
}
utl::info FLW 112 "$recovered logic cells one flavour slower for power"
report_stage_timing 7_3_eco_recovered

# Port registers near the mean clock arrival
# Sign-off holds every register at a port within 5% of the period of the
# registers' mean clock arrival at SS. The stepped-down tree left the
# descriptor and message output registers up to 52 ps early in run M, so the
# first clock buffer above a port register more than PORT_SKEW_PS from the
# mean that can still take a flavour step toward it takes one, a round at a
# time. On run M's database one step on the leaves alone left one register
# at 47.1 ps in sign-off. A register whose scan input is a scan_in port
# counts too, as in sign-off's port skew: the clean build of ca8100d left
# the head of chain 1 (u_desc_pipe.g_stage[1].data[132], fed by scan_in[1])
# 47.7 ps early in the base and 49.4 ps in the production revision, since
# only D inputs were followed.
proc port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {([$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {D SI})
              || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
            dict set registers [$inst getName] 1
          }
        } elseif {[regexp {^(BUF|INV)} $master]} {
          if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
            lappend nets [[$inst findITerm Y] getNet]
          } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            lappend nets [[$inst findITerm A] getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

set port_names [port_registers]
utl::info FLW 177 "[llength $port_names] port registers"

# Power recovery: flops one flavour slower where setup has room
# SDFHx1 in RVT takes 2% less clock-pin energy than in LVT at TT and leaks a
# tenth as much, and the flops are nearly all of the sequential group's
# 13.7 mW. At SS the step adds about 25 ps of clock-to-output and 10 ps of
# setup time, so a path between two stepped flops loses some 35 ps:
# ECO_RECOVER_FLOP_SLACK_PS at the data, scan and output pins covers that,
# read after the logic's steps. The slower clock-to-output also raises the
# hold slack of the paths that they launch. Port registers keep their
# flavour, since their budgets and hold buffers were set with it. The step
# raises the slew on the flop's output net by up to 28% (run M), and a
# flop cannot be resized in the production revision, so only flops whose
# output net stays under ECO_RECOVER_FLOP_SLEW_PS are taken: without that
# bound, 424 flop outputs on run M's database went over the production
# ECO's slew selection, against 11.
set port_set {}
foreach name $port_names {
  dict set port_set $name 1
}
set flop_recover {}
foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*"] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [dict exists $port_set [$inst getName]]} {
    continue
  }
  set slower [flavour_master $master 1]
  if {$slower eq ""} {
    continue
  }
  set room 1
  foreach name {D SI QN} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
    if {[llength $pin] != 1 || [get_property $pin slack_max] < $::env(ECO_RECOVER_FLOP_SLACK_PS)} {
      set room 0
      break
    }
  }
  if {!$room} {
    continue
  }
  set slew 0
  foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
    set slew [expr {max($slew, [get_property $net_pin slew_max])}]
  }
  if {$slew <= $::env(ECO_RECOVER_FLOP_SLEW_PS)} {
    lappend flop_recover $inst $slower
  }
}
foreach {inst slower} $flop_recover {
  $inst swapMaster $slower
}
utl::info FLW 114 "[expr {[llength $flop_recover] / 2}] flops one flavour slower for power"
report_stage_timing 7_3_eco_flops

set port_clock_pins {}
foreach name $port_names {
  lappend port_clock_pins [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
}
set limit [expr {$::env(PORT_SKEW_PS) * 1e-12}]
set port_steps 0
foreach round {1 2 3} {
  lassign [::clock_arrival::measure clk] clock arrivals means
  set mean [dict get $means slow]
  set buffers {}
  foreach pin $port_clock_pins {
    if {![dict exists $arrivals $pin clk slow] && ![dict exists $arrivals $pin slow]} {
      continue
    }
    set arrival [expr {[dict exists $arrivals $pin slow] ? [dict get $arrivals $pin slow] : [dict get $arrivals $pin clk slow]}]
    if {abs($arrival - $mean) <= $limit} {
      continue
    }
    # The first buffer up the tree that still has a step in that direction,
    # below the register's clock gate
    set step [expr {$arrival < $mean ? 1 : -1}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set inst ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      if {[flavour_master [$inst getMaster] $step] ne ""} {
        dict set buffers [$inst getName] [list $inst $step]
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {![dict size $buffers]} {
    break
  }
  dict for {name entry} $buffers {
    lassign $entry inst step
    set other [flavour_master [$inst getMaster] $step]
    if {$other ne ""} {
      $inst swapMaster $other
      incr port_steps
    }
  }
}
utl::info FLW 113 "$port_steps flavour steps on the clock buffers of port registers far from the mean arrival"

# Slew: the driver of each pin over the limit takes the fastest flavour
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $text \n] {
  if {![string match "*(VIOLATED)" $line]} {
    continue
  }
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  if {![llength $pins]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    while {[set faster [flavour_master [$inst getMaster] -1]] ne ""} {
      $inst swapMaster $faster
      incr slew_swaps
    }
  }
}
utl::info FLW 105 "$slew_swaps flavour steps on the drivers of pins over the slew limit"

# Setup, then hold
# Along each failing path, cells take a step of flavour (faster for setup,
# slower for hold) where that raises the endpoint's slack and leaves the
# other check no worse than it was, until the endpoint has its margin. The
# capturing cell may take either step, since its setup and hold times change
# with the flavour too.
proc swap_along_paths {min_max corner margin {select 0} {to {}}} {
  set other [dict get {max min min max} $min_max]
  set step [dict get {max -1 min 1} $min_max]
  set swaps 0
  set ends {}
  if {[llength $to]} {
    set ends [list -to $to]
  }
  foreach round {1 2 3} {
    set paths [find_timing_paths -path_delay $min_max -corner $corner -slack_max $select {*}$ends -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    # Paths go stale once a cell is swapped, so each is read first
    set work {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      set candidates {}
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
          if {$inst ne "NULL"} {
            lappend candidates [list $inst $step]
          }
        }
      }
      if {$min_max eq "min"} {
        set candidates [lreverse $candidates]
      }
      if {![$pin is_top_level_port]} {
        set capture [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lappend candidates [list $capture -1] [list $capture 1]
      }
      lappend work $pin $candidates
    }
    foreach {pin candidates} $work {
      foreach candidate $candidates {
        lassign $candidate inst candidate_step
        set slack [get_property $pin slack_$min_max]
        if {$slack >= $margin} {
          break
        }
        set old [$inst getMaster]
        set new [flavour_master $old $candidate_step]
        if {$new eq ""} {
          continue
        }
        set other_before [sta::worst_slack_cmd $other]
        set hold_before [dict create]
        if {$min_max eq "min"} {
          foreach scene {slow fast} {
            dict set hold_before $scene [sta::worst_slack_scene $scene min]
          }
        }
        $inst swapMaster $new
        set worse [expr {[get_property $pin slack_$min_max] <= $slack
          || [sta::worst_slack_cmd $other] < min(0, $other_before)}]
        dict for {scene before} $hold_before {
          if {[sta::worst_slack_scene $scene min] < min(0, $before)} {
            set worse 1
          }
        }
        if {$worse} {
          $inst swapMaster $old
          continue
        }
        incr swaps
      }
      if {[get_property $pin slack_$min_max] < $margin} {
        utl::warn FLW 104 "$min_max slack under $margin ps left at [get_full_name $pin]"
      }
    }
  }
  return $swaps
}
utl::info FLW 100 "[swap_along_paths max slow $::env(ECO_SETUP_MARGIN_PS)] setup swaps"
# Sign-off read the output budget at cim_data[60] 11 ps worse than the flow
# did (run F), so output paths are held to a margin of their own.
set margin $::env(ECO_OUTPUT_MARGIN_PS)
utl::info FLW 111 "[swap_along_paths max slow $margin $margin [all_outputs]] setup swaps on output paths"
# Hold paths under the margin are taken too, not only failing ones, so that
# the production revision's 10 ps of uncertainty finds fewer of them.
# Both corners: the flops' step to a slower flavour raises their hold time,
# and a capturing flop behind an SRAM read, whose one typical view gives the
# same clock-to-output at SS as at FF, then misses hold at SS first. Neither
# corner's worst hold may fall below zero for the other's swaps.
set margin $::env(ECO_HOLD_MARGIN_PS)
utl::info FLW 110 "[swap_along_paths min fast $margin $margin] hold swaps at FF"
utl::info FLW 115 "[swap_along_paths min slow $margin $margin] hold swaps at SS"

# Only flavours changed: any other change would need legalization
set swapped {}
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if {$old ne $new} {
    lappend swapped $inst
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      utl::error FLW 101 "[$inst getName]: [$old getName] became [$new getName], of another size"
    }
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 102 "the ECO added or removed cells"
}
utl::info FLW 103 "[llength $swapped] cells changed flavour"

if {![design_is_routed]} {
  utl::error FLW 82 "the design has unrouted nets"
}
write_db $build/7_3_eco.odb

# Reports on a fresh extraction
extract_flow_parasitics $build/7_3_eco.spef
report_stage_timing 7_3_eco
report_hold_buffers 7_3_eco
report_hold_histogram $reports/7_3_eco_hold.txt
