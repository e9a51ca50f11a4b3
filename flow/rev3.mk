# RELEASE 3.0
# The 1.6 GHz grade of release 2.0.2's function: the same ports, registers and
# outline, with the core clock at 0.625 ns in constraints of its own.
# A trial layout of release 3.0 may build in a folder of its own (REV3_DIR=FOLDER).
REV3_DIR ?= build/dmu_rev3
REV3_SDC_DIR = rev3/constraints
READING_DIR = $(REV3_DIR)/reading

.PHONY: rev3-reading

# READING AT THE NEW PERIOD
# Release 2.0.1's placed and routed layouts timed at the slow corner under release
# 3.0's constraints, as they are: failing endpoints by start and end unit, and the
# port paths on their own.
define period_reading
	READ_DESIGN=$(1) READ_SPEF=$(2) READ_SDC=$(REV3_SDC_DIR)/dmu_func.sdc READ_REPORT=$(3) READ_LABEL="$(4)" \
		SDC_FILE=$(REV3_SDC_DIR)/dmu_func.sdc BUILD_DIR=$(REV2_DIR) \
		$(LAYOUT) scripts/period_reading.tcl > $(3:.rpt=.log) 2>&1 || { tail -3 $(3:.rpt=.log); exit 1; }
	@grep "^PERIOD READING" $(3:.rpt=.log)
endef

rev3-reading: rev2 scripts/period_reading.tcl
	@mkdir -p $(READING_DIR)
	$(call period_reading,$(REV2_DIR)/placed.odb,,$(READING_DIR)/placed.rpt,release 2.0.1 placed layout)
	$(call period_reading,$(REV2_DIR)/final.odb,$(REV2_DIR)/final_slow.spef,$(READING_DIR)/final.rpt,release 2.0.1 final layout)
	$(REV2_MAKE) CHECK_DIR=$(READING_DIR) CONSTRAINTS_DIR=$(REV3_SDC_DIR) port-slack
	$(call port_window,$(REV2_DIR),$(READING_DIR),slow)
	$(call port_window,$(REV2_DIR),$(READING_DIR),fast)

# Setup at the slow corner and hold at the fast one from each pixel and fetch input to
# its register, with the hold padding on the path: build folder, report folder, corner.
WINDOW_PORTS = s_fetch_* s_pix_* m_pix_tready
define port_window
	WINDOW_DESIGN=$(1)/final.odb WINDOW_SPEF=$(1)/final_$(3).spef WINDOW_SDC=$(REV3_SDC_DIR)/dmu_func.sdc \
		WINDOW_CORNER=$(3) WINDOW_PORTS="$(WINDOW_PORTS)" WINDOW_OUT=$(2)/window_$(3).tsv \
		SDC_FILE=$(REV3_SDC_DIR)/dmu_func.sdc BUILD_DIR=$(1) \
		$(LAYOUT) scripts/port_window.tcl > $(2)/window_$(3).log 2>&1 || { tail -3 $(2)/window_$(3).log; exit 1; }
endef

