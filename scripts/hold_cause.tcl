# Hold buffers of a cic database by unit and kind of sink, and the clock
# skew of the hold paths that they mend, at FF and SS
# HOLD_DB names the database and HOLD_SPEF the extracted parasitics of a
# routed stage. Without a SPEF the wires are estimated from placement, as
# the tree stage does, and every endpoint is timed again with the hold
# buffers taken out. HOLD_TABLE takes one line per endpoint timed (every
# flop's data and scan input, and every pin that a chain of hold buffers
# ends on). HOLD_COMPARE reads such a table of another build and matches
# its endpoints by name. HOLD_SINCE names an earlier stage's report from
# report_hold_buffers, and the buffers added since are counted apart.
# HOLD_SDC and HOLD_MARGIN_PS follow the build (constraints/cic_func.sdc,
# 8 ps). Exits 1 when an input is missing or unreadable.
# Run by openroad on one thread. It writes nothing but HOLD_TABLE.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "ERROR $message"
  exit 1
}

set here [file dirname [file normalize [info script]]]
set database [setting HOLD_DB ""]
set spef [setting HOLD_SPEF ""]
set table_file [setting HOLD_TABLE ""]
set compare_file [setting HOLD_COMPARE ""]
set since_file [setting HOLD_SINCE ""]
set sdc [setting HOLD_SDC [file join $here .. constraints cic_func.sdc]]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM

if {$database eq ""} {
  fail "HOLD_DB is not set"
}
foreach file [list $database $sdc $lib_dir] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
foreach file [list $spef $compare_file $since_file] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}

# Kit views of both corners
# flow/setup.tcl makes the build's report folder when sourced, so its
# Liberty list and wire values are repeated here instead.
set_thread_count 1
foreach id {1111 1140 1212 1010} {
  suppress_message STA $id
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt [setting VT_LIST {L R SL}] {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $group]
    }
  }
  foreach macro [setting MACROS {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}] {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Hold buffers present
set named 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr named
  }
}
if {!$named} {
  fail "$database holds no hold buffers (hold<N>)"
}

# Parasitics
if {$spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($spef)"
} else {
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -signal -resistance 3.5e-2 -capacitance 2.0e-1
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Constraints as the flow reads them after the tree
# scan_en is left free, as in read_flow_constraints, so that the shift
# paths are timed and counted.
source [file join $here .. flow backend_common.tcl]
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set macro_cells [::clock_arrival::macros]
puts "INFO $database, parasitics $parasitics"
puts [format "TIMING setup SS %.1f ps, hold FF %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene slow max]] [sta::time_sta_ui [sta::worst_slack_scene fast min]]]

# Registers' clock arrival
lassign [::clock_arrival::measure clk] name register_pins means
if {![dict size $means] || ![dict exists $means fast]} {
  fail "clk has no propagated arrival at FF"
}
set mean_fast [sta::time_sta_ui [dict get $means fast]]

proc statistics {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0 0 0 0 0]
  }
  set sum [tcl::mathop::+ {*}$values]
  set mean [expr {double($sum) / $count}]
  set squares 0
  foreach value $values {
    set squares [expr {$squares + ($value - $mean) ** 2}]
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted [expr {int(0.1 * ($count - 1))}]]
  set middle [lindex $sorted [expr {int(0.5 * ($count - 1))}]]
  set high [lindex $sorted [expr {int(0.9 * ($count - 1))}]]
  return [list $count $mean [expr {sqrt($squares / $count)}] $low $middle $high]
}

