# Floorplan of cic: scan flops, outline, macros, pins and taps
source [file join [file dirname [info script]] setup.tcl]

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

read_verilog $build/1_synth.v
link_design cic
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
# The kit's only scan flops are SDFHx*, with QN like the DFFHQNx* that
# synthesis maps to, so each flop is rebuilt under its own name with SE on
# scan_en. SI stays open until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 1 "[$inst getName] is a [$master getName], which has no scan twin"
  }
}
utl::info FLW 2 "$swapped flops swapped for scan flops"

# Outline
# The core was frozen with the RTL (its derivation from the measured cell
# area is in the plan), so that the outline given to chip integration
# cannot drift with a new synthesis. The area measured now is only reported.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.270
set site_width 0.054
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 3 [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# Macros, found by master and ordered by instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macro pins are on M4, so the macros stand on its 48 nm grid in y.
proc place_block {name x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set halo $::env(MACRO_HALO)
set sketch_banks [macros_of fakeregfile_128x64]
set table_banks [macros_of fakeram_256x64]
set gradient_store [macros_of fakeregfile_64x64]
if {[llength $sketch_banks] % 2 || [llength $table_banks] != 2 || [llength $gradient_store] != 1} {
  utl::error FLW 4 "unexpected macros: $sketch_banks $table_banks $gradient_store"
}

set edge_strip $::env(PASS_STRIP)
set table_master [$db findMaster fakeram_256x64]
set table_width [expr {[$table_master getWidth] / 1e3}]
set table_height [expr {[$table_master getHeight] / 1e3}]
set gradient_master [$db findMaster fakeregfile_64x64]
set gradient_height [expr {[$gradient_master getHeight] / 1e3}]
set bank_master [$db findMaster fakeregfile_128x64]
set bank_width [expr {[$bank_master getWidth] / 1e3}]
set bank_height [expr {[$bank_master getHeight] / 1e3}]
set channel $::env(SKETCH_CHANNEL)
set pair_width [expr {2 * $bank_width + $channel}]
set rows [expr {[llength $sketch_banks] / 2}]

# The gradient store draws more current for its size than any other macro,
# and the bumps of its column alternate VDD and VSS every pitch. Flush north
# it stood on a VSS bump and 12 to 40 um from the nearest VDD bump, and the
# M9 straps over that distance took most of its drop. It stands halfway
# between two bump rows instead, as far north as that allows.
set pitch $::env(BUMP_PITCH)
set gradient_middle [expr {$::env(BUMP_Y0) + $pitch / 2.0 + $pitch * \
  floor(($core_y1 - $gradient_height / 2 - $::env(BUMP_Y0) - $pitch / 2.0) / $pitch)}]
set gradient_y [expr {$gradient_middle - $gradient_height / 2}]

proc place_pair {banks x y} {
  place_block [lindex $banks 0] $x $y MY
  place_block [lindex $banks 1] [expr {$x + $::bank_width + $::channel}] $y R0
}

if {$::env(OUTLINE) eq "wide"} {
  # North edge: the table pair in the east, the gradient store in the west.
  # The strips along the west and east edges are kept for the pass-through.
  set table_y [expr {$core_y1 - $table_height}]
  set table_east_x [expr {$core_x1 - $edge_strip - $table_width}]
  set table_west_x [expr {$table_east_x - $::env(TABLE_CHANNEL) - $table_width}]
  place_block [lindex $table_banks 0] $table_west_x $table_y MY
  place_block [lindex $table_banks 1] $table_east_x $table_y R0
  place_block $gradient_store [expr {$core_x0 + $edge_strip}] $gradient_y MY

  # Sketch band across the middle: each row's banks face their channel, the
  # west bank mirrored, and neighbouring rows stand back to back.
  set band_rows [expr {min($rows, $::env(BAND_ROWS))}]
  if {$rows - $band_rows > 1} {
    utl::error FLW 8 "$rows sketch rows: the north strip holds one pair beyond the band"
  }
  set band_width [expr {$band_rows * $pair_width}]
  set band_x [expr {$core_x0 + ($core_width - $band_width) / 2}]
  set band_y [expr {$core_y0 + ($core_height - $bank_height) / 2}]
  set band_limit [expr {$table_y - $::env(BAND_CLEARANCE) - $bank_height}]
  if {$band_y > $band_limit} {
    set band_y $band_limit
  }
  set band_y [expr {floor(($band_y - $core_y0) / $row_height) * $row_height + $core_y0}]
  if {$band_x - $halo < $core_x0 + $edge_strip || $band_y < $core_y0 + $::env(BAND_CLEARANCE)} {
    utl::error FLW 5 "the sketch band does not fit the core"
  }
  for {set row 0} {$row < $band_rows} {incr row} {
    place_pair [lrange $sketch_banks [expr {2 * $row}] [expr {2 * $row + 1}]] [expr {$band_x + $row * $pair_width}] $band_y
  }

  # A fifth row stands flush north, midway between the gradient store and the
  # table pair, so that the gradient logic has the west part of the strip under
  # the depth pins, and the hashes and the table's compare logic the east part.
  if {$rows > $band_rows} {
    set free_x0 [expr {$core_x0 + $edge_strip + [$gradient_master getWidth] / 1e3}]
    set x [expr {($free_x0 + $table_west_x - $pair_width) / 2}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {$core_y1 - $bank_height}]
    if {$x - $halo < $free_x0 + $halo || $x + $pair_width + $halo > $table_west_x - $halo ||
        $y < $band_y + $bank_height + $::env(BAND_CLEARANCE)} {
      utl::error FLW 9 "the fifth sketch row does not fit the north strip"
    }
    place_pair [lrange $sketch_banks end-1 end] $x $y
  }
} else {
  # Tall outline: the north strip as in the wide one, with the gradient store
  # by the depth pins and the fifth row flush north beside it. Rows 0 to 3
  # stand in two tiers of two back-to-back pairs under it, and the table pair
  # under them in the east, beside the decision logic and above the output
  # registers and the message queue in the south strip.
  set field_x0 [expr {$core_x0 + $edge_strip + $halo}]
  set field_x1 [expr {$core_x1 - $edge_strip - $halo}]
  set gap $::env(TIER_GAP)
  if {$rows != 5} {
    utl::error FLW 10 "the tall floorplan is drawn for five sketch rows, not $rows"
  }
  # The store's centre stands in the first bump column, as in the base: at
  # the west end of the field, 10.6 um beside it, its VDD drop read 3.23%
  set gradient_x [expr {max($field_x0, $::env(BUMP_X0) - [$gradient_master getWidth] / 2e3)}]
  place_block $gradient_store $gradient_x $gradient_y MY

  set free_x0 [expr {$gradient_x + [$gradient_master getWidth] / 1e3 + $halo}]
  set x [expr {round(($free_x0 + $field_x1 - $pair_width) / 2 / $site_width) * $site_width}]

  # The fifth row keeps the phase against the M9 straps that it had at
  # 53.676 um (run O, both banks under 3% of drop). Midway at 59.022 um
  # (run P) its east bank's VSS read 7.0%, with every other macro under 2.7%.
  set phase [expr {$core_x0 + 0.756}]
  set x [expr {$phase + round(($x - $phase) / $::env(M9_PITCH)) * $::env(M9_PITCH)}]
  place_pair [lrange $sketch_banks end-1 end] $x [expr {$core_y1 - $bank_height}]

  set tier_x [expr {round(($field_x0 + $field_x1 - 2 * $pair_width) / 2 / $site_width) * $site_width}]
  set tier_y [expr {$core_y1 - $bank_height}]
  for {set tier 0} {$tier < 2} {incr tier} {
    set tier_y [expr {$tier_y - $gap - $bank_height}]
    set tier_y [expr {floor(($tier_y - $core_y0) / $row_height) * $row_height + $core_y0}]
    for {set pair 0} {$pair < 2} {incr pair} {
      set row [expr {2 * $tier + $pair}]
      place_pair [lrange $sketch_banks [expr {2 * $row}] [expr {2 * $row + 1}]] [expr {$tier_x + $pair * $pair_width}] $tier_y
    }
  }
  set top_tier [expr {$tier_y + 2 * $bank_height + $gap}]
  if {$tier_x < $field_x0 || $gradient_y < $top_tier + 2 * $halo} {
    utl::error FLW 11 "the sketch tiers do not fit the field"
  }

  set table_y [expr {floor(($tier_y - $gap - $table_height - $core_y0) / $row_height) * $row_height + $core_y0}]

  # Supply straps at the table's edges
  # The M8 strap on the table's bottom supply bar (VSS) reaches 0.096 um
  # below the macro, and the one on its top bar (VDD) 0.048 um above. The
  # grid keeps a core strap that stops short of the macro, and at 35.328 um
  # such a strap of VDD met the bottom one (a VDD to VSS short). The pair is
  # lowered on the macro grid until the core strap at each edge runs into the
  # macro, where the grid leaves it out, and the next one clears the 40 nm
  # spacing of M8: the bottom edge 0.073 to 0.207 um and the top edge 0.063
  # to 0.245 um above a rail.
  set table_y [expr {floor($table_y / 0.048 + 1e-6) * 0.048}]
  for {set step 0} {$step < 8} {incr step} {
    set bottom [expr {fmod($table_y - $core_y0 + 1e-6, $row_height)}]
    set top [expr {fmod($table_y + $table_height - $core_y0 + 1e-6, $row_height)}]
    if {$bottom >= 0.073 && $bottom < 0.207 && $top > 0.063 && $top <= 0.245} {
      break
    }
    set table_y [expr {$table_y - 0.048}]
  }
  if {$step == 8} {
    utl::error FLW 16 "no table position clears the core straps"
  }
  set table_east_x [expr {$field_x1 - $table_width}]
  set table_west_x [expr {$table_east_x - $::env(TABLE_CHANNEL) - $table_width}]
  if {$table_y < $core_y0 + $::env(SOUTH_STRIP)} {
    utl::error FLW 12 "the table pair leaves the south strip [expr {$table_y - $core_y0}] um"
  }
  place_block [lindex $table_banks 0] $table_west_x $table_y MY
  place_block [lindex $table_banks 1] $table_east_x $table_y R0
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 7 "[$inst getName] lies outside the core"
    }
  }
}

