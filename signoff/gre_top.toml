include = ["signoff/gre_top.limits.toml", "signoff/gre_top.power.toml"]
design = "designs/gre_top.json"
patience = 3

[vars]
run = "build/gre_top/main/results/asap7/gre_top/hold"
base = "build/gre_top/main/results/asap7/gre_top/base"
views = "build/qr_engine/main/results/asap7/qr_engine/eco"

[files]
# The ECO variant goes on from the base run's routed database; synthesis is the base run's
synth = "$base/1_2_yosys.v"
odb = "$run/6_final.odb"
gds = "$run/6_final.gds"

# The partition, by its abstract and one Liberty view per corner, each written in a session of its own
[[macro]]
name = "qr_engine"
lef = "$views/qr_engine.lef"
gds = "$views/6_final.gds"
lib = { slow = "$views/qr_engine_slow.lib", typical = "$views/qr_engine_typical.lib", fast = "$views/qr_engine_fast.lib" }

# Inside every partition
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Outputs and inputs that the specification fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "bits 63:50 of the result record are zero by the specification (interface specification, result record)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word accesses are accepted, so the byte offset is not read, and NONSEQ and SEQ are taken alike, so only htrans[1] is read (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every writable register field (shift, interrupt enable and clear, snapshot) is three bits wide at most, so write data above bit 2 is ignored, as reserved bits are (interface specification, Registers)"

[[mode]]
name = "func"
sdc = ["constraints/gre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gre_top_shift.sdc"]

# Scan ports in the functional mode, where the chains are idle: each takes the budget of the
# other ports on its clock. Their shift budget is the specification's 4.0 ns.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

# Handshake between regs (clk_fab) and core_regs (clk_core)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_core_regs.acknowledge"]
reason = "request and acknowledge of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_write", "u_regs.request_wdata", "u_core_regs.read_data"]
reason = "held data of the four-phase handshake, taken once the synchronized request or acknowledge is seen"

# Status across the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_ready", "u_core_regs.irq_level", "u_fab_reset_sync.q"]
reason = "level flags: core out of reset, the interrupt level, and the fab domain out of reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops after the floorplan, splices them into chains 0 to 15 behind the partitions and stitches chain 16 from the clk_fab flops"
