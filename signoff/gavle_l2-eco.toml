include = "signoff/gavle_l2.limits.toml"
name = "gavle_l2-eco"
design = "build/eco/design.json"
patience = 3

# the revision with both late changes: the frozen RTL and bench with eco/*.patch applied, and the base's routed
# database changed by the functional ECO
[files]
synth = "build/eco/synth/gavle_l2.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# outline, pins and clock tree stay as in the base; the tree gains only the new flops, which join its leaves
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "M9", "V8"]
# the second change adds thirteen flip-flops, each on a leaf of its clock's existing tree
except = ["u_bank0.u_rcw.scrub_corrected$_DFFE_PP_", "u_bank1.u_rcw.scrub_corrected$_DFFE_PP_", "u_ring.config_hold[18]$_DFF_P_", "u_ring.flag_clear_pending$_DFFE_PP_", "u_ring.flag_clear_toggle$_DFFE_PP_",
  "u_ring.flag_toggle_applied$_DFF_P_", "u_ring.flag_toggle_seen$_DFF_P_", "u_ring.g_counters[0].scrub_flag$_DFF_P_",
  "u_ring.g_counters[1].scrub_flag$_DFF_P_", "u_ring.status_copy[111]$_DFF_P_", "u_ring.status_copy[112]$_DFF_P_",
  "u_ring.status_hold[111]$_DFF_P_", "u_ring.status_hold[112]$_DFF_P_"]
reason = "the late changes are an ECO on the routed base, which may add cells and move at most 500 of its own; the new flip-flops join existing leaves of the clock trees"

# The late changes keep the base's setup and hold: the revision's worst slacks are at least the base's from the
# base's whole sign-off run on its layout of a16b06b with the derated macro checks (base setup 0.046185 ns at func
# SS and hold 0.021519 ns at func and shift FF, as runs/signoff.csv gives them).
[[goal]]
figure = "setup_slack_ns"
min = 0.046185

[[goal]]
figure = "hold_slack_ns"
min = 0.021519

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/l2_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/l2_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/l2_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

# address bits below the bank bit
# The byte-in-line bits [5:0] are ignored because every request covers the whole line, and the slice bits [8:6]
# are decoded by the crossbar (the interface manual, section Addresses).
[[allow]]
what = "unread_input"
names = ["xbar_req_addr[0]", "xbar_req_addr[1]", "xbar_req_addr[2]", "xbar_req_addr[3]", "xbar_req_addr[4]",
  "xbar_req_addr[5]", "xbar_req_addr[6]", "xbar_req_addr[7]", "xbar_req_addr[8]"]
reason = "the line offset and the slice number are not used inside one slice"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# scan ports in the functional mode
# chain 15 runs on the ring clock and keeps the ring's budget, the other chains keep the crossbar's.
[[timing.port]]
name = "scan_*15*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

# functional ports in the shift mode, with the functional budgets
[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"

# ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_running", "u_ring.ring_running", "u_ring.u_core_running_sync.q", "u_ring.u_ring_running_sync.q",
  "u_ring.config_request", "u_ring.config_acknowledge", "u_ring.status_request", "u_ring.status_acknowledge"]
reason = "each handshake bit of the ring transfers enters the other clock through a two-stage synchronizer (u_ring.u_*_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
reason = "the configuration word is held on the ring clock while its request passes u_config_request_sync, and the core captures it through a clock gate enabled from that synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
reason = "the status word is held on the core clock while its request passes u_status_request_sync, and the ring captures it through a clock gate enabled from that synchronizer"

# resets
# The shift mode gets no entry: sign-off searches only the functional mode for crossings, and an entry that
# matches nothing fails.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each asynchronous reset input passes a two-stage synchronizer of its own clock"

