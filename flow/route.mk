# Clock tree, routing, GDS and sign-off

ROUTE_SETTINGS := flow/route_settings.tcl flow/placement_edit.tcl flow/clock_report.tcl flow/timing_report.tcl \
                  flow/scan_enable.tcl
CTS_HASH       := $(call stage_hash,$(DETAIL_HASH),$(ROUTE_SETTINGS) flow/cts.tcl)
REPAIR_HASH    := $(call stage_hash,$(CTS_HASH),flow/cts_repair.tcl)
GROUTE_HASH    := $(call stage_hash,$(REPAIR_HASH),flow/global_route.tcl)
DROUTE_HASH    := $(call stage_hash,$(GROUTE_HASH),flow/detail_route.tcl)
ECO_HASH       := $(call stage_hash,$(DROUTE_HASH),flow/eco.tcl)
FINISH_HASH    := $(call stage_hash,$(ECO_HASH),flow/finish.tcl flow/vt_swap.tcl)
GDS_HASH       := $(call stage_hash,$(FINISH_HASH),flow/gds_clear_dates.py scripts/gds_layers.py)

CTS_STAMP      := $(STAMPS)/4_1_cts.$(CTS_HASH)
REPAIR_STAMP   := $(STAMPS)/4_2_cts_repair.$(REPAIR_HASH)
GROUTE_STAMP   := $(STAMPS)/5_1_global_route.$(GROUTE_HASH)
DROUTE_STAMP   := $(STAMPS)/5_2_detail_route.$(DROUTE_HASH)
ECO_STAMP      := $(STAMPS)/5_3_eco.$(ECO_HASH)
FINISH_STAMP   := $(STAMPS)/6_final.$(FINISH_HASH)
GDS_STAMP      := $(STAMPS)/6_gds.$(GDS_HASH)

FINAL_GDS      := $(PNR_DIR)/6_final.gds
CELL_GDS       := $(foreach vt, L R SL, $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts groute route eco finish gds
cts: $(REPAIR_STAMP)
groute: $(GROUTE_STAMP)
route: $(DROUTE_STAMP)
eco: $(ECO_STAMP)
finish: $(FINISH_STAMP)
gds: $(GDS_STAMP)

$(CTS_STAMP): $(DETAIL_STAMP)
	$(call run_stage,4_1_cts,cts)
	touch $@

$(REPAIR_STAMP): $(CTS_STAMP)
	$(call run_stage,4_2_cts_repair,cts_repair)
	touch $@

$(GROUTE_STAMP): $(REPAIR_STAMP)
	$(call run_stage,5_1_global_route,global_route)
	touch $@

$(DROUTE_STAMP): $(GROUTE_STAMP)
	$(call run_stage,5_2_detail_route,detail_route)
	grep -q "^Route: 0 violations" $(PNR_DIR)/5_2_detail_route.log
	touch $@

# Repair the last slew and hold misses on the extracted routing
# The router can stop with DRT-1231 (a pin without access point) on a net
# that kept its wire (run F8). The stage unroutes the kept wires that
# caused it in run R6, and should another cause remain, it runs again with
# the nets of the pins named so far unrouted, six times at most.
$(ECO_STAMP): $(DROUTE_STAMP)
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/5_3_eco.*
	set -o pipefail; pins=; for attempt in 1 2 3 4 5 6; do \
	    ECO_UNROUTE_PINS="$$pins" $(PNR_ENV) /usr/bin/time -f "Stage 5_3_eco: %e s, %M KB" \
	        openroad -no_init -exit flow/eco.tcl 2>&1 | tee $(PNR_DIR)/5_3_eco.log && break; \
	    more=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(PNR_DIR)/5_3_eco.log); \
	    test -n "$$more" || exit 1; \
	    mv $(PNR_DIR)/5_3_eco.log $(PNR_DIR)/5_3_eco.$$attempt.log; \
	    pins="$$pins $$more"; \
	done
	grep -q "^Route: 0 violations" $(PNR_DIR)/5_3_eco.log
	touch $@

$(FINISH_STAMP): $(ECO_STAMP)
	$(call run_stage,6_final,finish)
	touch $@

# Stream the GDS
# The fakerams have no layout in the kit, so they stay empty cells.
$(GDS_STAMP): $(FINISH_STAMP)
	rm -f $(STAMPS)/6_gds.*
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	    -rd design_name=makatite_mds \
	    -rd in_def=$(PNR_DIR)/6_final.def \
	    -rd in_files="$(CELL_GDS)" \
	    -rd seal_file= \
	    -rd layer_map= \
	    -rd tech_file=$(TECH_DIR)/klayout/asap7.lyt \
	    -rd out_file=$(FINAL_GDS) \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR_DIR)/6_gds.log
	set -o pipefail; $(PYTHON_EXE) flow/gds_clear_dates.py $(FINAL_GDS) 2>&1 | tee -a $(PNR_DIR)/6_gds.log
	set -o pipefail; $(PYTHON_EXE) scripts/gds_layers.py $(FINAL_GDS) 2>&1 | tee -a $(PNR_DIR)/6_gds.log
	touch $@
