include tools/hooks/back_tools.mk

BACK_DIR = $(FLOW_DIR)/back
PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_DIR = $(BUILD_DIR)/checks
OPENROAD = openroad -exit -no_splash
STA = sta -no_splash -exit
PYTHON = python3
KLAYOUT_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CORNERS = slow typical fast
MODES = func shift
# A release with constraints of its own sets their folder, which the report scripts
# read as SDC_DIR.
CONSTRAINTS_DIR = constraints
export SDC_DIR = $(CONSTRAINTS_DIR)
FINAL_SPEF = $(foreach corner,$(CORNERS),$(BUILD_DIR)/final_$(corner).spef)

# SCAN
# Flops become scan flops on the floorplan, and placement starts from that
# database. Chains are stitched right after its first global placement.
export PLACE_INPUT = $(BUILD_DIR)/scan.odb
export POST_GLOBAL_PLACE_TCL = $(BACK_DIR)/scan_stitch.tcl

BACK_TCL = $(BACK_DIR)/load.tcl $(wildcard $(FLOW_DIR)/rules/*.tcl) \
	$(SDC_FILES) $(HOOKS)

.PHONY: scan cts route eco final gds views handoff rule-check clock-check scan-enable-arrival rev2-equivalence-r13 scan-sim vt-check \
	floorplan-check layout-check equivalence test-checks own-checks ci signoff abstract-check reset-x \
	timing-report port-slack model-check sram-check manifest

scan: $(BUILD_DIR)/scan.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(FINAL_SPEF)
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views.stamp
handoff: final views
	@$(MAKE) --no-print-directory manifest

# STAGE STAMPS
$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/floorplan.odb $(BACK_DIR)/scan_swap.tcl $(BACK_TCL) FORCE
	$(stamp)
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/placed.odb $(BACK_DIR)/cts.tcl $(BACK_TCL) FORCE
	$(stamp)
$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.odb $(BACK_DIR)/route.tcl $(BACK_TCL) FORCE
	$(stamp)
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(BACK_DIR)/eco.tcl \
		$(BACK_DIR)/parasitics.tcl $(BACK_TCL) FORCE
	$(stamp)
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/eco.odb $(BACK_DIR)/final.tcl $(BACK_TCL) FORCE
	$(stamp)
$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.def scripts/gds_merge.py FORCE
	$(stamp)

# STAGES
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.stamp
	$(LAYOUT) $(BACK_DIR)/scan_swap.tcl > $(BUILD_DIR)/scan.log 2>&1

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(LAYOUT) $(BACK_DIR)/cts.tcl > $(BUILD_DIR)/cts.log 2>&1

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(LAYOUT) $(BACK_DIR)/route.tcl > $(BUILD_DIR)/route.log 2>&1

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	$(LAYOUT) $(BACK_DIR)/eco.tcl > $(BUILD_DIR)/eco.log 2>&1

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/final.stamp
	$(LAYOUT) $(BACK_DIR)/final.tcl > $(BUILD_DIR)/final.log 2>&1

# ROUTED PARASITICS
# OpenROAD extracts every routed DEF with sign-off's settings, and the routed stages and
# reports time these files. The layout tool's own extraction read run 5's wires 9% heavier
# than sign-off's, up to 9 fF more on the SRAM read nets, so its fast-corner setup slack
# came out 21 ps short.
$(BUILD_DIR)/%.spef: $(BUILD_DIR)/%.odb $(BACK_DIR)/extract.tcl
	EXTRACT_DEF=$(BUILD_DIR)/$*.def EXTRACT_SPEF=$@ $(OPENROAD) $(BACK_DIR)/extract.tcl \
		> $(BUILD_DIR)/$*_extract.log 2>&1

# The kit has one set of rules, so each corner gets the same file. The extraction
# dates each file, and the date is cleared so that a rebuild gives the same bytes.
$(FINAL_SPEF) &: $(BUILD_DIR)/final.def $(BACK_DIR)/extract.tcl
	EXTRACT_DEF=$(BUILD_DIR)/final.def EXTRACT_SPEF="$(FINAL_SPEF)" $(OPENROAD) $(BACK_DIR)/extract.tcl \
		> $(BUILD_DIR)/final_extract.log 2>&1
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $(FINAL_SPEF)

# GDS
# Cell layouts of every threshold voltage. The SRAM abstracts have none.
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BUILD_DIR)/final.def --lef $(CELL_LEFS) \
		--gds $(CELL_GDS) --tech $(PLATFORM)/KLayout/asap7.lyt --out $@ > $(BUILD_DIR)/gds.log 2>&1

# HAND-OFF VIEWS
# LEF abstract, Liberty for each mode and corner, and the constraints. Their
# headers name the last commit that changed the flow's inputs, so that a commit
# that only adds views leaves the rebuilt ones as they are. The timer's models
# carry neither the derates nor an earliest clock-to-output, and their arcs do
# not follow the port slews, so each table is filled from flat timing of the
# block at a grid of its own: the ideal edge, the block's own driver and the
# cells below on the clock ports and on the data ports, and the loads below on
# the outputs. The cells span the port slews from strong drivers to well past
# the check driver's, which stays off the grid.
#
# The views name the last commit of what the layouts and the views are made from: the
# RTL, constraints, stage scripts and settings, the programs' scripts and hooks of the
# layout and the view scripts. Commits to the own checks and their hooks, to make's
# other targets, to the notes and to a later release's own stage settings leave them
# as they are. ECO 4's files in eco/ and flow/back/ are left out of the earlier releases'
# inputs, and its own views add them back. The bench patches and design descriptions
# make no layout and are left out of all.
VIEW_INPUTS_COMMON = Makefile rtl constraints tools/*.tcl tools/*.mk tools/*.yaml tools/hooks/*.tcl tools/hooks/*.mk \
	tools/hooks/eco tools/hooks/rev2 flow/*.tcl $(filter-out flow/back/rev3_% flow/back/eco4%,$(wildcard flow/back/*)) \
	flow/rules flow/eco1.mk flow/eco2.mk flow/eco3.mk \
	scripts/abstract_lef.py scripts/fold_model.py scripts/model_timing.tcl scripts/model_check.py \
	scripts/eco_cells.py scripts/spare_plan.py scripts/spare_map.py
BENCH_FILES = eco/*_bench.patch eco/*.json rev2/dmu_rev2.json rev3/dmu_rev3.json
VIEW_INPUTS_COMMON += $(foreach path,$(BENCH_FILES),':(exclude)$(path)')
ECO4_VIEW_FILES = eco/eco4_* eco/dmu_eco4* eco/dmu_rev2_eco4* flow/back/eco4*
VIEW_INPUTS = $(VIEW_INPUTS_COMMON) $(foreach path,$(ECO4_VIEW_FILES),':(exclude)$(path)')
# A commit that changes only comment lines of the inputs (# followed by a space, a # or
# nothing) changes no view, and the views go on naming the commit before it. The sources
# of ECO 4's, release 2.0's and release 3.0's views follow the same rule here, in place
# of those in their own make files, whose lines are their views' inputs.
VIEW_CODE_LINE = ^[[:space:]]*([^\#[:space:]]|\#[^\#[:space:]])
view_source = $(shell git log -1 --format=%h -G'$(VIEW_CODE_LINE)' -- $(1))$(if $(shell git status --porcelain -- $(1)),-modified)
VIEW_SOURCE := $(call view_source,$(VIEW_INPUTS))
override ECO4_VIEW_SOURCE = $(call view_source,$(ECO4_VIEW_INPUTS))
override REV2_VIEW_SOURCE = $(call view_source,$(VIEW_INPUTS) rev2 flow/rev2.mk)
override REV3_VIEW_SOURCE = $(call view_source,$(REV3_VIEW_INPUTS))

VIEW_WORK = $(BUILD_DIR)/views_work
MODEL_GRID_DRIVERS = BUFx10_ASAP7_75t_L BUFx3_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_R
MODEL_GRID_LOADS = 0 2 5 10 20 40 80 160

# A release whose own port driver gives the check driver's slews sets this to no,
# and the grid is then the listed cells alone.
MODEL_GRID_OWN_DRIVER = yes

# Grid figures of the flat block and of a model, and the model filled from
# them: lib, mode constraints, folder, corner, netlist, top, parasitics,
# filled lib, grid cells
define model_fold
	$(PYTHON) scripts/model_check.py prepare --lib $(1) --sdc $(2) --out $(3) --check-driver $(MODEL_CHECK_DRIVER) \
		--grid-drivers $(9) --grid-loads $(MODEL_GRID_LOADS) && \
	$(if $(filter no,$(MODEL_GRID_OWN_DRIVER)),sed -i 's/^drivers .*/drivers $(strip $(9))/' $(3)/grid.txt &&) \
	for side in flat model; do for ideal in clock data; do \
		MODEL_SIDE=$$side MODEL_CORNER=$(4) MODEL_NETLIST=$(5) MODEL_TOP=$(6) MODEL_SPEF=$(7) MODEL_LIB=$(1) \
		MODEL_SDC=$(3)/sdc/$(notdir $(2)) MODEL_PROBES=$(3)/probes.txt MODEL_GRID=$(3)/grid.txt MODEL_GRID_IDEAL=$$ideal \
		MODEL_OUT=$(3)/grid_$${side}_$$ideal.txt \
		$(STA) scripts/model_timing.tcl > $(3)/grid_$${side}_$$ideal.log 2>&1 || { tail -5 $(3)/grid_$${side}_$$ideal.log; exit 1; }; \
	done; done && \
	$(PYTHON) scripts/fold_model.py --lib $(1) --grid $(3)/grid.txt --flat $(3)/grid_flat_clock.txt $(3)/grid_flat_data.txt \
		--model $(3)/grid_model_clock.txt $(3)/grid_model_data.txt --out $(8)
endef

$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final_slow.spef $(BACK_DIR)/views.tcl \
		$(BACK_TCL) scripts/abstract_lef.py scripts/fold_model.py scripts/model_timing.tcl scripts/model_check.py
	@mkdir -p $(BUILD_DIR)/views $(VIEW_WORK)
	@status=0; pids=; for mode in $(MODES); do for corner in $(CORNERS); do \
		( VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEW_LIB=$(VIEW_WORK)/dmu_$${mode}_$$corner.lib \
			$(STA) $(BACK_DIR)/views.tcl > $(VIEW_WORK)/$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(VIEW_WORK)/$${mode}_$$corner.log; exit 1; }; \
		$(call model_fold,$(VIEW_WORK)/dmu_$${mode}_$$corner.lib,$(CONSTRAINTS_DIR)/dmu_$$mode.sdc,$(VIEW_WORK)/$${mode}_$$corner,$$corner,$(BUILD_DIR)/final.v,dmu,$(BUILD_DIR)/final_$$corner.spef,$(BUILD_DIR)/views/dmu_$${mode}_$$corner.lib,$(MODEL_GRID_DRIVERS)) ) & \
		pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(PYTHON) scripts/abstract_lef.py --def $(BUILD_DIR)/final.def --tech $(TECH_LEF) --source $(VIEW_SOURCE) \
		--out $(BUILD_DIR)/views/dmu.lef
	touch $@