# Pins
# West and east carry the pass-through, bit i at the same height on both
# edges so that each wire runs straight, and the ring above it. The north
# pins spread over their edge, with clk and rst_n at the centre.
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc track_position {position offset pitch} {
  return [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
}

proc place_side_pin {pin x y} {
  if {$x == 0 || $x >= $::die_x1} {
    set y [track_position $y 0.012 0.048]
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.4 0.024} -force_to_die_boundary
  } else {
    set x [track_position $x 0.012 0.048]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
  }
}

set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
set west_pins [concat [port_bits pass_in*] [port_bits ring_in_valid] [port_bits ring_in_data*] {{} ring_clk ring_rst_n}]
set east_pins [concat [port_bits pass_out*] [port_bits ring_out_valid] [port_bits ring_out_data*]]
set slot_pitch [expr {$core_height / [llength $west_pins]}]
for {set slot 0} {$slot < [llength $west_pins]} {incr slot} {
  set y [expr {$core_y0 + ($slot + 0.5) * $slot_pitch}]
  if {[lindex $west_pins $slot] ne ""} {
    place_side_pin [lindex $west_pins $slot] 0 $y
  }
  if {$slot < [llength $east_pins]} {
    place_side_pin [lindex $east_pins $slot] $die_x1 $y
  }
}

