# Routed wire length by layer of a final database (WIRE_DB), from the router's own summary
read_db $::env(WIRE_DB)
sta::redirect_string_begin
report_wire_length -summary -detailed_route
set summary [sta::redirect_string_end]
if {![regexp {M2\s+[0-9.]+um} $summary]} {
  utl::error FLW 140 "no detailed route wire length in $::env(WIRE_DB)"
}
puts $summary