foreach {corner label} {fast FF slow SS} {
  set arrivals {}
  dict for {pin corners} $register_pins {
    if {[dict exists $corners $corner]} {
      lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  lassign [statistics $arrivals] count mean spread
  puts [format "TREE registers %d, arrival at %s mean %.1f ps, sd %.1f, %.1f to %.1f ps" \
    $count $label $mean $spread [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach corner {slow fast} {
  lassign [macro_clock_lead $corner] smallest largest lead_mean
  puts [format "LEAD macro clock lead at %s %.1f to %.1f ps, mean %.1f" $corner $smallest $largest $lead_mean]
}

# Chains of hold buffers
proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc chain_sinks {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[is_hold_buffer [$load getInst]]} {
          lappend queue [$load getInst]
        } else {
          lappend found $load
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return ports
  }
  return top
}

# Kind of sink, as in scripts/hold_buffers_by_load.tcl
set buffer_sink {}
set sink_kind {}
set buffer_count 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr buffer_count
  set kind other
  set sink ""
  set sinks [chain_sinks $inst]
  if {[llength $sinks]} {
    set first [lindex $sinks 0]
    if {[lindex $first 0] eq "port"} {
      set kind port
      set sink [lindex $first 1]
    } else {
      set master [[$first getInst] getMaster]
      set sink [[$first getInst] getName]/[[$first getMTerm] getName]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[string match ICG* [$master getName]]} {
        set kind clock_gate
      } elseif {[$master isSequential]} {
        set kind [expr {[[$first getMTerm] getName] eq "SI" ? "scan_input" : "flop_data"}]
      } else {
        set kind logic
      }
    }
  }
  dict set buffer_sink [$inst getName] $sink
  dict set sink_kind $sink $kind
}
puts "HOLD total $buffer_count"

# Worst hold path of a pin
# The launch is the early arrival at the launching register's or macro's
# clock pin. For an input port it is the reference register's arrival,
# from which the zero minimum input delay counts. The capture is the late
# arrival at the endpoint's clock pin, before uncertainty and pessimism
# removal. The required time less the hold time adds both, so its
# difference to the launch is the skew that hold sees.
proc early_clock_arrival {inst corner} {
  set best ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] {
      lassign $key clock at edge
      if {$at eq $corner && $edge eq "rise"} {
        set best [expr {$best eq "" ? $time : min($best, $time)}]
      }
    }
  }
  return $best
}

proc worst_hold_path {pin through corner} {
  set flag [expr {$through ? "-through" : "-to"}]
  set ends [find_timing_paths -path_delay min $flag $pin -scenes $corner]
  if {![llength $ends]} {
    return {}
  }
  set path_end [lindex $ends 0]
  set start [[$path_end path] start_path]
  set start_pin [$start pin]
  if {[$start_pin is_top_level_port]} {
    set launch [$start arrival]
    set launch_kind port
  } else {
    set inst [$start_pin instance]
    set launch [early_clock_arrival $inst $corner]
    set launch_kind [expr {[[$inst cell] name] in $::macro_cells ? "macro" : "register"}]
    if {$launch eq ""} {
      return {}
    }
  }
  set target [$path_end target_clk_path]
  if {$target eq "NULL" || $target eq ""} {
    return {}
  }
  set capture [$target arrival]
  set required [expr {[$path_end data_required_time] - [$path_end margin]}]
  set values {}
  foreach time [list [$path_end slack] $launch $capture $required [$path_end data_arrival_time]] {
    lappend values [sta::time_sta_ui $time]
  }
  lassign $values slack launch capture required arrival
  return [list [get_full_name [$path_end pin]] $slack $launch $capture $required \
    [expr {$arrival - $launch}] $launch_kind]
}

# Slack, skew, hold skew, data delay and capture against the mean
proc corner_figures {found mean} {
  lassign $found endpoint slack launch capture required data
  return [list $slack [expr {$capture - $launch}] [expr {$required - $launch}] $data [expr {$capture - $mean}]]
}

# Endpoints of the hold buffers
# A chain that ends on logic is traced through that pin to its worst
# endpoint at FF. Every endpoint is timed at SS as well, since the flow's
# hold repair works on both corners.
set mean_slow [sta::time_sta_ui [dict get $means slow]]
set endpoints {}
set sink_endpoint {}
set untimed 0
proc time_endpoint {pin through} {
  set fast [worst_hold_path $pin $through fast]
  if {![llength $fast]} {
    return {}
  }
  set endpoint [lindex $fast 0]
  set slow [worst_hold_path [get_pins $endpoint] 0 slow]
  if {![llength $slow]} {
    return {}
  }
  return [list $endpoint [lindex $fast end] [corner_figures $fast $::mean_fast] [corner_figures $slow $::mean_slow]]
}

dict for {sink kind} $sink_kind {
  if {$kind eq "port" || $sink eq ""} {
    continue
  }
  set found [time_endpoint [get_pins $sink] [expr {$kind eq "logic"}]]
  if {![llength $found]} {
    incr untimed
    continue
  }
  set endpoint [lindex $found 0]
  dict set sink_endpoint $sink $endpoint
  dict set endpoints $endpoint [lrange $found 1 end]
}

