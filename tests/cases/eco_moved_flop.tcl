# Bad ECO for eco_changes: one scan flop moved a site to the east
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort -dictionary $flops] 0]]
set site [[lindex [$block getRows] 0] getSite]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + [$site getWidth]}] $y
puts "[$flop getName] moved from $x $y"
write_db $::env(BAD_DB)
