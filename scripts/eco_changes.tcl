# Production ECO against its base: the share of instances changed, and the cells that must stay as they are
# Reads BASE_DB and ECO_DB; prints a line a limit and exits 1 if one is missed.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base [[$base_db getChip] getBlock]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set failed 0

proc result {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failed
  }
}

proc physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Changed cells, against every base instance but fill and taps
set counted 0
set resized 0
set removed 0
set added 0
foreach inst [$base getInsts] {
  if {[physical $inst]} {
    continue
  }
  incr counted
  set twin [$block findInst [$inst getName]]
  if {$twin eq "NULL"} {
    incr removed
  } elseif {[[$twin getMaster] getName] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
foreach inst [$block getInsts] {
  if {![physical $inst] && [$base findInst [$inst getName]] eq "NULL"} {
    incr added
  }
}
set changed [expr {$added + $resized + $removed}]
set share [expr {100.0 * $changed / max($counted, 1)}]
result changed_cells [expr {$counted > 0 && $share <= 3.0}] \
  [format "%d of %d base instances (fill and taps aside): %d added, %d resized, %d removed, %.2f%%, at most 3%%" \
    $changed $counted $added $resized $removed $share]

# Clock tree: every cell that the clock ports reach before a flop or a macro,
# clock gates and the tree's dummy loads included
set tree {}
set nets {}
foreach port {clk ring_clk} {
  lappend nets [[$base findBTerm $port] getNet]
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]] || [$master isBlock]
        || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    dict set tree [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Tree cells, macros and flops keep master, place and orientation
set macros 0
set flops 0
set fixed 0
set wrong {}
foreach inst [$base getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master isSequential]} {
    incr flops
  } elseif {![dict exists $tree [$inst getName]]} {
    continue
  }
  incr fixed
  set twin [$block findInst [$inst getName]]
  if {$twin eq "NULL"} {
    lappend wrong "[$inst getName] removed"
  } elseif {[[$twin getMaster] getName] ne [$master getName]} {
    lappend wrong "[$inst getName] [$master getName] to [[$twin getMaster] getName]"
  } elseif {[$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]} {
    lappend wrong "[$inst getName] at [$inst getLocation] [$inst getOrient] to [$twin getLocation] [$twin getOrient]"
  }
}
result fixed_cells [expr {$fixed > 0 && [llength $wrong] == 0}] \
  [format "%d of %d cells changed (%d clock tree cells, %d macros, %d flops and clock gates), at most 0%s" \
    [llength $wrong] $fixed [expr {$fixed - $macros - $flops}] $macros $flops \
    [expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]]

exit [expr {$failed ? 1 : 0}]