proc spread_pins {pins x0 x1 y} {
  set pitch [expr {($x1 - $x0) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    place_side_pin $pin [expr {$x0 + ($index + 0.5) * $pitch}] $y
    incr index
  }
}

set centre [expr {($core_x0 + $core_x1) / 2}]
set depth_pins [concat depth_ready [port_bits depth_valid] [port_bits depth_data*]]
set descriptor_pins [concat desc_in_ready [port_bits desc_in_valid] [port_bits desc_in_data*]]
spread_pins $depth_pins [expr {$core_x0 + $edge_strip}] [expr {$centre - 2}] $die_y1
spread_pins {clk rst_n} [expr {$centre - 0.5}] [expr {$centre + 0.5}] $die_y1
spread_pins $descriptor_pins [expr {$centre + 2}] [expr {$core_x1 - $edge_strip}] $die_y1

# South: the descriptor, message and pause outputs stand close together
# under the centre. cim_ready stands amid the cim_data pins, because it
# selects the next state of the message output register in the 413 ps that
# its budget leaves. Each core chain's ports stand at the middle of its strip
# of the core, the ring chain's at the west end, scan_en at the centre.
set message_bits [port_bits cim_data*]
set half [expr {[llength $message_bits] / 2}]
set outputs [concat [port_bits desc_out_valid] [port_bits desc_out_data*] [port_bits cim_valid] \
  [lrange $message_bits 0 [expr {$half - 1}]] cim_ready [lrange $message_bits $half end] [port_bits pause_xoff*]]
set pitch $::env(SOUTH_PIN_PITCH)
set start [expr {$centre - [llength $outputs] * $pitch / 2}]
set targets {}
foreach pin $outputs {
  lappend targets [list $pin $start]
  set start [expr {$start + $pitch}]
}
set chains 16
set strip [expr {$core_width / ($chains - 1)}]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $strip}]
  lappend targets [list scan_in\[$chain\] [expr {$x - 0.384}]] [list scan_out\[$chain\] [expr {$x + 0.384}]]
}
lappend targets [list {scan_in[15]} [expr {$core_x0 + 1}]] [list {scan_out[15]} [expr {$core_x0 + 1.384}]] \
  [list scan_en [expr {$centre + 0.048}]]

# Pins keep two tracks between them, pushed east where they meet
set last -1
foreach target [lsort -real -index 1 $targets] {
  lassign $target pin x
  set x [expr {max($x, $last + 0.096)}]
  place_side_pin $pin $x 0
  set last $x
}

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $::env(VT_LIST) 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $::env(VT_LIST) 0] \
  -halo_width_x $halo -halo_width_y $halo
source [file join [file dirname [info script]] taps.tcl]

write_db $build/2_floorplan.odb
write_verilog $build/2_floorplan.v
