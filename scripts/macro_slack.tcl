# Slack at the SRAM macros' pins of a routed cic, at one corner, on sign-off's
# extraction: the worst path into a macro input, the worst path out of a
# macro, and whether the worst path of the corner starts or ends at a macro.
# Setup is read at SS, hold at FF and SS. Nothing is written back.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MACRO_SLACK_CORNER)
set revision $::env(MACRO_SLACK_REVISION)
set mode [expr {[info exists ::env(MACRO_SLACK_MODE)] ? $::env(MACRO_SLACK_MODE) : "func"}]
suppress_message STA 1212

# Views of this corner alone, as sign-off reads them
foreach vt {L R SL} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_${corner}_nldm] $group]
  }
}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(MACRO_SLACK_DB)
set spef $::env(MACRO_SLACK_SPEF)
if {![file exists $spef]} {
  puts "MACRO_SLACK FAIL no extraction at $spef"
  exit 1
}
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/${revision}_$mode.sdc
set_propagated_clock [all_clocks]

# Macro pins
set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] != 13} {
  puts "MACRO_SLACK FAIL [llength $macros] macros found, 13 expected"
  exit 1
}
set inputs {}
set outputs {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    set macro_pin([get_full_name $pin]) 1
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}

proc end_pin {path end} {
  return [get_property $path $end]
}

proc path_text {path} {
  if {$path eq ""} {
    return "none"
  }
  format "%.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [end_pin $path startpoint]] [get_full_name [end_pin $path endpoint]]
}

proc touches_macro {path} {
  foreach end {startpoint endpoint} {
    if {[info exists ::macro_pin([get_full_name [end_pin $path $end]])]} {
      return $end
    }
  }
  return ""
}

# Each search frees the paths of the one before, so every path is read at once
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set into [path_text [lindex [find_timing_paths -to $inputs -path_delay $side -sort_by_slack] 0]]
  set out_of [path_text [lindex [find_timing_paths -from $outputs -path_delay $side -sort_by_slack] 0]]
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set at [touches_macro $worst]
  set worst [path_text $worst]
  puts "MACRO_SLACK $revision $mode $corner $check into a macro: $into"
  puts "MACRO_SLACK $revision $mode $corner $check out of a macro: $out_of"
  puts "MACRO_SLACK $revision $mode $corner $check worst: $worst, [expr {$at eq "" ? "no macro on it" : "its $at is a macro pin"}]"
}
