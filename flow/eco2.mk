# ECO 2
# Release 1.2: spare cells in free sites of release 1.1's routed database. The
# function is release 1.1's, so the checks read its patched RTL and netlist.
ECO2_DIR = build/dmu_eco2
ECO2_START_DIR = $(ECO1_DIR)

ECO2_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) -o $(ECO2_DIR)/final.stamp VIEW_INPUTS="$(VIEW_INPUTS) eco"

# SPARE PLAN
# A cluster at the centroid of the logic in each 30 um square of the core that holds
# 100 cells or more, and one more for every 100 registers of each control unit.
SPARE_PITCH = 30
SPARE_MIN_CELLS = 100
SPARE_UNITS = u_apb u_cdc u_fetch u_pix_in u_out
SPARE_REGISTERS_PER_CLUSTER = 100

# CLUSTER MIX
# Twelve spares and the tie cell that holds their inputs, all of the flops' threshold
# voltage, so that a spare is as fast as the logic it joins.
SPARE_VT = L
SPARE_MIX = flop0:SDFHx1 flop1:SDFHx1 select:AO22x1 andor:AO21x1 and4:AND4x1 or4:OR4x1 and2:AND2x2 \
	nand2:NAND2x1 nor2:NOR2x1 inv:INVx1 buf0:BUFx2 buf1:BUFx2 tie:TIELOx1

$(ECO2_DIR)/final.spef: $(ECO2_DIR)/final_slow.spef
	cp $< $@

ifneq ($(BUILD_DIR),$(ECO2_DIR))

$(ECO2_DIR)/start.odb: $(ECO2_START_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_DIR)/scan_chains.txt: $(ECO2_START_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(ECO2_START_DIR)/scan_chains.txt $@

$(ECO2_DIR)/spare_plan.tcl: $(ECO2_START_DIR)/final.def scripts/spare_plan.py flow/eco2.mk
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --def $< --pitch $(SPARE_PITCH) --min-cells $(SPARE_MIN_CELLS) \
		--units $(SPARE_UNITS) --registers-per-cluster $(SPARE_REGISTERS_PER_CLUSTER) \
		--lef $(filter-out %tech_1x_201209.lef %fakeram_256x128.lef,$(CELL_LEFS)) --vt $(SPARE_VT) --mix $(SPARE_MIX) \
		--out $@ --report $(ECO2_DIR)/spare_plan.txt

$(ECO2_DIR)/final.stamp: $(ECO2_DIR)/start.odb $(ECO2_DIR)/spare_plan.tcl $(ECO2_DIR)/scan_chains.txt \
		$(BACK_DIR)/eco2.tcl $(BACK_TCL) $(wildcard tools/hooks/eco/*.tcl) FORCE
	$(stamp)

$(ECO2_DIR)/final.odb $(ECO2_DIR)/final.def $(ECO2_DIR)/final.v &: $(ECO2_DIR)/final.stamp
	BUILD_DIR=$(ECO2_DIR) $(LAYOUT) $(BACK_DIR)/eco2.tcl > $(ECO2_DIR)/final.log 2>&1

# SPARE MAP
# Each spare's name, master, cluster, place and whether a later change uses it.
$(ECO2_DIR)/views/spare_map.csv: $(ECO2_DIR)/final.def scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --def $< --out $@

.PHONY: eco2 eco2-timing eco2-picture eco2-views eco2-handoff eco2-layout-check eco2-equivalence eco2-own-checks eco2-spare-map
eco2: $(ECO2_DIR)/final.odb
	$(ECO2_MAKE) final

eco2-spare-map: $(ECO2_DIR)/views/spare_map.csv

eco2-timing: eco2
	$(ECO2_MAKE) timing-report

eco2-picture: eco2
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(ECO2_DIR)/final.def --lef $(CELL_LEFS) \
		--out $(ECO2_DIR)/eco2_layout.png --title "dmu ECO 2, spare clusters"

eco2-views: eco2 eco2-spare-map
	$(ECO2_MAKE) views

eco2-handoff: eco2-views
	$(ECO2_MAKE) manifest

eco2-layout-check: eco2
	$(ECO2_MAKE) $(ECO2_DIR)/final.spef
	$(ECO2_MAKE) CHECK_STAGE=final layout-check

# The equivalence check takes its register hints from the synthesis of release 1.1's
# patched RTL, whose function ECO 2 keeps.
$(ECO2_DIR)/synth_stages: $(ECO1_DIR)/synth.v
	rm -rf $@
	cp -r $(ECO1_DIR)/synth_stages $@

eco2-equivalence: eco2 $(ECO1_SRC)/stamp $(ECO2_DIR)/synth_stages
	$(ECO2_MAKE) RTL_FILES="$(ECO1_RTL)" equivalence

# The floorplan and scan targets are held on the final layout, as for ECO 1.
eco2-own-checks: eco2-views
	@status=0; $(ECO2_MAKE) -k RTL_FILES="$(ECO1_RTL)" rule-check abstract-check model-check sram-check \
		clock-check scan-sim vt-check reset-x || status=1; \
	$(PYTHON) scripts/floorplan_check.py --def $(ECO2_DIR)/final.def --synth $(ECO1_DIR)/synth.v \
		--lef $(CELL_LEFS) --flow $(FLOW_DIR) --limits signoff/dmu.limits.toml || status=1; \
	exit $$status
endif
