# Clock tree figures of a cic database in every mode and corner: macro lead, insertion, skew and slew
# Run by openroad. Without CLOCK_CHECK_SCENE it runs itself once for each
# mode and corner, prints the table and exits 1 where a window is missed.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set revision [setting REVISION cic]
set database [setting CLOCK_CHECK_DB build/$revision/8_final.odb]
set work [setting CLOCK_CHECK_WORK [file join [file dirname $database] clock_check]]
set scenes [setting CLOCK_CHECK_SCENES {func/SS func/TT func/FF shift/SS shift/TT shift/FF}]
set tree_slew_limit [setting CLOCK_CHECK_TREE_SLEW_PS 90]
set lead_slow [setting CLOCK_CHECK_LEAD_SS_PS {80 160}]
set lead_fast [setting CLOCK_CHECK_LEAD_FF_PS 40]
set pin_slew_typical [setting CLOCK_CHECK_PIN_SLEW_TT_PS 60]
# 1: sign-off's extraction must be current; placement estimates then fail
set extracted_only [setting CLOCK_CHECK_EXTRACTED 0]
set format_row "%-6s %-4s %-16s %-36s %-14s %s"

# Driver: one session for each scene, as sign-off times one corner at a time
if {![info exists ::env(CLOCK_CHECK_SCENE)]} {
  file mkdir $work
  puts [format $format_row mode corner measure value limit result]
  set failed 0
  foreach scene $scenes {
    set ::env(CLOCK_CHECK_SCENE) $scene
    set log [file join $work [string map {/ _} $scene].log]
    set status [catch {exec openroad -no_init -no_splash -exit [info script] >& $log}]
    set rows 0
    set channel [open $log]
    while {[gets $channel line] >= 0} {
      if {[regexp {^ROW (.*)$} $line -> row]} {
        puts [format $format_row {*}$row]
        incr rows
        if {[lindex $row end] eq "FAIL"} {
          incr failed
        }
      } elseif {[regexp {^NOTE (.*)$} $line -> note]} {
        puts "note: $note"
      }
    }
    close $channel
    if {$status || !$rows} {
      lassign [split $scene /] mode corner
      puts [format $format_row $mode $corner session "did not finish, see $log" - FAIL]
      incr failed
    }
  }
  unset ::env(CLOCK_CHECK_SCENE)
  if {$failed} {
    puts "clock check: $failed failed"
    exit 1
  }
  puts "clock check: every window met"
  exit 0
}

# Scene: one mode and one corner
lassign [split $::env(CLOCK_CHECK_SCENE) /] mode corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
suppress_message STA 1212

# Liberty of the corner. A clock gate held open by SE or ENA passes no rising
# edge in OpenSTA, so the sequential views are read from a copy without that
# arc's condition, and the tree is traced through every gate.
file mkdir $work/liberty
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
  set sequential $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $sequential]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $work/liberty/[file tail $sequential]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $database
set block [ord::get_db_block]

# Parasitics: sign-off's extraction where it exists, else placement estimates
set spef [file join [setting CLOCK_CHECK_SPEF_DIR build/signoff/$revision/parasitics] $corner.spef]
if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted ($spef)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  puts "NOTE $mode $corner: no current $corner.spef, so parasitics are $parasitics"
  if {$extracted_only} {
    puts "ROW [list $mode $corner parasitics "no current $spef" "sign-off's extraction" FAIL]"
  }
}

# Constraints of the mode, with the tree built. The SDC's slew limits are
# kept as they are set.
set sdc_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  lappend ::sdc_slew_limits $args
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc constraints/${revision}_$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set sdc_limit 1e30
foreach arguments $::sdc_slew_limits {
  foreach word $arguments {
    if {[string is double -strict $word]} {
      set sdc_limit [expr {min($sdc_limit, $word)}]
    }
  }
}
set slew_limit $sdc_limit
if {$corner eq "SS"} {
  set slew_limit [expr {min($slew_limit, $tree_slew_limit)}]
}

