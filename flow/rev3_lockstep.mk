# LOCKSTEP OF RELEASE 3.0
# Every bench test runs on a wrapper that holds release 2.0.1's and release 3.0's RTL side by
# side on the same inputs, passes release 3.0's outputs to the bench and compares every output
# port at every rising edge of both clocks. Two tests run at a time to stay within four threads,
# because each simulation keeps a second thread busy beside its simulation thread.
LOCKSTEP_DIR = $(REV3_DIR)/lockstep
LOCKSTEP_CONFIG = rev3/dmu_rev3.json
SIMULATE_LOCKSTEP ?= tools/hooks/lockstep.sh
LOCKSTEP_INPUTS = $(REV3_SRC)/stamp $(REV2_RTL) $(REV3_RTL) $(LOCKSTEP_CONFIG) scripts/lockstep.py $(SIMULATE_LOCKSTEP)
LOCKSTEP_DESIGN = $(PYTHON) scripts/lockstep.py --reference rev2/rtl --candidate rev3/rtl --config $(LOCKSTEP_CONFIG)
LOCKSTEP_TESTS = $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' \
	$(LOCKSTEP_CONFIG)

.PHONY: rev3-lockstep test-lockstep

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
	echo "REV3 LOCKSTEP PASS: $$count tests, no output of release 3.0 differs from release 2.0.1"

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
			! grep -q "LOCKSTEP MISMATCH.*: $(LOCKSTEP_PLANT) release 3.0 [01], release 2.0.1 [01]" $$log; then \
		echo "TEST LOCKSTEP FAIL: the late $(LOCKSTEP_PLANT) was not found (see $$log)"; exit 1; \
	fi; \
	echo "TEST LOCKSTEP PASS: the late $(LOCKSTEP_PLANT) was found"
