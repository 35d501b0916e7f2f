# Holme-LBC build: tests, implementation flow and hand-off views

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
PYTHON ?= python3

# One thread count for every flow run, so that runs repeat exactly
NUM_CORES := 8

# The platform's own list is replaced on the command line, since it is set
# with '=' there. DFFHQx4 has no scan twin, so flops map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BLOCKS := link_checker holme_lbc
STAGES := synth floorplan place cts route final

results = $(BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: holme_lbc-names all test test-model test-lock $(foreach b,$(BLOCKS),test-function-$(b)) ci-early ci-flow views clean-flow \
  $(foreach b,$(BLOCKS),$(foreach s,$(STAGES) eco views clean,$(b)-$(s))) link_checker-check

all: holme_lbc-final

# Tests run in CI
# The model's tests, the lock, the benches with coverage and mutants on both
# levels, the partition through placement with its floorplan check, and the
# early constraint check on each level (the partition on its placed
# database, the top on its synthesised netlist over early partition views).
# The three long parts run side by side, so that CI stays near 20 minutes.
FUNCTION_CORES := 4
SIGNOFF_CORES := 8

test: test-model test-lock
	$(MAKE) --no-print-directory -j 3 $(foreach b,$(BLOCKS),test-function-$(b)) ci-early

test-model:
	$(PYTHON) -m pytest -q tests

test-lock:
	signoff lock

define function_rule
test-function-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants \
	  -j $(FUNCTION_CORES) --out $(BUILD)/signoff/$(1).function
endef
$(foreach b,$(BLOCKS),$(eval $(call function_rule,$(b))))

ci-early: ci-flow
	signoff run signoff/link_checker.toml --early $(call results,link_checker)/3_place.odb \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/link_checker.early
	$(MAKE) link_checker-early-views
	$(MAKE) holme_lbc-early-synth
	signoff run signoff/holme_lbc.toml --early $(call results,holme_lbc)/1_2_yosys.v -D link_views=build/link_checker/views_early \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/holme_lbc.early

# Stages
# ORFS keeps its own dependencies, so each stage builds the ones before it.
# They follow files, not scripts: after a change to a flow script, clean.
define stage_rules
$(1)-synth:
	$$(call orfs,$(1)) synth
$(1)-floorplan:
	$$(call orfs,$(1)) floorplan
$(1)-place:
	$$(call orfs,$(1)) place
$(1)-cts:
	$$(call orfs,$(1)) cts
$(1)-route:
	$$(call orfs,$(1)) route
$(1)-final:
	$$(call orfs,$(1)) finish
$(1)-clean:
	$$(call orfs,$(1)) clean_all
endef
$(foreach b,$(BLOCKS),$(eval $(call stage_rules,$(b))))

# Input port nets under their ports' names
# Scan stitching leaves an input scan port on a net of another name, which
# the netlist writer does not join to the port. The renaming changes no
# layout; the final report and GDS are then made again. The top then
# reports its clock balance on the routed database.
port_net_names = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/port_net_names.tcl \
  RUN_LOG_NAME_STEM=7_port_net_names && $(call orfs,$(1)) do-6_report do-gds

names_stamp = $(call results,holme_lbc)/port_net_names.done
top_eco_stamp = $(call results,holme_lbc)/eco.done

holme_lbc-names: $(names_stamp)

$(names_stamp): $(top_eco_stamp)
	$(call port_net_names,holme_lbc)
	$(call orfs,holme_lbc) run RUN_SCRIPT=$(CURDIR)/flow/holme_lbc/clock_report.tcl RUN_LOG_NAME_STEM=7_clock_report
	touch $@

# ECO on the routed top
# As the partition's: 5_route.odb with the parasitics of its first final
# report, slew repaired on the extracted wires, written as 6_1_fill.odb, and
# the final report and GDS made again from it.
holme_lbc-eco: $(top_eco_stamp)

$(top_eco_stamp): $(call results,holme_lbc)/5_route.odb
	$(call orfs,holme_lbc) finish
	$(call orfs,holme_lbc) run RUN_SCRIPT=$(CURDIR)/flow/holme_lbc/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_ODB=5_route.odb ECO_OUT=6_1_fill
	$(call orfs,holme_lbc) do-6_report do-gds
	touch $@

$(call results,holme_lbc)/5_route.odb:
	$(call orfs,holme_lbc) route

# ECO on the routed partition
# The ECO script reads 5_route.odb with the parasitics of its first final
# report and writes 7_eco.odb with the extraction of its new wires. The slew
# round on those wires writes 6_1_fill.odb, and the final report and GDS are
# then made again from it. The stamp keeps a later make from repeating the
# rounds on the same routed database.
eco_stamp = $(call results,link_checker)/eco.done

link_checker-eco: $(eco_stamp)

$(eco_stamp): $(call results,link_checker)/5_route.odb
	$(call orfs,link_checker) finish
	$(call orfs,link_checker) run RUN_SCRIPT=$(CURDIR)/flow/link_checker/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_ODB=5_route.odb ECO_OUT=7_eco
	$(call orfs,link_checker) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_slew.tcl RUN_LOG_NAME_STEM=7_eco_slew \
	  ECO_ODB=7_eco.odb ECO_SPEF=$(BUILD)/link_checker/objects/asap7/link_checker/base/7_eco.spef ECO_OUT=6_1_fill
	$(call orfs,link_checker) do-6_report do-gds
	$(call port_net_names,link_checker)
	touch $@

$(call results,link_checker)/5_route.odb:
	$(call orfs,link_checker) route


# The top needs the partition's views
holme_lbc-synth: link_checker-views

# CI: the partition through placement
# The checks on the globally placed block fail on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro or an unconnected
# supply. The floorplan and scan targets are checked on the legal placement.
ci-flow:
	$(call orfs,link_checker) place
	$(call orfs,link_checker) run RUN_SCRIPT=$(CURDIR)/flow/lib/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks \
	  FLOW_CHECK_ODB=$(call results,link_checker)/3_3_place_gp.odb
	$(PYTHON) scripts/check_floorplan.py --odb $(call results,link_checker)/3_place.odb \
	  --config flow/link_checker/config.mk

link_checker-check:
	$(PYTHON) scripts/check_floorplan.py --odb $(call results,link_checker)/3_place.odb \
	  --config flow/link_checker/config.mk

# Hand-off views
# Each Liberty corner is written in a session of its own, from an SDC without
# a clock driver.
views_from_link_checker := link_checker-eco
views_from_holme_lbc := holme_lbc-names

# The GDS comes from the last step before the views (the ECO or the net
# renaming), since ORFS's own gds target merged it again with a new date.
# The views are written to a scratch folder, and a file replaces its copy in
# views/ only when its content differs, because ORFS follows dates: a view
# rewritten with the same content made the top's next stage start again
# from synthesis.
define view_rules
$(1)-views: $$(views_from_$(1))
	rm -rf $(BUILD)/$(1)/views.new
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=7_views_slow \
	  CORNERS=slow IDEAL_CLOCK_DRIVE=1 VIEWS_DIR=$(BUILD)/$(1)/views.new
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=7_views_fast \
	  CORNERS=fast IDEAL_CLOCK_DRIVE=1 VIEWS_DIR=$(BUILD)/$(1)/views.new
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=7_views_typical \
	  CORNERS=typical IDEAL_CLOCK_DRIVE=1 VIEWS_DIR=$(BUILD)/$(1)/views.new
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/views.new/$(1).gds
	mkdir -p $(BUILD)/$(1)/views
	for file in $(BUILD)/$(1)/views.new/*; do \
	  cmp -s $$$$file $(BUILD)/$(1)/views/$$$$(basename $$$$file) || cp $$$$file $(BUILD)/$(1)/views/; \
	done
	touch $(BUILD)/$(1)/views.done
endef
$(foreach b,$(BLOCKS),$(eval $(call view_rules,$(b))))

views: link_checker-views holme_lbc-views

# Layout pictures
# The README's picture of each level: the flow's own final image, scaled
# down. The PNG files in doc/img are committed with this rule and the marked
# views below as their generator.
final_image = $(BUILD)/$(1)/reports/asap7/$(1)/base/final_all.webp.png

.PHONY: pictures
pictures: doc/img/link_checker.png doc/img/holme_lbc.png

$(foreach b,$(BLOCKS),$(eval doc/img/$(b).png: $(call final_image,$(b)) ; convert $$< -resize 400x600 -colors 64 PNG8:$$@))

# Marked views of each level's final database (flow/lib/pictures.tcl): the
# top without its power grid, with its channel repeaters, clock and ring
# spines and spare clusters, a close-up of its strip, and the spare clusters
# of both levels over the layers up to M4. The database holds the partition's
# abstract as the top's flow read it from the views. PICTURE_ODB_<level> and
# PICTURE_DIR take other inputs and another folder.
picture_views_link_checker := spares
picture_views_holme_lbc := column strip spares
PICTURE_DIR ?= doc/img
$(foreach b,$(BLOCKS),$(eval PICTURE_ODB_$(b) ?= $(call results,$(b))/6_final.odb))

define picture_rule
pictures: $(foreach v,$(picture_views_$(1)),$(PICTURE_DIR)/$(1)_$(v).png)

$(foreach v,$(picture_views_$(1)),$(PICTURE_DIR)/$(1)_$(v).png) &: $$(PICTURE_ODB_$(1)) flow/lib/pictures.tcl
	PICTURE_ODB=$$(PICTURE_ODB_$(1)) PICTURE_VIEWS="$(picture_views_$(1))" PICTURE_DIR=$(PICTURE_DIR) \
	  PICTURE_WORK=$(BUILD)/pictures QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 2 -exit $(CURDIR)/flow/lib/pictures.tcl
endef
$(foreach b,$(BLOCKS),$(eval $(call picture_rule,$(b))))

# Sign-off
# Every level from a clean checkout to GDS and views, then the command on each
# level in order (the top's run reads the partition's), then the project's own
# checks. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record writes the figures into runs/signoff.csv. The
# command refuses --release in the same run, since a release is compared
# with the committed record: it runs on each level once the record is in.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: views
	@status=0; \
	for block in $(BLOCKS); do \
	  signoff run signoff/$$block.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k checks power-groups || status=1; \
	exit $$status

clean-flow:
	rm -rf $(foreach b,$(BLOCKS),$(BUILD)/$(b))

# Own checks
# Each fails on a violation and on any input that it cannot read. The scan,
# netlist and Vt checks read the flow's final netlists, the flat timing and
# IR checks the sign-off runs under build/signoff.
final_netlist = $(call results,$(1))/6_final.v
chain_report = $(BUILD)/$(1)/reports/asap7/$(1)/base/scan_chains.rpt

.PHONY: checks check-xstate check-xstate-netlist check-scan check-vt check-flat-timing check-ir-instances \
  check-channels check-channels-case check-spares check-spares-case check-bist-faults check-bist-faults-case

checks: check-xstate check-xstate-netlist check-scan check-vt check-flat-timing check-ir-instances check-channels \
  check-spares check-bist-faults check-chip-netlist

check-xstate:
	$(PYTHON) scripts/xstate_sim.py --level link_checker
	$(PYTHON) scripts/xstate_sim.py --level holme_lbc

check-xstate-netlist:
	$(PYTHON) scripts/xstate_sim.py --level link_checker --netlist $(call final_netlist,link_checker)
	$(PYTHON) scripts/xstate_sim.py --level holme_lbc --netlist $(call final_netlist,holme_lbc) \
	  --netlist $(call final_netlist,link_checker)

check-scan:
	$(PYTHON) scripts/scan_shift_sim.py --top link_checker --netlist $(call final_netlist,link_checker) \
	  --report $(call chain_report,link_checker)
	$(PYTHON) scripts/scan_shift_sim.py --top holme_lbc --netlist $(call final_netlist,holme_lbc) \
	  --netlist $(call final_netlist,link_checker) --report $(call chain_report,holme_lbc)

check-vt:
	$(PYTHON) scripts/vt_share.py $(call final_netlist,link_checker) $(call final_netlist,holme_lbc)

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py

check-ir-instances:
	$(PYTHON) scripts/ir_instances.py

check-channels:
	$(PYTHON) scripts/check_channels.py --def $(call results,holme_lbc)/6_final.def --lef $(LINK_VIEWS)/link_checker.lef

# The channel check on the planned column, and on one with a 14 um channel, which must fail
CHANNEL_CASE := tests/cases/channels
check-channels-case:
	$(PYTHON) scripts/check_channels.py --def $(CHANNEL_CASE)/column.def --lef $(CHANNEL_CASE)/link_checker.lef
	! $(PYTHON) scripts/check_channels.py --def $(CHANNEL_CASE)/wide_channel.def --lef $(CHANNEL_CASE)/link_checker.lef

# Spare cells
# The report of each level's final database goes beside the flow's reports.
# The case damages seven spares of the partition's database, and the check
# must fail on each.
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
spare_report = openroad -python -exit scripts/spare_report.py --config flow/$(1)/config.mk \
  --plan $(call reports,$(1))/spare_plan.txt

check-spares:
	$(call spare_report,link_checker) --odb $(call results,link_checker)/6_final.odb \
	  --report $(call reports,link_checker)/spare_cells.rpt
	$(call spare_report,holme_lbc) --odb $(call results,holme_lbc)/6_final.odb --beside link_checker \
	  --report $(call reports,holme_lbc)/spare_cells.rpt

SPARE_CASE := $(BUILD)/spares_case
check-spares-case:
	mkdir -p $(SPARE_CASE)
	SPARE_CASE_IN=$(call results,link_checker)/6_final.odb SPARE_CASE_OUT=$(SPARE_CASE)/damaged.odb \
	  openroad -exit tests/cases/spares/damage.tcl
	! $(call spare_report,link_checker) --odb $(SPARE_CASE)/damaged.odb --report $(SPARE_CASE)/spare_cells.rpt \
	  >$(SPARE_CASE)/check.log
	cat $(SPARE_CASE)/check.log
	grep -q "spare_00_nand2x1_1: placement PLACED, not FIRM" $(SPARE_CASE)/check.log
	grep -q "spare_01_invx2_1: master INVx3_ASAP7_75t_R" $(SPARE_CASE)/check.log
	grep -q "spare_02_bufx4_1/Y: output on net" $(SPARE_CASE)/check.log
	grep -q "spare_03_nor2x1_1: at .* planned" $(SPARE_CASE)/check.log
	grep -q "spare_04_xnor2x1_1: in the plan, missing" $(SPARE_CASE)/check.log
	grep -q "spare_05_xor2x1_1: not dont_touch" $(SPARE_CASE)/check.log
	grep -q "spare_06_invx2_1/VSS: supply pin open" $(SPARE_CASE)/check.log

# Memory BIST with planted SRAM faults
# A stuck-at, a transition, a coupling and an address decoder fault in each
# macro type, one at a time, through both benches' bist runs on the RTL and
# on the final netlists. Each must fail on the ring for its own macro alone.
# The case builds the RTL on a controller whose fail bit is never set, and
# the check must then fail because the planted faults pass.
BIST_FAULTS := $(BUILD)/bistfaults
bist_fault_sim = $(PYTHON) scripts/bist_fault_sim.py --threads 3

check-bist-faults:
	$(bist_fault_sim) --partition-netlist $(call final_netlist,link_checker) \
	  --top-netlist $(call final_netlist,holme_lbc) --work $(BIST_FAULTS)/check

check-bist-faults-case:
	mkdir -p $(BIST_FAULTS)/case
	sed "s/fail <= 1'b1;/fail <= 1'b0;/" rtl/mbist_controller.sv >$(BIST_FAULTS)/case/mbist_controller.sv
	test $$(diff rtl/mbist_controller.sv $(BIST_FAULTS)/case/mbist_controller.sv | grep -c '^>') -eq 1
	! $(bist_fault_sim) --views rtl --controller $(BIST_FAULTS)/case/mbist_controller.sv --work $(BIST_FAULTS)/case \
	  >$(BIST_FAULTS)/case/check.log
	cat $(BIST_FAULTS)/case/check.log
	grep -q "BIST passed on the ring with a" $(BIST_FAULTS)/case/check.log

# The partition bench at 2, 3 and 4 records a beat, built on a copy of the
# package with only RECORDS_PER_BEAT changed; every run must pass
.PHONY: check-records-per-beat
check-records-per-beat:
	$(PYTHON) scripts/records_per_beat_sim.py --records 2 3 4 --threads 3 --work $(BUILD)/records_per_beat

# The top bench on the final netlists of both levels, with the partition's
# netlist in all four places, from sign-off's gate-level starts. The case
# runs the workload on a copy of the partition netlist with an inverter after
# the driver of cor_data[5], and must fail on the corrected data.
CHIP_TOP_NETLIST ?= $(call final_netlist,holme_lbc)
CHIP_PARTITION_NETLIST ?= $(call final_netlist,link_checker)
CHIP_SIM := $(BUILD)/chipsim
chip_sim = $(PYTHON) scripts/chip_netlist_sim.py --top-netlist $(CHIP_TOP_NETLIST) \
  --partition-netlist $(CHIP_PARTITION_NETLIST) --threads 3

.PHONY: check-chip-netlist check-chip-netlist-case

check-chip-netlist:
	$(chip_sim) --work $(CHIP_SIM)/check

check-chip-netlist-case:
	mkdir -p $(CHIP_SIM)
	! $(chip_sim) --work $(CHIP_SIM)/case --tests workload --starts seed1 --invert-cor-data 5 >$(CHIP_SIM)/case.log
	cat $(CHIP_SIM)/case.log
	grep -q "cor_data of flit [0-9]* differs" $(CHIP_SIM)/case.log

# Top level
# The top reads the partition's views from LINK_VIEWS. Before the partition
# is routed, early views from its newest database serve instead
# (link_checker-early-views), and the holme_lbc-early-* stages build the top
# on TOP_VIEWS, the early views unless it names another folder, without the
# dependency on the partition's flow. Every top run takes TOP_CORES.
export LINK_VIEWS ?= $(BUILD)/link_checker/views
EARLY_VIEWS := $(BUILD)/link_checker/views_early
TOP_VIEWS ?= $(EARLY_VIEWS)
TOP_CORES := 6
LINK_DATABASE ?= $(lastword $(wildcard $(foreach s,3_place 4_cts 5_route 6_final,$(call results,link_checker)/$(s).odb)))

$(foreach s,$(STAGES) eco views clean,holme_lbc-$(s)) $(names_stamp) $(top_eco_stamp) \
  $(call results,holme_lbc)/5_route.odb: private NUM_CORES := $(TOP_CORES)

# Insertion of the partition's tree at the slow corner, for a database that has none yet
EARLY_INSERTION := 300

.PHONY: link_checker-early-views $(foreach s,$(STAGES),holme_lbc-early-$(s)) holme_lbc-early-check

link_checker-early-views:
	$(foreach corner,slow fast typical,$(call orfs,link_checker) NUM_CORES=$(TOP_CORES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/holme_lbc/early_views.tcl RUN_LOG_NAME_STEM=early_views_$(corner) \
	  LOG_DIR=$(EARLY_VIEWS)/logs CORNERS=$(corner) IDEAL_CLOCK_DRIVE=1 \
	  EARLY_VIEWS_ODB=$(LINK_DATABASE) EARLY_VIEWS_DIR=$(EARLY_VIEWS) EARLY_INSERTION=$(EARLY_INSERTION) &&) true

# Early views have no layout: the top's GDS then holds the partitions as
# empty cells.
early_gds = $(if $(wildcard $(TOP_VIEWS)/link_checker.gds),,ADDITIONAL_GDS= GDS_ALLOW_EMPTY=link_checker)

define early_stage_rule
holme_lbc-early-$(1):
	$$(call orfs,holme_lbc) NUM_CORES=$(TOP_CORES) LINK_VIEWS=$(TOP_VIEWS) $$(early_gds) $(2)
endef
$(eval $(call early_stage_rule,synth,synth))
$(eval $(call early_stage_rule,floorplan,floorplan))
$(eval $(call early_stage_rule,place,place))
$(eval $(call early_stage_rule,cts,cts))
$(eval $(call early_stage_rule,route,route))
$(eval $(call early_stage_rule,final,finish))

# Constraints held to the locked limits, on the newest placed or synthesised top
top_database = $(lastword $(wildcard $(foreach s,1_2_yosys.v 3_place.odb 4_cts.odb 5_route.odb,$(call results,holme_lbc)/$(s))))
holme_lbc-early-check:
	signoff run signoff/holme_lbc.toml --early $(top_database) --out $(BUILD)/signoff/holme_lbc.early

# Power sources
# Feed points of both levels: the partition's where the top's M7 straps cross
# its M6 straps, the top's along the M9 straps under each bump pad of their
# rail. power-sources writes them from the newest databases of both levels;
# check-power-sources compares them with the final databases.
.PHONY: power-sources check-power-sources check-ir-instances-case

power-sources:
	$(PYTHON) scripts/power_sources.py

check-power-sources:
	$(PYTHON) scripts/power_sources.py --check --partition-odb $(call results,link_checker)/6_final.odb \
	  --top-odb $(call results,holme_lbc)/6_final.odb

# The instance check on a small case: it passes as the column is placed, and
# must fail once u_link2 sits half an M7 pitch off the column.
IR_CASE := tests/cases/ir_instances
ir_case = $(PYTHON) scripts/ir_instances.py --top-run $(IR_CASE)/top --block-run $(IR_CASE)/block \
  --sources $(IR_CASE)/link_checker.power.toml

check-ir-instances-case:
	$(ir_case)
	! $(ir_case) --top-def $(IR_CASE)/off_column/final.def >$(BUILD)/ir_instances_case.log
	cat $(BUILD)/ir_instances_case.log
	grep -q "has no node at the feed point" $(BUILD)/ir_instances_case.log

# Hand-off package
# Both levels from their final databases, their views (make views) and
# their sign-off runs under build/signoff, into build/handoff with a
# manifest. HANDOFF_RUNS names each level's signed-off run as runs/runs.csv
# records it, with its commit: release 1.3, signed off at e24729e
# (runs/release_1.3.rst). The package stops on any missing input before
# it runs anything. handoff-case must fail on a partition run without its
# fast-corner parasitics.
HANDOFF_RUNS := --run "link_checker=link_checker 07:31@e24729e" --run "holme_lbc=holme_lbc 09:27@e24729e"
HANDOFF_JOBS := 2
HANDOFF_CASE := $(BUILD)/handoff_case

.PHONY: handoff handoff-case

handoff:
	$(PYTHON) scripts/handoff.py $(HANDOFF_RUNS) --jobs $(HANDOFF_JOBS)

handoff-case:
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)/signoff/link_checker/parasitics
	for entry in $(BUILD)/signoff/link_checker/*; do \
	  [ $$(basename $$entry) = parasitics ] || ln -s $$entry $(HANDOFF_CASE)/signoff/link_checker/; \
	done
	ln -s $(BUILD)/signoff/link_checker/parasitics/SS.spef $(BUILD)/signoff/link_checker/parasitics/TT.spef \
	  $(HANDOFF_CASE)/signoff/link_checker/parasitics/
	! $(PYTHON) scripts/handoff.py --levels link_checker $(HANDOFF_RUNS) --signoff $(HANDOFF_CASE)/signoff \
	  --out $(HANDOFF_CASE)/package >$(HANDOFF_CASE)/handoff.log
	cat $(HANDOFF_CASE)/handoff.log
	grep -q "parasitics/FF.spef (extracted parasitics)" $(HANDOFF_CASE)/handoff.log

# Purpose and area of every cell in both levels' final databases
CELL_PURPOSE_DIR ?= $(BUILD)/cells

.PHONY: cell-purpose
cell-purpose:
	$(foreach b,$(BLOCKS),openroad -python -no_splash -exit scripts/cell_purpose.py \
	  --final $(call results,$(b))/6_final.odb --routed $(call results,$(b))/5_route.odb \
	  --synth $(call results,$(b))/1_synth.odb --tsv $(CELL_PURPOSE_DIR)/$(b).tsv \
	  --summary $(CELL_PURPOSE_DIR)/$(b).txt &&) true

# Power by group at three loads
# The partition at the bench's workload over its whole run, over the
# line-rate window that the bench measures (sign-off's window), and with idle
# flits only (tests/activity); the top's own cells in the same window of its
# workload. The cell
# purposes come first. Figures rest on the SRAMs' typical views and the
# specification's SRAM power, so they are estimates.
POWER_DIR ?= $(BUILD)/power
power_groups = $(PYTHON) scripts/power_groups.py --results $(call results,$(1)) --design $(1) \
  --limits signoff/$(1).limits.toml --cells $(CELL_PURPOSE_DIR)/$(1).tsv --out $(POWER_DIR)/$(1) --threads 4

.PHONY: power-groups
power-groups: cell-purpose
	$(call power_groups,link_checker) --label workload --bench tb/flit_lib_pkg.sv tb/link_checker_tb.sv \
	  --bench-top link_checker_tb --plusargs +test=workload +period_ns=1 --dump-from-start
	$(call power_groups,link_checker) --label peak --bench tb/flit_lib_pkg.sv tb/link_checker_tb.sv \
	  --bench-top link_checker_tb --plusargs +test=workload +period_ns=1 --window-signal link_checker_tb.measure_on \
	  --signoff $(BUILD)/signoff/link_checker/report.json
	$(call power_groups,link_checker) --label idle --bench tests/activity/link_checker_idle_tb.sv \
	  --bench-top link_checker_idle_tb --plusargs +window_cycles=4000
	$(call power_groups,holme_lbc) --label peak --bench tb/flit_lib_pkg.sv tb/holme_lbc_tb.sv \
	  --bench-top holme_lbc_tb --below $(call results,link_checker)/6_final.v --plusargs +test=workload +period_ns=1 \
	  --window-signal holme_lbc_tb.measure_on --signoff $(BUILD)/signoff/holme_lbc/report.json
