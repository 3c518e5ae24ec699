# Bad ECO for eco_changes: the buffer that drives a scan flop's clock given another size
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    break
  }
}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
set old [[$buffer getMaster] getName]
set new [expr {[string match BUFx2_* $old] ? "BUFx3_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
$buffer swapMaster [[ord::get_db] findMaster $new]
puts "[$buffer getName] $old to $new"
write_db $::env(BAD_DB)
