# Scan chains stitched by location after global placement
# Chains 0 to 14 take the core's flops in vertical strips of equal count,
# each running north along the strip's west half and back south along its
# east half, so that both ends stand by the chain's ports on the south edge.
# Chain 15 takes the ring domain's flops. A chain shifts through QN, so the
# data inverts at every flop.
set block [ord::get_db_block]
set chains 16

# The port that clocks a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root [$inst findITerm CLK]]
  switch -- $root {
    clk { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default { utl::error FLW 20 "[$inst getName] is clocked from '$root'" }
  }
}

# Order each strip's flops: north on the west half, south on the east half
proc serpentine {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $west $east]
}

set order {}
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain [expr {double([llength $core_flops]) / ($chains - 1)}]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  lappend order [serpentine [lrange $core_flops $first $last]]
}
lappend order [serpentine $ring_flops]

# A synchronizer's first stage must not drive a scan output, since that would
# take a metastable value out of the block.
proc is_first_stage {flop} {
  return [string match *stage1* [[lindex $flop 0] getName]]
}

set file [open $build/scan_chains.txt w]
puts $file "# chain scan_in scan_out clock flops, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  set count [llength $flops]
  if {$count == 0} {
    utl::error FLW 21 "scan chain $chain is empty"
  }
  for {set index [expr {$count - 1}]} {$index > 0 && [is_first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index != $count - 1} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }
  if {[is_first_stage [lindex $flops end]]} {
    utl::error FLW 22 "scan chain $chain can only end on a synchronizer"
  }

  # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    odb::dbInst_destroy $tie
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $net

  set clock [expr {$chain == $chains - 1 ? "ring_clk" : "clk"}]
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock $count"
  foreach flop $flops {
    puts $file "  [[lindex $flop 0] getName]"
  }
}
close $file
utl::info FLW 23 "[llength $core_flops] core and [llength $ring_flops] ring flops in $chains chains"
