# Bad floorplan for check_floorplan: pass_out[7] moved from the east edge to the north edge
read_db $::env(GOOD_DB)
set die [[ord::get_db_block] getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2000.0 + 1.044}]
place_pin -pin_name {pass_out[7]} -layer M5 -location [list $x [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.4} -force_to_die_boundary
write_db $::env(BAD_DB)
