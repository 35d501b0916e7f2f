include = "signoff/holme_lbc.limits.toml"
design = "designs/holme_lbc.json"
patience = 4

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
lef = "build/link_checker/views/link_checker.lef"
gds = "build/link_checker/views/link_checker.gds"
lib = { slow = "build/link_checker/views/link_checker_slow.lib", fast = "build/link_checker/views/link_checker_fast.lib" }
