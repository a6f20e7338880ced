# Release 1.1 function steps

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCH      := eco/drop_counters_saturate.patch
ECO_COPIED     := rtl model tb sim design.json flow/config.tcl flow/synth.tcl
ECO_SRC_INPUTS := $(ECO_PATCH) eco/copy_design.py \
                  $(sort $(shell find rtl model tb sim -type f)) design.json flow/config.tcl flow/synth.tcl
SIGNOFF_JOBS   ?= 4

# Stamp by content, as the released stages do
ECO_SRC_HASH   := $(shell cat $(ECO_SRC_INPUTS) | sha256sum | cut -c1-16)
ECO_SRC_STAMP  := $(ECO_SRC)/stamp.$(ECO_SRC_HASH)

.PHONY: eco-src eco-synth eco-saturate eco-function
eco-src: $(ECO_SRC_STAMP)

# Copy the released sources and patch the copy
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
# patched RTL, and the kit paths come from FLOW_HOME as in the release.
ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_SYNTH_HASH  := $(shell (echo $(SYNTH_HASH) $(ECO_SRC_HASH)) | sha256sum | cut -c1-16)
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/stamp.$(ECO_SYNTH_HASH)
RELEASE_NETLIST := $(BUILD)/synth/makatite_mds.v
count_cells      = grep -c -E '^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\($$' $(1)

eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): $(ECO_SRC_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	rm -f $(ECO_SYNTH_DIR)/stamp.*
	TAPS=$(TAPS) SYNTH_DIR=$(ECO_SYNTH_DIR) yosys -q -l $(ECO_SYNTH_DIR)/synth.log -c $(ECO_SRC)/flow/synth.tcl
	cells=$$($(call count_cells,$(ECO_SYNTH_DIR)/makatite_mds.v)); \
	if [ -f $(RELEASE_NETLIST) ]; then \
	    released=$$($(call count_cells,$(RELEASE_NETLIST))); \
	    printf "eco-synth: %d cells, %+d against %d in %s\n" $$cells $$((cells - released)) $$released $(RELEASE_NETLIST); \
	else \
	    echo "eco-synth: $$cells cells, no $(RELEASE_NETLIST) to compare with"; \
	fi | tee $(ECO_SYNTH_DIR)/cells.txt
	touch $@

# Saturation testbench
# It runs on the patched copy, or on other RTL named by SATURATE_RTL, such as
# the released rtl, on which it must fail.
SATURATE_RTL   ?= $(ECO_SRC)/rtl
SATURATE_DIR   := $(ECO_DIR)/saturate

eco-saturate: $(ECO_SRC_STAMP)
	rm -rf $(SATURATE_DIR)
	mkdir -p $(SATURATE_DIR)
	@echo "eco-saturate: building mds_saturate_tb on $(SATURATE_RTL)"
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module mds_saturate_tb \
	    -Mdir $(SATURATE_DIR)/obj $(ECO_SRC)/sim/*.sv $(SATURATE_RTL)/*.sv $(ECO_SRC)/tb/mds_saturate_tb.sv \
	    > $(SATURATE_DIR)/build.log 2>&1 || { tail -20 $(SATURATE_DIR)/build.log; echo "FAIL saturate none the testbench did not build"; exit 1; }
	set -o pipefail; $(SATURATE_DIR)/obj/Vmds_saturate_tb 2>&1 | tee $(SATURATE_DIR)/saturate.log
	grep -q '^PASS saturate ' $(SATURATE_DIR)/saturate.log

# Function checks of release 1.1, then the saturation testbench
# Both run, so that one pass gives both verdicts.
eco-function: $(ECO_SRC_STAMP) tech
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D release=1.1 --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/eco-function || status=1; \
	$(MAKE) --no-print-directory eco-saturate || status=1; \
	exit $$status

ci: eco-function
