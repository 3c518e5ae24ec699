# Clock trees of cic, the macros' early branch, then setup and hold repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
read_db $build/4_place.odb
read_flow_constraints
set_flow_parasitics
set_flow_dont_use
set block [ord::get_db_block]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clock gates off the core clock
# Each macro port's clock comes through a clock gate of its own, which
# stands by the pin. The tree builder would put those gates on a subtree that
# arrives at an arbitrary time, so their clock pins wait on a net of their
# own until the register tree is built, and then get a hand-built branch.
set core_clock [$block findNet clk]
set macro_clock [odb::dbNet_create $block clk_macro]
$macro_clock setSigType CLOCK
set macro_pins {}
set gate_macro {}
set macro_points {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set gate_clock [$gate findITerm CLK]
      if {[$gate_clock getNet] ne $core_clock} {
        utl::error FLW 66 "[$gate getName] gates [$inst getName]/[[$iterm getMTerm] getName] but is not on clk"
      }
      $net setSigType CLOCK
      $gate_clock disconnect
      $gate_clock connect $macro_clock
      lappend macro_pins $gate_clock
      dict set gate_macro [$gate getName] $inst
      dict lappend macro_points $inst [pin_centre $iterm]
    }
  }
}
utl::info FLW 60 "[llength $macro_pins] macro clock gates set aside"

# Clock gates
# The gates come from synthesis at x1, which gives over 90 ps at the root
# of each gated subtree at SS. A macro's gate drives the macro's clock pin
# (25 fF) alone, which an x3 gate took to 112 ps at SS (run H).
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICGx1_ASAP7_75t_} $name]} {
    set cell [expr {[dict exists $gate_macro [$inst getName]] ? $::env(MACRO_CLOCK_GATE_CELL) : $::env(CLOCK_GATE_CELL)}]
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
}

# Register trees
# Obstruction awareness is off: with it, the builder put a leaf buffer of a
# gated tree 60 um away from its flops in a channel of the sketch band,
# which gave them 130 ps of slew at SS. Dummy loads are off: the builder
# added 571 of them (1.0 pF on the clock nets, 0.36 mW in run L), and the
# registers' skew at SS fell from 112 to 75 ps without them.
set vt [lindex $::env(VT_LIST) 0]
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx6f_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -no_obstruction_aware \
  -apply_ndr none \
  -dont_use_dummy_load

