include = "signoff/sar_lane.limits.toml"
design = "designs/sar_lane.json"

# clk_tx50 and clk_tx25 come from one transmit pll, 2:1 with rising edges aligned, and the constraints time them together
related_clocks = [["clk_tx25", "clk_tx50"]]

[files]
synth = "build/sar_lane/synth.v"
odb = "build/sar_lane/final.odb"
gds = "build/sar_lane/final.gds"

# scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the project's odb scripts swap in scan flops after the floorplan and stitch the chains after global placement"

[[mode]]
name = "func_50G"
sdc = ["sdc/sar_lane/func_50G.sdc"]

[[mode]]
name = "func_25G"
sdc = ["sdc/sar_lane/func_25G.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/sar_lane/scan_shift.sdc"]

# port budgets of the partition: pcs from the specification, north ports leave the top 500 ps of the core period
[[timing.port]]
name = "pcs_rx*"
modes = ["func_50G", "func_25G"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "pcs_tx*"
modes = ["func_50G", "func_25G"]
output_pct = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "ing_*"
modes = ["func_50G", "func_25G"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egr_*"
modes = ["func_50G", "func_25G"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_fill_*"
modes = ["func_50G", "func_25G"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "sts_*"
modes = ["func_50G", "func_25G"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func_50G", "func_25G"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[crossing]]
scheme = "other"
from = ["u_rx*", "u_tx*"]
to = ["scan_out"]
reason = "a chain's last flop drives its scan_out, which only shifts in scan_shift, where every flop runs on clk_scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_overflow_sync.gray", "u_underrun_sync.gray", "u_rx_fifo.u_rd_pointer.gray", "u_rx_fifo.u_wr_pointer.gray", "u_tx_fifo.u_rd_pointer.gray", "u_tx_fifo.u_wr_pointer.gray"]
reason = "Gray-coded FIFO pointers and event counts, which change one bit at most once a source cycle, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_tx_n"]
to = ["u_*reset_sync.stage1", "u_*reset_sync.stage2"]
reason = "each reset is released through a two-flop synchronizer in every domain that it clears"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry"]
reason = "receive FIFO words are read in clk_core only at addresses behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.entry"]
reason = "transmit FIFO words are read in the transmit clock only at addresses behind the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from = ["cfg_tx25"]
to = ["u_tx_clock_mux.u_stage_tx25", "u_tx_clock_mux.u_stage_tx50"]
reason = "glitch-free transmit clock mux: each side's first stage takes the select together with both flops of the other side, which keeps the two enables apart; switching under traffic is tested by test=rate_switch and the rate switch simulation on the netlist"

# the lane's own ports, which the top's bench does not see: every received word and the ingress outputs held while ing_valid is low
[[extra_bench]]
top = "sar_lane_tb"
files = ["tb/sar_tb_pkg.sv", "tb/sar_lane_tb.sv"]
plusargs = ["+seed=1"]
