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

.PHONY: function early check-placed saturate reset-overlap reset-overlap-icarus ci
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

# Reset overlap sweep
# The control reset is stepped across the release of the core reset in
# quarter core cycles, from a random start state. RESET_OVERLAP_RTL names
# other RTL to run it on, such as a copy with a patch of tests/cases/.
RESET_OVERLAP_RTL ?= rtl
RESET_OVERLAP_DIR ?= $(BUILD)/reset_overlap

reset-overlap:
	rm -rf $(RESET_OVERLAP_DIR)
	mkdir -p $(RESET_OVERLAP_DIR)
	@echo "reset-overlap: building mds_reset_overlap_tb on $(RESET_OVERLAP_RTL)"
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	    --top-module mds_reset_overlap_tb -Mdir $(RESET_OVERLAP_DIR)/obj sim/*.sv $(RESET_OVERLAP_RTL)/*.sv \
	    tb/mds_reset_overlap_tb.sv \
	    > $(RESET_OVERLAP_DIR)/build.log 2>&1 || { tail -20 $(RESET_OVERLAP_DIR)/build.log; echo "FAIL reset_overlap none the testbench did not build"; exit 1; }
	timeout 300 $(RESET_OVERLAP_DIR)/obj/Vmds_reset_overlap_tb +verilator+rand+reset+2 +verilator+seed+1 \
	    > $(RESET_OVERLAP_DIR)/reset_overlap.log 2>&1; \
	status=$$?; grep -v '^ .*ns: reset_overlap: ' $(RESET_OVERLAP_DIR)/reset_overlap.log | tail -5; \
	grep ' | ' $(RESET_OVERLAP_DIR)/reset_overlap.log | sed 's/^ *[0-9.]* ns: reset_overlap: //'; \
	grep -q '^PASS reset_overlap ' $(RESET_OVERLAP_DIR)/reset_overlap.log && exit 0; \
	grep -q '^FAIL reset_overlap ' $(RESET_OVERLAP_DIR)/reset_overlap.log || \
	    echo "FAIL reset_overlap none the simulation ended without a verdict (status $$status)"; \
	exit 1

# Four-state run of the sweep's corners in Icarus
# Icarus runs about a thousand times slower than Verilator here, so this
# run takes one offset on each side of the window, with a 16-cycle core
# reset on an even edge, and leaves out the single-setting references.
reset-overlap-icarus:
	rm -rf $(RESET_OVERLAP_DIR)-icarus
	mkdir -p $(RESET_OVERLAP_DIR)-icarus
	@echo "reset-overlap-icarus: building mds_reset_overlap_tb on $(RESET_OVERLAP_RTL)"
	iverilog -g2012 -o $(RESET_OVERLAP_DIR)-icarus/sweep.vvp -s mds_reset_overlap_tb \
	    sim/*.sv $(RESET_OVERLAP_RTL)/*.sv tb/mds_reset_overlap_tb.sv \
	    > $(RESET_OVERLAP_DIR)-icarus/build.log 2>&1 || { grep -v 'constant selects' $(RESET_OVERLAP_DIR)-icarus/build.log | tail -20; echo "FAIL reset_overlap none the testbench did not build"; exit 1; }
	set -o pipefail; timeout 1800 vvp -n $(RESET_OVERLAP_DIR)-icarus/sweep.vvp +base_references +one_combination \
	    +first_offset=-8 +last_offset=2 +offset_step=10 2>&1 | tee $(RESET_OVERLAP_DIR)-icarus/reset_overlap.log
	grep -q '^PASS reset_overlap ' $(RESET_OVERLAP_DIR)-icarus/reset_overlap.log

# Full-length bitmap testbench
# Tracks of 32,768 segments write and read every word of every bitmap,
# which no test of the locked testbench reaches. BITMAP_REACH_RTL names
# other RTL to run it on, such as a copy with a gate mutant.
BITMAP_REACH_RTL ?= rtl
BITMAP_REACH_DIR ?= $(BUILD)/bitmap_reach

.PHONY: bitmap-reach
bitmap-reach:
	rm -rf $(BITMAP_REACH_DIR)
	mkdir -p $(BITMAP_REACH_DIR)
	@echo "bitmap-reach: building mds_bitmap_reach_tb on $(BITMAP_REACH_RTL)"
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	    --top-module mds_bitmap_reach_tb -Mdir $(BITMAP_REACH_DIR)/obj sim/*.sv $(BITMAP_REACH_RTL)/*.sv \
	    model/mds_model.sv tb/mds_bitmap_reach_tb.sv \
	    > $(BITMAP_REACH_DIR)/build.log 2>&1 || { tail -20 $(BITMAP_REACH_DIR)/build.log; echo "FAIL bitmap_reach none the testbench did not build"; exit 1; }
	timeout 120 $(BITMAP_REACH_DIR)/obj/Vmds_bitmap_reach_tb +verilator+seed+1 > $(BITMAP_REACH_DIR)/bitmap_reach.log 2>&1; \
	status=$$?; grep ': bitmap_reach: ' $(BITMAP_REACH_DIR)/bitmap_reach.log | head -40; \
	grep -q '^PASS bitmap_reach ' $(BITMAP_REACH_DIR)/bitmap_reach.log && { grep '^PASS bitmap_reach ' $(BITMAP_REACH_DIR)/bitmap_reach.log; exit 0; }; \
	grep '^FAIL bitmap_reach ' $(BITMAP_REACH_DIR)/bitmap_reach.log || \
	    echo "FAIL bitmap_reach none the simulation ended without a verdict (status $$status)"; \
	exit 1

# SRAM clock gate mutants
# Each mutant runs against the locked testbench and the full-length bitmap
# testbench. GATE_MUTANT_PATCHES names other patches, such as a bad case,
# and GATE_MUTANTS_EACH=1 builds both testbenches once for every mutant
# instead of once for all of them.
GATE_MUTANT_PATCHES ?= $(sort $(wildcard tests/cases/gate_mutant_close_*.patch tests/cases/gate_mutant_open_*.patch))
GATE_MUTANTS_EACH   ?=
GATE_MUTANTS_DIR    := $(BUILD)/gate_mutants

.PHONY: gate-mutants
gate-mutants:
	mkdir -p $(GATE_MUTANTS_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/gate_mutants.py --threads $(THREADS) --out $(GATE_MUTANTS_DIR) \
	    $(if $(GATE_MUTANTS_EACH),--each) $(GATE_MUTANT_PATCHES) 2>&1 | tee $(GATE_MUTANTS_DIR)/gate_mutants.log

# SRAM read data scramble
# SRAM_SCRAMBLE_PATCH names an RTL patch to run it on, such as a bad case,
# and SRAM_SCRAMBLE_KIT=1 builds with the kit's models of sim/ instead.
SRAM_SCRAMBLE_PATCH ?=
SRAM_SCRAMBLE_KIT   ?=
SRAM_SCRAMBLE_DIR   ?= $(BUILD)/sram_scramble

.PHONY: sram-scramble
sram-scramble:
	mkdir -p $(SRAM_SCRAMBLE_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/sram_scramble.py --threads $(THREADS) --out $(SRAM_SCRAMBLE_DIR) \
	    $(if $(SRAM_SCRAMBLE_PATCH),--patch $(SRAM_SCRAMBLE_PATCH)) $(if $(SRAM_SCRAMBLE_KIT),--kit-models) \
	    2>&1 | tee $(SRAM_SCRAMBLE_DIR)/sram_scramble.log

# Directed AXI handshake and BACKEND_BUSY testbench
# A write or read whose valids fall in a control reset before its handshake,
# and STATUS read in every cycle after a STOP or FLUSH write. AXI_BUSY_RTL
# names other RTL to run it on, such as that of release 1.4, on which it must fail.
AXI_BUSY_RTL ?= rtl
AXI_BUSY_DIR ?= $(BUILD)/axi_busy

.PHONY: axi-busy
axi-busy:
	rm -rf $(AXI_BUSY_DIR)
	mkdir -p $(AXI_BUSY_DIR)
	@echo "axi-busy: building mds_axi_busy_tb on $(AXI_BUSY_RTL)"
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	    --top-module mds_axi_busy_tb -Mdir $(AXI_BUSY_DIR)/obj sim/*.sv $(AXI_BUSY_RTL)/*.sv \
	    tb/mds_axi_busy_tb.sv \
	    > $(AXI_BUSY_DIR)/build.log 2>&1 || { tail -20 $(AXI_BUSY_DIR)/build.log; echo "FAIL axi_busy none the testbench did not build"; exit 1; }
	timeout 300 $(AXI_BUSY_DIR)/obj/Vmds_axi_busy_tb +verilator+rand+reset+2 +verilator+seed+1 \
	    > $(AXI_BUSY_DIR)/axi_busy.log 2>&1; \
	status=$$?; grep ': axi_busy: ' $(AXI_BUSY_DIR)/axi_busy.log | head -60; \
	grep -q '^PASS axi_busy ' $(AXI_BUSY_DIR)/axi_busy.log && { grep '^PASS axi_busy ' $(AXI_BUSY_DIR)/axi_busy.log; exit 0; }; \
	grep '^FAIL axi_busy ' $(AXI_BUSY_DIR)/axi_busy.log || \
	    echo "FAIL axi_busy none the simulation ended without a verdict (status $$status)"; \
	exit 1

# Directed command and counter edge testbench
# Each edge of Command order, Throughput and Registers in the interface
# specification is read at the port one core_clk edge on each side.
# EDGES_RTL names other RTL to run it on, such as a copy with a patch of
# tests/cases/, on which it must fail.
EDGES_RTL ?= rtl
EDGES_DIR ?= $(BUILD)/edges

.PHONY: edges
edges:
	rm -rf $(EDGES_DIR)
	mkdir -p $(EDGES_DIR)
	@echo "edges: building mds_edges_tb on $(EDGES_RTL)"
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	    --top-module mds_edges_tb -Mdir $(EDGES_DIR)/obj sim/*.sv $(EDGES_RTL)/*.sv \
	    tb/mds_edges_tb.sv \
	    > $(EDGES_DIR)/build.log 2>&1 || { tail -20 $(EDGES_DIR)/build.log; echo "FAIL edges none the testbench did not build"; exit 1; }
	timeout 120 $(EDGES_DIR)/obj/Vmds_edges_tb +verilator+rand+reset+2 +verilator+seed+1 \
	    > $(EDGES_DIR)/edges.log 2>&1; \
	status=$$?; grep ': edges: ' $(EDGES_DIR)/edges.log | head -120; \
	grep -q '^PASS edges ' $(EDGES_DIR)/edges.log && { grep '^PASS edges ' $(EDGES_DIR)/edges.log; exit 0; }; \
	grep '^FAIL edges ' $(EDGES_DIR)/edges.log || \
	    echo "FAIL edges none the simulation ended without a verdict (status $$status)"; \
	exit 1

ci: function early check-placed saturate reset-overlap gate-mutants sram-scramble axi-busy edges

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
