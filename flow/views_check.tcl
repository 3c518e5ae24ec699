# Reads the hand-off views of one revision back, each kind in a session of its own
# Run by openroad with VIEWS_DIR and VIEWS_REVISION. Without VIEWS_CHECK_STEP
# it runs itself once a step (in OpenSTA for the timing models), prints a
# line a step and exits 1 if one fails.
set views $::env(VIEWS_DIR)
set revision $::env(VIEWS_REVISION)
set work $views/work
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS TT FF}

# Values that the revision's constraints must carry: hold uncertainty and maximum transition (ps)
set expected [dict get {cic {5 120} cic_eco {10 90} cic_tall {10 90}} $revision]

# Driver
if {![info exists ::env(VIEWS_CHECK_STEP)]} {
  file mkdir $work
  set failed 0
  set output_arrival {}
  foreach step [concat {netlist/func netlist/shift} [lmap corner $corners {string cat liberty/ $corner}]] {
    set ::env(VIEWS_CHECK_STEP) $step
    set log $work/check_[string map {/ _} $step].log
    set tool [expr {[string match netlist* $step] ? "openroad" : "sta"}]
    set status [catch {exec $tool -no_init -no_splash -exit [info script] >& $log}]
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set rows [lsearch -all -inline -regexp $lines {^ROW }]
    set unknown [llength [lsearch -all -regexp $lines {(\[WARNING STA-[0-9]+\]|^Warning [0-9]+:) .*not found}]]
    if {$status || [llength $rows] != 1 || $unknown > 0} {
      puts "FAIL $revision $step: session failed or $unknown unknown names, see $log"
      incr failed
      continue
    }
    lassign [string range [lindex $rows 0] 4 end] result detail arrival
    puts "$result $revision $step: $detail"
    if {$result ne "PASS"} {
      incr failed
    }
    if {$arrival ne ""} {
      lappend output_arrival $arrival
    }
  }

  # Each model holds its own corner: the output of least setup slack comes
  # earlier at each faster corner
  if {[llength $output_arrival] == 3 && [lindex $output_arrival 0] > [lindex $output_arrival 1]
      && [lindex $output_arrival 1] > [lindex $output_arrival 2]} {
    puts "PASS $revision corners: output of least setup slack at [join $output_arrival {, }] ps at SS, TT, FF"
  } else {
    puts "FAIL $revision corners: output of least setup slack at [join $output_arrival {, }] ps at SS, TT, FF, not earlier at each faster corner"
    incr failed
  }
  exit [expr {$failed ? 1 : 0}]
}

# Port declarations of the netlist's top module
proc netlist_ports {} {
  set channel [open $::views/cic.v]
  set declarations {}
  set header 1
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
      set header 0
    } elseif {!$header} {
      break
    }
  }
  close $channel
  return $declarations
}

lassign [split $::env(VIEWS_CHECK_STEP) /] step argument

# Abstract, netlist and one mode's constraints
if {$step eq "netlist"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $views/cic.lef
  foreach vt $::env(VT_LIST) {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_TT_nldm] $group]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $views/cic.v
  link_design cic

  # Abstract pins against the netlist's ports
  set abstract [[ord::get_db] findMaster cic]
  set pins {}
  foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend ports [$bterm getName]
  }
  set missing [llength [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]]
  set extra [llength [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]]

  set ::clock_tree_built 1
  read_sdc $views/cic_$argument.sdc
  set sdc [read [set channel [open $views/cic_$argument.sdc]]]
  close $channel
  lassign $expected hold transition
  set holds [lsort -unique -real [lmap line [regexp -all -inline -line {^set_clock_uncertainty -hold \S+} $sdc] {lindex $line 2}]]
  set transitions [lsort -unique -real [lmap line [regexp -all -inline -line {^set_max_transition \S+} $sdc] {lindex $line 1}]]
  set values_ok [expr {[llength $holds] == 1 && $holds == $hold && [llength $transitions] == 1 && $transitions == $transition}]
  set ok [expr {$missing == 0 && $extra == 0 && $values_ok}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "ROW [list [expr {$ok ? "PASS" : "FAIL"}] [format "abstract %.2f x %.2f um with %d signal pins, netlist of %d instances and %d ports (%d ports without a pin, %d pins without a port), %s SDC with %d clocks, hold uncertainty %s ps and maximum transition %s ps (%s and %s required)" \
    [expr {[$abstract getWidth] / double($dbu)}] [expr {[$abstract getHeight] / double($dbu)}] [llength $pins] \
    [llength [[ord::get_db_block] getInsts]] [llength $ports] $missing $extra $argument [llength [all_clocks]] \
    [join $holds /] [join $transitions /] $hold $transition]]"
  exit 0
}

# Timing model of one corner, as the chip reads it: an instance of cic in a
# top of its own, with the kit's cells and macros of that corner, timed with
# the functional constraints. The reference pins name a register inside the
# block, which the model hides, so they are left out here.
set corner $argument
suppress_msg 1212
foreach vt $::env(VT_LIST) {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_${corner}_nldm] $group]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $views/cic_$corner.lib
set declarations [netlist_ports]
set top $work/cic_chip_$corner.v
set channel [open $top w]
puts $channel "module cic_chip ([join [lmap port $declarations {lindex $port 2}] {, }]);"
foreach port $declarations {
  puts $channel "  [join [lrange $port 0 1]] [lindex $port 2];"
}
puts $channel "  cic u_block ([join [lmap port $declarations {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design cic_chip

set sdc $work/cic_chip_func_$corner.sdc
set source [open $views/cic_func.sdc]
set channel [open $sdc w]
while {[gets $source line] >= 0} {
  if {[string match current_design* $line]} {
    continue
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  puts $channel $line
}
close $source
close $channel
read_sdc $sdc

# Clock to output, insertion delay included
proc output_arrival {side} {
  set end [lindex [find_timing_paths -to [all_outputs] -path_delay $side] 0]
  return [get_property [lindex [get_property $end points] end] arrival]
}
set latest [output_arrival max]
set earliest [output_arrival min]
puts "ROW [list PASS [format "model linked in a top by %d ports and timed with the functional SDC, earliest output %.1f ps and the output of least setup slack %.1f ps after the clock edge" \
  [llength [get_ports *]] $earliest $latest] [format %.1f $latest]]"