set endpoint_buffers {}
set endpoint_kind {}
set counts {}
dict for {buffer sink} $buffer_sink {
  set kind [dict get $sink_kind $sink]
  set timed [dict exists $sink_endpoint $sink]
  set unit [unit_of [expr {$timed ? [dict get $sink_endpoint $sink] : $sink}]]
  dict incr counts [list $unit $kind]
  dict incr counts [list all $kind]
  dict incr counts [list $unit all]
  if {$timed} {
    set endpoint [dict get $sink_endpoint $sink]
    dict incr endpoint_buffers $endpoint
    if {![dict exists $endpoint_kind $endpoint]} {
      dict set endpoint_kind $endpoint $kind
    }
  }
}
foreach key [lsort [dict keys $counts]] {
  lassign $key unit kind
  puts [format "HOLD %-16s %-12s %6d" $unit $kind [dict get $counts $key]]
}
puts "HOLD untimed chain ends $untimed"

# Hold buffers added since an earlier stage
if {$since_file ne ""} {
  set channel [open $since_file]
  set header [gets $channel]
  if {![regexp {^(\d+) hold buffers} $header -> listed]} {
    fail "$since_file is no hold-buffer report"
  }
  set earlier {}
  while {[gets $channel name] >= 0} {
    dict set earlier $name 1
  }
  close $channel
  if {[dict size $earlier] != $listed} {
    fail "$since_file lists [dict size $earlier] names for $listed hold buffers"
  }
  set added {}
  set kept 0
  dict for {buffer sink} $buffer_sink {
    if {[dict exists $earlier $buffer]} {
      incr kept
      continue
    }
    set kind [dict get $sink_kind $sink]
    set unit [unit_of [expr {[dict exists $sink_endpoint $sink] ? [dict get $sink_endpoint $sink] : $sink}]]
    dict incr added [list $unit $kind]
    dict incr added [list all $kind]
    dict incr added [list $unit all]
    dict incr added {all all}
  }
  puts "SINCE $kept of the $listed earlier hold buffers kept"
  foreach key [lsort [dict keys $added]] {
    lassign $key unit kind
    puts [format "SINCE %-16s %-12s %6d" $unit $kind [dict get $added $key]]
  }
}

# Flop inputs without hold buffers
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  foreach input {D SI} {
    if {[$inst findITerm $input] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$input]
    if {[dict exists $endpoints [get_full_name $pin]]} {
      continue
    }
    set found [time_endpoint $pin 0]
    if {[llength $found]} {
      dict set endpoints [lindex $found 0] [lrange $found 1 end]
    }
  }
}

# Hold slack without the hold buffers
# The buffers are removed in this session only and nothing is written
# back, so that each endpoint is timed as the tree stage's repair found it.
# A routed stage's SPEF holds no parasitics for the merged nets, so the
# step is left out there.
set target [setting HOLD_MARGIN_PS 8]
set without {}
if {$spef eq ""} {
  set names {}
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers takes every buffer of the design when it is given no
  # instance it can find, so the count of cells is checked after it.
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set left 0
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      incr left
    }
  }
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names] - $left} {
    fail "remove_buffers took $removed cells for [expr {[llength $names] - $left}] hold buffers"
  }
  puts "INFO $removed hold buffers removed in this session, $left left"
  estimate_parasitics -placement
  dict for {endpoint values} $endpoints {
    set pin [get_pins $endpoint]
    set fast [worst_hold_path $pin 0 fast]
    set slow [worst_hold_path $pin 0 slow]
    if {[llength $fast] && [llength $slow]} {
      dict set without $endpoint [list [lindex $fast 1] [lindex $fast 5] [lindex $slow 1] [lindex $slow 5]]
    }
  }
}

# Endpoint rows
# Each row holds the endpoint, unit, kind, launch and buffers, then slack,
# skew, hold_skew, data and to_mean at FF and at SS, the corner that
# decides the modelled buffers, and the slack and data at FF and at SS
# without the hold buffers.
set rows {}
dict for {endpoint values} $endpoints {
  lassign $values launch_kind fast slow
  set buffers [expr {[dict exists $endpoint_buffers $endpoint] ? [dict get $endpoint_buffers $endpoint] : 0}]
  if {[dict exists $endpoint_kind $endpoint]} {
    set kind [dict get $endpoint_kind $endpoint]
  } else {
    set kind [expr {[string match */SI $endpoint] ? "scan_input" : "flop_data"}]
  }
  set bare [expr {[dict exists $without $endpoint] ? [dict get $without $endpoint] : {- - - -}}]
  lappend rows [list $endpoint [unit_of $endpoint] $kind $launch_kind $buffers {*}$fast {*}$slow - {*}$bare]
}

