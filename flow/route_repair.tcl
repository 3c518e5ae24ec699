# Repair of the routed cic on extracted parasitics, and rerouting of what changed
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
# A first attempt repairs and routes. A later one (ROUTE_ATTEMPT above 0)
# starts from the repaired database that the attempt before wrote, after
# the router had stopped on a pin without an access point (DRT-1231).
set attempt $::env(ROUTE_ATTEMPT)
set log $::env(ROUTE_LOG)
read_db [expr {$attempt ? "$build/7_2_repaired.odb" : "$build/7_1_route.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
set_flow_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {!$attempt} {

  # Parasitics that the routing stage extracted after writing its database,
  # since extraction drops the router's patches
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_1_route.spef
  }
  report_stage_timing 7_1_route

  # Pins and places of every signal net, to find the nets that the repair touches
  proc net_pins {} {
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
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]

  # Repair
  # Nets that the resizer changes take placement estimates until they are
  # routed again, so the margins are those of the stages before.
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 0 -max_passes $::env(SETUP_PASSES)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

  # Legalization moves only new and resized cells: the others are locked
  # for it, so that their wires stay as routed.
  set locked {}
  foreach inst [$block getInsts] {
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

  # Wires of every net whose pins changed or moved go, and the router
  # connects those nets again
  set pins_after [net_pins]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_after $name]} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  utl::info FLW 90 "$rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $reports/7_repair_congestion.rpt
  write_db $build/7_2_repaired.odb
}

# Every signal wire goes, and the router routes the whole design again from
# the global routes kept in the database. Rerouting only the nets that the
# repair touched stopped in each of three attempts on pins without an access
# point (DRT-1231): scan SE and SI pins of unchanged flops whose wires were
# kept, and a new pin after the named nets had been cleared.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 94 "wires of all $cleared signal nets cleared"

detailed_route_or_clear $reports/7_route_drc.rpt $build/logs/7_route_repair_maze.log $log $build/7_2_repaired.odb
check_routed_design $reports/7_route_drc.rpt $reports/7_route_antennas.txt
write_db $build/7_route.odb

# Reports on a fresh extraction
extract_flow_parasitics $build/7_route.spef
report_stage_timing 7_route
report_hold_buffers 7_route
report_hold_histogram $reports/7_route_hold.txt