# HAND-OFF MANIFEST
# SHA-256 of every hand-off file and the commit of the flow's inputs that made them.
HANDOFF_FILES = final.gds final.odb final.def final.v $(foreach corner,$(CORNERS),final_$(corner).spef) views/*

manifest:
	@mkdir -p $(BUILD_DIR)/handoff
	cd $(BUILD_DIR) && { echo "# Hand-off files of dmu from commit $(VIEW_SOURCE), written by make manifest"; \
		sha256sum $(HANDOFF_FILES); } > handoff/MANIFEST.new
	mv $(BUILD_DIR)/handoff/MANIFEST.new $(BUILD_DIR)/handoff/MANIFEST
	@cat $(BUILD_DIR)/handoff/MANIFEST

# MANIFEST CHECK
# The committed manifest of each release against the files that this build made.
MANIFESTS = handoff/MANIFEST:$(BUILD_DIR) handoff/eco1/MANIFEST:$(ECO1_DIR) handoff/eco2/MANIFEST:$(ECO2_DIR) \
	handoff/eco3/MANIFEST:$(ECO3_DIR) handoff/eco4/MANIFEST:$(ECO4_DIR) handoff/rev2/MANIFEST:$(REV2_DIR) \
	handoff/rev2_eco4/MANIFEST:$(REV2_ECO4_DIR) handoff/rev3/MANIFEST:$(REV3_DIR)

manifest-check:
	@status=0; for pair in $(MANIFESTS); do \
		$(PYTHON) scripts/manifest_check.py --manifest $${pair%%:*} --build $${pair#*:} --label $${pair#*:} || status=1; \
	done; exit $$status

# SRAM REFERENCES
# The SRAM abstracts have no layout, so the GDS holds an empty cell for each,
# into which the SoC merges the SRAM's own layout. Every SRAM of the layout must
# be referenced there with its cell name, placement and orientation.
SRAM_LEF = $(PLATFORM)/lef/fakeram_256x128.lef

sram-check:
	$(KLAYOUT_PYTHON) scripts/sram_check.py --def $(BUILD_DIR)/final.def --gds $(BUILD_DIR)/final.gds --lef $(SRAM_LEF)

# RULE CHECK
# Reads the latest routed layout: the final one when it exists, else the
# routed database of the last route.
RULE_DEF = $(firstword $(wildcard $(BUILD_DIR)/final.def) $(BUILD_DIR)/route.def)

rule-check:
	@mkdir -p $(CHECK_DIR)
	RULE_DESIGN=$(RULE_DEF) RULE_LEFS="$(CELL_LEFS)" RULE_REPORT=$(CHECK_DIR)/rule_check.rpt \
		$(LAYOUT) scripts/rule_check.tcl > $(CHECK_DIR)/rule_check.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/rule_check.log; exit 1; }
	@tail -4 $(CHECK_DIR)/rule_check.log

# ABSTRACT CHECK
# The hand-off LEF against the final layout: reserved tracks left free, every
# routed shape under an obstruction or a pin, and the pins as laid out.
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

abstract-check: $(BUILD_DIR)/views.stamp
	$(PYTHON) scripts/abstract_check.py --lef $(BUILD_DIR)/views/dmu.lef --tech $(TECH_LEF) \
		--def $(BUILD_DIR)/final.def

# MODEL CHECK
# Each timing model against flat timing of the routed block with the same
# netlist, parasitics, constraints and corner. The flat block takes the mode's
# clocks, case analysis, derates and loads, the model the same without the
# derates, which its arcs carry. Probes stand in for the port budgets, first
# with ideal slews, then with the block's own port drivers on the clock ports
# and on every input, and last with a weaker driver of the library, and
# uncertainty is left out. The first three probes lie on points of the fold's
# grid. The last lies between them and is timed apart, by the worst path from
# or to each port rather than the port slacks that the grid reads, and the
# check fails where its slews fall on a point of the model's tables. The
# tolerance is 2 ps, a tenth of the setup uncertainty, or 2% of the figure for
# long clock-to-output paths, where the model interpolates between the points
# of its tables.
MODEL_DIR = $(CHECK_DIR)/model
MODEL_CHECK_DRIVER = BUFx2_ASAP7_75t_L

# Probes of the flat block and of a model: lib, mode constraints, folder,
# corner, netlist, top, parasitics
define model_sides
	$(PYTHON) scripts/model_check.py prepare --lib $(1) --sdc $(2) --out $(3) --check-driver $(MODEL_CHECK_DRIVER) && \
	for side in flat model; do \
		MODEL_SIDE=$$side MODEL_CORNER=$(4) MODEL_NETLIST=$(5) MODEL_TOP=$(6) MODEL_SPEF=$(7) MODEL_LIB=$(1) \
		MODEL_SDC=$(3)/sdc/$(notdir $(2)) MODEL_PROBES=$(3)/probes.txt MODEL_OUT=$(3)/$$side.txt MODEL_DRIVERS=$(3)/drivers.sdc \
		MODEL_CLOCK_DRIVERS=$(3)/clock_drivers.sdc MODEL_CHECK_DRIVERS=$(3)/check_drivers.sdc \
		$(STA) scripts/model_timing.tcl > $(3)/$$side.log 2>&1 || { tail -5 $(3)/$$side.log; exit 1; }; \
	done
endef

# The same and their comparison, with a label last
define model_run
	$(call model_sides,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) && \
	$(PYTHON) scripts/model_check.py compare --lib $(1) --dir $(3) --label "$(8)"
endef

model-check: $(BUILD_DIR)/views.stamp
	@mkdir -p $(CHECK_DIR)
	@status=0; pids=; for mode in $(MODES); do for corner in $(CORNERS); do \
		( $(call model_run,$(BUILD_DIR)/views/dmu_$${mode}_$$corner.lib,$(CONSTRAINTS_DIR)/dmu_$$mode.sdc,$(MODEL_DIR)/$${mode}_$$corner,$$corner,$(BUILD_DIR)/final.v,dmu,$(BUILD_DIR)/final_$$corner.spef,$$mode $$corner) ) \
			> $(MODEL_DIR)_$${mode}_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
		grep -v "^[a-z_]*\[[0-9]*\] " $(MODEL_DIR)_$${mode}_$$corner.log; \
	done; done; exit $$status

# MODEL GRID
# The slews of the fold's grid drivers at every pin that a table reads, against
# the check driver's, in each mode and corner. A grid slew within MODEL_GRID_GAP
# of the check driver's, or a check slew outside the grid, fails.
MODEL_GRID_GAP = 0.4

model-grid:
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		$(PYTHON) scripts/model_grid.py --lib $(BUILD_DIR)/views/dmu_$${mode}_$$corner.lib --grid-dir $(VIEW_WORK)/$${mode}_$$corner \
			--check-dir $(MODEL_DIR)/$${mode}_$$corner --min-ps $(MODEL_GRID_GAP) --label "$$mode $$corner" || status=1; \
	done; done; exit $$status

rev2-model-grid:
	@$(MAKE) --no-print-directory BUILD_DIR=$(REV2_DIR) model-grid

# CLOCK CHECK
# Insertion delay and skew of clk and pclk, and the worst clock-path slew
# against the limit of the constraints, for each mode and corner on the final
# layout. Each corner is read in a session of its own.
clock-check: $(BUILD_DIR)/final.def $(FINAL_SPEF)
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		CHECK_DEF=$(BUILD_DIR)/final.def CHECK_SPEF=$(BUILD_DIR)/final_$$corner.spef CHECK_CORNER=$$corner \
		CHECK_SDC=$(CONSTRAINTS_DIR)/dmu_$$mode.sdc CHECK_REPORT=$(CHECK_DIR)/clock_$${mode}_$$corner.rpt \
		$(LAYOUT) scripts/clock_check.tcl > $(CHECK_DIR)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
		echo "$$mode $$corner:"; cat $(CHECK_DIR)/clock_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# ROUTED TIMING
# Worst setup and hold slack and the worst endpoints of the final layout, for each
# mode and corner in a session of its own, as sign-off times them.
timing-report: $(BUILD_DIR)/final.odb $(FINAL_SPEF)
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		report=$(CHECK_DIR)/timing_$${mode}_$$corner.rpt; rm -f $$report; \
		REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DESIGN=$(BUILD_DIR)/final.odb \
			REPORT_SPEF=$(BUILD_DIR)/final_$$corner.spef REPORT_FILE=$$report \
			$(LAYOUT) scripts/timing_report.tcl > $(CHECK_DIR)/timing_$${mode}_$$corner.log 2>&1 \
			&& test -s $$report || { status=1; tail -3 $(CHECK_DIR)/timing_$${mode}_$$corner.log; }; \
		grep "^TIMING REPORT" $(CHECK_DIR)/timing_$${mode}_$$corner.log; \
	done; done; exit $$status

# SCAN ENABLE AT THE CLOCK GATES
# Neither mode times scan_en, which both hold constant, so its latest arrival at the
# test enable of each clock gate is read with the enable free, at the slow corner.
scan-enable-arrival: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final_slow.spef
	@mkdir -p $(CHECK_DIR)
	ARRIVAL_CORNER=slow ARRIVAL_DESIGN=$(BUILD_DIR)/final.odb ARRIVAL_SPEF=$(BUILD_DIR)/final_slow.spef \
		ARRIVAL_REPORT=$(CHECK_DIR)/scan_enable_arrival.rpt $(LAYOUT) scripts/scan_enable_arrival.tcl \
		> $(CHECK_DIR)/scan_enable_arrival.log 2>&1 || { tail -3 $(CHECK_DIR)/scan_enable_arrival.log; exit 1; }
	@cat $(CHECK_DIR)/scan_enable_arrival.rpt

# INPUT PORT GROUPS
# Worst setup slack at the slow corner from each group of input ports to its first
# register, with the logic depth of that path and the whole path where the slack is
# under 30 ps.
port-slack: $(BUILD_DIR)/final.odb $(FINAL_SPEF)
	@mkdir -p $(CHECK_DIR)
	PORT_DESIGN=$(BUILD_DIR)/final.odb PORT_SPEF=$(BUILD_DIR)/final_slow.spef PORT_REPORT=$(CHECK_DIR)/port_slack.rpt \
		$(LAYOUT) scripts/port_slack.tcl > $(CHECK_DIR)/port_slack.log 2>&1 || { tail -3 $(CHECK_DIR)/port_slack.log; exit 1; }
	@sed -n '1,/^$$/p' $(CHECK_DIR)/port_slack.rpt

# SCAN SHIFT
scan-sim: $(BUILD_DIR)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD_DIR)/final.v --chains $(BUILD_DIR)/scan_chains.txt \
		--out $(CHECK_DIR)/scan_shift
	cd $(CHECK_DIR)/scan_shift && $(SIMULATE) -f files.f --top scan_shift_tb -nospecify > sim.log 2>&1 \
		|| { tail -25 sim.log; exit 1; }
	@tail -1 $(CHECK_DIR)/scan_shift/sim.log

# THRESHOLD VOLTAGES
VT_NETLIST = $(firstword $(wildcard $(BUILD_DIR)/final.v) $(BUILD_DIR)/synth.v)

vt-check:
	$(PYTHON) scripts/vt_share.py --netlist $(VT_NETLIST)

# RESET X
# Control outputs known in every cycle after both resets, with every register starting unknown.
reset-x:
	$(CHECK_RESET_X) $(CHECK_DIR)/reset_x $(RTL_FILES)

# FLOORPLAN AND SCAN TARGETS
floorplan-check: $(BUILD_DIR)/placed.def
	$(PYTHON) scripts/floorplan_check.py --def $(BUILD_DIR)/placed.def --synth $(BUILD_DIR)/synth.v \
		--lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml

# LAYOUT HEALTH
# Legal placement and macros, connected supplies, routed nets, router markers
# and slack, on the last stage that exists.
CHECK_STAGE = $(notdir $(basename $(lastword $(wildcard $(BUILD_DIR)/placed.odb $(BUILD_DIR)/route.odb \
	$(BUILD_DIR)/eco.odb))))

layout-check: $(if $(filter route eco,$(CHECK_STAGE)),$(BUILD_DIR)/$(CHECK_STAGE).spef)
	@mkdir -p $(CHECK_DIR)
	CHECK_STAGE=$(CHECK_STAGE) $(LAYOUT) scripts/route_check.tcl > $(CHECK_DIR)/layout_$(CHECK_STAGE).log 2>&1; \
		status=$$?; grep -E "^(pass|FAIL)|CHECK" $(CHECK_DIR)/layout_$(CHECK_STAGE).log; exit $$status

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan held off.
EQUIV_NETLIST = $(lastword $(wildcard $(BUILD_DIR)/synth.v $(BUILD_DIR)/route.v $(BUILD_DIR)/final.v))

equivalence:
	$(PROVE_EQUIVALENT) $(EQUIV_NETLIST) $(BUILD_DIR)/equivalence $(RTL_FILES)

# RELEASE 2.0 AGAINST RELEASE 1.3
# Release 2.0's last netlist against release 1.3's RTL, which shows that the clock
# gates keep the function. The hints of release 2.0's synthesis name its own
# registers, so the proof runs without them, from a copy of the netlist. With the
# 600 s budget of the other proofs it ended undecided twice, and with 2400 s on four
# threads it was settled in 90 s.
rev2-equivalence-r13: eco3-sources
	@mkdir -p $(REV2_DIR)/against_r13
	cp $(REV2_DIR)/final.v $(REV2_DIR)/against_r13/final.v
	THREADS=4 EQUIV_BUDGET_S=2400 $(PROVE_EQUIVALENT) $(REV2_DIR)/against_r13/final.v $(REV2_DIR)/against_r13/proof \
		$(ECO3_RTL)

# CHECKS ON PLANTED FAULTS
# Each own check passes its clean case and fails its faulty one for the
# planted reason, which its output must name.
TEST_DIR = $(BUILD_DIR)/test-checks
CASES = tests/cases

define expect_pass
	@( $(2) ) > $(TEST_DIR)/$(1).log 2>&1 || { echo "FAIL $(1): the clean case fails"; tail -5 $(TEST_DIR)/$(1).log; exit 1; }
	@echo "pass $(1)"
endef

define expect_fail
	@! ( $(2) ) > $(TEST_DIR)/$(1).log 2>&1 || { echo "FAIL $(1): the faulty case passes"; exit 1; }
	@grep -q -- "$(3)" $(TEST_DIR)/$(1).log || { echo "FAIL $(1): no '$(3)'"; tail -5 $(TEST_DIR)/$(1).log; exit 1; }
	@echo "pass $(1): fails with '$(3)'"
endef

RULE_CASE = RULE_CLOCKS=clk RULE_LEFS="$(CELL_LEFS)" $(LAYOUT) scripts/rule_check.tcl
CLOCK_CASE = CHECK_CORNER=slow $(LAYOUT) scripts/clock_check.tcl
SCAN_CASE = $(PYTHON) scripts/scan_shift.py --top scan_case --chains $(CASES)/scan_chains.txt
ABSTRACT_CASE = $(PYTHON) scripts/abstract_check.py --tech $(TECH_LEF) --def $(CASES)/abstract_case.def
FLOORPLAN_CASE = $(PYTHON) scripts/floorplan_check.py --synth $(CASES)/floorplan_synth.v --lef $(CELL_LEFS) \
	--flow $(FLOW_DIR) --limits signoff/dmu.limits.toml

STACK_CASE = STACK_TECH_LEF=$(TECH_LEF) $(OPENROAD) scripts/stack_check.tcl
TIMING_CASE = REPORT_MODE=case REPORT_CORNER=slow REPORT_DESIGN=$(CASES)/clock_good.def $(LAYOUT) scripts/timing_report.tcl
# A leading 1 on every setup time of the folded case
MODEL_PERTURB = /setup_rising/,/}/ { /values/ s/\("\|, \)\([0-9]\)/\11\2/g }
# The GDS merge reads every LEF beside its DEF, so the SRAM case is merged from
# a copy away from the abstract cases.
SRAM_CASE = $(KLAYOUT_PYTHON) scripts/sram_check.py --gds $(TEST_DIR)/sram/sram_case.gds --lef $(SRAM_LEF)

RESET_X_RTL = $(TEST_DIR)/reset_x_rtl
RESET_X_CASE = cp -r rtl $(RESET_X_RTL) && patch -s -p2 -d $(RESET_X_RTL) < $(CASES)/reset_x_tlast.patch \
	&& $(CHECK_RESET_X) $(TEST_DIR)/reset_x_tlast $(patsubst rtl/%,$(RESET_X_RTL)/%,$(RTL_FILES))

test-checks:
	@rm -rf $(TEST_DIR)
	@mkdir -p $(TEST_DIR)
	$(call expect_pass,rule_clean,RULE_DESIGN=$(CASES)/rule_good.def RULE_REPORT=$(TEST_DIR)/rule_good.rpt $(RULE_CASE))
	$(call expect_fail,rule_clock_layer,RULE_DESIGN=$(CASES)/rule_bad.def RULE_REPORT=$(TEST_DIR)/rule_bad.rpt $(RULE_CASE),clock_wire_beyond_pin_access 1 )
	@grep -q "shapes_near_reserved_tracks 2" $(TEST_DIR)/rule_bad.rpt && grep -q "unpadded_cells 1 " $(TEST_DIR)/rule_bad.rpt \
		|| { echo "FAIL rule_reserved_padding: the planted shapes and cell are not counted"; exit 1; }
	@echo "pass rule_reserved_padding: two shapes near reserved tracks and one unpadded cell counted"
	$(call expect_fail,rule_unlisted,RULE_DESIGN=$(CASES)/rule_unlisted.def RULE_REPORT=$(TEST_DIR)/rule_unlisted.rpt $(RULE_CASE),nearest cases not found for: padding)
	$(call expect_pass,abstract_clean,$(ABSTRACT_CASE) --lef $(CASES)/abstract_good.lef)
	$(call expect_pass,abstract_written,$(PYTHON) scripts/abstract_lef.py --def $(CASES)/abstract_case.def \
		--tech $(TECH_LEF) --source test --out $(TEST_DIR)/abstract_case.lef && $(ABSTRACT_CASE) --lef $(TEST_DIR)/abstract_case.lef)
	$(call expect_fail,abstract_reserved,$(ABSTRACT_CASE) --lef $(CASES)/abstract_reserved.lef,shapes_near_reserved_tracks 2 )
	$(call expect_fail,abstract_uncovered,$(ABSTRACT_CASE) --lef $(CASES)/abstract_uncovered.lef,uncovered_shapes 3 )
	$(call expect_fail,abstract_pins,$(ABSTRACT_CASE) --lef $(CASES)/abstract_pins.lef,pin_mismatches 3 )
	$(call expect_pass,model_written,MODEL_CASE_SDC=$(CASES)/model_case.sdc MODEL_CASE_LIB=$(TEST_DIR)/model_case.lib \
		$(STA) $(CASES)/model_case.tcl)
	$(call expect_pass,model_clean,$(call model_fold,$(TEST_DIR)/model_case.lib,$(CASES)/model_case.sdc,$(TEST_DIR)/model_fold,slow,$(CASES)/model_case.v,model_case,,$(TEST_DIR)/model_folded.lib,$(MODEL_GRID_DRIVERS)) \
		&& $(call model_run,$(TEST_DIR)/model_folded.lib,$(CASES)/model_case.sdc,$(TEST_DIR)/model_clean,slow,$(CASES)/model_case.v,model_case,,case))
	$(call expect_fail,model_unfolded,$(call model_run,$(TEST_DIR)/model_case.lib,$(CASES)/model_case.sdc,$(TEST_DIR)/model_unfolded,slow,$(CASES)/model_case.v,model_case,,case),model_mismatches 14 )
	$(call expect_fail,model_perturbed,sed -e '$(MODEL_PERTURB)' $(TEST_DIR)/model_folded.lib > $(TEST_DIR)/model_perturbed.lib \
		&& $(call model_run,$(TEST_DIR)/model_perturbed.lib,$(CASES)/model_case.sdc,$(TEST_DIR)/model_perturbed,slow,$(CASES)/model_case.v,model_case,,case),model_mismatches 8 )
	$(call expect_fail,model_grid_check_driver,$(call model_fold,$(TEST_DIR)/model_case.lib,$(CASES)/model_case.sdc,$(TEST_DIR)/model_fold_shared,slow,$(CASES)/model_case.v,model_case,,$(TEST_DIR)/model_shared.lib,$(MODEL_GRID_DRIVERS) $(MODEL_CHECK_DRIVER)) \
		&& $(call model_run,$(TEST_DIR)/model_shared.lib,$(CASES)/model_case.sdc,$(TEST_DIR)/model_shared,slow,$(CASES)/model_case.v,model_case,,case),model_shared_points 4 )
	$(call expect_fail,model_grid_distance,$(PYTHON) scripts/model_grid.py --lib $(TEST_DIR)/model_shared.lib \
		--grid-dir $(TEST_DIR)/model_fold_shared --check-dir $(TEST_DIR)/model_shared,$(MODEL_CHECK_DRIVER) at )
	@mkdir -p $(TEST_DIR)/sram
	@cp $(CASES)/sram_case.def $(TEST_DIR)/sram
	$(call expect_pass,sram_merged,$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(TEST_DIR)/sram/sram_case.def \
		--lef $(TECH_LEF) $(SRAM_LEF) --gds $(CELL_GDS) --tech $(PLATFORM)/KLayout/asap7.lyt --out $(TEST_DIR)/sram/sram_case.gds)
	$(call expect_pass,sram_clean,$(SRAM_CASE) --def $(CASES)/sram_case.def)
	$(call expect_fail,sram_moved,$(SRAM_CASE) --def $(CASES)/sram_moved.def,sram_mismatches 4 )
	$(call expect_pass,clock_clean,CHECK_DEF=$(CASES)/clock_good.def CHECK_SDC=$(CASES)/clock_case.sdc \
		CHECK_REPORT=$(TEST_DIR)/clock_good.rpt $(CLOCK_CASE))
	$(call expect_fail,clock_skew,CHECK_DEF=$(CASES)/clock_bad.def CHECK_SDC=$(CASES)/clock_case.sdc \
		CHECK_REPORT=$(TEST_DIR)/clock_bad.rpt $(CLOCK_CASE),skew 141)
	$(call expect_fail,clock_slew,CHECK_DEF=$(CASES)/clock_good.def CHECK_SDC=$(CASES)/clock_tight.sdc \
		CHECK_REPORT=$(TEST_DIR)/clock_tight.rpt $(CLOCK_CASE),3 over 5 ps)
	$(call expect_pass,clock_gated_clean,CHECK_DEF=$(CASES)/clock_gated.def CHECK_SDC=$(CASES)/clock_shift.sdc \
		CHECK_REPORT=$(TEST_DIR)/clock_gated.rpt $(CLOCK_CASE))
	$(call expect_fail,clock_gated_slew,CHECK_DEF=$(CASES)/clock_gated_heavy.def CHECK_SDC=$(CASES)/clock_shift.sdc \
		CHECK_REPORT=$(TEST_DIR)/clock_gated_heavy.rpt $(CLOCK_CASE),10 over 25 ps)
	$(call expect_pass,scan_clean,$(SCAN_CASE) --netlist $(CASES)/scan_good.v --out $(TEST_DIR)/scan_good \
		&& cd $(TEST_DIR)/scan_good && $(SIMULATE) -f files.f --top scan_shift_tb -nospecify)
	$(call expect_fail,scan_broken_chain,$(SCAN_CASE) --netlist $(CASES)/scan_broken.v --out $(TEST_DIR)/scan_broken \
		&& cd $(TEST_DIR)/scan_broken && $(SIMULATE) -f files.f --top scan_shift_tb -nospecify,SCAN SHIFT FAIL)
	$(call expect_pass,vt_clean,$(PYTHON) scripts/vt_share.py --netlist $(CASES)/scan_good.v)
	$(call expect_fail,vt_slvt_heavy,$(PYTHON) scripts/vt_share.py --netlist $(CASES)/vt_heavy.v,SLVT on 55.6%)
	$(call expect_pass,floorplan_clean,$(FLOORPLAN_CASE) --def $(CASES)/floorplan_good.def)
	$(call expect_fail,floorplan_faults,$(FLOORPLAN_CASE) --def $(CASES)/floorplan_bad.def,5 targets missed)
	$(call expect_pass,floorplan_ceiling,$(FLOORPLAN_CASE) --def $(CASES)/floorplan_good.def --utilization-max 66.5)
	$(call expect_fail,floorplan_over_ceiling,$(FLOORPLAN_CASE) --def $(CASES)/floorplan_good.def --utilization-max 65,FAIL  utilization)
	$(call expect_pass,stack_clean,STACK_DEF=$(CASES)/stack_good.def $(STACK_CASE))
	$(call expect_fail,stack_missing,STACK_DEF=$(CASES)/stack_bad.def STACK_REPORT=$(CASES)/stack_failed_vias.rpt \
		$(STACK_CASE),stack check: 2 failures)
	$(call expect_pass,stack_excepted,STACK_DEF=$(CASES)/stack_bad.def STACK_REPORT=$(CASES)/stack_failed_vias.rpt \
		STACK_EXCEPTIONS=$(CASES)/stack_exceptions.tcl $(STACK_CASE))
	$(call expect_fail,stack_report_unread,STACK_DEF=$(CASES)/stack_good.def STACK_REPORT=$(CASES)/stack_garbled.rpt \
		$(STACK_CASE),line 3 of $(CASES)/stack_garbled.rpt not understood)
	$(call expect_pass,timing_clean,REPORT_SDC=$(CASES)/clock_case.sdc REPORT_FILE=$(TEST_DIR)/timing_good.rpt $(TIMING_CASE))
	$(call expect_fail,timing_unclocked,REPORT_SDC=$(CASES)/timing_unclocked.sdc REPORT_FILE=$(TEST_DIR)/timing_bad.rpt $(TIMING_CASE),no timed setup endpoint)
	@mkdir -p $(TEST_DIR)/manifest
	@cp $(CASES)/scan_good.v $(CASES)/vt_heavy.v $(TEST_DIR)/manifest
	@cd $(TEST_DIR)/manifest && sha256sum scan_good.v vt_heavy.v > MANIFEST
	$(call expect_pass,manifest_clean,$(PYTHON) scripts/manifest_check.py --manifest $(TEST_DIR)/manifest/MANIFEST --build $(TEST_DIR)/manifest)
	$(call expect_fail,manifest_changed,sed '2s/^[0-7]/8/;t;2s/^[89a-f]/0/' $(TEST_DIR)/manifest/MANIFEST > $(TEST_DIR)/manifest_changed \
		&& $(PYTHON) scripts/manifest_check.py --manifest $(TEST_DIR)/manifest_changed --build $(TEST_DIR)/manifest,manifest_mismatches 1 )
	$(call expect_fail,manifest_unread,sed '1s/  / /' $(TEST_DIR)/manifest/MANIFEST > $(TEST_DIR)/manifest_unread \
		&& $(PYTHON) scripts/manifest_check.py --manifest $(TEST_DIR)/manifest_unread --build $(TEST_DIR)/manifest,line 1 of)
	$(call expect_pass,reset_x_clean,$(CHECK_RESET_X) $(TEST_DIR)/reset_x_clean $(RTL_FILES))
	$(call expect_fail,reset_x_tlast,$(RESET_X_CASE),X on m_pix_tlast)

own-checks: rule-check abstract-check model-check sram-check clock-check scan-sim vt-check floorplan-check reset-x

# CONTINUOUS INTEGRATION
# Six lanes run side by side: the function checks of each release, the layouts of
# release 1.x with their health checks, the checks that only read a finished layout
# of release 1.x (equivalence, rule check, frozen table), each of which waits for
# its layout, release 2.0's layout and ECO 4 on it with all of their checks, and
# release 3.0's function checks and layout. The frozen tables of releases 2.0 and 3.0
# compare with the layouts of releases 1.3 and 2.0.1, so they wait for those.
# Every step runs even after a failure, so that one run shows all that fails. The
# third lane calls targets that build nothing, so that no two lanes build one stage.
# Release 1.4's own equivalence proof is left out: it ends undecided within its budget
# (see tools/README.rst), and sign-off's equivalence check judges that netlist.
CI_DIR = $(BUILD_DIR)/ci
SIGNOFF = signoff run signoff/dmu.toml
SIGNOFF_ECO1 = signoff run signoff/dmu_eco1.toml
SIGNOFF_ECO2 = signoff run signoff/dmu_eco2.toml
SIGNOFF_ECO3 = signoff run signoff/dmu_eco3.toml
SIGNOFF_REV2 = signoff run signoff/dmu_rev2.toml
SIGNOFF_REV3 = signoff run signoff/dmu_rev3.toml
SIGNOFF_ECO4 = signoff run signoff/dmu_eco4.toml
SIGNOFF_REV2_ECO4 = signoff run signoff/dmu_rev2_eco4.toml

define ci_step
run() { name=$$1; shift; start=$$(date +%s); \
	if "$$@" > $(CI_DIR)/$$name.log 2>&1; then result=pass; else result=FAIL; fi; \
	echo "$$result  $$name ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_DIR)/results; \
	if [ $$result = FAIL ]; then tail -20 $(CI_DIR)/$$name.log; fi; }; \
wait_for() { while [ ! -f $(CI_DIR)/$$1.done ]; do sleep 10; done; }
endef

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR) $(CHECK_DIR)
	@$(ci_step); \
	run eco-sources $(MAKE) --no-print-directory eco1-sources eco3-sources eco4-sources rev2-sources rev2-eco4-sources \
		rev3-sources; \
	( run signoff-function $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff; \
	  run eco1-function $(SIGNOFF_ECO1) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_eco1; \
	  run eco3-function $(SIGNOFF_ECO3) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_eco3; \
	  run rev2-function $(SIGNOFF_REV2) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_rev2; \
	  run rev2-eco4-function $(SIGNOFF_REV2_ECO4) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_rev2_eco4; \
	  run own-checks-on-faults $(MAKE) --no-print-directory test-checks; \
	  run rev2-gate-activity $(MAKE) --no-print-directory rev2-gate-activity; \
	  run rev2-gate-activity-on-faults $(MAKE) --no-print-directory test-gate-activity ) & function_lane=$$!; \
	( run flow-to-routed-eco $(MAKE) --no-print-directory final; touch $(CI_DIR)/release.done; \
	  run signoff-early $(SIGNOFF) --early $(BUILD_DIR)/placed.def --out $(CI_DIR)/early; \
	  run floorplan-and-scan $(MAKE) --no-print-directory floorplan-check; \
	  run layout-health $(MAKE) --no-print-directory layout-check \
		CHECK_STAGE=$$(if [ -f $(BUILD_DIR)/eco.odb ]; then echo eco; elif [ -f $(BUILD_DIR)/route.odb ]; then echo route; else echo placed; fi); \
	  run eco1-flow $(MAKE) --no-print-directory eco1; touch $(CI_DIR)/eco1.done; \
	  run eco1-layout-health $(MAKE) --no-print-directory eco1-layout-check; \
	  run eco2-flow $(MAKE) --no-print-directory eco2 $(ECO2_DIR)/synth_stages; touch $(CI_DIR)/eco2.done; \
	  run eco2-layout-health $(MAKE) --no-print-directory eco2-layout-check; \
	  run eco3-flow $(MAKE) --no-print-directory eco3 $(ECO3_DIR)/synth.v; touch $(CI_DIR)/eco3.done; \
	  run eco3-layout-health $(MAKE) --no-print-directory eco3-layout-check; \
	  run eco4-flow $(MAKE) --no-print-directory eco4 $(ECO4_DIR)/synth.v; touch $(CI_DIR)/eco4.done; \
	  run eco4-layout-health $(MAKE) --no-print-directory eco4-layout-check ) & layout_lane=$$!; \
	( wait_for release; run equivalence $(MAKE) --no-print-directory equivalence; \
	  if [ -f $(BUILD_DIR)/final.def ] || [ -f $(BUILD_DIR)/route.def ]; then \
		run rule-check $(MAKE) --no-print-directory rule-check; fi; \
	  wait_for eco1; run eco1-equivalence $(ECO1_MAKE) RTL_FILES="$(ECO1_RTL)" equivalence; \
	  run eco1-frozen $(SIGNOFF_ECO1) --only frozen --out $(CI_DIR)/frozen_eco1; \
	  run eco1-rule-check $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/final.stamp rule-check; \
	  wait_for eco2; run eco2-equivalence $(ECO2_MAKE) RTL_FILES="$(ECO1_RTL)" equivalence; \
	  run eco2-frozen $(SIGNOFF_ECO2) --only lock,design,frozen --out $(CI_DIR)/frozen_eco2; \
	  run eco2-rule-check $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) -o $(ECO2_DIR)/final.stamp rule-check; \
	  wait_for eco3; run eco3-equivalence $(MAKE) --no-print-directory -o $(ECO3_DIR)/final.stamp \
		-o $(ECO3_DIR)/synth.stamp eco3-equivalence; \
	  run eco3-frozen $(SIGNOFF_ECO3) --only frozen --out $(CI_DIR)/frozen_eco3; \
	  run eco3-rule-check $(MAKE) --no-print-directory BUILD_DIR=$(ECO3_DIR) -o $(ECO3_DIR)/final.stamp rule-check; \
	  wait_for eco4; run eco4-frozen $(SIGNOFF_ECO4) --only frozen --out $(CI_DIR)/frozen_eco4; \
	  run eco4-rule-check $(MAKE) --no-print-directory BUILD_DIR=$(ECO4_DIR) -o $(ECO4_DIR)/final.stamp rule-check ) \
	  & checks_lane=$$!; \
	( run rev2-flow $(MAKE) --no-print-directory rev2 THREADS=4; touch $(CI_DIR)/rev2.done; \
	  run rev2-signoff-early $(SIGNOFF_REV2) --early $(REV2_DIR)/placed.def --out $(CI_DIR)/early_rev2; \
	  run rev2-floorplan-and-scan $(PYTHON) scripts/floorplan_check.py --def $(REV2_DIR)/final.def \
		--synth $(REV2_DIR)/synth.v --lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml \
		--utilization-max $(REV2_UTILIZATION_MAX); \
	  run rev2-layout-health $(MAKE) --no-print-directory -o $(REV2_DIR)/final.stamp rev2-layout-check; \
	  run rev2-rule-check $(MAKE) --no-print-directory BUILD_DIR=$(REV2_DIR) -o $(REV2_DIR)/final.stamp rule-check; \
	  run rev2-equivalence $(MAKE) --no-print-directory BUILD_DIR=$(REV2_DIR) equivalence; \
	  wait_for eco3; run rev2-frozen $(SIGNOFF_REV2) --only lock,design,frozen --out $(CI_DIR)/frozen_rev2; \
	  run rev2-eco4-flow $(MAKE) --no-print-directory rev2-eco4 $(REV2_ECO4_DIR)/synth.v; \
	  run rev2-eco4-layout-health $(MAKE) --no-print-directory rev2-eco4-layout-check; \
	  run rev2-eco4-equivalence $(MAKE) --no-print-directory -o $(REV2_ECO4_DIR)/final.stamp \
		-o $(REV2_ECO4_DIR)/synth.stamp rev2-eco4-equivalence; \
	  run rev2-eco4-frozen $(SIGNOFF_REV2_ECO4) --only frozen --out $(CI_DIR)/frozen_rev2_eco4; \
	  run rev2-eco4-rule-check $(MAKE) --no-print-directory BUILD_DIR=$(REV2_ECO4_DIR) -o $(REV2_ECO4_DIR)/final.stamp \
		rule-check ) & rev2_lane=$$!; \
	( run rev3-function $(SIGNOFF_REV3) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_rev3; \
	  run eco4-function $(SIGNOFF_ECO4) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_eco4; \
	  run rev3-lockstep $(MAKE) --no-print-directory rev3-lockstep rev3-unit-lockstep; \
	  run rev3-lockstep-on-faults $(MAKE) --no-print-directory test-lockstep test-lockstep-guard test-unit-lockstep; \
	  run rev3-gate-activity $(MAKE) --no-print-directory rev3-gate-activity ) & rev3_function_lane=$$!; \
	( run rev3-flow $(MAKE) --no-print-directory rev3 THREADS=4; \
	  run rev3-signoff-early $(SIGNOFF_REV3) --early $(REV3_DIR)/placed.def --out $(CI_DIR)/early_rev3; \
	  run rev3-floorplan-and-scan $(PYTHON) scripts/floorplan_check.py --def $(REV3_DIR)/final.def \
		--synth $(REV3_DIR)/synth.v --lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml \
		--utilization-max $(REV3_UTILIZATION_MAX); \
	  run rev3-layout-health $(MAKE) --no-print-directory -o $(REV3_DIR)/final.stamp rev3-layout-check; \
	  run rev3-rule-check $(MAKE) --no-print-directory BUILD_DIR=$(REV3_DIR) -o $(REV3_DIR)/final.stamp rule-check; \
	  run rev3-equivalence $(MAKE) --no-print-directory BUILD_DIR=$(REV3_DIR) equivalence; \
	  wait_for rev2; run rev3-frozen $(SIGNOFF_REV3) --only lock,design,frozen --out $(CI_DIR)/frozen_rev3 ) \
	  & rev3_lane=$$!; \
	wait $$function_lane $$layout_lane $$checks_lane $$rev2_lane $$rev3_function_lane $$rev3_lane; \
	passed=$$(grep -c '^pass' $(CI_DIR)/results); failed=$$(grep -c '^FAIL' $(CI_DIR)/results); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# SIGN-OFF
# Every release is built to GDS and views first, each ECO on the release before,
# with the synthesis of the patched RTL that ECO 3 and ECO 4 compare with, and
# releases 2.0, 2.0.2 and 3.0 beside them. The
# sign-off runs then go one after another, since one takes most of the machine's
# memory, and the project's own checks run beside them in a lane of their own.
# Both lanes run to their end, and a failure in either fails the target.
# SIGNOFF_ARGS=--release applies the release bars to all eight.
signoff: final views
	@mkdir -p $(CHECK_DIR)
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory eco1-views eco2-views eco3-views $(ECO3_DIR)/synth.v \
		eco4-handoff eco4-sources $(ECO4_DIR)/synth.v & views_lane=$$!; \
	$(MAKE) --no-print-directory rev3-handoff rev3-sources THREADS=5 & rev3_lane=$$!; \
	$(MAKE) --no-print-directory rev2-handoff rev2-sources rev2-eco4-handoff rev2-eco4-sources $(REV2_ECO4_DIR)/synth.v \
		|| status=1; wait $$views_lane || status=1; \
	wait $$rev3_lane || status=1; \
	( lane=0; \
	  $(SIGNOFF) $(SIGNOFF_ARGS) > $(BUILD_DIR)/signoff.log 2>&1 || lane=1; tail -1 $(BUILD_DIR)/signoff.log; \
	  $(SIGNOFF_ECO1) $(SIGNOFF_ARGS) > $(ECO1_DIR)/signoff.log 2>&1 || lane=1; tail -1 $(ECO1_DIR)/signoff.log; \
	  $(SIGNOFF_ECO2) $(SIGNOFF_ARGS) > $(ECO2_DIR)/signoff.log 2>&1 || lane=1; tail -1 $(ECO2_DIR)/signoff.log; \
	  $(SIGNOFF_ECO3) $(SIGNOFF_ARGS) > $(ECO3_DIR)/signoff.log 2>&1 || lane=1; tail -1 $(ECO3_DIR)/signoff.log; \
	  $(SIGNOFF_ECO4) $(SIGNOFF_ARGS) > $(ECO4_DIR)/signoff.log 2>&1 || lane=1; tail -1 $(ECO4_DIR)/signoff.log; \
	  $(SIGNOFF_REV2) $(SIGNOFF_ARGS) > $(REV2_DIR)/signoff.log 2>&1 || lane=1; tail -1 $(REV2_DIR)/signoff.log; \
	  $(SIGNOFF_REV2_ECO4) $(SIGNOFF_ARGS) > $(REV2_ECO4_DIR)/signoff.log 2>&1 || lane=1; tail -1 $(REV2_ECO4_DIR)/signoff.log; \
	  $(SIGNOFF_REV3) $(SIGNOFF_ARGS) > $(REV3_DIR)/signoff.log 2>&1 || lane=1; tail -1 $(REV3_DIR)/signoff.log; \
	  exit $$lane ) & signoff_lane=$$!; \
	( lane=0; \
	  $(MAKE) --no-print-directory -k own-checks > $(CHECK_DIR)/own_checks.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory eco1-own-checks > $(ECO1_DIR)/own_checks.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory eco2-own-checks > $(ECO2_DIR)/own_checks.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory eco3-own-checks > $(ECO3_DIR)/own_checks.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory eco4-own-checks > $(ECO4_DIR)/own_checks.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory rev2-own-checks > $(REV2_DIR)/own_checks.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory rev2-gate-activity rev2-model-grid > $(REV2_DIR)/own_checks_rev2.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory rev2-eco4-own-checks > $(REV2_ECO4_DIR)/own_checks.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory rev2-eco4-gate-activity rev2-eco4-model-grid \
		> $(REV2_ECO4_DIR)/own_checks_rev2.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory rev3-own-checks > $(REV3_DIR)/own_checks.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory rev3-gate-activity rev3-model-grid rev3-lockstep rev3-unit-lockstep \
		> $(REV3_DIR)/own_checks_rev3.log 2>&1 || lane=1; \
	  $(MAKE) --no-print-directory manifest-check > $(CHECK_DIR)/manifest_check.log 2>&1 || lane=1; \
	  grep -h -E "CHECK (PASS|FAIL)|SCAN SHIFT|RESET X|ACTIVITY (PASS|FAIL)|MODEL GRID (PASS|FAIL)|REV3 LOCKSTEP (PASS|FAIL)|(MAC|INTERP) TEST (PASS|FAIL)|^clk:|^pclk:|manifest_mismatches" \
		$(CHECK_DIR)/own_checks.log $(ECO1_DIR)/own_checks.log $(ECO2_DIR)/own_checks.log $(ECO3_DIR)/own_checks.log \
		$(ECO4_DIR)/own_checks.log $(REV2_DIR)/own_checks.log $(REV2_DIR)/own_checks_rev2.log \
		$(REV2_ECO4_DIR)/own_checks.log $(REV2_ECO4_DIR)/own_checks_rev2.log $(REV3_DIR)/own_checks.log \
		$(REV3_DIR)/own_checks_rev3.log $(CHECK_DIR)/manifest_check.log; \
	  exit $$lane ) & checks_lane=$$!; \
	wait $$signoff_lane || status=1; wait $$checks_lane || status=1; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes after release 1.0's layout and views, exit $$status"; \
	exit $$status

# LATER RELEASES
-include flow/eco4.mk
-include flow/rev3.mk
