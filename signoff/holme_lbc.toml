include = ["signoff/holme_lbc.limits.toml", "signoff/holme_lbc.power.toml", "signoff/holme_lbc.logic.toml"]
design = "designs/holme_lbc.json"
patience = 4

# The partition's hand-off views; CI's early run reads the early views instead
[vars]
link_views = "build/link_checker/views"

[files]
synth = "build/holme_lbc/results/asap7/holme_lbc/base/1_2_yosys.v"
odb = "build/holme_lbc/results/asap7/holme_lbc/base/6_final.odb"
gds = "build/holme_lbc/results/asap7/holme_lbc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/holme_lbc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/holme_lbc/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "link_checker"
lef = "$link_views/link_checker.lef"
gds = "$link_views/link_checker.gds"
lib = { slow = "$link_views/link_checker_slow.lib", fast = "$link_views/link_checker_fast.lib", typical = "$link_views/link_checker_typical.lib" }

# Drivers, loads, and the budgets of ports that the specification leaves to the design
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["rx_*"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_ready*"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_data*", "tx_valid*", "tx_start*"]
output_ns = [0.0, 0.40]
load_ff = 10

[[timing.port]]
name = ["cor_*"]
output_ns = [0.0, 0.50]
load_ff = 10

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "rst_n", "ring_rst_n"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]
load_ff = 10