REV3_SRC = $(REV3_DIR)/src
REV3_RTL_DIR ?= rev3/rtl
REV3_RTL = $(REV3_RTL_DIR)/dmu_pkg.sv $(filter-out $(REV3_RTL_DIR)/dmu_pkg.sv,$(sort $(wildcard $(REV3_RTL_DIR)/*.sv)))
REV3_SDC = $(REV3_SDC_DIR)/dmu_func.sdc
REV3_SETTINGS ?= $(BACK_DIR)/rev3_settings.tcl
REV3_BENCH_PATCHES = eco/eco1_bench.patch eco/eco3_bench.patch eco/eco4_bench.patch
REV3_UTILIZATION_MAX = 66.5

REV3_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV3_DIR)

ifeq ($(BUILD_DIR),$(REV3_DIR))

# RTL AND CONSTRAINTS
# Both are set here, not on the sub-make's command line, where they would also reach the
# other releases' rules.
RTL_FILES = $(REV3_RTL)
export SDC_FILE = $(REV3_SDC)
SDC_FILES = $(wildcard $(REV3_SDC_DIR)/*.sdc)
CONSTRAINTS_DIR = $(REV3_SDC_DIR)

# STAGE SETTINGS
# The placement, tree, route and ECO stages read the settings file, and the tree stage the
# timing hook and scan order script that it names, so all reach their stamps.
export STAGE_SETTINGS = $(REV3_SETTINGS)

# PINS
# Release 2.0.1's signal pins, which are release 1.3's.
export FLOORPLAN_PINS = rev2/pins.tcl
$(REV3_DIR)/floorplan.stamp: $(FLOORPLAN_PINS)
export ECO_INPUT = setup_eco

# The stage stamps of flow/back.mk are read before this file sets the constraints, so they
# name release 3.0's here too.
$(REV3_DIR)/scan.stamp $(REV3_DIR)/cts.stamp $(REV3_DIR)/route.stamp $(REV3_DIR)/eco.stamp \
	$(REV3_DIR)/final.stamp $(REV3_DIR)/views.stamp: $(SDC_FILES)

REV3_HOOKS = $(wildcard tools/hooks/rev3/*.tcl)
$(REV3_DIR)/place.stamp: $(REV3_SETTINGS) $(REV3_HOOKS)
$(REV3_DIR)/cts.stamp: $(REV3_SETTINGS) $(REV3_HOOKS) $(BACK_DIR)/scan_restitch.tcl
$(REV3_DIR)/route.stamp: $(REV3_SETTINGS) $(REV3_HOOKS)
$(REV3_DIR)/eco.stamp: $(REV3_SETTINGS) $(REV3_HOOKS) $(REV3_DIR)/setup_eco.odb $(REV3_DIR)/setup_eco.spef

# SPARES
# Release 2.0's plan and cluster mix on the routed layout, before the last repair.
$(REV3_DIR)/spare_plan.tcl: $(REV3_DIR)/route.odb scripts/spare_plan.py flow/eco2.mk flow/rev3.mk
	$(PYTHON) scripts/spare_plan.py --def $(REV3_DIR)/route.def --pitch $(SPARE_PITCH) --min-cells $(SPARE_MIN_CELLS) \
		--units $(SPARE_UNITS) --registers-per-cluster $(SPARE_REGISTERS_PER_CLUSTER) \
		--lef $(filter-out %tech_1x_201209.lef %fakeram_256x128.lef,$(CELL_LEFS)) --vt $(SPARE_VT) --mix $(SPARE_MIX) \
		--out $@ --report $(REV3_DIR)/spare_plan.txt

$(REV3_DIR)/spares.stamp: $(REV3_DIR)/route.odb $(REV3_DIR)/spare_plan.tcl $(BACK_DIR)/spares.tcl $(BACK_TCL) \
		$(wildcard tools/hooks/eco/*.tcl) FORCE
	$(stamp)

$(REV3_DIR)/spares.odb $(REV3_DIR)/spares.def &: $(REV3_DIR)/spares.stamp
	$(LAYOUT) $(BACK_DIR)/spares.tcl > $(REV3_DIR)/spares.log 2>&1

# SETUP ECO
# On the routed database with spares, before the ECO stage's repairs: inverter pairs
# that only restore polarity on the paths that miss are bypassed (run 30).
$(REV3_DIR)/setup_eco.stamp: $(REV3_DIR)/spares.odb $(REV3_DIR)/spares.spef $(BACK_DIR)/rev3_setup_eco.tcl \
		$(BACK_DIR)/parasitics.tcl $(BACK_TCL) $(wildcard tools/hooks/eco/*.tcl) FORCE
	$(stamp)

$(REV3_DIR)/setup_eco.odb $(REV3_DIR)/setup_eco.def &: $(REV3_DIR)/setup_eco.stamp
	$(LAYOUT) $(BACK_DIR)/rev3_setup_eco.tcl > $(REV3_DIR)/setup_eco.log 2>&1

# TIMING MODEL GRID
# Release 2.0.1's grid, which keeps off the check driver's slews at every pin.
MODEL_GRID_OWN_DRIVER = no
MODEL_GRID_DRIVERS = BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_R
$(REV3_DIR)/views.stamp: flow/rev3.mk

$(REV3_DIR)/views/spare_map.csv: $(REV3_DIR)/final.def scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --def $< --out $@

else

.PHONY: rev3-sources rev3 rev3-place rev3-timing rev3-port-slack rev3-spare-map rev3-views rev3-handoff \
	rev3-layout-check rev3-own-checks rev3-model-grid rev3-gate-activity test-rev3-gate-activity rev3-picture

# BENCH
# Signoff reads release 1.3's bench, as for release 2.0.
rev3-sources: $(REV3_SRC)/stamp

$(REV3_SRC)/stamp: $(REV3_BENCH_PATCHES) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r tb $(REV3_SRC)
	for patch in $(REV3_BENCH_PATCHES); do patch -s -p1 -d $(REV3_SRC) < $$patch || exit 1; done
	touch $@

# LAYOUT
rev3-place:
	$(REV3_MAKE) place

rev3:
	$(REV3_MAKE) final

rev3-timing: rev3
	$(REV3_MAKE) timing-report

rev3-port-slack: rev3
	$(REV3_MAKE) port-slack

rev3-spare-map: rev3
	$(REV3_MAKE) $(REV3_DIR)/views/spare_map.csv

rev3-picture: rev3
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(REV3_DIR)/final.def --lef $(CELL_LEFS) \
		--out $(REV3_DIR)/rev3_layout.png --title "dmu release 3.0, spare clusters"

# HAND-OFF VIEWS
# As for release 2.0.1, with release 3.0's inputs added to those that the headers name.
REV3_VIEW_INPUTS = $(VIEW_INPUTS) rev3 flow/rev3.mk flow/back/rev3_settings.tcl flow/back/rev3_setup_eco.tcl tools/hooks/rev3
REV3_VIEW_MAKE = $(REV3_MAKE) VIEW_INPUTS="$(REV3_VIEW_INPUTS)"
REV3_VIEW_SOURCE := $(shell git log -1 --format=%h -- $(REV3_VIEW_INPUTS))$(if $(shell git status --porcelain -- $(REV3_VIEW_INPUTS)),-modified)

rev3-views: rev3 rev3-spare-map
	$(REV3_VIEW_MAKE) views
	$(REV3_MAKE) rule-check
	$(REV3_MAKE) clock-check > /dev/null
	cp $(REV3_DIR)/checks/rule_check.rpt $(REV3_DIR)/views/rule_check.rpt
	{ echo "# Clock check of release 3.0, layout of commit $(REV3_VIEW_SOURCE), written by scripts/clock_check.tcl through make rev3-views"; \
	  for mode in $(MODES); do for corner in $(CORNERS); do \
		echo; echo "## $$mode $$corner"; cat $(REV3_DIR)/checks/clock_$${mode}_$$corner.rpt; \
	  done; done; } > $(REV3_DIR)/views/clock_check.rpt

rev3-handoff: rev3-views
	$(REV3_VIEW_MAKE) manifest

# CHECKS
rev3-layout-check: rev3
	$(REV3_MAKE) CHECK_STAGE=eco layout-check

rev3-own-checks: rev3-views
	@status=0; $(REV3_MAKE) -k rule-check abstract-check model-check sram-check clock-check scan-sim vt-check \
		reset-x || status=1; \
	$(PYTHON) scripts/floorplan_check.py --def $(REV3_DIR)/final.def --synth $(REV3_DIR)/synth.v \
		--lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml \
		--utilization-max $(REV3_UTILIZATION_MAX) || status=1; \
	exit $$status

rev3-model-grid:
	@$(MAKE) --no-print-directory BUILD_DIR=$(REV3_DIR) model-grid

# GATE ACTIVITY
# Release 2.0's 33 gates stay in release 3.0, with the same bounds from the same traffic.
REV3_GATE_CHECK = $(PYTHON) scripts/gate_activity.py --simulate $(SIMULATE_GATES) --probe scripts/gate_probe.sv \
	--tb $(REV3_SRC)/tb --rtl $(REV3_RTL)
REV3_GATE_DIR = $(REV3_DIR)/checks/gate_activity

rev3-gate-activity: $(REV3_SRC)/stamp scripts/gate_probe.sv scripts/gate_activity.py $(SIMULATE_GATES)
	$(REV3_GATE_CHECK) --out $(REV3_GATE_DIR)

test-rev3-gate-activity: $(REV3_SRC)/stamp scripts/gate_probe.sv scripts/gate_activity.py $(SIMULATE_GATES)
	@$(MAKE) --no-print-directory test-gate-activity GATE_CHECK='$(REV3_GATE_CHECK)' GATE_ACTIVITY_DIR=$(REV3_GATE_DIR)
endif

# PLACED TIMING
# Failing endpoints of release 3.0's placement by start and end unit, at the slow corner.
ifeq ($(BUILD_DIR),$(REV3_DIR))
.PHONY: placed-reading placed-tree-reading final-reading

define unit_reading
	@mkdir -p $(CHECK_DIR)
	READ_DESIGN=$(1) READ_SPEF=$(2) READ_SDC=$(REV3_SDC) READ_REPORT=$(CHECK_DIR)/$(3)$(4)_reading.rpt \
		READ_LABEL="release 3.0 $(3) layout" READ_TIMING=$(if $(4),tools/hooks/rev2/tree_timing.tcl) \
		$(LAYOUT) scripts/period_reading.tcl > $(CHECK_DIR)/$(3)$(4)_reading.log 2>&1 \
		|| { tail -3 $(CHECK_DIR)/$(3)$(4)_reading.log; exit 1; }
	@grep "^PERIOD READING" $(CHECK_DIR)/$(3)$(4)_reading.log
endef

placed-reading: $(REV3_DIR)/placed.odb scripts/period_reading.tcl
	$(call unit_reading,$<,,placed)

# The same placement timed as the tree stage times it, without the crosstalk terms.
placed-tree-reading: $(REV3_DIR)/placed.odb scripts/period_reading.tcl
	$(call unit_reading,$<,,placed,tree)

final-reading: $(REV3_DIR)/final.odb $(REV3_DIR)/final_slow.spef scripts/period_reading.tcl
	$(call unit_reading,$<,$(REV3_DIR)/final_slow.spef,final)
endif

-include flow/rev3_lockstep.mk
