# Sign-off configuration of the tall derivative, built from RTL on the production stepping's values
include = ["signoff/cic_tall.limits.toml", "signoff/cic_project.toml", "flow/power_sources_tall.toml"]

[vars]
revision = "cic_tall"

[files]
synth = "build/cic_tall/1_synth.v"
odb = "build/cic_tall/8_final.odb"
gds = "build/cic_tall/8_final.gds"
