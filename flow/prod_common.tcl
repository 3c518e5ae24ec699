# Placement, routing and clock checks of the production ECO

# Place, orientation and placement status of every instance, by name
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# A master's name without its threshold voltage: equal footprints have equal
# pin shapes in the kit, so a swap between them keeps the wires
proc master_footprint {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} footprint
  return $footprint
}

# Masters that a resized base cell may take in place: the kit's cells of the
# same family (BUF, INV, NAND2, AO21 and so on) with the same pins, outside
# the cells barred from repair, by family
proc in_place_masters {} {
  set barred {}
  foreach pattern [concat $::env(DONT_USE) {*DFF* *DHL* *DLL*}] {
    foreach cell [get_lib_cells -quiet $pattern] {
      dict set barred [get_name $cell] 1
    }
  }
  set families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[dict exists $barred $name] || ![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $name -> family]} {
        continue
      }
      dict lappend families $family $master
    }
  }
  return $families
}

proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

# Resized base cells keep their origin and orientation. A new master that
# would overlap another base cell or leave its row is replaced by the widest
# master of its family that fits there, the fastest threshold first, which
# for a full gap is the base's size in a faster threshold or the base master
# itself. Added cells do not count, since they are legalized afterwards.
# Returns the cells that did not get the master the repair chose.
proc fit_resized_cells {masters families} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Rows and the base cells in them
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
  }
  set row_ys [dict keys $row_spans]
  set occupied {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      foreach y $row_ys {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
          dict lappend occupied $y [list [$box xMin] [$box xMax] $inst]
        }
      }
    } else {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }

  set missed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      continue
    }
    set wanted [$inst getMaster]
    set base [$db findMaster [dict get $masters $name]]
    if {[$wanted getName] eq [$base getName] || [$wanted getWidth] <= [$base getWidth]} {
      continue
    }

    # Room to the right of the origin, within the row
    lassign [$inst getLocation] x y
    set limit $x
    if {[dict exists $row_spans $y]} {
      foreach span [dict get $row_spans $y] {
        lassign $span row_min row_max
        if {$row_min <= $x && $x < $row_max} {
          set limit $row_max
        }
      }
    }
    if {[dict exists $occupied $y]} {
      foreach cell [dict get $occupied $y] {
        lassign $cell cell_min cell_max other
        if {$other ne $inst && $cell_max > $x && $cell_min < $limit} {
          set limit [expr {max($x, $cell_min)}]
        }
      }
    }
    set room [expr {$limit - $x}]
    if {[$wanted getWidth] <= $room} {
      continue
    }

    # Widest fitting master of the family, fastest threshold first
    set choice $base
    regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [$base getName] -> family
    if {[info exists family] && [dict exists $families $family]} {
      set pins [master_pins $base]
      set best_key {}
      foreach master [dict get $families $family] {
        if {[$master getWidth] > $room || [$master getWidth] < [$base getWidth]
            || [master_pins $master] ne $pins} {
          continue
        }
        regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
        set key [list [$master getWidth] [lsearch {R L SL} $vt]]
        if {$best_key eq "" || [lindex $key 0] > [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
          set best_key $key
          set choice $master
        }
      }
      unset family
    }
    $inst swapMaster $choice
    lappend missed [list $inst [$wanted getName] [$choice getName]]
  }
  return $missed
}

# Legalization of the added cells around every base cell, which stays where
# the base placed it. Any base cell off its place stops the stage.
proc legalize_added_cells {places} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    lassign [dict get $places $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    utl::error FLW 130 "[llength $moved] base cells moved in legalization, first [lindex $moved 0]"
  }
}

# Wires of the nets whose pins changed or moved, and of every net on a base
# cell that took another footprint, go so that the router connects them
# again. A swap of threshold alone keeps the wires. Returns the net names.
proc clear_eco_wires {pins_before masters} {
  set changed [clear_changed_wires $pins_before]
  set names {}
  foreach name $changed {
    dict set names $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        || [master_footprint [[$inst getMaster] getName]] eq [master_footprint [dict get $masters $name]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $names [$net getName]]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

# Guides of the nets to route against the spread of their pins. A guide far
# longer than the spread is a detour that the detailed router will follow.
proc report_guide_detours {file_name net_names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy])}]
    }
    lappend rows [list $name [expr {double($spread) / $dbu}] [expr {double($length) / $dbu}]]
  }
  set detours 0
  set file [open $file_name w]
  puts $file [format "%-60s %10s %10s" net "spread um" "guide um"]
  foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row name spread length
    if {$length > 2 * $spread + 10} {
      incr detours
    }
    puts $file [format "%-60s %10.1f %10.1f" $name $spread $length]
  }
  close $file
  utl::info FLW 131 "$detours of [llength $rows] nets to route have guides over twice their spread plus 10 um"
  return $detours
}

