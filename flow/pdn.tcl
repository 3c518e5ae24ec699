# Power grid of cic: the kit's rails, straps on M8 and M9, stacks down
source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 stops short of the macros, so that their stacks pass
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Standard cells
# The rails run on M1 and M2, with straps on M8 and M9 above them. M9 reaches
# the rails through stacks at every crossing. pdngen builds no stack through
# a strap, and a stack on a rail below a strap of the same net is blocked
# too, so the M8 straps lie between two rails, clear of both.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $::env(M8_WIDTH) -pitch $::env(M8_PITCH) -offset 0.135 \
  -spacing [expr {$::env(M8_PITCH) / 2 - $::env(M8_WIDTH)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $::env(M9_WIDTH) -pitch $::env(M9_PITCH) \
  -offset [expr {$::env(M9_PITCH) / 4}] -spacing [expr {$::env(M9_PITCH) / 2 - $::env(M9_WIDTH)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1
# The default via array between M8 and M9 breaks the cut spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# No M8 strap can meet the rails, which pdngen reports as channels to repair.
pdn::allow_repair_channels 1
pdngen -failed_via_report $reports/pdn_failed_vias.rpt

# Macros: their M4 supply pins join the M9 straps that cross them, once the
# blockages that kept M8 off them are gone. Their grids take no halo, since
# the halo of a bank would block the stacks of the bank that abuts it.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
pdngen -reset
define_pdn_grid -name core -existing
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1
pdngen -failed_via_report $reports/pdn_failed_macro_vias.rpt

# Every supply pin must reach the straps
write_db $build/3_pdn.odb
if {[catch {check_power_grid -net VDD; check_power_grid -net VSS} message]} {
  file rename -force $build/3_pdn.odb $build/3_pdn_failed.odb
  utl::error FLW 10 "power grid broken, kept as 3_pdn_failed.odb: $message"
}
