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

.PHONY: function early check-placed ci
function: tech
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out $(BUILD)/signoff/early

check-placed: place
	openroad -no_init -exit scripts/check_placed.tcl
	DATABASE=$(PLACED_DB) openroad -no_init -exit scripts/ring_sources.tcl

ci: function early check-placed

# Sign off the routed block
# The own checks run even when the sign-off command fails, so that one run
# gives every verdict.
.PHONY: signoff
signoff: $(GDS_STAMP) $(VIEWS_STAMP) $(FLOORPLAN_PICTURE_STAMP) $(ROUTED_PICTURE_STAMP)
	status=0; signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) own-checks DB=$(PNR_DIR)/6_final.odb GDS=$(FINAL_GDS) || status=1; \
	exit $$status