# supply bumps
# Bumps of 16 um stand on a 50 um grid centred on the die, the two rails alternating like a chessboard. Each bump
# feeds every M9 strap of its rail that lies wholly under it, at three points along its width.
[power]
# generated by scripts/bump_sources.py from the routed DEF: 4 x 7 bumps
sources.VDD = [
  ["M9", 32.08, 18.15],
  ["M9", 32.08, 24.15],
  ["M9", 32.08, 30.15],
  ["M9", 32.08, 118.15],
  ["M9", 32.08, 124.15],
  ["M9", 32.08, 130.15],
  ["M9", 32.08, 218.15],
  ["M9", 32.08, 224.15],
  ["M9", 32.08, 230.15],
  ["M9", 32.08, 318.15],
  ["M9", 32.08, 324.15],
  ["M9", 32.08, 330.15],
  ["M9", 86.08, 68.15],
  ["M9", 86.08, 74.15],
  ["M9", 86.08, 80.15],
  ["M9", 86.08, 168.15],
  ["M9", 86.08, 174.15],
  ["M9", 86.08, 180.15],
  ["M9", 86.08, 268.15],
  ["M9", 86.08, 274.15],
  ["M9", 86.08, 280.15],
  ["M9", 129.28, 18.15],
  ["M9", 129.28, 24.15],
  ["M9", 129.28, 30.15],
  ["M9", 140.08, 18.15],
  ["M9", 140.08, 24.15],
  ["M9", 140.08, 30.15],
  ["M9", 129.28, 118.15],
  ["M9", 129.28, 124.15],
  ["M9", 129.28, 130.15],
  ["M9", 140.08, 118.15],
  ["M9", 140.08, 124.15],
  ["M9", 140.08, 130.15],
  ["M9", 129.28, 218.15],
  ["M9", 129.28, 224.15],
  ["M9", 129.28, 230.15],
  ["M9", 140.08, 218.15],
  ["M9", 140.08, 224.15],
  ["M9", 140.08, 230.15],
  ["M9", 129.28, 318.15],
  ["M9", 129.28, 324.15],
  ["M9", 129.28, 330.15],
  ["M9", 140.08, 318.15],
  ["M9", 140.08, 324.15],
  ["M9", 140.08, 330.15],
  ["M9", 183.28, 68.15],
  ["M9", 183.28, 74.15],
  ["M9", 183.28, 80.15],
  ["M9", 183.28, 168.15],
  ["M9", 183.28, 174.15],
  ["M9", 183.28, 180.15],
  ["M9", 183.28, 268.15],
  ["M9", 183.28, 274.15],
  ["M9", 183.28, 280.15],
]
sources.VSS = [
  ["M9", 37.48, 68.15],
  ["M9", 37.48, 74.15],
  ["M9", 37.48, 80.15],
  ["M9", 37.48, 168.15],
  ["M9", 37.48, 174.15],
  ["M9", 37.48, 180.15],
  ["M9", 37.48, 268.15],
  ["M9", 37.48, 274.15],
  ["M9", 37.48, 280.15],
  ["M9", 80.68, 18.15],
  ["M9", 80.68, 24.15],
  ["M9", 80.68, 30.15],
  ["M9", 80.68, 118.15],
  ["M9", 80.68, 124.15],
  ["M9", 80.68, 130.15],
  ["M9", 80.68, 218.15],
  ["M9", 80.68, 224.15],
  ["M9", 80.68, 230.15],
  ["M9", 80.68, 318.15],
  ["M9", 80.68, 324.15],
  ["M9", 80.68, 330.15],
  ["M9", 134.68, 68.15],
  ["M9", 134.68, 74.15],
  ["M9", 134.68, 80.15],
  ["M9", 134.68, 168.15],
  ["M9", 134.68, 174.15],
  ["M9", 134.68, 180.15],
  ["M9", 134.68, 268.15],
  ["M9", 134.68, 274.15],
  ["M9", 134.68, 280.15],
  ["M9", 177.88, 18.15],
  ["M9", 177.88, 24.15],
  ["M9", 177.88, 30.15],
  ["M9", 188.68, 18.15],
  ["M9", 188.68, 24.15],
  ["M9", 188.68, 30.15],
  ["M9", 177.88, 118.15],
  ["M9", 177.88, 124.15],
  ["M9", 177.88, 130.15],
  ["M9", 188.68, 118.15],
  ["M9", 188.68, 124.15],
  ["M9", 188.68, 130.15],
  ["M9", 177.88, 218.15],
  ["M9", 177.88, 224.15],
  ["M9", 177.88, 230.15],
  ["M9", 188.68, 218.15],
  ["M9", 188.68, 224.15],
  ["M9", 188.68, 230.15],
  ["M9", 177.88, 318.15],
  ["M9", 177.88, 324.15],
  ["M9", 177.88, 330.15],
  ["M9", 188.68, 318.15],
  ["M9", 188.68, 324.15],
  ["M9", 188.68, 330.15],
]
