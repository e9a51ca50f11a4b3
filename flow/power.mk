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
