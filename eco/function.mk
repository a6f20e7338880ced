# ECO function steps

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_COPIED     := rtl model tb sim design.json flow/config.tcl flow/synth.tcl
ECO_SRC_INPUTS := $(ECO_PATCH) eco/copy_design.py \
                  $(sort $(shell find rtl model tb sim -type f)) design.json flow/config.tcl flow/synth.tcl
SIGNOFF_JOBS   ?= 4

# Stamp by content, as the flow stages do
ECO_SRC_HASH   := $(shell cat $(ECO_SRC_INPUTS) | sha256sum | cut -c1-16)
ECO_SRC_STAMP  := $(ECO_SRC)/stamp.$(ECO_SRC_HASH)

# Stop a sign-off step that has no release to name
# The release picks signoff/release-ECO_RELEASE.toml, which names the patched
# copy, the ECO database and the frozen base database.
need_release = @test -n "$(ECO_RELEASE)" || { echo "FAIL $@ set ECO_RELEASE to the release of signoff/release-ECO_RELEASE.toml"; exit 1; }

.PHONY: eco-src eco-synth eco-function
eco-src: $(ECO_SRC_STAMP)

# Copy the sources and patch the copy
$(ECO_SRC_STAMP):
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@echo "eco-src: applying $(ECO_PATCH) to $(ECO_SRC)"
	patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON_EXE) eco/copy_design.py $(ECO_SRC)
	touch $@

# Synthesis of the patched copy
# Its own synth.tcl takes the copy as the project root, so it reads the
# patched RTL, and the kit paths come from FLOW_HOME as in the main build.
ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_SYNTH_HASH  := $(shell (echo $(SYNTH_HASH) $(ECO_SRC_HASH)) | sha256sum | cut -c1-16)
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/stamp.$(ECO_SYNTH_HASH)
BASE_NETLIST    := $(BUILD)/synth/makatite_mds.v
count_cells      = grep -c -E '^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\($$' $(1)

eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): $(ECO_SRC_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	rm -f $(ECO_SYNTH_DIR)/stamp.*
	TAPS=$(TAPS) SYNTH_DIR=$(ECO_SYNTH_DIR) yosys -q -l $(ECO_SYNTH_DIR)/synth.log -c $(ECO_SRC)/flow/synth.tcl
	cells=$$($(call count_cells,$(ECO_SYNTH_DIR)/makatite_mds.v)); \
	if [ -f $(BASE_NETLIST) ]; then \
	    base=$$($(call count_cells,$(BASE_NETLIST))); \
	    printf "eco-synth: %d cells, %+d against %d in %s\n" $$cells $$((cells - base)) $$base $(BASE_NETLIST); \
	else \
	    echo "eco-synth: $$cells cells, no $(BASE_NETLIST) to compare with"; \
	fi | tee $(ECO_SYNTH_DIR)/cells.txt
	touch $@

# Function checks of the patched copy
eco-function: $(ECO_SRC_STAMP) tech
	$(need_release)
	signoff run $(SIGNOFF_CONFIG) -D release=$(ECO_RELEASE) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/eco-function
