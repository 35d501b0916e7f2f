# link_checker partition on asap7
export PROJECT_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_LIB = $(PROJECT_HOME)/flow/lib
export BLOCK_DIR = $(PROJECT_HOME)/flow/link_checker

export PLATFORM = asap7
export DESIGN_NAME = link_checker
export DESIGN_NICKNAME = link_checker

# Sources
# The top's own modules stay out, so that a fault there can't stop this block.
TOP_MODULES = holme_lbc log_receiver record_merge event_history histogram_banks top_regs sram_256x64
LINK_CHECKER_RTL ?= $(PROJECT_HOME)/rtl/holme_pkg.sv \
  $(filter-out $(PROJECT_HOME)/rtl/holme_pkg.sv $(foreach m,$(TOP_MODULES),$(PROJECT_HOME)/rtl/$(m).sv), \
    $(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv)))
export VERILOG_FILES = $(LINK_CHECKER_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_HOME)/constraints/link_checker/func.sdc
export BLOCK_SDC = $(SDC_FILE)
export FLOW_TEST_FREE = 1

# Macros
MACROS = fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners
# Synthesis maps at the slow corner. The stages after it repair both corners,
# each with the macros' only (typical) view.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical only for the hand-off view that the top's power and logic checks read
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(FLOW_LIB)/synth.tcl
export CLOCK_GATE_MIN_REGISTERS = 8

# Floorplan
# The outline was frozen with the RTL: the core was sized for 53% utilization
# of the frozen netlist at 1.3 times as tall as wide. It is kept as fixed
# coordinates, so that no later change to the netlist can move it.
export DIE_AREA = 0 0 125.93 163.109
export CORE_AREA = 1.026 1.08 124.902 162.0
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_replace.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place_done.tcl

# Spare cells
# One cluster every 20 um of the core, see the implementation notes
export SPARE_CELLS = NAND2x1:2 NOR2x1:2 INVx2:2 BUFx4:1 AOI21x1:1 OAI21x1:1 AO21x1:1 AO22x1:1 XOR2x1:1 XNOR2x1:1 \
  DFFHQNx1:1 DFFASRHQNx1:1
export SPARE_PITCH = 20
export SCAN_CHAINS = clk:0-7 ring_clk:8

# Clock tree
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_LIB)/sram_clock_detach.tcl
export SRAM_MASTERS = $(MACROS)
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SRAM_CLOCK_BRANCHES = 1
# Sign-off's clock pin slew limit for ASAP7 (ps, at the typical corner)
export CLOCK_SLEW_LIMIT = 60

# Repair
# Functional paths are repaired to 15 ps of hold, and the shift hops apart to
# SCAN_HOLD_MARGIN (flow/lib/scan_hold.tcl): 5 ps that every hop keeps at
# sign-off, and 5 ps for the gap between the flow's estimate and the routed
# hop (99th percentile 5.8 ps in run "link_checker 22:08"). The ECO repairs
# what routing took beyond that on the extracted wires, to ECO_HOLD_MARGIN,
# of which its reroute takes up to 1.5 ps. The SRAM inputs, whose hold
# moved most after routing, get their clock from a branch of their own
# (SRAM_CLOCK_BRANCHES). Slew and capacitance are repaired 15% below their
# limits, since routing added up to 5% to the worst pins.
export HOLD_SLACK_MARGIN = 15
export SCAN_HOLD_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export ECO_HOLD_MARGIN = 7
# Slew margin of the round on the ECO's new wires (flow/lib/eco_slew.tcl).
# Only the nets that it buffers are routed again, so the other wires keep
# the extraction that it judged.
export ECO_SLEW_MARGIN = 5
# Cells move from SLVT to LVT in the ECO only where the extracted setup
# slack stays above this (ps), which leaves room for the reroute
# (flow/lib/power_recovery.tcl)
export RECOVER_SETUP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/scan_hold.tcl
# Functional port paths keep 45 ps, the flow's 15 and the 25 to 30 ps that
# the top's clock branches cost them in flat timing (flow/lib/port_hold.tcl)
export PORT_HOLD_MARGIN = 45

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Final
export SKIP_REPORT_METRICS = 1
