# Sign-off configuration of the production revision, an ECO on the routed base
include = ["signoff/cic_eco.limits.toml", "signoff/cic_project.toml", "flow/power_sources_wide.toml"]

[vars]
revision = "cic_eco"

# The synthesised netlist is the base's, copied by make: the ECO starts from
# the same RTL and synthesis
[files]
synth = "build/cic_eco/1_synth.v"
odb = "build/cic_eco/8_final.odb"
gds = "build/cic_eco/8_final.gds"

# Only added cells move, and the supply straps stay as they are
[frozen]
start = "build/cic/8_final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
