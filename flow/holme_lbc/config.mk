# holme_lbc top level on asap7, with link_checker hardened and placed four times
export PROJECT_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_LIB = $(PROJECT_HOME)/flow/lib
export BLOCK_DIR = $(PROJECT_HOME)/flow/holme_lbc

export PLATFORM = asap7
export DESIGN_NAME = holme_lbc
export DESIGN_NICKNAME = holme_lbc

# Sources
# link_checker is read as a black box, from the Liberty of its views, so its
# own modules stay out (their SRAMs have no model here).
TOP_MODULES = holme_pkg holme_lbc log_receiver record_merge event_history histogram_banks top_regs \
  ring_node cdc_handshake mbist_controller sync_reset sync_bit clock_gate sram_256x64
export VERILOG_FILES = $(foreach m,$(TOP_MODULES),$(PROJECT_HOME)/rtl/$(m).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_HOME)/constraints/holme_lbc/func.sdc
export BLOCK_SDC = $(SDC_FILE)
export FLOW_TEST_FREE = 1

# Partition views and SRAMs
export LINK_VIEWS ?= $(PROJECT_HOME)/build/link_checker/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LINK_VIEWS)/link_checker.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LINK_VIEWS)/link_checker_slow.lib
export ADDITIONAL_GDS = $(LINK_VIEWS)/link_checker.gds

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LINK_VIEWS)/link_checker_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LINK_VIEWS)/link_checker_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LINK_VIEWS)/link_checker_typical.lib

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(FLOW_LIB)/synth.tcl
export CLOCK_GATE_MIN_REGISTERS = 8

# Floorplan
# One column of partitions over a strip for the shared logic and SRAMs, with
# margins of about 10 um on the north, west and east and channels of at most
# 12 um. The outline is fixed here, from the partition of 125.93 x 163.11 um
# (Holme-LBC implementation, "Top floorplan"), so that no later change to the
# partition can move it. A partition's pins lie on its own tracks, so its
# corner must lie on the top's tracks too: in y on the rows, M4 and M6 (every
# 8.64 um), in x on the sites, M3, M5 and M7 (every 1.728 um). Off those, the
# M6 pins of u_link0, u_link1 and u_link2 sat half a track off the top's grid
# and detailed routing stalled at 10,000 violations on their edges.
# TOP_PLAN holds the partition column's x, the south edge of u_link3, the
# pitch of the column, and the die's width and height (um). The floorplan
# stops if the partition no longer fits the column with channels of at most
# TOP_CHANNEL.
export TOP_PLAN = 10.368 51.84 172.8 146.34 743.58
export TOP_CHANNEL = 12
export DIE_AREA = 0 0 $(word 4,$(TOP_PLAN)) $(word 5,$(TOP_PLAN))
export CORE_AREA = 1.08 1.08 145.26 742.5
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
# Every macro is placed by script, and the macro placer, which runs anyway,
# only has to accept them.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_replace.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place_done.tcl

# Spare cells
# The partition's clusters, over the strip every 36 um and at the ends of
# each channel, see the implementation notes
export SPARE_CELLS = NAND2x1:2 NOR2x1:2 INVx2:2 BUFx4:1 AOI21x1:1 OAI21x1:1 AO21x1:1 AO22x1:1 XOR2x1:1 XNOR2x1:1 \
  DFFHQNx1:1 DFFASRHQNx1:1
export SPARE_PITCH = 36
export SCAN_CHAINS = clk:36-37 ring_clk:38

# Clock tree
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_start.tcl
export SRAM_MASTERS = fakeram_256x64
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 15
# The shift hops apart, as in the partition (flow/link_checker/config.mk)
export SCAN_HOLD_MARGIN = 10
# Electrical repair with the partition's margins: without them the routed
# top had 47 pins up to 9% over the 0.32 ns slew limit at SS, on test_mode's
# fanout, its clock gates' SE pins and a scan hop in g_receiver[2]
# (run "holme_lbc 02:19"), which the flow's repair had passed on estimates.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
# Fanout of a signal net, from the placement's repair on. The ECO routes
# every signal net again, which took a 117-pin net's far pins past the
# 0.32 ns slew limit that the flow had met on estimates (run "holme_lbc 14:03").
export FLOW_MAX_FANOUT = 48
# Hold margin of the ECO round on the routed database (flow/holme_lbc/eco.tcl)
export ECO_HOLD_MARGIN = 7
# Cells move from SLVT to LVT in the ECO only where the extracted setup
# slack stays above this (ps), which leaves room for the reroute
# (flow/lib/power_recovery.tcl)
export RECOVER_SETUP_MARGIN = 20
# Paths across a partition's edge: the flow's 15 ps and the 13 ps by which
# the partitions' views read hold better than flat timing
# (flow/lib/port_hold.tcl)
export CROSSING_HOLD_MARGIN = 30
# The top's registers must end within this of the partitions' leaf arrival
# at both corners (ps)
export CLOCK_BALANCE_LIMIT = 5

# Routing
# Signals to M7; M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_start.tcl
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/detail_route_start.tcl

# Final
export SKIP_REPORT_METRICS = 1