# Registers: insertion and skew from the same mean as the port budgets
set report [open $work/${mode}_${corner}.txt w]
puts $report "cic clock tree, $mode mode, $corner, parasitics $parasitics"
set means {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  if {![dict size $corner_means]} {
    puts "ROW [list $mode $corner "$name registers" "no propagated arrival" - FAIL]"
    continue
  }
  set times {}
  dict for {pin values} $pins {
    lappend times [sta::time_sta_ui [lindex [dict values $values] 0]]
  }
  set mean [sta::time_sta_ui [lindex [dict values $corner_means] 0]]
  dict set means $name $mean
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts "ROW [list $mode $corner "$name insertion" [format "mean %.1f, %.1f to %.1f" $mean $earliest $latest] - info]"
  puts "ROW [list $mode $corner "$name skew" [format "%.1f over %d registers" [expr {$latest - $earliest}] [llength $times]] - info]"
}

# Macro clock pins: lead on the core registers' mean
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk]} {
      lappend leads [list -1e30 [get_full_name $pin]]
      continue
    }
    set time [sta::time_sta_ui [lindex [dict values [dict get $arrival clk]] 0]]
    lappend leads [list [expr {[dict get $means clk] - $time}] [get_full_name $pin]]
  }
}
puts $report "\nmacro clock pin lead on the registers' mean (ps)"
foreach lead [lsort -real -index 0 $leads] {
  puts $report [format "%8.1f  %s" {*}$lead]
}
if {![llength $leads]} {
  puts "ROW [list $mode $corner "macro lead" "no macro clock pin found" - FAIL]"
} else {
  set sorted [lsort -real -index 0 $leads]
  set smallest [lindex $sorted 0 0]
  set largest [lindex $sorted end 0]
  set value [format "%.1f to %.1f" $smallest $largest]
  switch $corner {
    SS {
      lassign $lead_slow low high
      set ok [expr {$smallest >= $low && $largest <= $high}]
      set limit "$low to $high"
    }
    FF {
      set ok [expr {$smallest >= $lead_fast}]
      set limit "at least $lead_fast"
    }
    default {
      set ok 1
      set limit -
    }
  }
  if {!$ok} {
    set worst [expr {$corner eq "SS" && $largest > [lindex $lead_slow 1] ? [lindex $sorted end 1] : [lindex $sorted 0 1]}]
    append value " ($worst)"
  }
  puts "ROW [list $mode $corner "macro lead" $value $limit [expr {$ok ? "pass" : "FAIL"}]]"
}

# Tree pins: every buffer, inverter and gate pin and every clock pin, found
# from the clock sources through the cells that pass the clock on
set tree_pins {}
set sink_pins {}
set visited {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    lappend queue [$bterm getNet]
    dict set tree_pins [get_full_name $source] $source
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} {
      continue
    }
    dict set tree_pins [get_full_name $pin] $pin
    if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
      dict set sink_pins [get_full_name $pin] $pin
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set output_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        if {[sta::is_clock $output_pin]} {
          dict set tree_pins [get_full_name $output_pin] $output_pin
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set slews {}
dict for {name pin} $tree_pins {
  lappend slews [list [get_property $pin slew_max] $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach slew $slews {
  if {[lindex $slew 0] > $slew_limit} {
    incr over
  }
}
puts $report "\nclock tree pins with the largest slew (ps), limit [format %.0f $slew_limit]"
foreach slew [lrange $slews 0 29] {
  puts $report [format "%8.1f  %s" {*}$slew]
}
close $report
lassign [lindex $slews 0] largest worst_pin
set value [format "%.1f at %s, %d pins" $largest $worst_pin [llength $slews]]
if {$over} {
  append value ", $over over"
}
set source [expr {$corner eq "SS" && $tree_slew_limit < $sdc_limit ? "tree" : "SDC"}]
puts "ROW [list $mode $corner "tree slew" $value [format "%.0f (%s)" $slew_limit $source] [expr {$over ? "FAIL" : "pass"}]]"

# Clock pins at TT, where sign-off holds ASAP7 to 60 ps
if {$corner eq "TT"} {
  set largest 0
  set worst_pin -
  dict for {name pin} $sink_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $largest} {
      set largest $slew
      set worst_pin $name
    }
  }
  set value [format "%.1f at %s, %d pins" $largest $worst_pin [dict size $sink_pins]]
  puts "ROW [list $mode $corner "clock pin slew" $value [format "%.0f" $pin_slew_typical] [expr {$largest > $pin_slew_typical ? "FAIL" : "pass"}]]"
}
