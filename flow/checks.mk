# Project sign-off scripts

CHECKS_DIR     := $(BUILD)/checks
DB             ?= $(PNR_DIR)/6_final.odb
GDS            ?= $(PNR_DIR)/6_final.gds
CHECK_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

# Run one script into its log, and note a failure without stopping
# Every script runs even when an earlier one fails, so that one pass shows
# every verdict.
define run_check
	set -o pipefail; $(2) 2>&1 | tee $(CHECKS_DIR)/$@/$(1).log || echo $(1) >> $(CHECKS_DIR)/$@/failed
endef

# Print the verdicts and fail if any script failed
define report_checks
	@echo "Verdicts of $@:"
	@grep -h -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$@/*.log || true
	@if [ -e $(CHECKS_DIR)/$@/failed ]; then echo "Failed: $$(tr '\n' ' ' < $(CHECKS_DIR)/$@/failed)"; exit 1; fi
endef

.PHONY: own-checks own-checks-placed ring-sources

# Write the ring feed points of the IR check into the sign-off configuration
ring-sources: $(PDN_STAMP)
	DATABASE=$(PNR_DIR)/2_2_pdn.odb RING_SOURCES_WRITE=1 $(CHECK_OPENROAD) scripts/ring_sources.tcl

own-checks:
	rm -rf $(CHECKS_DIR)/$@
	mkdir -p $(CHECKS_DIR)/$@
	$(call run_check,scan_shift_sim,$(PYTHON_EXE) scripts/scan_shift_sim.py $(DB) --work $(CHECKS_DIR)/$@/scan_shift_sim)
	$(call run_check,reset_x_sim,$(PYTHON_EXE) scripts/reset_x_sim.py --work $(CHECKS_DIR)/$@/reset_x_sim)
	$(call run_check,vt_mix,DATABASE=$(DB) $(CHECK_OPENROAD) scripts/vt_mix.tcl)
	$(call run_check,grid_share,DATABASE=$(DB) $(CHECK_OPENROAD) scripts/grid_share.tcl)
	$(call run_check,utilization,DATABASE=$(DB) $(CHECK_OPENROAD) scripts/utilization.tcl)
	$(call run_check,ring_sources,DATABASE=$(DB) $(CHECK_OPENROAD) scripts/ring_sources.tcl)
	$(call run_check,gds_layers,$(PYTHON_EXE) scripts/gds_layers.py $(GDS))
	$(call run_check,check_views,$(PYTHON_EXE) scripts/check_views.py --views $(VIEW_DIR) --database $(DB) --work $(CHECKS_DIR)/$@/check_views)
	$(call report_checks)

own-checks-placed:
	rm -rf $(CHECKS_DIR)/$@
	mkdir -p $(CHECKS_DIR)/$@
	$(call run_check,scan_shift_sim,$(PYTHON_EXE) scripts/scan_shift_sim.py $(PLACED_DB) --work $(CHECKS_DIR)/$@/scan_shift_sim)
	$(call run_check,reset_x_sim,$(PYTHON_EXE) scripts/reset_x_sim.py --work $(CHECKS_DIR)/$@/reset_x_sim)
	$(call run_check,vt_mix,DATABASE=$(PLACED_DB) $(CHECK_OPENROAD) scripts/vt_mix.tcl)
	$(call run_check,grid_share,DATABASE=$(PLACED_DB) $(CHECK_OPENROAD) scripts/grid_share.tcl)
	$(call run_check,utilization,DATABASE=$(PLACED_DB) $(CHECK_OPENROAD) scripts/utilization.tcl)
	$(call run_check,ring_sources,DATABASE=$(PLACED_DB) $(CHECK_OPENROAD) scripts/ring_sources.tcl)
	$(call report_checks)
