include = "signoff/link_checker.limits.toml"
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
