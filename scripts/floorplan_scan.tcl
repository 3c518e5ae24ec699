# Scan chains of a placed cic against the chain list that the flow wrote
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

# The net behind any buffers that drive this one
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set chains {}
set file [open $::env(CHECK_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)} $line -> chain scan_in scan_out clock count]} {
    dict set chains $chain [list $scan_in $scan_out $clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    dict set chains $chain [lreplace [dict get $chains $chain] 3 3 [concat [lindex [dict get $chains $chain] 3] [list $flop]]]
  }
}
close $file

set problems {}
set stitched 0
set lengths {}
dict for {chain record} $chains {
  lassign $record scan_in scan_out clock flops
  lappend lengths [llength $flops]
  set expected [source_net [[$block findBTerm $scan_in] getNet]]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      lappend problems "$name in chain $chain is no scan flop"
      break
    }
    if {[source_net [[$inst findITerm SI] getNet]] ne $expected} {
      lappend problems "chain $chain broken before $name"
      break
    }
    if {[clock_root [$inst findITerm CLK]] ne $clock} {
      lappend problems "$name in chain $chain is not clocked by $clock"
    }
    if {[source_net [[$inst findITerm SE] getNet]] ne [[$block findBTerm scan_en] getNet]} {
      lappend problems "$name has SE off scan_en"
    }
    set expected [[$inst findITerm QN] getNet]
    incr stitched
  }
  if {[source_net [[$block findBTerm $scan_out] getNet]] ne $expected} {
    lappend problems "chain $chain does not reach $scan_out"
  }
  if {[string match *stage1* [lindex $flops end]]} {
    lappend problems "chain $chain ends on the synchronizer stage [lindex $flops end]"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  lappend problems "$stitched of $scan_flops scan flops in the chains"
}
if {[dict size $chains] != 16 || [lindex [dict get $chains 15] 2] ne "ring_clk"} {
  lappend problems "[dict size $chains] chains, chain 15 not the ring domain's"
}
check scan_chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "[dict size $chains] chains of [join $lengths /] flops, $stitched in all"}]
