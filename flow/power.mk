# POWER BREAKDOWN
# Sign-off's per-instance power of one layout by class and by unit, and the enable
# registers of release 1.3 with their clock pins, enable activity and the saving
# that a clock gate on each enable would bring. POWER_CONFIG names the sign-off
# folder, release 1.3's working run by default, and each folder gets its own
# output folder named after its path.
POWER_CONFIG ?= build/signoff/dmu_eco3
POWER_DIR ?= build/power/$(subst /,-,$(patsubst /%,%,$(POWER_CONFIG:%/=%)))
SIMULATE_ENABLES ?= tools/hooks/enable_activity.sh

# The enables are those of release 1.3's RTL and bench, as ECO 3's build
# patches them, and its synthesis names the enable registers.
ENABLE_DIR ?= build/power/enable_activity
ENABLE_SOURCES = build/dmu_eco3/src
ENABLE_RTL ?= $(ECO3_RTL)
ENABLE_SYNTH ?= build/dmu_eco3/synth.v

.PHONY: power-classes enable-activity group-slack

# ENABLE ACTIVITY
enable-activity: $(ENABLE_DIR)/enable_activity.tsv

$(ENABLE_DIR)/enable_activity.tsv: $(ENABLE_SOURCES)/stamp $(ENABLE_SYNTH) scripts/enable_probe.sv \
		scripts/enable_activity.py $(SIMULATE_ENABLES)
	$(PYTHON) scripts/enable_activity.py --simulate $(SIMULATE_ENABLES) --probe scripts/enable_probe.sv \
		--tb $(ENABLE_SOURCES)/tb --rtl $(ENABLE_RTL) --synth $(ENABLE_SYNTH) --out $(ENABLE_DIR)

# CLOCK PINS OF THE REGISTERS
# The timer reads sign-off's layout, parasitics and activity and gives every
# register's power as is and with its clock pin toggling alone.
$(POWER_DIR)/registers.tsv: $(POWER_CONFIG)/power/instances.tsv scripts/power_split.tcl
	@mkdir -p $(@D)
	POWER_SIGNOFF=$(POWER_CONFIG) POWER_SPLIT=$@ $(OPENROAD) -threads 4 scripts/power_split.tcl \
		> $(POWER_DIR)/split.log 2>&1 || { tail -5 $(POWER_DIR)/split.log; exit 1; }
	@grep "^POWER SPLIT" $(POWER_DIR)/split.log

# One clock gate for each enable, at the enable's activity
$(POWER_DIR)/gates.tsv: $(ENABLE_DIR)/enable_activity.tsv scripts/icg_power.tcl
	@mkdir -p $(@D)
	ICG_ACTIVITY=$(ENABLE_DIR)/enable_index.tsv ICG_OUT=$@ $(STA) scripts/icg_power.tcl \
		> $(POWER_DIR)/gates.log 2>&1 || { tail -5 $(POWER_DIR)/gates.log; exit 1; }
	@grep "^ICG POWER" $(POWER_DIR)/gates.log

# CLASSES, UNITS AND GROUPS
power-classes: $(POWER_DIR)/registers.tsv $(POWER_DIR)/gates.tsv scripts/power_classes.py
	$(PYTHON) scripts/power_classes.py --signoff $(POWER_CONFIG) --split $(POWER_DIR)/registers.tsv \
		--lef $(CELL_LEFS) --activity $(ENABLE_DIR)/enable_index.tsv --gates $(POWER_DIR)/gates.tsv \
		--out $(POWER_DIR)

# SLACK OF THE ENABLE GROUPS
# Worst setup slack into and out of each candidate group on release 1.3's routed
# layout at the slow corner, which the choice of gates weighs with the activity.
GROUP_LAYOUT ?= build/dmu_eco3
GROUP_PATTERNS ?= u_colbasis.*.word\[*DFFE* u_colbasis.*.word_part*DFFE* u_out.entry*DFFE* u_store.capture\[*DFFE* \
	u_fetch.slot_*DFFE* u_coef.s2_coef*DFFE* u_coef.basis_current*DFFE* u_cdc.cfg_*DFFE* u_store.buffer_data*DFFE*

group-slack: $(GROUP_LAYOUT)/final.odb $(GROUP_LAYOUT)/final_slow.spef scripts/group_slack.tcl
	@mkdir -p build/power
	GROUP_CORNER=slow GROUP_DESIGN=$(GROUP_LAYOUT)/final.odb GROUP_SPEF=$(GROUP_LAYOUT)/final_slow.spef \
		GROUP_REPORT=build/power/group_slack.rpt GROUP_PATTERNS='$(GROUP_PATTERNS)' \
		$(LAYOUT) scripts/group_slack.tcl > build/power/group_slack.log 2>&1 || { tail -3 build/power/group_slack.log; exit 1; }
	@cat build/power/group_slack.rpt

# GATE ACTIVITY OF RELEASE 2.0
# The enables of release 2.0's column-basis, store, fetch and output gates in the
# bench's workload run and both stalls runs, held to bounds from the interface
# traffic of the same run. The check runs every time, since it writes its table
# also when it fails.
GATE_ACTIVITY_DIR ?= $(REV2_DIR)/checks/gate_activity
SIMULATE_GATES ?= tools/hooks/gate_activity.sh
GATE_CHECK = $(PYTHON) scripts/gate_activity.py --simulate $(SIMULATE_GATES) --probe scripts/gate_probe.sv \
	--tb $(REV2_SRC)/tb --rtl $(REV2_RTL)

.PHONY: rev2-gate-activity test-gate-activity

rev2-gate-activity: $(REV2_SRC)/stamp scripts/gate_probe.sv scripts/gate_activity.py $(SIMULATE_GATES)
	$(GATE_CHECK) --out $(GATE_ACTIVITY_DIR)

# PLANTED GATE FAULTS
# One stuck-high enable in each group. A fault passes only when the check fails
# and names the forced gate. The faults run one after another because each check
# already runs its three simulations side by side.
GATE_FAULTS = u_colbasis.g_lane[1].g_bank[5].u_capture_gate u_store.g_sram[2].u_capture_gate \
	u_fetch.g_slot[1].u_slot_gate u_out.g_entry[3].u_entry_gate

test-gate-activity: $(REV2_SRC)/stamp scripts/gate_probe.sv scripts/gate_activity.py $(SIMULATE_GATES)
	@mkdir -p $(GATE_ACTIVITY_DIR)/faults
	@for gate in $(foreach gate,$(GATE_FAULTS),'$(gate)'); do \
		dir=$(GATE_ACTIVITY_DIR)/faults/$$(echo "$$gate" | tr '[].' '__-'); \
		$(GATE_CHECK) --stuck "$$gate" --out $$dir > $$dir.log 2>&1; \
		status=$$?; \
		verdict=$$(grep "^GATE ACTIVITY" $$dir.log); \
		echo "$$gate: $$verdict"; \
		if [ $$status -ne 1 ] || ! echo "$$verdict" | grep -q "^GATE ACTIVITY FAIL" || \
				! echo "$$verdict" | grep -q -F "$$gate"; then \
			echo "TEST GATE ACTIVITY FAIL: the stuck enable of $$gate was not found (see $$dir.log)"; exit 1; \
		fi; \
	done
	@echo "TEST GATE ACTIVITY PASS: $(words $(GATE_FAULTS)) stuck-high enables found"
