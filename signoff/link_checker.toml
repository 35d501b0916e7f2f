include = ["signoff/link_checker.limits.toml", "signoff/link_checker.power.toml", "signoff/link_checker.logic.toml"]
design = "designs/link_checker.json"
patience = 2

[files]
synth = "build/link_checker/results/asap7/link_checker/base/1_2_yosys.v"
odb = "build/link_checker/results/asap7/link_checker/base/6_final.odb"
gds = "build/link_checker/results/asap7/link_checker/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_checker/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_checker/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Port budgets of the partition: the top's, tightened by the top's port buffers and wires
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["rx_*", "tx_ready"]
input_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_start"]
output_ns = [0.0, 0.45]
load_ff = 4

[[timing.port]]
name = ["cor_*"]
output_ns = [0.0, 0.55]
load_ff = 4

[[timing.port]]
name = ["log_data*", "log_valid"]
output_ns = [0.0, 0.35]
load_ff = 4

[[timing.port]]
name = ["log_ready"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 4.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 4.6]
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "rst_n", "ring_rst_n"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]
load_ff = 4