# Worst slew at the clock pins of the registers over both corners, and its pin
proc worst_clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Pins over the slew limit less a margin in percent at a scene, by name as
# the timer prints them
proc slew_violators {scene margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $scene -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $text -> design_limit]} {
    utl::error FLW 132 "no slew limit read at $scene"
  }
  set_max_transition [expr {$design_limit * (1 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene -digits 1
  set text [sta::redirect_string_end]
  set_max_transition $design_limit [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The database's instance for a name as the timer prints it
proc find_inst_printed {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Nets with a pin over the slew limit less a margin at a scene
proc slew_violating_nets {scene margin} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [slew_violators $scene $margin] {
    set slash [string last / $pin]
    set net "NULL"
    if {$slash < 0} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      }
    } else {
      set inst [find_inst_printed [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Drivers of the nets over the slew limit less a margin take the fastest
# threshold of their footprint. The pins and the outline stay, so the nets
# keep their wires and extracted parasitics. Returns the number of cells
# swapped.
proc swap_slew_drivers {scene margin kept families} {
  set skip {}
  foreach inst $kept {
    dict set skip [$inst getName] 1
  }
  set allowed {}
  dict for {family list} $families {
    foreach master $list {
      dict set allowed [$master getName] $master
    }
  }
  set swapped 0
  dict for {name net} [slew_violating_nets $scene $margin] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set fast [master_footprint $master]_ASAP7_75t_SL
      if {[dict exists $skip [$driver getName]] || $fast eq $master || ![dict exists $allowed $fast]} {
        continue
      }
      $driver swapMaster [dict get $allowed $fast]
      incr swapped
    }
  }
  return $swapped
}

# Cells that the ECO keeps: the registers, the macros and every driver of a
# clock net (the tree and its gates), each once
proc eco_kept_cells {} {
  set block [ord::get_db_block]
  set kept {}
  foreach cell [all_registers -cells] {
    lappend kept [sta::sta_to_db_inst $cell]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend kept $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend kept $inst
        break
      }
    }
  }
  return [lsort -unique $kept]
}

# Mends, on the routed and extracted database, the nets over the slew limit
# less a margin in percent at a scene: each driver that is not kept takes
# the fastest threshold of its footprint in place, and takes its master back
# if the worst hold slack through its output falls under hold_floor_ps.
# Writes every pin over the target before and after, and each driver's
# outcome, to file_name, warns for each pin still over the target, and
# writes their count alone to file_name's root with _left.txt.
proc mend_routed_slew {scene margin kept families hold_floor_ps file_name} {
  set skip {}
  foreach inst $kept {
    dict set skip [$inst getName] 1
  }
  set allowed {}
  dict for {family list} $families {
    foreach master $list {
      dict set allowed [$master getName] $master
    }
  }
  set file [open $file_name w]
  set before [slew_violators $scene $margin]
  puts $file "[llength $before] pins over the slew limit less $margin% at $scene after the ECO's routing"
  foreach pin $before {
    puts $file [format "  %-60s %s ps" $pin [get_property [get_pins $pin] slew_max]]
  }
  set swapped 0
  set reverted 0
  set seen {}
  foreach violator $before {
    set net [get_nets -of_objects [get_pins $violator]]
    foreach driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
      set name [$driver getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [$driver getMaster]
      set fast [master_footprint [$master getName]]_ASAP7_75t_SL
      if {[dict exists $skip $name]} {
        puts $file "$violator: driver $name is kept"
        continue
      }
      if {$fast eq [$master getName] || ![dict exists $allowed $fast]} {
        puts $file "$violator: driver $name [$master getName] has no faster threshold"
        continue
      }
      $driver swapMaster [dict get $allowed $fast]
      # The timer gives a pin's slack in the user's unit (ps)
      set hold [get_property $driver_pin slack_min]
      if {[string is double -strict $hold] && $hold < $hold_floor_ps} {
        $driver swapMaster $master
        incr reverted
        puts $file [format "%s: driver %s kept %s, hold %.1f ps at %s" $violator $name [$master getName] $hold $fast]
      } else {
        incr swapped
        puts $file "$violator: driver $name [$master getName] -> $fast"
      }
    }
  }
  set after [slew_violators $scene $margin]
  puts $file "$swapped drivers swapped, $reverted kept for hold; [llength $after] pins left over the target"
  foreach pin $after {
    set slew [get_property [get_pins $pin] slew_max]
    puts $file [format "  %-60s %s ps" $pin $slew]
    utl::warn FLW 137 "$pin at $slew ps after the ECO, over the slew limit less $margin%"
  }
  close $file
  utl::info FLW 136 "[llength $before] pins over the routed slew target, $swapped drivers swapped, $reverted kept for hold, [llength $after] left"
  # The count alone, for flow/prod.mk's mending passes
  set file [open [file rootname $file_name]_left.txt w]
  puts $file [llength $after]
  close $file
  return $swapped
}