# Buffer model
# A hold buffer's delay at each corner is the buffered endpoints' data
# delay with the buffers less that without them, over the buffers they
# hold. An endpoint then needs the larger of its two deficits under the
# target over that corner's delay, rounded up.
set delay {fast 0 slow 0}
set placed 0
foreach row $rows {
  if {[lindex $row 4] && [lindex $row 17] ne "-"} {
    incr placed [lindex $row 4]
    dict set delay fast [expr {[dict get $delay fast] + [lindex $row 8] - [lindex $row 17]}]
    dict set delay slow [expr {[dict get $delay slow] + [lindex $row 13] - [lindex $row 19]}]
  }
}
if {$placed} {
  dict for {corner sum} $delay {
    dict set delay $corner [expr {$sum / $placed}]
  }
}

proc corner_needs {slack_ff slack_ss} {
  if {$slack_ff eq "-" || [dict get $::delay fast] <= 0} {
    return {0 0}
  }
  return [list [expr {($::target - $slack_ff) / [dict get $::delay fast]}] [expr {($::target - $slack_ss) / [dict get $::delay slow]}]]
}

proc modelled {slack_ff slack_ss} {
  set need [tcl::mathfunc::max {*}[corner_needs $slack_ff $slack_ss]]
  return [expr {$need > 0 ? int(ceil($need)) : 0}]
}

proc deficit {slack_ff slack_ss} {
  if {$slack_ff eq "-"} {
    return 0
  }
  return [expr {max(0, $::target - min($slack_ff, $slack_ss))}]
}

set total 0
set slow_decides 0
set decided {}
foreach row $rows {
  lassign [corner_needs [lindex $row 16] [lindex $row 18]] fast_need slow_need
  set count [modelled [lindex $row 16] [lindex $row 18]]
  set corner [expr {!$count ? "-" : $slow_need > $fast_need ? "SS" : "FF"}]
  if {$corner eq "SS"} {
    incr slow_decides $count
  }
  incr total $count
  lappend decided [lreplace $row 15 15 $corner]
}
set rows $decided
if {$placed} {
  puts [format "MODEL hold buffer delay %.1f ps at FF, %.1f ps at SS; %d buffers modelled for the %d placed (%d of them decided at SS), at a target of %s ps" \
    [dict get $delay fast] [dict get $delay slow] $total $placed $slow_decides $target]
}

# Endpoint table
if {$table_file ne ""} {
  if {[catch {open $table_file w} channel]} {
    fail "cannot write $table_file"
  }
  puts $channel "endpoint unit kind launch buffers slack_ff skew_ff hold_skew_ff data_ff to_mean_ff slack_ss skew_ss hold_skew_ss data_ss to_mean_ss decided_at bare_slack_ff bare_data_ff bare_slack_ss bare_data_ss"
  foreach row $rows {
    set line [format "%s %s %s %s %d %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %s" {*}[lrange $row 0 15]]
    foreach value [lrange $row 16 end] {
      append line " " [expr {$value eq "-" ? "-" : [format %.2f $value]}]
    }
    puts $channel $line
  }
  close $channel
}

# Skew by group
# skew is capture less launch, and hold_skew adds the uncertainty and the
# pessimism removal. to_mean is the capture against the registers' mean.
proc skew_row {label rows} {
  set columns {}
  set buffers 0
  set ports 0
  set slow_decided 0
  set owed 0
  set bare_data {}
  foreach row $rows {
    set owed [expr {$owed + [deficit [lindex $row 16] [lindex $row 18]]}]
    if {[lindex $row 17] ne "-"} {
      lappend bare_data [lindex $row 17]
    }
    foreach {name index} {skew 6 hold_skew 7 data 8 to_mean 9 skew_ss 11 hold_skew_ss 12} {
      dict lappend columns $name [lindex $row $index]
    }
    incr buffers [lindex $row 4]
    if {[lindex $row 3] eq "port"} {
      incr ports
    }
    if {[lindex $row 15] eq "SS"} {
      incr slow_decided
    }
  }
  lassign [statistics [dict get $columns skew]] count mean spread low middle high
  set means {}
  foreach name {hold_skew data to_mean skew_ss hold_skew_ss} {
    lappend means [lindex [statistics [dict get $columns $name]] 1]
  }
  puts [format "SKEW %-30s endpoints %5d buffers %5d from ports %4d SS decides %4d | FF skew mean %6.1f sd %5.1f p10 %6.1f p50 %6.1f p90 %6.1f hold_skew %6.1f data %6.1f to_mean %6.1f | SS skew %6.1f hold_skew %6.1f | bare data FF %6.1f, deficit %8.1f ps" \
    $label $count $buffers $ports $slow_decided $mean $spread $low $middle $high {*}$means \
    [lindex [statistics $bare_data] 1] $owed]
}

