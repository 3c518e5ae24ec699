# Sign-off settings that every configuration shares
# The including file sets [vars] revision, which picks the constraint files,
# and includes the feed points of its own outline.
design = "design.json"
patience = 4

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
sdc = ["constraints/${revision}_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/${revision}_shift.sdc"]

# Scan ports in functional mode: the chip's scan muxes drive them at 40% of the core clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after placement"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized by three flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_maint.ready", "u_ring_station.access_request", "u_registers.access_acknowledge"]
reason = "the core-ready level into the ring domain, and the four-phase request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.access_write*", "u_ring_station.access_address*", "u_ring_station.access_data*"]
reason = "access fields held stable from the request's rise until the acknowledge, taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data*", "u_registers.response_status*"]
reason = "response held stable while the acknowledge is high, taken once the synchronized acknowledge is seen"

# Power from the sustained workload's window of back-to-back traffic
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
