# Astilbe-FDTS lane partition
include = "signoff/fdts_lane.limits.toml"
design = "designs/fdts_lane.json"

# The flow's work folder; another can be named with -D work=FOLDER
[vars]
work = "build/flow_lane"

[files]
synth = "$work/results/asap7/fdts_lane/base/1_2_yosys.v"
odb = "$work/results/asap7/fdts_lane/base/6_final.odb"
gds = "$work/results/asap7/fdts_lane/base/6_final.gds"

# Port budgets from the interfaces document
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
input_ns = [0.6, 0.6]

[[timing.port]]
name = "cfg_*"
input_ns = [0.6, 0.6]
output_ns = [0.6, 0.6]

[[timing.port]]
name = "dsk_*"
output_ns = [0.6, 0.6]

[[timing.port]]
name = "sample*"
input_ns = [1.5, 6.79]
against = "pin"

[[timing.port]]
name = "error"
output_ns = [0.0, 4.6]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [4.0, 4.0]
output_ns = [4.0, 4.0]

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [1.5, 6.79]
against = "pin"

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 4.6]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.6, 0.6]
output_ns = [0.6, 0.6]

[[mode]]
name = "func"
sdc = ["constraints/fdts_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdts_lane.sdc"]

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
modes = ["func"]
reason = "asynchronous front-end reset pin, released through u_lane_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_lane_n"]
modes = ["shift"]
reason = "scan_mode hands the reset pin to the lane_clk registers directly in shift mode"

# Gray pointers and reset round-trip flags
[[crossing]]
scheme = "synchroniser"
from = ["u_eb/write_gray*", "u_eb/read_gray*", "u_error_fifo/write_gray*", "u_error_fifo/read_gray*",
        "u_eb/write_pointer[3]", "u_eb/read_pointer[3]", "u_error_fifo/write_pointer[3]", "u_error_fifo/read_pointer[3]"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer; synthesis merges Gray bit 3 with bit 3 of the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb/u_write_reset/request*", "u_eb/u_write_reset/acknowledge*",
        "u_eb/u_read_reset/request*", "u_eb/u_read_reset/acknowledge*",
        "u_error_fifo/u_write_reset/request*", "u_error_fifo/u_write_reset/acknowledge*",
        "u_error_fifo/u_read_reset/request*", "u_error_fifo/u_read_reset/acknowledge*"]
reason = "FIFO reset round-trip request and acknowledge levels, each into a two-flop synchronizer"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_eb/memory*", "u_error_fifo/memory*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

# Unused write data
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no lane register or track field is wider than SYNC_PATTERN's 24 bits (Astilbe-FDTS interfaces, Lane registers)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the floorplan and placement steps, after synthesis"

# Loop error accumulators
[[coverage.exclude]]
module = "fdts_loop_error"
text = ["if (value[18] == value[17]) begin"]
reason = "An accumulator takes at most eight terms between two clears, one per word of its track. With |y| <= 2048, three feedback taps of at most 512 and T1 <= 255, |v| stays below 3,840, so a term is below 7,700 and a sum below 61,600. The 18-bit clamp never acts."

# Release 1.3 power recovery
[[goal]]
figure = "power_mw"
max = 12.0

# The lane alone, which aligns a loss with a clearing write and cuts sync marks
# by lane resets. It counts for coverage and mutants but not at a release, so
# make's lane-bench also runs it in every sign-off run.
[[extra_bench]]
top = "fdts_lane_tb"
files = ["tb/fdts_lane_tb.sv"]
plusargs = ["+test=lock_lost", "+test=cut_sync"]
