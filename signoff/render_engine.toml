include = "signoff/render_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/render_engine.v"
def = "build/flow/final/render_engine.def"
gds = "build/flow/final/render_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.acknowledge", "u_crossing.core_idle", "u_crossing.core_ready"]
reason = "the four-phase handshake of the ring crossing: request into the core domain, acknowledge and core state into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.request_write", "u_crossing.request_address", "u_crossing.request_data", "u_node.u_stage.entries", "u_crossing.response_status", "u_crossing.response_data"]
reason = "held data of the handshake, stable from before the request or acknowledge is raised until it is answered; the staged table row is read only by a commit that the synchronized request starts"
