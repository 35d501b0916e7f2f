# Yosys synthesis for asap7, flat, with clock gating
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Clock gate wrapper
# The wrapper's latch model is for simulation only: every instance becomes
# one ICGx1 with its test enable kept. The front end names a module for each
# instance, so the instances get the plain name back first.
chtype -set clock_gate {t:clock_gate$*}
techmap -map $::env(FLOW_LIB)/clock_gate_map.v
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
synth -flatten -run :fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
opt -purge

# Register names follow the RTL
splitnets
yosys rename -wire t:*DFF*

# Latches and inferred clock gates
# Registers that share an enable get one ICG. Its SE is tied low here and
# joined to test_mode by the scan step.
techmap -map $::env(LATCH_MAP_FILE)
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# Registers
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