# Root and top-level buffers
# The builder gives -root_buf to every subtree root, top-of-level branch
# buffer and latency buffer (815 BUFx16f), though most of them drive a few
# buffers nearby. Each steps down to BUFx12f and then BUFx8 while its own
# output and every pin it drives read under 80 ps at SS. A BUFx8 root for
# the whole tree took the message queue's level-4 inputs to 100.1 ps.
proc pin_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc step_down_clock_buffers {sizes limit} {
  set db [ord::get_db]
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {[string match BUFx16f_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"
        && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  set counts [dict create BUFx16f 0]
  foreach size $sizes {
    dict set counts $size 0
  }
  foreach inst $buffers {
    regexp {^BUFx16f(_.*)$} [[$inst getMaster] getName] -> suffix
    set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
    set kept BUFx16f
    foreach size $sizes {
      $inst swapMaster [$db findMaster $size$suffix]
      foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
      if {[pin_slew [get_pins -of_objects [sta::find_net [[lindex $nets 1] getName]]]] >= $limit} {
        $inst swapMaster [$db findMaster $kept$suffix]
        foreach net $nets {
          est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
        break
      }
      set kept $size
    }
    dict incr counts $kept
  }
  return $counts
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sizes [step_down_clock_buffers [list BUFx12f BUFx8] 80]
utl::info FLW 68 "BUFx16f clock buffers by size after the step-down: $sizes"

# Far registers of the tree's nets
# A gated subtree whose registers stand all over the die got leaf nets that
# span up to 140 um (run J: nine registers of the sixth descriptor stage from
# y 2.7 to 92.9 um on one leaf buffer), and the farthest clock pin read
# 61.2 ps of slew at TT against 60. A register more than LEAF_REACH from its
# buffer moves to the nearest buffer of the same tree (the same clock gate or
# port) at the same level within LEAF_REACH, and else gets a buffer of its
# own, one for each group of such registers within LEAF_REACH of the
# farthest, at the group's centre, driven from the net above its old buffer
# through repeaters where that net's driver is far.
# The builder's dummy loads and buffers stay where they are.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc tree_level {net} {
  set level 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $level
    }
    incr level
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc is_register {iterm} {
  return [regexp {^(SDFH|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]
}

proc split_far_leaves {reach master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($reach * $dbu)}]
  # The tree's nets that drive registers, by root and level
  set tree_nets {}
  set leaves {}
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[is_register $iterm]} {
        incr registers
      }
    }
    if {$driver eq "" || !$registers || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    lappend tree_nets $net
    dict set drivers $net $driver
    dict lappend leaves [list [tree_root $net] [tree_level $net]] $net
  }
  set moved 0
  set count 0
  foreach net $tree_nets {
    set driver [dict get $drivers $net]
    set key [list [tree_root $net] [tree_level $net]]
    lassign [pin_centre $driver] x0 y0
    set far {}
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal] || ![is_register $sink]} {
        continue
      }
      lassign [pin_centre $sink] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance <= $limit} {
        continue
      }
      # The nearest buffer of the same tree and level
      set best ""
      set best_distance $limit
      foreach other [dict get $leaves $key] {
        if {$other eq $net} {
          continue
        }
        lassign [pin_centre [dict get $drivers $other]] ox oy
        set d [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$d <= $best_distance} {
          set best $other
          set best_distance $d
        }
      }
      if {$best ne ""} {
        $sink disconnect
        $sink connect $best
        incr moved
      } else {
        lappend far [list $sink $x $y $distance]
      }
    }
    set far [lsort -integer -decreasing -index 3 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry sink x y
        if {abs($x - $sx) + abs($y - $sy) <= $limit} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set cx 0
      set cy 0
      foreach entry $group {
        lassign $entry sink x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      # The group's buffer hangs on the net above, so that the long wire
      # to it loads neither this buffer's other registers nor their slew,
      # with repeaters on the way every 2 x LEAF_REACH at most: a buffer
      # 111 um from the net's driver read 88.9 ps at its input at SS
      # without them
      set gx [expr {$cx / [llength $group]}]
      set gy [expr {$cy / [llength $group]}]
      set input [[[$driver getInst] findITerm A] getNet]
      set source $driver
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set source $iterm
        }
      }
      lassign [pin_centre $source] px py
      set distance [expr {abs($gx - $px) + abs($gy - $py)}]
      set repeaters [expr {max(0, int(ceil(double($distance) / (2 * $limit))) - 1)}]
      for {set k 0} {$k <= $repeaters} {incr k} {
        set name [expr {$k < $repeaters ? "leaf_split_${count}_$k" : "leaf_split_$count"}]
        set f [expr {double($k + 1) / ($repeaters + 1)}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation [expr {round($px + $f * ($gx - $px))}] [expr {round($py + $f * ($gy - $py))}]
        $inst setPlacementStatus PLACED
        $inst setSourceType TIMING
        [$inst findITerm A] connect $input
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$inst findITerm Y] connect $output
        set input $output
      }
      foreach entry $group {
        set sink [lindex $entry 0]
        $sink disconnect
        $sink connect $output
      }
      incr count
    }
  }
  return [list $moved $count]
}
lassign [split_far_leaves $::env(LEAF_REACH) BUFx6f_ASAP7_75t_$vt] moved split
utl::info FLW 67 "registers more than $::env(LEAF_REACH) um from their clock buffer: $moved moved to a nearer one of the same tree, $split buffers for the rest"

# The estimate is made again here because the far-leaf edits leave it
# stale, and insert_buffer then stops on EST-0104.
estimate_parasitics -placement

# Buffers at the clock pins
# The tree builder puts each root buffer in the middle of its sinks, so the
# port's driver would see the whole trunk wire.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock {clk ring_clk} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$vt -net $clock -buffer_name ${clock}_pin_buffer \
    -net_name ${clock}_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro branch
# A driver for each quarter of the macros' gates and a root at the clock
# pin. Delay stages ahead of the root then set the lead.
proc clock_buffer {name master location input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set clock_pin [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]]
set clock_pin [list [lindex $clock_pin 0] [expr {min([lindex $clock_pin 1], [$core yMax] - 2 * $dbu)}]]
set band_top [$core yMax]
dict for {inst points} $macro_points {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMax])}]
  }
}

