# Hold buffers of the production ECO, the base's included, against its standard-cell area
# Reads BASE_DB and ECO_DB; exits 1 if the share is 8% or more.
# The flow's resizer names its hold buffers hold<N>, as report_hold_buffers
# counts them. The ECO may name the cells it adds otherwise, so every
# buffer or delay cell that the base lacks counts as well. Slew repair's
# buffers then count too, which can only raise the share.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base [[$base_db getChip] getBlock]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set named 0
set added 0
set hold_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr named
  } elseif {[regexp {^(BUF|HB)} [$master getName]] && [$base findInst [$inst getName]] eq "NULL"} {
    incr added
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
}

set share [expr {100 * $hold_area / max($cell_area, 1e-9)}]
set ok [expr {$cell_area > 0 && $share < 8.0}]
puts [format "%s hold_buffers: %d cells (%d named hold<N>, %d more buffers and delay cells added by the ECO), %.1f of %.1f um2, %.2f%% of the standard-cell area, under 8%%" \
  [expr {$ok ? "PASS" : "FAIL"}] [expr {$named + $added}] $named $added $hold_area $cell_area $share]
exit [expr {$ok ? 0 : 1}]
