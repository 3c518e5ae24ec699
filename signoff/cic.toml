# Sign-off configuration of the base revision
include = ["signoff/cic.limits.toml", "signoff/cic_project.toml", "flow/power_sources_wide.toml"]

[vars]
revision = "cic"

[files]
synth = "build/cic/1_synth.v"
odb = "build/cic/8_final.odb"
gds = "build/cic/8_final.gds"