# Quarters: the gates of each macro hang on the driver of its quarter (north
# of the band or in it, west or east of the clock pin). The gates stand by
# the macro pins already, so the branch has no leaf buffers.
set branch_master BUFx12f_ASAP7_75t_$::env(MACRO_CLOCK_VT)
set groups {north_west {} north_east {} band_west {} band_east {}}
dict for {inst points} $macro_points {
  lassign [mean_point $points] x y
  set side [expr {[lindex $points 0 1] >= $band_top ? "north" : "band"}]
  append side [expr {$x < [lindex $clock_pin 0] ? "_west" : "_east"}]
  foreach iterm $macro_pins {
    if {[dict get $gate_macro [[$iterm getInst] getName]] eq $inst} {
      dict lappend groups $side [list $iterm $x $y]
    }
  }
}

# Root and quarter drivers
# A quarter driver farther than MACRO_CLOCK_REACH_UM from the root hangs on
# a repeater halfway to the far drivers' mean, since the root's star of
# wires then gives their inputs over 90 ps of slew at SS.
set root_net [clock_buffer macro_clock_root BUFx16f_ASAP7_75t_$::env(MACRO_CLOCK_VT) $clock_pin ""]
set reach [expr {$::env(MACRO_CLOCK_REACH_UM) * $dbu}]
set places {}
set far {}
dict for {group members} $groups {
  if {![llength $members]} {
    continue
  }
  set points {}
  foreach member $members {
    lappend points [lrange $member 1 2]
  }
  set place [mean_point $points]
  dict set places $group $place
  if {abs([lindex $place 0] - [lindex $clock_pin 0]) + abs([lindex $place 1] - [lindex $clock_pin 1]) > $reach} {
    lappend far $place
  }
}
set far_net $root_net
if {[llength $far]} {
  lassign [mean_point $far] x y
  set halfway [list [expr {([lindex $clock_pin 0] + $x) / 2}] [expr {([lindex $clock_pin 1] + $y) / 2}]]
  set far_net [clock_buffer macro_clock_repeater $branch_master $halfway $root_net]
  utl::info FLW 69 "[llength $far] macro clock quarters beyond $::env(MACRO_CLOCK_REACH_UM) um of the root, through a repeater"
}
dict for {group members} $groups {
  if {![llength $members]} {
    continue
  }
  set place [dict get $places $group]
  set input [expr {abs([lindex $place 0] - [lindex $clock_pin 0]) + abs([lindex $place 1] - [lindex $clock_pin 1]) > $reach ? $far_net : $root_net}]
  set net [clock_buffer macro_clock_$group $branch_master $place $input]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}
odb::dbNet_destroy $macro_clock

# Delay stages from the clock pin until the mean lead at SS is within half
# a stage (about 8 ps) of the target. The lead is taken against the mean
# arrival at the registers, as the port budgets are.
set stage_master BUFx2_ASAP7_75t_$::env(MACRO_CLOCK_VT)
set first_input [[$block findInst macro_clock_root] findITerm A]
$first_input connect $core_clock
set stages 0
while 1 {
  detailed_placement
  estimate_parasitics -placement
  lassign [macro_clock_lead slow] smallest largest mean
  utl::info FLW 61 [format "macro clock lead at SS with %d delay stages: %.1f to %.1f ps" $stages $smallest $largest]
  if {$mean < $::env(MACRO_LEAD_PS) + 8 || $stages == 12} {
    break
  }
  set net [clock_buffer macro_clock_delay_$stages $stage_master $clock_pin $core_clock]
  $first_input disconnect
  $first_input connect $net
  set first_input [[$block findInst macro_clock_delay_$stages] findITerm A]
  incr stages
}

# Constraints again, with port budgets on the built tree and its wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
report_stage_timing 5_cts_before_repair
report_hold_histogram $reports/5_cts_hold_before_repair.txt
report_clock_skew -digits 1 > $reports/5_cts_skew.txt
foreach corner {slow fast} {
  lassign [macro_clock_lead $corner] smallest largest
  utl::info FLW 64 [format "macro clock lead at %s: %.1f to %.1f ps" $corner $smallest $largest]
}

# Data nets to 90 ps, so that the production revision needs no slew repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# Setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes $::env(SETUP_PASSES)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_cts.odb

# Reports
estimate_parasitics -placement
report_stage_timing 5_cts
report_hold_histogram $reports/5_cts_hold.txt
report_clock_skew -digits 1 >> $reports/5_cts_skew.txt
report_hold_buffers 5_cts
report_design_area > $reports/5_cts_area.txt
