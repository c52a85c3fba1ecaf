include = "signoff/qr_engine.limits.toml"
design = "designs/qr_engine.json"

# Run main's routed layout after its ECO stage (flow variant eco)
[files]
synth = "build/qr_engine/main/results/asap7/qr_engine/base/1_2_yosys.v"
odb = "build/qr_engine/main/results/asap7/qr_engine/eco/6_final.odb"
gds = "build/qr_engine/main/results/asap7/qr_engine/eco/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Inputs that the arithmetic never reads
[[allow]]
what = "unread_input"
names = ["grp_data[64]", "grp_data[80]", "grp_data[96]", "grp_data[112]"]
reason = "bit 0 of each I and Q of elements 2 and 3: every element is rounded by rshr(x, s) with s of at least 2, where bit 0 never reaches the result (bits 0, 16, 32 and 48 are read as header fields)"

[[allow]]
what = "unread_input"
names = ["grp_last"]
reason = "the partition counts the group's 4 K data beats from the header's K, so the last-beat flag of the shared bus is redundant inside the partition"

[[mode]]
name = "func"
sdc = ["constraints/qr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qr_engine_shift.sdc"]

# Port budgets, rebudgeted once from flat timing (see the rebudget record);
# each entry is the SDC's budget for its group, the first that matches binds
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["grp_valid", "grp_first", "grp_last", "grp_data*"]
modes = ["func"]
input_ns = [-0.01, 0.485]

[[timing.port]]
name = ["rate_ready"]
modes = ["func"]
input_ns = [-0.01, 0.425]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [-0.015, 0.47]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.015, 0.63]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.03, 0.46]

[[timing.port]]
name = ["grp_credit", "rate_valid", "rate_data*"]
modes = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name = ["stat_sat*", "stat_floor"]
modes = ["func"]
output_ns = [-0.03, 0.43]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan flop after the floorplan and stitches two chains after global placement"
