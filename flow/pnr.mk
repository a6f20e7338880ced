# Floorplan and placement

PNR_DIR      := $(BUILD)/pnr
NETLIST      ?= $(BUILD)/synth/makatite_mds.v
SDC_FILE     ?= constraints/makatite_mds.sdc
SIGNOFF_MODE ?= func
# The layout is closed at the 900 MHz grade, and the 800 MHz grade is
# signed off on the same layout.
GRADE        ?= 900
PLACED_DB    := $(PNR_DIR)/3_4_detail_place.odb
PNR_SETTINGS := flow/config.tcl flow/pnr_settings.tcl
PNR_ENV      := NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) PNR_DIR=$(PNR_DIR) SIGNOFF_MODE=$(SIGNOFF_MODE) GRADE=$(GRADE)

# The synthesized netlist counts by its synthesis stamp, and a netlist given
# on the command line by its content.
ifeq ($(NETLIST),$(BUILD)/synth/makatite_mds.v)
NETLIST_KEY  := $(SYNTH_HASH)
NETLIST_DEP  := $(SYNTH_STAMP)
else
NETLIST_KEY  := $(shell cat $(NETLIST) | sha256sum | cut -c1-16)
NETLIST_DEP  := $(NETLIST)
endif

# Stamp each stage by the content of its inputs and of the stages before it
stage_hash    = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)
FLOORPLAN_HASH := $(call stage_hash,$(NETLIST_KEY) $(TECH_HASH),$(PNR_SETTINGS) flow/floorplan.tcl flow/pins.txt)
PDN_HASH       := $(call stage_hash,$(FLOORPLAN_HASH),flow/pdn.tcl)
SWAP_HASH      := $(call stage_hash,$(PDN_HASH),flow/scan_swap.tcl)
GLOBAL_HASH    := $(call stage_hash,$(SWAP_HASH),flow/global_place.tcl flow/spare_cells.tcl)
STITCH_HASH    := $(call stage_hash,$(GLOBAL_HASH),flow/scan_stitch.tcl)
DETAIL_HASH    := $(call stage_hash,$(STITCH_HASH) $(SIGNOFF_MODE) $(GRADE),flow/detail_place.tcl flow/layout_image.py $(SDC_FILE))

STAMPS         := $(PNR_DIR)/stamps
FLOORPLAN_STAMP := $(STAMPS)/2_1_floorplan.$(FLOORPLAN_HASH)
PDN_STAMP      := $(STAMPS)/2_2_pdn.$(PDN_HASH)
SWAP_STAMP     := $(STAMPS)/3_1_scan_swap.$(SWAP_HASH)
GLOBAL_STAMP   := $(STAMPS)/3_2_global_place.$(GLOBAL_HASH)
STITCH_STAMP   := $(STAMPS)/3_3_scan_stitch.$(STITCH_HASH)
DETAIL_STAMP   := $(STAMPS)/3_4_detail_place.$(DETAIL_HASH)

# Run one OpenROAD stage with its log, time and memory
define run_stage
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/$(1).*
	set -o pipefail; $(PNR_ENV) /usr/bin/time -f "Stage $(1): %e s, %M KB" \
	    openroad -no_init -exit flow/$(2).tcl 2>&1 | tee $(PNR_DIR)/$(1).log
endef

.PHONY: floorplan place
floorplan: $(PDN_STAMP)
place: $(DETAIL_STAMP)

$(FLOORPLAN_STAMP): $(NETLIST_DEP) $(TECH_STAMP)
	$(call run_stage,2_1_floorplan,floorplan)
	touch $@

$(PDN_STAMP): $(FLOORPLAN_STAMP)
	$(call run_stage,2_2_pdn,pdn)
	touch $@

$(SWAP_STAMP): $(PDN_STAMP)
	$(call run_stage,3_1_scan_swap,scan_swap)
	touch $@

$(GLOBAL_STAMP): $(SWAP_STAMP)
	$(call run_stage,3_2_global_place,global_place)
	touch $@

$(STITCH_STAMP): $(GLOBAL_STAMP)
	$(call run_stage,3_3_scan_stitch,scan_stitch)
	touch $@

$(DETAIL_STAMP): $(STITCH_STAMP)
	$(call run_stage,3_4_detail_place,detail_place)
	set -o pipefail; $(PYTHON_EXE) flow/layout_image.py $(TECH_DIR)/klayout/asap7.lyt \
	    $(PNR_DIR)/3_4_detail_place.def $(PNR_DIR)/placed.png 2>&1 | grep -v '^Warning' | tee -a $(PNR_DIR)/3_4_detail_place.log
	touch $@
