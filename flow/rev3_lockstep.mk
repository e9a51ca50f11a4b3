# LOCKSTEP OF RELEASE 3.0
# Every bench test runs on a wrapper that holds release 2.0.2's and release 3.0's RTL side by
# side on the same inputs, passes release 3.0's outputs to the bench and compares every output
# port at every rising edge of both clocks. Two tests run at a time to stay within four threads,
# because each simulation keeps a second thread busy beside its simulation thread.
LOCKSTEP_DIR = $(REV3_DIR)/lockstep
LOCKSTEP_CONFIG = rev3/dmu_rev3.json
SIMULATE_LOCKSTEP ?= tools/hooks/lockstep.sh
LOCKSTEP_CHECKS = scripts/lockstep_checks.sv
LOCKSTEP_INPUTS = $(REV3_SRC)/stamp $(REV2_ECO4_SRC)/stamp $(REV3_RTL) $(LOCKSTEP_CONFIG) scripts/lockstep.py $(SIMULATE_LOCKSTEP) \
	$(LOCKSTEP_CHECKS)
LOCKSTEP_DESIGN = $(PYTHON) scripts/lockstep.py --reference $(REV2_ECO4_SRC)/rtl --candidate rev3/rtl --config $(LOCKSTEP_CONFIG) \
	--checks $(LOCKSTEP_CHECKS)
LOCKSTEP_TESTS = $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' \
	$(LOCKSTEP_CONFIG)

.PHONY: rev3-lockstep test-lockstep test-lockstep-guard

rev3-lockstep: $(LOCKSTEP_INPUTS)
	@rm -rf $(LOCKSTEP_DIR)/design $(LOCKSTEP_DIR)/runs
	$(LOCKSTEP_DESIGN) --out $(LOCKSTEP_DIR)/design
	@tests=$$($(LOCKSTEP_TESTS)); \
	count=$$(echo "$$tests" | grep -c .); \
	[ $$count -gt 0 ] || { echo "REV3 LOCKSTEP FAIL: no bench tests in $(LOCKSTEP_CONFIG)"; exit 1; }; \
	echo "$$tests" | xargs -P 2 -L 1 $(SIMULATE_LOCKSTEP) $(LOCKSTEP_DIR)/design $(REV3_SRC)/tb $(LOCKSTEP_DIR)/runs; \
	status=$$?; \
	passed=$$(grep -l "^LOCKSTEP PASS" $(LOCKSTEP_DIR)/runs/*/sim.log 2>/dev/null | wc -l); \
	if [ $$status -ne 0 ] || [ $$passed -ne $$count ]; then \
		echo "REV3 LOCKSTEP FAIL: $$passed of $$count tests passed (logs in $(LOCKSTEP_DIR)/runs)"; exit 1; \
	fi; \
	echo "REV3 LOCKSTEP PASS: $$count tests, no output of release 3.0 differs from release 2.0.2"

# PLANTED DIFFERENCE
# Release 3.0's irq reaches the bench one core clock late. The bench reads irq between pclk
# edges and passes such a run, so the test passes only if the comparison fails it and names irq.
LOCKSTEP_PLANT = irq
LOCKSTEP_PLANT_TEST = +test=loaded_irq

test-lockstep: $(LOCKSTEP_INPUTS)
	@rm -rf $(LOCKSTEP_DIR)/planted
	$(LOCKSTEP_DESIGN) --plant $(LOCKSTEP_PLANT) --out $(LOCKSTEP_DIR)/planted/design
	@$(SIMULATE_LOCKSTEP) $(LOCKSTEP_DIR)/planted/design $(REV3_SRC)/tb $(LOCKSTEP_DIR)/planted $(LOCKSTEP_PLANT_TEST); \
	status=$$?; \
	log=$$(ls $(LOCKSTEP_DIR)/planted/*/sim.log); \
	if [ $$status -ne 1 ] || ! grep -q "LOCKSTEP FAIL" $$log || \
			! grep -q "LOCKSTEP MISMATCH.*: $(LOCKSTEP_PLANT) release 3.0 [01], release 2.0.2 [01]" $$log; then \
		echo "TEST LOCKSTEP FAIL: the late $(LOCKSTEP_PLANT) was not found (see $$log)"; exit 1; \
	fi; \
	echo "TEST LOCKSTEP PASS: the late $(LOCKSTEP_PLANT) was found"

# UNITS
# The MAC and the interpolator, whose arithmetic release 3.0 splits across stages in another
# way, are compared on their own with random operands, extreme values and codes at the plane
# levels. Each test passes only if it fails with a planted rounding fault.
UNIT_DIR = $(LOCKSTEP_DIR)/units
SIMULATE_UNIT ?= tools/hooks/unit_lockstep.sh
UNIT_MODELS = $(REV3_SRC)/tb/models/ICGx1_ASAP7_75t_L.sv
UNIT_SOURCES = $(foreach tree,r2 r3,$(addprefix $(UNIT_DIR)/design/$(tree)/,dmu_pkg.sv dmu_clock_gate.sv)) \
	$(UNIT_DIR)/design/r3/dmu_csa_tree.sv
