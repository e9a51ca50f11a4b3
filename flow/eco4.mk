# ECO 4
# The core takes no configuration while presetn is low: a two-flop copy of the port in
# the clk domain qualifies the synchronized commit request. It is wired from spare cells
# in metal only, on release 1.3's routed database as release 1.4 and on release 2.0.1's
# as release 2.0.2. make copies each release's RTL and bench and applies the patches.
ECO4_DIR = build/dmu_eco4
ECO4_SRC = $(ECO4_DIR)/src
ECO4_PATCHES = $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco3_*.patch)) eco/eco4_rtl.patch eco/eco4_bench.patch
ECO4_START_DIR = build/dmu_eco3

REV2_ECO4_DIR = build/dmu_rev2_eco4
REV2_ECO4_SRC = $(REV2_ECO4_DIR)/src
REV2_ECO4_PATCHES = eco/eco1_bench.patch eco/eco3_bench.patch eco/eco4_rtl.patch eco/eco4_bench.patch
REV2_ECO4_START_DIR = build/dmu_rev2

ECO4_SDC_DIR = eco/eco4_constraints
ECO4_SDC = $(ECO4_SDC_DIR)/dmu_func.sdc
ECO4_RTL = $(patsubst rtl/%,$(ECO4_SRC)/rtl/%,$(RTL_FILES))
REV2_ECO4_BASE_RTL = rev2/rtl/dmu_pkg.sv $(filter-out rev2/rtl/dmu_pkg.sv,$(sort $(wildcard rev2/rtl/*.sv)))
REV2_ECO4_RTL = $(patsubst rev2/rtl/%,$(REV2_ECO4_SRC)/rtl/%,$(REV2_ECO4_BASE_RTL))

# The views of both name the last commit of their own inputs, ECO 4's files included.
ECO4_VIEW_INPUTS = $(VIEW_INPUTS_COMMON) eco flow/eco4.mk flow/back/eco4.tcl
ECO4_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO4_DIR) -o $(ECO4_DIR)/final.stamp \
	VIEW_INPUTS="$(ECO4_VIEW_INPUTS)"
REV2_ECO4_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV2_ECO4_DIR) -o $(REV2_ECO4_DIR)/final.stamp \
	VIEW_INPUTS="$(ECO4_VIEW_INPUTS) rev2 flow/rev2.mk"
ECO4_VIEW_SOURCE := $(shell git log -1 --format=%h -- $(ECO4_VIEW_INPUTS))$(if $(shell git status --porcelain -- $(ECO4_VIEW_INPUTS)),-modified)

$(ECO4_DIR)/final.spef: $(ECO4_DIR)/final_slow.spef
	cp $< $@
$(REV2_ECO4_DIR)/final.spef: $(REV2_ECO4_DIR)/final_slow.spef
	cp $< $@

# CONSTRAINTS AND RTL IN THE ECO'S OWN MAKE
ifneq ($(filter $(ECO4_DIR) $(REV2_ECO4_DIR),$(BUILD_DIR)),)
export SDC_FILE = $(ECO4_SDC)
SDC_FILES = $(wildcard $(ECO4_SDC_DIR)/*.sdc)
CONSTRAINTS_DIR = $(ECO4_SDC_DIR)
$(BUILD_DIR)/views.stamp: flow/eco4.mk
endif

ifeq ($(BUILD_DIR),$(ECO4_DIR))
RTL_FILES := $(ECO4_RTL)
endif

# Release 2.0.1's timing model grid.
ifeq ($(BUILD_DIR),$(REV2_ECO4_DIR))
RTL_FILES = $(REV2_ECO4_RTL)
MODEL_GRID_OWN_DRIVER = no
MODEL_GRID_DRIVERS = BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_R
endif

ifeq ($(filter $(ECO4_DIR) $(REV2_ECO4_DIR),$(BUILD_DIR)),)

SIMULATE_GATES ?= tools/hooks/gate_activity.sh

.PHONY: eco4-sources eco4 eco4-timing eco4-spare-map eco4-picture eco4-views eco4-handoff eco4-layout-check \
	eco4-equivalence eco4-own-checks rev2-eco4-sources rev2-eco4 rev2-eco4-timing rev2-eco4-spare-map \
	rev2-eco4-picture rev2-eco4-views rev2-eco4-handoff rev2-eco4-layout-check rev2-eco4-equivalence \
	rev2-eco4-own-checks rev2-eco4-model-grid

# SOURCES
eco4-sources: $(ECO4_SRC)/stamp
rev2-eco4-sources: $(REV2_ECO4_SRC)/stamp

$(ECO4_SRC)/stamp: $(ECO4_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb $(ECO4_SRC)
	for patch in $(ECO4_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO4_SRC) < $$patch || exit 1; done
	touch $@

$(REV2_ECO4_SRC)/stamp: $(REV2_ECO4_PATCHES) $(wildcard rev2/rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	rm -rf $(REV2_ECO4_SRC)
	mkdir -p $(REV2_ECO4_SRC)
	cp -r rev2/rtl tb $(REV2_ECO4_SRC)
	for patch in $(REV2_ECO4_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(REV2_ECO4_SRC) < $$patch || exit 1; done
	touch $@

$(ECO4_RTL): $(ECO4_SRC)/stamp ;
$(REV2_ECO4_RTL): $(REV2_ECO4_SRC)/stamp ;

# SYNTHESIS OF THE PATCHED RTL
# The netlist that the ECO's layout must equal, and the reference of its checks.
$(ECO4_DIR)/synth.stamp: $(ECO4_RTL) $(wildcard $(ECO4_SDC_DIR)/*.sdc) tools/synth.tcl FORCE
	$(stamp)
$(ECO4_DIR)/synth.v: $(ECO4_DIR)/synth.stamp
	$(SYNTHESIZE) $(ECO4_DIR) $(ECO4_SDC) $(ECO4_RTL) > $(ECO4_DIR)/synth.log 2>&1

$(REV2_ECO4_DIR)/synth.stamp: $(REV2_ECO4_RTL) $(wildcard $(ECO4_SDC_DIR)/*.sdc) tools/synth.tcl FORCE
	$(stamp)
$(REV2_ECO4_DIR)/synth.v: $(REV2_ECO4_DIR)/synth.stamp
	$(SYNTHESIZE) $(REV2_ECO4_DIR) $(ECO4_SDC) $(REV2_ECO4_RTL) > $(REV2_ECO4_DIR)/synth.log 2>&1

# STAGE ON THE RELEASE DATABASE
$(ECO4_DIR)/start.odb: $(ECO4_START_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@
$(ECO4_DIR)/scan_chains.txt: $(ECO4_START_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(ECO4_START_DIR)/scan_chains.txt $@
$(ECO4_DIR)/final.stamp: $(ECO4_DIR)/start.odb $(ECO4_DIR)/scan_chains.txt $(BACK_DIR)/eco4.tcl $(BACK_DIR)/load.tcl \
		$(wildcard $(FLOW_DIR)/rules/*.tcl) $(wildcard $(ECO4_SDC_DIR)/*.sdc) $(HOOKS) $(wildcard tools/hooks/eco/*.tcl) FORCE
	$(stamp)
$(ECO4_DIR)/final.odb $(ECO4_DIR)/final.def $(ECO4_DIR)/final.v &: $(ECO4_DIR)/final.stamp
	BUILD_DIR=$(ECO4_DIR) SDC_FILE=$(ECO4_SDC) $(LAYOUT) $(BACK_DIR)/eco4.tcl > $(ECO4_DIR)/final.log 2>&1

$(REV2_ECO4_DIR)/start.odb: $(REV2_ECO4_START_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@
$(REV2_ECO4_DIR)/scan_chains.txt: $(REV2_ECO4_START_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(REV2_ECO4_START_DIR)/scan_chains.txt $@
$(REV2_ECO4_DIR)/final.stamp: $(REV2_ECO4_DIR)/start.odb $(REV2_ECO4_DIR)/scan_chains.txt $(BACK_DIR)/eco4.tcl \
		$(BACK_DIR)/load.tcl $(wildcard $(FLOW_DIR)/rules/*.tcl) $(wildcard $(ECO4_SDC_DIR)/*.sdc) $(HOOKS) \
		$(wildcard tools/hooks/eco/*.tcl) FORCE
	$(stamp)
$(REV2_ECO4_DIR)/final.odb $(REV2_ECO4_DIR)/final.def $(REV2_ECO4_DIR)/final.v &: $(REV2_ECO4_DIR)/final.stamp
	BUILD_DIR=$(REV2_ECO4_DIR) SDC_FILE=$(ECO4_SDC) $(LAYOUT) $(BACK_DIR)/eco4.tcl > $(REV2_ECO4_DIR)/final.log 2>&1

eco4: $(ECO4_DIR)/final.odb
	$(ECO4_MAKE) final
rev2-eco4: $(REV2_ECO4_DIR)/final.odb
	$(REV2_ECO4_MAKE) final

eco4-timing: eco4
	$(ECO4_MAKE) timing-report
rev2-eco4-timing: rev2-eco4
	$(REV2_ECO4_MAKE) timing-report

# SPARE MAP
# The start release's map written again from this layout, with the spares used.
eco4-spare-map: $(ECO4_DIR)/views/spare_map.csv
rev2-eco4-spare-map: $(REV2_ECO4_DIR)/views/spare_map.csv

$(ECO4_DIR)/views/spare_map.csv: $(ECO4_DIR)/final.def scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --def $< --out $@
$(REV2_ECO4_DIR)/views/spare_map.csv: $(REV2_ECO4_DIR)/final.def scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --def $< --out $@

eco4-picture: eco4 eco4-spare-map
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(ECO4_DIR)/final.def --lef $(CELL_LEFS) \
		--map $(ECO4_DIR)/views/spare_map.csv --out $(ECO4_DIR)/eco4_layout.png --title "dmu release 1.4, used spares"
rev2-eco4-picture: rev2-eco4 rev2-eco4-spare-map
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(REV2_ECO4_DIR)/final.def --lef $(CELL_LEFS) \
		--map $(REV2_ECO4_DIR)/views/spare_map.csv --out $(REV2_ECO4_DIR)/rev2_eco4_layout.png \
		--title "dmu release 2.0.2, used spares"

# HAND-OFF VIEWS
# The views, the spare map and the rule and clock reports of the final layout.
define eco4_reports
	$(1) rule-check
	$(1) clock-check > /dev/null
	cp $(2)/checks/rule_check.rpt $(2)/views/rule_check.rpt
	{ echo "# Clock check of release $(3), layout of commit $(ECO4_VIEW_SOURCE), written by scripts/clock_check.tcl through make $(4)"; \
	  for mode in $(MODES); do for corner in $(CORNERS); do \
		echo; echo "## $$mode $$corner"; cat $(2)/checks/clock_$${mode}_$$corner.rpt; \
	  done; done; } > $(2)/views/clock_check.rpt
endef

eco4-views: eco4 eco4-spare-map
	$(ECO4_MAKE) views
	$(call eco4_reports,$(ECO4_MAKE),$(ECO4_DIR),1.4,eco4-views)
rev2-eco4-views: rev2-eco4 rev2-eco4-spare-map
	$(REV2_ECO4_MAKE) views
	$(call eco4_reports,$(REV2_ECO4_MAKE),$(REV2_ECO4_DIR),2.0.2,rev2-eco4-views)

eco4-handoff: eco4-views
	$(ECO4_MAKE) manifest
rev2-eco4-handoff: rev2-eco4-views
	$(REV2_ECO4_MAKE) manifest

eco4-layout-check: eco4
	$(ECO4_MAKE) $(ECO4_DIR)/final.spef
	$(ECO4_MAKE) CHECK_STAGE=final layout-check
rev2-eco4-layout-check: rev2-eco4
	$(REV2_ECO4_MAKE) $(REV2_ECO4_DIR)/final.spef
	$(REV2_ECO4_MAKE) CHECK_STAGE=final layout-check

# EQUIVALENCE
# The check pairs registers by name, so a copy of the final netlist names the two used
# spare flops as the RTL registers that they hold, which the stage writes beside it.
define eco4_equivalence
	rm -rf $(1)/equivalence_input
	mkdir -p $(1)/equivalence_input
	cp -r $(1)/synth_stages $(1)/equivalence_input/synth_stages
	$(PYTHON) scripts/rename_instances.py --netlist $(1)/final.v --out $(1)/equivalence_input/final.v \
		--rename $$(cat $(1)/eco4_renamed.txt)
	$(PROVE_EQUIVALENT) $(1)/equivalence_input/final.v $(1)/equivalence $(2)
endef

eco4-equivalence: eco4 $(ECO4_DIR)/synth.v
	$(call eco4_equivalence,$(ECO4_DIR),$(ECO4_RTL))
rev2-eco4-equivalence: rev2-eco4 $(REV2_ECO4_DIR)/synth.v
	$(call eco4_equivalence,$(REV2_ECO4_DIR),$(REV2_ECO4_RTL))

# OWN CHECKS
# The floorplan and scan targets are held on the final layout, as for the earlier ECOs.
eco4-own-checks: eco4-views $(ECO4_DIR)/synth.v
	@status=0; $(ECO4_MAKE) -k rule-check abstract-check model-check sram-check clock-check scan-sim \
		vt-check reset-x || status=1; \
	$(PYTHON) scripts/floorplan_check.py --def $(ECO4_DIR)/final.def --synth $(ECO4_DIR)/synth.v \
		--lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml || status=1; \
	exit $$status

rev2-eco4-own-checks: rev2-eco4-views $(REV2_ECO4_DIR)/synth.v
	@status=0; $(REV2_ECO4_MAKE) -k rule-check abstract-check model-check sram-check clock-check scan-sim \
		vt-check reset-x || status=1; \
	$(PYTHON) scripts/floorplan_check.py --def $(REV2_ECO4_DIR)/final.def --synth $(REV2_ECO4_DIR)/synth.v \
		--lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml \
		--utilization-max $(REV2_UTILIZATION_MAX) || status=1; \
	exit $$status

rev2-eco4-model-grid:
	@$(MAKE) --no-print-directory BUILD_DIR=$(REV2_ECO4_DIR) model-grid

# Release 2.0.1's gate activity check on release 2.0.2's RTL and bench.
.PHONY: rev2-eco4-gate-activity
rev2-eco4-gate-activity: $(REV2_ECO4_SRC)/stamp scripts/gate_probe.sv scripts/gate_activity.py $(SIMULATE_GATES)
	$(PYTHON) scripts/gate_activity.py --simulate $(SIMULATE_GATES) --probe scripts/gate_probe.sv \
		--tb $(REV2_ECO4_SRC)/tb --rtl $(REV2_ECO4_RTL) --out $(REV2_ECO4_DIR)/checks/gate_activity
endif
