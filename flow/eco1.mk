# ECO 1
# Release 1.1 on the routed database of release 1.0. The release's RTL and bench
# stay as they are: make copies them and applies the patches of eco/ to the copy.
ECO1_DIR = build/dmu_eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
RELEASE_DIR = build/dmu

# The release's back-end targets serve the ECO's layout too, in a make of its own
# whose final stage is the ECO's.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/final.stamp VIEW_INPUTS="$(VIEW_INPUTS) eco"

# The layout health check reads one routed SPEF, as the kit has one set of rules.
$(ECO1_DIR)/final.spef: $(ECO1_DIR)/final_slow.spef
	cp $< $@

ifneq ($(BUILD_DIR),$(ECO1_DIR))

.PHONY: eco1-sources

eco1-sources: $(ECO1_SRC)/stamp

$(ECO1_SRC)/stamp: $(ECO1_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The netlist that the ECO's layout must equal, and the reference of its checks.
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

$(ECO1_DIR)/synth.stamp: $(ECO1_SRC)/stamp $(SDC_FILES) tools/synth.tcl FORCE
	$(stamp)

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.stamp
	$(SYNTHESIZE) $(ECO1_DIR) $(SDC_FILE) $(ECO1_RTL) > $(ECO1_DIR)/synth.log 2>&1

# PATCH CELLS
# The cells that the ECO adds, synthesized from eco/ on the release's register and port nets.
ECO1_LOGIC = eco/dmu_eco1_logic.sv eco/dmu_eco1_count.sv eco/dmu_eco1_read.sv
ECO1_LOGIC_SDC = eco/dmu_eco1_logic.sdc

$(ECO1_DIR)/logic.stamp: $(ECO1_LOGIC) $(ECO1_LOGIC_SDC) rtl/dmu_pkg.sv rtl/dmu_sync.sv tools/eco_synth.tcl FORCE
	$(stamp)

$(ECO1_DIR)/logic.v: $(ECO1_DIR)/logic.stamp
	$(SYNTHESIZE_PATCH) $@ dmu_eco1_logic $(ECO1_LOGIC_SDC) rtl/dmu_pkg.sv rtl/dmu_sync.sv $(ECO1_LOGIC) > $(ECO1_DIR)/logic.log 2>&1
$(ECO1_DIR)/logic_cells.tcl: $(ECO1_DIR)/logic.v $(ECO1_DIR)/synth.v scripts/eco_cells.py
	$(PYTHON) scripts/eco_cells.py --netlist $< --reference $(ECO1_DIR)/synth.v --out $@

# STAGES ON THE RELEASE DATABASE
$(ECO1_DIR)/start.odb: $(RELEASE_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_DIR)/final.stamp: $(ECO1_DIR)/start.odb $(ECO1_DIR)/logic_cells.tcl $(RELEASE_DIR)/scan_chains.txt \
		$(BACK_DIR)/eco1.tcl $(BACK_TCL) $(wildcard tools/hooks/eco/*.tcl) FORCE
	$(stamp)

$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.def $(ECO1_DIR)/final.v &: $(ECO1_DIR)/final.stamp
	BUILD_DIR=$(ECO1_DIR) RELEASE_DIR=$(RELEASE_DIR) $(LAYOUT) $(BACK_DIR)/eco1.tcl > $(ECO1_DIR)/final.log 2>&1

.PHONY: eco1-handoff eco1-picture eco1-paths eco1 eco1-timing eco1-views eco1-own-checks eco1-equivalence eco1-reset-x eco1-layout-check
eco1: $(ECO1_DIR)/final.odb
	$(ECO1_MAKE) final

eco1-timing: eco1
	$(ECO1_MAKE) timing-report

# Slack of the paths into the ECO's registers, each mode and corner in a session of its own
eco1-paths: eco1
	@mkdir -p $(ECO1_DIR)/checks
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DESIGN=$(ECO1_DIR)/final.odb \
		REPORT_SPEF=$(ECO1_DIR)/final_$$corner.spef BUILD_DIR=$(ECO1_DIR) \
		$(LAYOUT) scripts/eco_paths.tcl > $(ECO1_DIR)/checks/paths_$${mode}_$$corner.log 2>&1 || status=1; \
		grep "^ECO PATHS" $(ECO1_DIR)/checks/paths_$${mode}_$$corner.log || { status=1; tail -3 $(ECO1_DIR)/checks/paths_$${mode}_$$corner.log; }; \
	done; done; exit $$status

# The ECO's cells on its layout: the whole block, and the region around them
eco1-picture: eco1
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --def $(ECO1_DIR)/final.def --start $(RELEASE_DIR)/final.def \
		--lef $(CELL_LEFS) --out $(ECO1_DIR)/eco1_layout.png --zoom $(ECO1_DIR)/eco1_zoom.png --title "dmu ECO 1"

eco1-views: eco1
	$(ECO1_MAKE) views

eco1-handoff: eco1-views
	$(ECO1_MAKE) manifest

# The own checks of the release, on the ECO's layout and patched RTL
eco1-layout-check: eco1
	$(ECO1_MAKE) $(ECO1_DIR)/final.spef
	$(ECO1_MAKE) CHECK_STAGE=final layout-check

eco1-equivalence: eco1
	$(ECO1_MAKE) RTL_FILES="$(ECO1_RTL)" equivalence

eco1-reset-x: $(ECO1_SRC)/stamp
	$(ECO1_MAKE) RTL_FILES="$(ECO1_RTL)" reset-x

# The floorplan and scan targets are held on the ECO's final layout, since it has no
# placement stage of its own.
eco1-own-checks: eco1-views
	@status=0; $(ECO1_MAKE) -k RTL_FILES="$(ECO1_RTL)" rule-check abstract-check model-check sram-check \
		clock-check scan-sim vt-check reset-x || status=1; \
	$(PYTHON) scripts/floorplan_check.py --def $(ECO1_DIR)/final.def --synth $(ECO1_DIR)/synth.v \
		--lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml || status=1; \
	exit $$status
endif
