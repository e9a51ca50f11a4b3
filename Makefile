BUILD_DIR = build/dmu
FLOW_DIR = flow
export BUILD_DIR
export THREADS = 8

include tools/tools.mk

RTL_FILES = rtl/dmu_pkg.sv $(filter-out rtl/dmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/dmu_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
COMMON_TCL = $(FLOW_DIR)/common.tcl $(SDC_FILES)
HOOKS = $(wildcard tools/hooks/*.tcl)

# Later stages may start placement from another database or stitch after global placement.
export PLACE_INPUT = $(BUILD_DIR)/floorplan.odb
export POST_GLOBAL_PLACE_TCL =

-include flow/back.mk
-include flow/eco1.mk
-include flow/eco2.mk
-include flow/eco3.mk
-include flow/rev2.mk
-include flow/power.mk

.DEFAULT_GOAL := place
.PHONY: synth floorplan place pictures unit-picture congestion-picture bus-picture FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/placed.odb
pictures: $(BUILD_DIR)/place_layout.png

# HASH STAMPS
# A stage depends on a stamp that holds the hashes of its inputs. The stamp is rewritten only
# when a hash changes, so a stage reruns when the content of an input changes, not its date.
# Every stamp also holds the kit's files, the sign-off helper that the constraints source and
# the programs' versions, which lie outside the repository. The thread count is left out,
# since layouts at 4 and 8 threads were the same to the byte at every stage.
KIT = $(FLOW_HOME)/platforms/asap7
OUTSIDE_INPUTS = $(wildcard $(KIT)/lib/NLDM/*.lib*) $(wildcard $(KIT)/lef/*.lef) $(KIT)/setRC.tcl \
	$(KIT)/openRoad/make_tracks.tcl $(KIT)/rcx_patterns.rules /opt/signoff/sdc.tcl
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(OUTSIDE_INPUTS) && $(PROGRAM_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage that fails after writing its database leaves none, so the next run starts it again.
.DELETE_ON_ERROR:

$(BUILD_DIR)/synth.stamp: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	$(stamp)
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v $(FLOW_DIR)/floorplan.tcl $(COMMON_TCL) FORCE
	$(stamp)
$(BUILD_DIR)/place.stamp: $(PLACE_INPUT) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_check.tcl \
		$(FLOW_DIR)/pdn_exceptions.tcl \
		$(wildcard $(FLOW_DIR)/rules/*.tcl) $(COMMON_TCL) $(HOOKS) $(POST_GLOBAL_PLACE_TCL) FORCE
	$(stamp)

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(SYNTHESIZE) $(BUILD_DIR) $(SDC_FILE) $(RTL_FILES) > $(BUILD_DIR)/synth.log 2>&1

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(LAYOUT) $(FLOW_DIR)/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.stamp
	$(LAYOUT) $(FLOW_DIR)/place.tcl > $(BUILD_DIR)/place.log 2>&1

# PICTURES
# The layout tool draws none, so OpenROAD renders them from the placed DEF.
$(BUILD_DIR)/place_layout.png: $(BUILD_DIR)/placed.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR)) openroad -exit -no_splash \
		$(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# The README's small picture of the routed layout.
final-picture: $(BUILD_DIR)/final_layout.png
$(BUILD_DIR)/final_layout.png: $(BUILD_DIR)/final.odb $(FLOW_DIR)/picture_final.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR)) openroad -exit -no_splash \
		$(FLOW_DIR)/picture_final.tcl > $(BUILD_DIR)/picture_final.log 2>&1

# Placement coloured by unit, with the SRAMs outlined.
PICTURE_PY = scripts/layout_read.py scripts/layout_draw.py

unit-picture: $(BUILD_DIR)/unit_layout.png
$(BUILD_DIR)/unit_layout.png: $(BUILD_DIR)/placed.def scripts/unit_picture.py $(PICTURE_PY)
	$(KLAYOUT_PYTHON) scripts/unit_picture.py --def $< --lef $(CELL_LEFS) --out $@ \
		--table $(BUILD_DIR)/unit_layout.txt --title "dmu placement by unit"

# M6 and M7 usage over capacity per GCell after global routing. Usage counts the
# reserved tracks and the capacity that the route stage's layer adjustment takes off.
ROUTE_ADJUSTMENT = $(shell sed -n 's/^set_global_routing_layer_adjustment M2-M7 \([0-9.]*\).*/\1/p' \
	$(FLOW_DIR)/back/route.tcl)

congestion-picture: $(BUILD_DIR)/congestion_m6_m7.png
$(BUILD_DIR)/grt_gcells.txt: $(BUILD_DIR)/grt.odb scripts/congestion_dump.tcl
	DUMP_FILE=$@ $(LAYOUT) scripts/congestion_dump.tcl > $(BUILD_DIR)/congestion_dump.log 2>&1
$(BUILD_DIR)/congestion_m6_m7.png: $(BUILD_DIR)/grt_gcells.txt scripts/congestion_picture.py $(PICTURE_PY)
	@test -n "$(ROUTE_ADJUSTMENT)" || { echo "no layer adjustment in the route stage"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/congestion_picture.py --dump $< --adjustment $(ROUTE_ADJUSTMENT) \
		--out $@ --report $(BUILD_DIR)/congestion_m6_m7.rpt --title "dmu global route, M6 and M7"

# Routes of the column-basis and coefficient buses on the final layout.
bus-picture: $(BUILD_DIR)/bus_routes.png
$(BUILD_DIR)/bus_routes.png: $(BUILD_DIR)/final.def $(BUILD_DIR)/grt_gcells.txt scripts/bus_trace.py \
		scripts/congestion_picture.py $(PICTURE_PY)
	$(KLAYOUT_PYTHON) scripts/bus_trace.py --def $< --lef $(CELL_LEFS) --gcells $(BUILD_DIR)/grt_gcells.txt \
		--out $@ --report $(BUILD_DIR)/bus_routes.rpt --title "dmu basis and coefficient buses"