set groups {}
foreach row $rows {
  lassign $row endpoint unit kind launch_kind buffers
  set state [expr {$buffers ? "buffered" : "unbuffered"}]
  foreach key [list "$state all" "$state $kind" "$state $unit" "$state $unit $kind" "$state from_$launch_kind"] {
    dict lappend groups $key $row
  }
}
foreach key [lsort [dict keys $groups]] {
  skew_row $key [dict get $groups $key]
}

# Endpoints by skew at FF
set bins {}
foreach row $rows {
  set bin [expr {min(max(int(floor([lindex $row 6] / 20.0)), -2), 6)}]
  dict incr bins [list $bin endpoints]
  if {[lindex $row 4]} {
    dict incr bins [list $bin buffered]
    dict incr bins [list $bin buffers] [lindex $row 4]
  }
}
for {set bin -2} {$bin <= 6} {incr bin} {
  set label [expr {$bin == -2 ? "below -20" : $bin == 6 ? "120 and more" : "[expr {20 * $bin}] to [expr {20 * $bin + 20}]"}]
  set values {}
  foreach field {endpoints buffered buffers} {
    lappend values [expr {[dict exists $bins [list $bin $field]] ? [dict get $bins [list $bin $field]] : 0}]
  }
  puts [format "BIN skew %-14s endpoints %6d buffered %5d hold buffers %5d" $label {*}$values]
}

# Endpoints matched with another build
if {$compare_file ne ""} {
  set other {}
  set channel [open $compare_file]
  gets $channel header
  if {[lindex [split $header " "] 0] ne "endpoint" || [llength [split $header " "]] != 20} {
    fail "$compare_file is no endpoint table of this script"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    dict set other [lindex $fields 0] $fields
  }
  close $channel
  set matched {}
  foreach row $rows {
    set endpoint [lindex $row 0]
    if {![dict exists $other $endpoint]} {
      continue
    }
    set there [dict get $other $endpoint]
    set state [expr {[lindex $row 4] ? "here" : "-"}][expr {[lindex $there 4] ? "/there" : "/-"}]
    # With the other build's skew, this build's bare slack takes the
    # other's hold_skew in place of its own at each corner
    set owed_here [deficit [lindex $row 16] [lindex $row 18]]
    set owed_there [deficit [lindex $there 16] [lindex $there 18]]
    set owed_swapped 0
    set model_here [modelled [lindex $row 16] [lindex $row 18]]
    set model_swapped 0
    if {[lindex $row 16] ne "-" && [lindex $there 16] ne "-"} {
      set swapped_ff [expr {[lindex $row 16] + [lindex $row 7] - [lindex $there 7]}]
      set swapped_ss [expr {[lindex $row 18] + [lindex $row 12] - [lindex $there 12]}]
      set owed_swapped [deficit $swapped_ff $swapped_ss]
      set model_swapped [modelled $swapped_ff $swapped_ss]
    }
    set entry [list [expr {[lindex $row 6] - [lindex $there 6]}] [expr {[lindex $row 11] - [lindex $there 11]}] \
      [lindex $row 4] [lindex $there 4] $owed_here $owed_there $owed_swapped $model_here $model_swapped]
    foreach key [list "all" "$state" "[lindex $row 2] $state" "[lindex $row 1] $state" \
        "[lindex $row 2] all" "[lindex $row 1] all" "[lindex $row 1] [lindex $row 2] all" "from_[lindex $row 3] all"] {
      dict lappend matched $key $entry
    }
  }
  foreach key [lsort [dict keys $matched]] {
    set deltas {}
    set slow_deltas {}
    set here_buffers 0
    set there_buffers 0
    set sums {0 0 0 0 0}
    foreach entry [dict get $matched $key] {
      lassign $entry delta slow_delta here there
      lappend deltas $delta
      lappend slow_deltas $slow_delta
      incr here_buffers $here
      incr there_buffers $there
      set sums [lmap sum $sums value [lrange $entry 4 8] {expr {$sum + $value}}]
    }
    lassign [statistics $deltas] count mean spread low middle high
    puts [format "MATCH %-34s endpoints %6d FF skew change mean %6.1f sd %5.1f p10 %6.1f p90 %6.1f SS mean %6.1f buffers here %5d there %5d | deficit here %8.1f there %8.1f here with the skew there %8.1f ps | modelled buffers here %5d, with the skew there %5d" \
      $key $count $mean $spread $low $high [lindex [statistics $slow_deltas] 1] $here_buffers $there_buffers {*}$sums]
  }
}
