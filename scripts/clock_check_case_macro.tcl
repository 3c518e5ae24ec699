# Bad case for the clock check: one SRAM's clock pins moved onto a register leaf net
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# A leaf net of the register tree, found from a scan flop's clock pin
set leaf_net NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set leaf_net [[$inst findITerm CLK] getNet]
    break
  }
}

# The first macro by name, and every clock pin of it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort -dictionary $macros] 0]]
foreach iterm [$macro getITerms] {
  if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
    $iterm disconnect
    $iterm connect $leaf_net
    puts "[$macro getName]/[[$iterm getMTerm] getName] moved to [$leaf_net getName]"
  }
}
write_db $::env(BAD_DB)
