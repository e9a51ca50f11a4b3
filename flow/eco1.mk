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
