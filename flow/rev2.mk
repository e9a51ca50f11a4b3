# RELEASE 2.0
# A new base layout of release 1.3's function in the same outline, pins, floorplan
# and grid. It runs the release's stages on its own RTL, with the settings of
# flow/back/rev2_settings.tcl, and adds a spare stage between routing and the ECO.
REV2_DIR = build/dmu_rev2
REV2_SRC = $(REV2_DIR)/src
REV2_RTL = rev2/rtl/dmu_pkg.sv $(filter-out rev2/rtl/dmu_pkg.sv,$(sort $(wildcard rev2/rtl/*.sv)))
REV2_BENCH_PATCHES = eco/eco1_bench.patch eco/eco3_bench.patch
REV2_SETTINGS = $(BACK_DIR)/rev2_settings.tcl
REV2_UTILIZATION_MAX = 66.5

REV2_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV2_DIR)

ifeq ($(BUILD_DIR),$(REV2_DIR))

# The RTL is set here, not on the sub-make's command line, where it would also reach
# ECO 3's rule for its patched sources and have every stage copy those again.
RTL_FILES = $(REV2_RTL)

# STAGE SETTINGS
# The placement, tree, route and ECO stages read the settings file, and the tree stage the
# timing hook and scan order script that it names, so all reach their stamps.
export STAGE_SETTINGS = $(REV2_SETTINGS)

# PINS
# Release 1.3's signal pins, written from its final layout by scripts/pin_file.py.
export FLOORPLAN_PINS = rev2/pins.tcl
$(REV2_DIR)/floorplan.stamp: $(FLOORPLAN_PINS)
export ECO_INPUT = spares

$(REV2_DIR)/place.stamp: $(REV2_SETTINGS)
$(REV2_DIR)/cts.stamp: $(REV2_SETTINGS) tools/hooks/rev2/tree_timing.tcl $(BACK_DIR)/scan_restitch.tcl
$(REV2_DIR)/route.stamp: $(REV2_SETTINGS)
$(REV2_DIR)/eco.stamp: $(REV2_SETTINGS) $(REV2_DIR)/spares.odb $(REV2_DIR)/spares.spef

# SPARES
# Release 1.2's plan and cluster mix on the routed layout, before the last repair.
$(REV2_DIR)/spare_plan.tcl: $(REV2_DIR)/route.odb scripts/spare_plan.py flow/eco2.mk flow/rev2.mk
	$(PYTHON) scripts/spare_plan.py --def $(REV2_DIR)/route.def --pitch $(SPARE_PITCH) --min-cells $(SPARE_MIN_CELLS) \
		--units $(SPARE_UNITS) --registers-per-cluster $(SPARE_REGISTERS_PER_CLUSTER) \
		--lef $(filter-out %tech_1x_201209.lef %fakeram_256x128.lef,$(CELL_LEFS)) --vt $(SPARE_VT) --mix $(SPARE_MIX) \
		--out $@ --report $(REV2_DIR)/spare_plan.txt

$(REV2_DIR)/spares.stamp: $(REV2_DIR)/route.odb $(REV2_DIR)/spare_plan.tcl $(BACK_DIR)/spares.tcl $(BACK_TCL) \
		$(wildcard tools/hooks/eco/*.tcl) FORCE
	$(stamp)

$(REV2_DIR)/spares.odb $(REV2_DIR)/spares.def &: $(REV2_DIR)/spares.stamp
	$(LAYOUT) $(BACK_DIR)/spares.tcl > $(REV2_DIR)/spares.log 2>&1

# TIMING MODEL GRID
# The block's own port driver (BUFx4) gives within 0.001 ps of the check driver's
# (BUFx2) rise slew at the pins at every corner, so it leaves the grid. The cells
# below stay under and over the check driver's slews at every pin that a table
# reads, by at least 0.45 ps and 9%, in both modes and at all three corners.
MODEL_GRID_OWN_DRIVER = no
MODEL_GRID_DRIVERS = BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_R
$(REV2_DIR)/views.stamp: flow/rev2.mk

$(REV2_DIR)/views/spare_map.csv: $(REV2_DIR)/final.def scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --def $< --out $@

else

.PHONY: rev2-sources rev2 rev2-timing rev2-picture rev2-gate-picture rev2-views rev2-handoff rev2-spare-map rev2-layout-check rev2-own-checks

# BENCH
# Signoff reads release 1.3's bench: the release bench with the bench patches of ECO 1 and ECO 3.
rev2-sources: $(REV2_SRC)/stamp

$(REV2_SRC)/stamp: $(REV2_BENCH_PATCHES) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r tb $(REV2_SRC)
	for patch in $(REV2_BENCH_PATCHES); do patch -s -p1 -d $(REV2_SRC) < $$patch || exit 1; done
	touch $@

# LAYOUT
rev2:
	$(REV2_MAKE) final

rev2-timing: rev2
	$(REV2_MAKE) timing-report

rev2-spare-map: rev2
	$(REV2_MAKE) $(REV2_DIR)/views/spare_map.csv

rev2-picture: rev2
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(REV2_DIR)/final.def --lef $(CELL_LEFS) \
		--out $(REV2_DIR)/rev2_layout.png --title "dmu release 2.0, spare clusters"

# Gated registers by group, their gates, and each gate's distance to its registers.
rev2-gate-picture: rev2
	$(KLAYOUT_PYTHON) scripts/gate_picture.py --def $(REV2_DIR)/final.def --lef $(CELL_LEFS) \
		--out $(REV2_DIR)/rev2_gates.png --table $(REV2_DIR)/rev2_gates.tsv --title "dmu release 2.0"

# HAND-OFF VIEWS
# The views of release 1.x, the spare map, and the rule and clock reports of the
# final layout. Their headers name the last commit of release 2.0's inputs too.
REV2_VIEW_MAKE = $(REV2_MAKE) VIEW_INPUTS="$(VIEW_INPUTS) rev2 flow/rev2.mk"
REV2_VIEW_SOURCE := $(shell git log -1 --format=%h -- $(VIEW_INPUTS) rev2 flow/rev2.mk)$(if $(shell git status --porcelain -- $(VIEW_INPUTS) rev2 flow/rev2.mk),-modified)

rev2-views: rev2 rev2-spare-map
	$(REV2_VIEW_MAKE) views
	$(REV2_MAKE) rule-check
	$(REV2_MAKE) clock-check > /dev/null
	cp $(REV2_DIR)/checks/rule_check.rpt $(REV2_DIR)/views/rule_check.rpt
	{ echo "# Clock check of release 2.0, layout of commit $(REV2_VIEW_SOURCE), written by scripts/clock_check.tcl through make rev2-views"; \
	  for mode in $(MODES); do for corner in $(CORNERS); do \
		echo; echo "## $$mode $$corner"; cat $(REV2_DIR)/checks/clock_$${mode}_$$corner.rpt; \
	  done; done; } > $(REV2_DIR)/views/clock_check.rpt

rev2-handoff: rev2-views
	$(REV2_VIEW_MAKE) manifest

# CHECKS
# The layout health check reads the last routed stage, as for release 1.0.
rev2-layout-check: rev2
	$(REV2_MAKE) CHECK_STAGE=eco layout-check

# The chains are ordered again after the tree, so the floorplan and scan targets are
# held on the final layout. The outline is frozen, so utilization has a ceiling only.
rev2-own-checks: rev2-views
	@status=0; $(REV2_MAKE) -k rule-check abstract-check model-check sram-check clock-check scan-sim vt-check \
		reset-x || status=1; \
	$(PYTHON) scripts/floorplan_check.py --def $(REV2_DIR)/final.def --synth $(REV2_DIR)/synth.v \
		--lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml \
		--utilization-max $(REV2_UTILIZATION_MAX) || status=1; \
	exit $$status
endif
