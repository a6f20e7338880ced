# Makatite-MDS build

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
PYTHON_EXE  ?= python3
export THREADS

.PHONY: all
all: place

include flow/tech.mk
include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include flow/pictures.mk
include flow/views.mk
include flow/checks.mk

# Continuous integration: function checks, flow to placement, early sign-off, floorplan checks
SIGNOFF_CONFIG := signoff/makatite_mds.toml

.PHONY: function early check-placed saturate ci
function: tech
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(THREADS) --out $(BUILD)/signoff/early

check-placed: place
	openroad -no_init -exit scripts/check_placed.tcl
	DATABASE=$(PLACED_DB) openroad -no_init -exit scripts/ring_sources.tcl

# Saturation testbench
# It preloads counters inside the block, which sign-off's design check does
# not allow in its own testbench, so it runs here. SATURATE_RTL names other
# RTL to run it on, such as that of release 1.0.1, on which it must fail.
SATURATE_RTL ?= rtl
SATURATE_DIR := $(BUILD)/saturate

saturate:
	rm -rf $(SATURATE_DIR)
	mkdir -p $(SATURATE_DIR)
	@echo "saturate: building mds_saturate_tb on $(SATURATE_RTL)"
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module mds_saturate_tb \
	    -Mdir $(SATURATE_DIR)/obj sim/*.sv $(SATURATE_RTL)/*.sv tb/mds_saturate_tb.sv \
	    > $(SATURATE_DIR)/build.log 2>&1 || { tail -20 $(SATURATE_DIR)/build.log; echo "FAIL saturate none the testbench did not build"; exit 1; }
	set -o pipefail; $(SATURATE_DIR)/obj/Vmds_saturate_tb 2>&1 | tee $(SATURATE_DIR)/saturate.log
	grep -q '^PASS saturate ' $(SATURATE_DIR)/saturate.log

ci: function early check-placed saturate

# Sign off the routed block in both speed grades
# The own checks run even when the sign-off command fails, so that one run
# gives every verdict.
.PHONY: signoff
signoff: $(GDS_STAMP) $(VIEWS_STAMP) $(FLOORPLAN_PICTURE_STAMP) $(ROUTED_PICTURE_STAMP)
	status=0; signoff run $(SIGNOFF_CONFIG) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D grade=900 || status=1; \
	$(MAKE) own-checks DB=$(PNR_DIR)/6_final.odb GDS=$(FINAL_GDS) || status=1; \
	exit $$status

# Metal-only ECO on the routed database
# Its steps are read only when a patch and a counter list are given, so
# that the normal build never stamps or hashes them.
ECO_TARGETS := eco-src eco-synth eco-function eco-changed eco-map eco-route eco-gds eco-views \
               eco-picture eco-layout eco-signoff eco-release-views

ifneq ($(and $(ECO_PATCH),$(ECO_CHANGES)),)
include eco/function.mk
include eco/layout.mk
else
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "FAIL $@ set ECO_PATCH to the RTL patch and ECO_CHANGES to the counter list"
	@exit 1
endif
