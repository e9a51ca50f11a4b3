# ECO 1
# Release 1.1 on the routed database of release 1.0. The release's RTL and bench
# stay as they are: make copies them and applies the patches of eco/ to the copy.
ECO1_DIR = build/dmu_eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))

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
