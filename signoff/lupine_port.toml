include = "signoff/lupine_port.limits.toml"
design = "designs/lupine_port.json"

# The workload runs on eight copies of the final netlist of 55,000 cells in the top's bench. Verilator's conversion
# of that bench is single-threaded and grows faster than the copies: in signoff-10 gatesim's build took 4,420 s on
# the final netlist and 264 s on the synthesized one, and the power check's build, with its toggle samplers, 12,447 s
# (3 h 27 min). The same build with one copy of the final netlist and seven of the RTL takes 190 s, with two 776 s.
# Patience 5 gives it 300 minutes.
patience = 5

[files]
synth = "build/syn/lupine_port/lupine_port.v"
def = "build/pnr/lupine_port/final.def"
gds = "build/pnr/lupine_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lupine_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lupine_port/shift.sdc"]

# The partition's budgets count from the mean clock arrival. They are the top's pin budgets with 30 ps added for its
# port buffer and the wire to the partition's edge, 500 ps of the core period for the top's side of each band path,
# and 300 ps for the reset, whose driver stands beside the partition's regional gate.
[[timing.port]]
name = ["lrx*", "ltx*"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ftx*", "frx*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["wr_*", "rd_*", "csr_*", "slot_*", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the stale row of the playout decision, which no count of the top's slot counter reaches
[[extra_bench]]
top = "lupine_port_tb"
files = ["model/lupine_model_pkg.sv", "tb/lupine_port_tb.sv"]
plusargs = ["+test=stale"]

# connection table writes between a phase's request decision and its launch
[[extra_bench]]
top = "lupine_port_tb"
files = ["model/lupine_model_pkg.sv", "tb/lupine_port_tb.sv"]
plusargs = ["+test=table_write"]

# IMP_COUNT writes under traffic restart the round-robin below the new count
[[extra_bench]]
top = "lupine_port_tb"
files = ["model/lupine_model_pkg.sv", "tb/lupine_port_tb.sv"]
plusargs = ["+test=imp_count"]

# no framer request and no egress beat of a played chunk as a core or line reset begins
[[extra_bench]]
top = "lupine_port_tb"
files = ["model/lupine_model_pkg.sv", "tb/lupine_port_tb.sv"]
plusargs = ["+test=reset_quiet"]

# quiet cycles after a playout free, and a restart two cycles before frx_up rises
[[extra_bench]]
top = "lupine_port_tb"
files = ["model/lupine_model_pkg.sv", "tb/lupine_port_tb.sv"]
plusargs = ["+test=link_restart"]

# an ftx_credit pulse in the cycle in which the transmit counter loads
[[extra_bench]]
top = "lupine_port_tb"
files = ["model/lupine_model_pkg.sv", "tb/lupine_port_tb.sv"]
plusargs = ["+test=credit_load"]

# line resets in each step of the slot under mostly empty answers, and no cell with another request's chunk
[[extra_bench]]
top = "lupine_port_tb"
files = ["model/lupine_model_pkg.sv", "tb/lupine_port_tb.sv"]
plusargs = ["+test=answer_reset"]

# the top's register file, which the partition's bench simulates around it
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]",
         "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
         "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]"]
reason = "no writable register of the partition uses bits 14 to 30, and bit 31 is the active bit of the table entries"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_requests.write_gray", "u_ingress.u_requests.read_gray", "u_ingress.u_answers.write_gray",
        "u_ingress.u_answers.free_gray", "u_egress.u_fifo.write_gray", "u_egress.u_fifo.read_gray", "u_ingress.u_line.error_gray",
        "u_ingress.u_line.lrx_flush", "u_ingress.u_reset_bridge.clear_a_n", "u_ingress.u_reset_bridge.clear_b_n",
        "u_ingress.u_reset_bridge.u_hold_a.hold", "u_ingress.u_reset_bridge.u_hold_b.hold", "u_egress.u_reset_bridge.clear_a_n",
        "u_egress.u_reset_bridge.clear_b_n", "u_egress.u_reset_bridge.u_hold_a.hold", "u_egress.u_reset_bridge.u_hold_b.hold"]
reason = "Gray-coded FIFO pointers and error count, the flush level and the reset handshake levels, each into two stages"

[[crossing]]
scheme = "reset"
from = ["line_rst_n"]
reason = "the raw line reset reaches only its synchronizer on the line clock root"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_requests.g_row[*].row_data", "u_ingress.u_answers.row_empty", "u_ingress.u_answers.g_beat[*].beat_value",
        "u_egress.u_fifo.g_row[*].row_data"]
reason = "FIFO words, read only behind the synchronized write pointer of their own FIFO"
