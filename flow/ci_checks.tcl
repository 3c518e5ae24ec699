# Gate on the placed database: constraints, macros and supply pins
# Runs once for each mode (SDC_MODE). The make rule also fails on any name in
# the SDC that matches nothing, which STA reports as a warning while reading.
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
read_sdc $::env(SDC_MODE)
set_flow_parasitics
estimate_parasitics -placement
set failures {}

# Every endpoint and input timed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  puts $unconstrained
  lappend failures "check_setup is not clean"
}

# Macros: inside the core, on the grid, unrotated and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "$name turned to [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supply pins on their nets, and both grids whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 30 "[llength $failures] problems in [file tail $::env(SDC_MODE)]"
}
puts "CI checks passed for [file tail $::env(SDC_MODE)]"
