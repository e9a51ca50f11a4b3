# ECO 3
# Release 1.3: the LOADED interrupt, wired from spare cells of release 1.2 in metal
# only. make copies the RTL and bench and applies the patches of ECO 1 and ECO 3.
ECO3_DIR = build/dmu_eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES = $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco3_*.patch))
ECO3_START_DIR = $(ECO2_DIR)

ECO3_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO3_DIR) -o $(ECO3_DIR)/final.stamp VIEW_INPUTS="$(VIEW_INPUTS) eco"

$(ECO3_DIR)/final.spef: $(ECO3_DIR)/final_slow.spef
	cp $< $@

ifneq ($(BUILD_DIR),$(ECO3_DIR))

.PHONY: eco3-sources eco3 eco3-timing eco3-picture eco3-views eco3-handoff eco3-layout-check eco3-equivalence \
	eco3-reset-x eco3-own-checks eco3-spare-map eco3-paths

eco3-sources: $(ECO3_SRC)/stamp

$(ECO3_SRC)/stamp: $(ECO3_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The netlist that the ECO's layout must equal, and the reference of its checks.
# The stamp hashes the patched files themselves, so a change of a patch reruns it.
ECO3_RTL = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))

$(ECO3_RTL): $(ECO3_SRC)/stamp ;

$(ECO3_DIR)/synth.stamp: $(ECO3_RTL) $(SDC_FILES) tools/synth.tcl FORCE
	$(stamp)

$(ECO3_DIR)/synth.v: $(ECO3_DIR)/synth.stamp
	$(SYNTHESIZE) $(ECO3_DIR) $(SDC_FILE) $(ECO3_RTL) > $(ECO3_DIR)/synth.log 2>&1

# STAGE ON THE RELEASE 1.2 DATABASE
$(ECO3_DIR)/start.odb: $(ECO3_START_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_DIR)/scan_chains.txt: $(ECO3_START_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(ECO3_START_DIR)/scan_chains.txt $@

$(ECO3_DIR)/final.stamp: $(ECO3_DIR)/start.odb $(ECO3_DIR)/scan_chains.txt $(BACK_DIR)/eco3.tcl $(BACK_TCL) \
		$(wildcard tools/hooks/eco/*.tcl) FORCE
	$(stamp)

$(ECO3_DIR)/final.odb $(ECO3_DIR)/final.def $(ECO3_DIR)/final.v &: $(ECO3_DIR)/final.stamp
	BUILD_DIR=$(ECO3_DIR) $(LAYOUT) $(BACK_DIR)/eco3.tcl > $(ECO3_DIR)/final.log 2>&1

# SPARE MAP
# Release 1.2's map written again from this layout, with the spares that ECO 3 uses.
$(ECO3_DIR)/views/spare_map.csv: $(ECO3_DIR)/final.def scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --def $< --out $@

eco3: $(ECO3_DIR)/final.odb
	$(ECO3_MAKE) final

eco3-spare-map: $(ECO3_DIR)/views/spare_map.csv

eco3-timing: eco3
	$(ECO3_MAKE) timing-report

# Slack of the paths through the used spares, each mode and corner in a session of its own
ECO3_PATH_GROUPS = "loaded enable" {spare_c061_flop0} "interrupt" {u_apb.irq$$*} "read data 8" {u_apb.apb_prdata\[8\]*}
eco3-paths: eco3
	@mkdir -p $(ECO3_DIR)/checks
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DESIGN=$(ECO3_DIR)/final.odb \
		REPORT_SPEF=$(ECO3_DIR)/final_$$corner.spef BUILD_DIR=$(ECO3_DIR) REPORT_GROUPS='$(ECO3_PATH_GROUPS)' \
		$(LAYOUT) scripts/eco_paths.tcl > $(ECO3_DIR)/checks/paths_$${mode}_$$corner.log 2>&1 || status=1; \
		grep "^ECO PATHS" $(ECO3_DIR)/checks/paths_$${mode}_$$corner.log || { status=1; tail -3 $(ECO3_DIR)/checks/paths_$${mode}_$$corner.log; }; \
	done; done; exit $$status

eco3-picture: eco3 eco3-spare-map
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(ECO3_DIR)/final.def --lef $(CELL_LEFS) \
		--map $(ECO3_DIR)/views/spare_map.csv --out $(ECO3_DIR)/eco3_layout.png --title "dmu ECO 3, used spares"

eco3-views: eco3 eco3-spare-map
	$(ECO3_MAKE) views

eco3-handoff: eco3-views
	$(ECO3_MAKE) manifest

eco3-layout-check: eco3
	$(ECO3_MAKE) $(ECO3_DIR)/final.spef
	$(ECO3_MAKE) CHECK_STAGE=final layout-check

# EQUIVALENCE
# The check pairs registers by name. A copy of the final netlist names the used spare
# flop as the RTL register that it holds, and the check runs on that copy with the
# register hints of the patched RTL's synthesis. Without the name it ended undecided.
ECO3_RENAMED = 'spare_c061_flop0=u_apb.irq_enable_loaded$$_DFFE_PP_'
ECO3_EQUIVALENCE_INPUT = $(ECO3_DIR)/equivalence_input

$(ECO3_EQUIVALENCE_INPUT)/final.v: $(ECO3_DIR)/final.v $(ECO3_DIR)/synth.v scripts/rename_instances.py flow/eco3.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO3_DIR)/synth_stages $(@D)/synth_stages
	$(PYTHON) scripts/rename_instances.py --netlist $< --out $@ --rename $(ECO3_RENAMED)

eco3-equivalence: $(ECO3_EQUIVALENCE_INPUT)/final.v
	$(PROVE_EQUIVALENT) $< $(ECO3_DIR)/equivalence $(ECO3_RTL)

eco3-reset-x: $(ECO3_SRC)/stamp
	$(ECO3_MAKE) RTL_FILES="$(ECO3_RTL)" reset-x

# The floorplan and scan targets are held on the final layout, as for ECO 1.
eco3-own-checks: eco3-views
	@status=0; $(ECO3_MAKE) -k RTL_FILES="$(ECO3_RTL)" rule-check abstract-check model-check sram-check \
		clock-check scan-sim vt-check reset-x || status=1; \
	$(PYTHON) scripts/floorplan_check.py --def $(ECO3_DIR)/final.def --synth $(ECO3_DIR)/synth.v \
		--lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml || status=1; \
	exit $$status
endif
