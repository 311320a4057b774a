# Astilbe-FDTS top level
include = "signoff/fdts_top.limits.toml"
design = "design.json"

# The flow's work folder and final stage; another can be named with -D
[vars]
top = "build/flow_top/results/asap7/fdts_top/base"
stage = "6_final"
lane_build = "build/flow_lane/results/asap7/fdts_lane/base"
lane_views = "build/flow_lane/views"

# Port budgets that the limits leave open: the scan ports in both modes
# (the interfaces document gives 4.0 ns in shift), and the functional
# ports in shift, which keep their functional delays.
[[timing.port]]
name = ["scan_in[4]", "scan_in[9]", "scan_in[14]", "scan_in[19]"]
modes = ["func"]
input_ns = [1.5, 6.79]

[[timing.port]]
name = ["scan_out[4]", "scan_out[9]", "scan_out[14]", "scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["scan_in[22]", "scan_out[22]"]
modes = ["func"]
input_ns = [4.0, 4.0]
output_ns = [4.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.2, 0.2]
output_ns = [0.2, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [4.0, 4.0]
output_ns = [4.0, 4.0]

[[timing.port]]
name = ["lane*_sample*", "lane*_valid", "lane*_frame"]
modes = ["shift"]
input_ns = [1.5, 6.79]

[[timing.port]]
name = ["lane*_error*"]
modes = ["shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["c1_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_addr*", "reg_wdata*", "reg_write", "reg_req", "reg_rdata*", "reg_ack"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/fdts_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdts_top.sdc"]

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/$stage.odb"
gds = "$top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fdts_lane"
lef = "$lane_views/fdts_lane.lef"
gds = "$lane_build/6_final.gds"
lib = { slow = "$lane_views/fdts_lane_slow.lib", typical = "$lane_views/fdts_lane_typ.lib", fast = "$lane_views/fdts_lane_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin reaches only its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode hands each reset pin straight to its domain while the chains shift"

[[crossing]]
scheme = "other"
from = ["rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
reason = "each lane reset goes straight to its lane, whose own reset synchronizer takes it"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_handshake.request", "u_reg_handshake.acknowledge"]
reason = "request and acknowledge cross as levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_handshake.hold_write", "u_reg_handshake.hold_addr", "u_reg_handshake.hold_wdata", "u_reg_handshake.rdata_hold"]
reason = "address, data and read data are held while the synchronized request or acknowledge that enables their capture is high"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_out[20]", "scan_out[21]", "scan_out[22]"]
stage = "layout"
reason = "the top's flops become scan flops and chains 20 to 22 are stitched after global placement"

# Loop error accumulators
[[coverage.exclude]]
module = "fdts_loop_error"
text = ["if (value[18] == value[17]) begin"]
reason = "An accumulator takes at most eight terms between two clears, one per word of its track. With |y| <= 2048, three feedback taps of at most 512 and T1 <= 255, |v| stays below 3,840, so a term is below 7,700 and a sum below 61,600. The 18-bit clamp never acts."

# Release 1.3 power recovery
[[goal]]
figure = "power_mw"
max = 125.0

# The lane alone, which aligns a loss with a clearing write and cuts sync marks
# by lane resets. It counts for coverage and mutants but not at a release, so
# make's lane-bench also runs it in every sign-off run.
[[extra_bench]]
top = "fdts_lane_tb"
files = ["tb/fdts_lane_tb.sv"]
plusargs = ["+test=lock_lost", "+test=cut_sync"]
