include = "signoff/ive_final.limits.toml"
design = "designs/final.json"
patience = 4

[files]
synth = "build/final/1_synth.v"
odb = "build/final/6_final.odb"
gds = "build/final/6_final.gds"

# functional mode, with scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift, both clocks at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# activity from the sustained stream, after the tables are loaded over the ring at its signed-off 10 ns
[power]
workload = "+test=workload +revision=final"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# feed points: the chip's supply bumps, VDD and VSS alternating on a 43.2 x 45 um array over the block,
# one point a bump on the M9 strap of its net under it (the integration notes, section Supplies and keep-out)
sources.VDD = [["M9", 7.36, 11.0], ["M9", 93.76, 11.0], ["M9", 180.16, 11.0],
               ["M9", 50.56, 56.0], ["M9", 136.96, 56.0], ["M9", 223.36, 56.0],
               ["M9", 7.36, 101.0], ["M9", 93.76, 101.0], ["M9", 180.16, 101.0],
               ["M9", 50.56, 146.0], ["M9", 136.96, 146.0], ["M9", 223.36, 146.0],
               ["M9", 7.36, 191.0], ["M9", 93.76, 191.0], ["M9", 180.16, 191.0]]
sources.VSS = [["M9", 47.36, 11.0], ["M9", 133.76, 11.0], ["M9", 220.16, 11.0],
               ["M9", 4.16, 56.0], ["M9", 90.56, 56.0], ["M9", 176.96, 56.0],
               ["M9", 47.36, 101.0], ["M9", 133.76, 101.0], ["M9", 220.16, 101.0],
               ["M9", 4.16, 146.0], ["M9", 90.56, 146.0], ["M9", 176.96, 146.0],
               ["M9", 47.36, 191.0], ["M9", 133.76, 191.0], ["M9", 220.16, 191.0]]

# the core reset's fall, timed to clk because its level closes the links from the next edge (the interface,
# section Resets)
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.05]

# scan chains are stitched after placement; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches 16 chains after placement"

# result word bits 11:0 are specified as zero (the interface, section Result word)
[[allow]]
what = "constant_output"
names = ["r_data[0]", "r_data[1]", "r_data[2]", "r_data[3]", "r_data[4]", "r_data[5]",
         "r_data[6]", "r_data[7]", "r_data[8]", "r_data[9]", "r_data[10]", "r_data[11]"]
reason = "the result word's bits 11:0 are zero by the interface specification"

# quote word bits 49:40 are reserved and ignored (the interface, section Quote word)
[[allow]]
what = "unread_input"
names = ["q_data[40]", "q_data[41]", "q_data[42]", "q_data[43]", "q_data[44]",
         "q_data[45]", "q_data[46]", "q_data[47]", "q_data[48]", "q_data[49]"]
reason = "the quote word's bits 49:40 are reserved and ignored by the interface specification"

# the resets enter their own domain through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage"]
modes = ["func"]
reason = "asynchronous ring reset pin, synchronized to ring_clk"

# each reset pin's level also closes its domain's ports and posts from the first edge after it falls
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin's level closes q_ready, r_valid and the core's taking of ring accesses from the first clk edge after it falls; the fall is timed to clk by its input delay, and a flop that samples it while it changes is cleared by the synchronized reset two edges later; the rise reaches only gates that the synchronized reset holds closed"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset pin's level closes ring_out_valid and the node's post from the first ring_clk edge after it falls; the fall is timed to ring_clk by its input delay, and a flop that samples it while it changes is cleared by the synchronized ring reset two edges later; the rise reaches only gates that the synchronized ring reset holds closed"

# each domain's synchronized reset reaches the other domain's half of the handshake through a synchronizer
[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "each half of the ring handshake is also reset by a synchronized copy of the other domain's reset"

# the toggle handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.core_acknowledge_toggle", "u_handshake.ring_request_toggle"]
reason = "request and acknowledge toggles of the ring handshake, two flops each"

# request words held in ring_clk until the acknowledge, taken in clk on the synchronized request toggle
[[crossing]]
scheme = "qualified"
from = ["core_write", "core_target", "core_address", "core_data"]
reason = "held by the ring side until the acknowledge; the core takes them on a new synchronized request toggle"

# read data and outcome held in clk until the ring side sees the acknowledge toggle
[[crossing]]
scheme = "qualified"
from = ["u_handshake.core_read_held", "ring_finish_done"]
reason = "held by the core until the next request; the ring side takes them when the synchronized acknowledge toggle matches"