MAC_SOURCES = $(UNIT_DIR)/design/r2/dmu_mac.sv
INTERP_SOURCES = $(UNIT_DIR)/design/r2/dmu_interp.sv

.PHONY: rev3-unit-lockstep test-unit-lockstep

$(UNIT_DIR)/design/stamp: $(LOCKSTEP_INPUTS)
	@rm -rf $(UNIT_DIR)/design
	$(LOCKSTEP_DESIGN) --out $(UNIT_DIR)/design
	@touch $@

rev3-unit-lockstep: $(UNIT_DIR)/design/stamp scripts/mac_lockstep.sv scripts/interp_lockstep.sv
	@status=0; \
	$(SIMULATE_UNIT) mac_tb $(UNIT_DIR)/mac.log $(UNIT_MODELS) $(UNIT_SOURCES) $(MAC_SOURCES) \
		$(UNIT_DIR)/design/r3/dmu_mac.sv scripts/mac_lockstep.sv || status=1; \
	$(SIMULATE_UNIT) interp_tb $(UNIT_DIR)/interp.log $(UNIT_MODELS) $(UNIT_SOURCES) $(INTERP_SOURCES) \
		$(UNIT_DIR)/design/r3/dmu_interp.sv scripts/interp_lockstep.sv || status=1; \
	exit $$status

# The MAC's constant row gains 128, and the interpolator loses the carry of the low product's
# rounding.
test-unit-lockstep: $(UNIT_DIR)/design/stamp scripts/mac_lockstep.sv scripts/interp_lockstep.sv
	@mkdir -p $(UNIT_DIR)/planted
	sed 's/64 - RANKS \* 130432/192 - RANKS * 130432/' $(UNIT_DIR)/design/r3/dmu_mac.sv > $(UNIT_DIR)/planted/dmu_mac.sv
	sed 's/ + 19.(s4_low_carry);/;/' $(UNIT_DIR)/design/r3/dmu_interp.sv > $(UNIT_DIR)/planted/dmu_interp.sv
	@! cmp -s $(UNIT_DIR)/design/r3/dmu_mac.sv $(UNIT_DIR)/planted/dmu_mac.sv || { echo "TEST UNIT LOCKSTEP FAIL: no MAC fault planted"; exit 1; }
	@! cmp -s $(UNIT_DIR)/design/r3/dmu_interp.sv $(UNIT_DIR)/planted/dmu_interp.sv || { echo "TEST UNIT LOCKSTEP FAIL: no interpolator fault planted"; exit 1; }
	@status=0; \
	if $(SIMULATE_UNIT) mac_tb $(UNIT_DIR)/planted/mac.log $(UNIT_MODELS) $(UNIT_SOURCES) $(MAC_SOURCES) \
		$(UNIT_DIR)/planted/dmu_mac.sv scripts/mac_lockstep.sv; then status=1; fi; \
	if $(SIMULATE_UNIT) interp_tb $(UNIT_DIR)/planted/interp.log $(UNIT_MODELS) $(UNIT_SOURCES) $(INTERP_SOURCES) \
		$(UNIT_DIR)/planted/dmu_interp.sv scripts/interp_lockstep.sv; then status=1; fi; \
	if [ $$status -ne 0 ]; then echo "TEST UNIT LOCKSTEP FAIL: a planted fault passed"; exit 1; fi; \
	echo "TEST UNIT LOCKSTEP PASS: both planted faults were found"

# PLANTED GUARD FAULT
# Release 3.0's configuration load loses its guard against copies in use, so a commit
# near a frame start can write the copy of a beat in its stages 0 to 2. The test
# passes only if the copy guard of the wrapper reports it.
GUARD_TEST = +test=resets

test-lockstep-guard: $(LOCKSTEP_INPUTS)
	@rm -rf $(LOCKSTEP_DIR)/guard
	$(LOCKSTEP_DESIGN) --out $(LOCKSTEP_DIR)/guard/design
	sed -i 's/ \&\& !target_busy;/;/' $(LOCKSTEP_DIR)/guard/design/r3/dmu_cdc.sv
	@! grep -q "!target_busy" $(LOCKSTEP_DIR)/guard/design/r3/dmu_cdc.sv || { echo "TEST LOCKSTEP GUARD FAIL: no fault planted"; exit 1; }
	@$(SIMULATE_LOCKSTEP) $(LOCKSTEP_DIR)/guard/design $(REV3_SRC)/tb $(LOCKSTEP_DIR)/guard $(GUARD_TEST); \
	log=$$(ls $(LOCKSTEP_DIR)/guard/*/sim.log); \
	if ! grep -q "LOCKSTEP VIOLATION.*a load writes copy" $$log; then \
		echo "TEST LOCKSTEP GUARD FAIL: the unguarded load was not found (see $$log)"; exit 1; \
	fi; \
	echo "TEST LOCKSTEP GUARD PASS: the unguarded load was found"
