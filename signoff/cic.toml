# Sign-off configuration of the base revision
include = "signoff/cic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cic/1_synth.v"
odb = "build/cic/6_final.odb"
gds = "build/cic/6_final.gds"

# SRAM macros: the kit's abstracts and Liberty, our own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cic_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after placement"
