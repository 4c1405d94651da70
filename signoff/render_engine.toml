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
workload = "test=workload,seed=12"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128 = 2.5
# bumps on a 40 um lattice for each rail, VDD 20 um from the core's lower left corner and VSS at it,
# each fed at the crossings of its net's M8 and M9 straps under a 20 um square (scripts/feed_points.py)
sources.VDD = [
    ["M9", 18.160, 18.160], ["M9", 18.160, 28.960], ["M9", 18.160, 61.360], ["M9", 18.160, 72.160],
    ["M9", 18.160, 93.760], ["M9", 18.160, 104.560], ["M9", 28.960, 18.160], ["M9", 28.960, 28.960],
    ["M9", 28.960, 61.360], ["M9", 28.960, 72.160], ["M9", 28.960, 93.760], ["M9", 28.960, 104.560],
    ["M9", 61.360, 18.160], ["M9", 61.360, 28.960], ["M9", 61.360, 61.360], ["M9", 61.360, 72.160],
    ["M9", 61.360, 93.760], ["M9", 61.360, 104.560], ["M9", 72.160, 18.160], ["M9", 72.160, 28.960],
    ["M9", 72.160, 61.360], ["M9", 72.160, 72.160], ["M9", 72.160, 93.760], ["M9", 72.160, 104.560],
    ["M9", 93.760, 18.160], ["M9", 93.760, 28.960], ["M9", 93.760, 61.360], ["M9", 93.760, 72.160],
    ["M9", 93.760, 93.760], ["M9", 93.760, 104.560], ["M9", 104.560, 18.160], ["M9", 104.560, 28.960],
    ["M9", 104.560, 61.360], ["M9", 104.560, 72.160], ["M9", 104.560, 93.760], ["M9", 104.560, 104.560],
    ["M9", 136.960, 18.160], ["M9", 136.960, 28.960], ["M9", 136.960, 61.360], ["M9", 136.960, 72.160],
    ["M9", 136.960, 93.760], ["M9", 136.960, 104.560], ["M9", 147.760, 18.160], ["M9", 147.760, 28.960],
    ["M9", 147.760, 61.360], ["M9", 147.760, 72.160], ["M9", 147.760, 93.760], ["M9", 147.760, 104.560],
    ["M9", 180.160, 18.160], ["M9", 180.160, 28.960], ["M9", 180.160, 61.360], ["M9", 180.160, 72.160],
    ["M9", 180.160, 93.760], ["M9", 180.160, 104.560],
]
sources.VSS = [
    ["M9", 4.160, 4.160], ["M9", 4.160, 36.560], ["M9", 4.160, 47.360], ["M9", 4.160, 79.760],
    ["M9", 4.160, 90.560], ["M9", 4.160, 112.160], ["M9", 36.560, 4.160], ["M9", 36.560, 36.560],
    ["M9", 36.560, 47.360], ["M9", 36.560, 79.760], ["M9", 36.560, 90.560], ["M9", 36.560, 112.160],
    ["M9", 47.360, 4.160], ["M9", 47.360, 36.560], ["M9", 47.360, 47.360], ["M9", 47.360, 79.760],
    ["M9", 47.360, 90.560], ["M9", 47.360, 112.160], ["M9", 79.760, 4.160], ["M9", 79.760, 36.560],
    ["M9", 79.760, 47.360], ["M9", 79.760, 79.760], ["M9", 79.760, 90.560], ["M9", 79.760, 112.160],
    ["M9", 90.560, 4.160], ["M9", 90.560, 36.560], ["M9", 90.560, 47.360], ["M9", 90.560, 79.760],
    ["M9", 90.560, 90.560], ["M9", 90.560, 112.160], ["M9", 112.160, 4.160], ["M9", 112.160, 36.560],
    ["M9", 112.160, 47.360], ["M9", 112.160, 79.760], ["M9", 112.160, 90.560], ["M9", 112.160, 112.160],
    ["M9", 122.960, 4.160], ["M9", 122.960, 36.560], ["M9", 122.960, 47.360], ["M9", 122.960, 79.760],
    ["M9", 122.960, 90.560], ["M9", 122.960, 112.160], ["M9", 155.360, 4.160], ["M9", 155.360, 36.560],
    ["M9", 155.360, 47.360], ["M9", 155.360, 79.760], ["M9", 155.360, 90.560], ["M9", 155.360, 112.160],
    ["M9", 166.160, 4.160], ["M9", 166.160, 36.560], ["M9", 166.160, 47.360], ["M9", 166.160, 79.760],
    ["M9", 166.160, 90.560], ["M9", 166.160, 112.160],
]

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

[[allow]]
what = "unread_input"
names = ["edge_tdata[87]", "edge_tdata[88]", "edge_tdata[89]", "edge_tdata[90]", "edge_tdata[91]", "edge_tdata[92]", "edge_tdata[93]", "edge_tdata[94]", "edge_tdata[95]", "edge_tdata[96]", "edge_tdata[97]", "edge_tdata[98]", "edge_tdata[99]", "edge_tdata[100]", "edge_tdata[101]", "edge_tdata[102]", "edge_tdata[103]", "edge_tdata[104]", "edge_tdata[105]", "edge_tdata[106]", "edge_tdata[107]", "edge_tdata[108]", "edge_tdata[109]", "edge_tdata[110]", "edge_tdata[111]", "edge_tdata[112]", "edge_tdata[113]", "edge_tdata[114]", "edge_tdata[115]", "edge_tdata[116]", "edge_tdata[117]", "edge_tdata[118]", "edge_tdata[119]", "edge_tdata[120]", "edge_tdata[121]", "edge_tdata[122]", "edge_tdata[123]", "edge_tdata[124]", "edge_tdata[125]", "edge_tdata[126]", "edge_tdata[127]"]
reason = "bits 127 to 87 of an edge record are reserved and ignored"
