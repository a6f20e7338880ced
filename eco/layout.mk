# ECO layout steps

ECO_PNR         := $(ECO_DIR)/pnr
ECO_STAMPS      := $(ECO_PNR)/stamps
ECO_VIEW_DIR    := $(ECO_DIR)/views
ECO_CHECKS_DIR  := $(ECO_DIR)/checks
ECO_GDS         := $(ECO_PNR)/6_final.gds
ECO_RELEASE_DIR := views/$(ECO_RELEASE)
ECO_OPENROAD    := openroad -no_init -no_splash -exit

# Stamp each step by its inputs and the base database
ECO_CHANGED_HASH := $(call stage_hash,$(SYNTH_HASH) $(ECO_SYNTH_HASH),eco/changed_registers.py eco/map_spares.py)
ECO_CONES_HASH   := $(call stage_hash,$(FINISH_HASH),eco/cone_dump.tcl $(ECO_CHANGES))
ECO_MAP_HASH     := $(call stage_hash,$(ECO_CHANGED_HASH) $(ECO_CONES_HASH),eco/map_spares.py)
ECO_ROUTE_HASH   := $(call stage_hash,$(ECO_MAP_HASH),eco/edit.tcl eco/route.tcl eco/check_route.tcl eco/layout.mk)
ECO_GDS_HASH     := $(call stage_hash,$(ECO_ROUTE_HASH) $(GDS_HASH),flow/gds_clear_dates.py scripts/gds_layers.py)
ECO_VIEWS_HASH   := $(call stage_hash,$(ECO_GDS_HASH) $(VIEWS_HASH),flow/views.tcl scripts/scan_chain_list.tcl)
ECO_PICTURE_HASH := $(call stage_hash,$(ECO_ROUTE_HASH),eco/picture_shapes.tcl eco/picture.py)

ECO_CHANGED_STAMP := $(ECO_STAMPS)/0_changed.$(ECO_CHANGED_HASH)
ECO_CONES_STAMP   := $(ECO_STAMPS)/1_cones.$(ECO_CONES_HASH)
ECO_MAP_STAMP     := $(ECO_STAMPS)/2_map.$(ECO_MAP_HASH)
ECO_ROUTE_STAMP   := $(ECO_STAMPS)/3_route.$(ECO_ROUTE_HASH)
ECO_GDS_STAMP     := $(ECO_STAMPS)/6_gds.$(ECO_GDS_HASH)
ECO_VIEWS_STAMP   := $(ECO_STAMPS)/7_views.$(ECO_VIEWS_HASH)
ECO_PICTURE_STAMP := $(ECO_STAMPS)/8_picture.$(ECO_PICTURE_HASH)

.PHONY: eco-changed eco-map eco-route eco-gds eco-views eco-picture eco-layout eco-signoff eco-release-views
eco-changed: $(ECO_CHANGED_STAMP)
eco-map: $(ECO_MAP_STAMP)
eco-route: $(ECO_ROUTE_STAMP)
eco-gds: $(ECO_GDS_STAMP)
eco-views: $(ECO_VIEWS_STAMP)
eco-picture: $(ECO_PICTURE_STAMP)
eco-layout: $(ECO_GDS_STAMP) $(ECO_VIEWS_STAMP) $(ECO_PICTURE_STAMP)

# Find the registers whose next state the patch changes
# Both syntheses are simulated from the same register states and inputs,
# and every register whose next state differs is listed. A proof of the
# final netlist against the patched synthesis is sign-off's equiv check.
$(ECO_CHANGED_STAMP): $(SYNTH_STAMP) $(ECO_SYNTH_STAMP)
	mkdir -p $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/0_changed.*
	set -o pipefail; $(PYTHON_EXE) eco/changed_registers.py $(BASE_NETLIST) $(ECO_SYNTH_DIR)/makatite_mds.v \
	    --library $(PLATFORM_DIR)/lib/NLDM --output $(ECO_PNR)/0_changed.txt 2>&1 | tee $(ECO_PNR)/0_changed.log
	touch $@

# Write the cones of the changed registers and the spares
$(ECO_CONES_STAMP): $(FINISH_STAMP)
	mkdir -p $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/1_cones.*
	set -o pipefail; BASE_DB=$(PNR_DIR)/6_final.odb CONE_FILE=$(ECO_PNR)/1_cones.txt \
	    CHANGED_REGISTERS="$$(awk '!/^#/ && NF {print $$1}' $(ECO_CHANGES))" \
	    $(ECO_OPENROAD) eco/cone_dump.tcl 2>&1 | tee $(ECO_PNR)/1_cones.log
	touch $@

# Map the change onto spare cells
$(ECO_MAP_STAMP): $(ECO_CHANGED_STAMP) $(ECO_CONES_STAMP)
	rm -f $(ECO_STAMPS)/2_map.*
	set -o pipefail; $(PYTHON_EXE) eco/map_spares.py --cones $(ECO_PNR)/1_cones.txt --counters $(ECO_CHANGES) \
	    --changed $(ECO_PNR)/0_changed.txt --library $(PLATFORM_DIR)/lib/NLDM \
	    --edits $(ECO_PNR)/2_edits.tcl --report $(ECO_PNR)/2_spares.csv 2>&1 | tee $(ECO_PNR)/2_map.log
	touch $@

# Edit the base database and route the touched nets
# The other wires are held, so a wire that blocks the new ones is only
# released on the next attempt, six at most. The scan chains are those of
# the base, so their list goes beside the database for the scan check.
$(ECO_ROUTE_STAMP): $(ECO_MAP_STAMP)
	rm -f $(ECO_STAMPS)/3_route.* $(ECO_PNR)/3_released.txt
	touch $(ECO_PNR)/3_released.txt
	set -o pipefail; for attempt in 1 2 3 4 5 6; do \
	    BASE_DB=$(PNR_DIR)/6_final.odb EDITS=$(ECO_PNR)/2_edits.tcl RELEASED_NETS=$(ECO_PNR)/3_released.txt \
	        TOUCHED_NETS=$(ECO_PNR)/3_touched.txt EDIT_DB=$(ECO_PNR)/3_edit.odb EDIT_DEF=$(ECO_PNR)/3_edit.def \
	        $(ECO_OPENROAD) eco/edit.tcl 2>&1 | tee $(ECO_PNR)/3_edit.log || exit 1; \
	    BASE_DB=$(PNR_DIR)/6_final.odb EDIT_DEF=$(ECO_PNR)/3_edit.def TOUCHED_NETS=$(ECO_PNR)/3_touched.txt \
	        ROUTE_DRC=$(ECO_PNR)/3_route_drc.rpt ROUTED_DB=$(ECO_PNR)/6_final.odb ROUTED_DEF=$(ECO_PNR)/6_final.def \
	        /usr/bin/time -f "Step 3_route: %e s, %M KB" \
	        $(ECO_OPENROAD) eco/route.tcl 2>&1 | tee $(ECO_PNR)/3_route.log || exit 1; \
	    ROUTED_DB=$(ECO_PNR)/6_final.odb TOUCHED_NETS=$(ECO_PNR)/3_touched.txt ROUTE_DRC=$(ECO_PNR)/3_route_drc.rpt \
	        CHECK_DRC=$(ECO_PNR)/3_check_drc.rpt BLOCKING_NETS=$(ECO_PNR)/3_blocking.txt \
	        $(ECO_OPENROAD) eco/check_route.tcl 2>&1 | tee $(ECO_PNR)/3_check.log || exit 1; \
	    grep -q "^Route: 0 violations" $(ECO_PNR)/3_check.log && break; \
	    test -s $(ECO_PNR)/3_blocking.txt || exit 1; \
	    cp $(ECO_PNR)/3_route.log $(ECO_PNR)/3_route.$$attempt.log; \
	    cp $(ECO_PNR)/3_check.log $(ECO_PNR)/3_check.$$attempt.log; \
	    { cat $(ECO_PNR)/3_released.txt; echo; cat $(ECO_PNR)/3_blocking.txt; } | sed '/^$$/d' | sort -u > $(ECO_PNR)/3_released.new; \
	    mv $(ECO_PNR)/3_released.new $(ECO_PNR)/3_released.txt; \
	done
	grep -q "^Route: 0 violations" $(ECO_PNR)/3_check.log
	cp $(PNR_DIR)/scan_chains.txt $(ECO_PNR)/scan_chains.txt
	touch $@

# Stream the GDS as the main build does
$(ECO_GDS_STAMP): $(ECO_ROUTE_STAMP) $(TECH_STAMP)
	rm -f $(ECO_STAMPS)/6_gds.*
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	    -rd design_name=makatite_mds \
	    -rd in_def=$(ECO_PNR)/6_final.def \
	    -rd in_files="$(CELL_GDS)" \
	    -rd seal_file= \
	    -rd layer_map= \
	    -rd tech_file=$(TECH_DIR)/klayout/asap7.lyt \
	    -rd out_file=$(ECO_GDS) \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_PNR)/6_gds.log
	set -o pipefail; $(PYTHON_EXE) flow/gds_clear_dates.py $(ECO_GDS) 2>&1 | tee -a $(ECO_PNR)/6_gds.log
	set -o pipefail; $(PYTHON_EXE) scripts/gds_layers.py $(ECO_GDS) 2>&1 | tee -a $(ECO_PNR)/6_gds.log
	touch $@

# Write the hand-off views of the ECO
# The main build's view scripts run on the ECO database, one session a
# corner and one a mode.
ECO_VIEW_SOURCES := $(VIEW_SOURCES) eco
$(ECO_VIEWS_STAMP): $(ECO_GDS_STAMP)
	rm -f $(ECO_STAMPS)/7_views.*
	rm -rf $(ECO_VIEW_DIR)
	mkdir -p $(ECO_VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	    set -o pipefail; SDC_FILE=$(SDC_FILE) PNR_DIR=$(ECO_PNR) SIGNOFF_MODE=$(SIGNOFF_MODE) VIEW_DIR=$(ECO_VIEW_DIR) \
	        VIEW_CORNER=$$corner openroad -no_init -exit flow/views.tcl 2>&1 | tee $(ECO_PNR)/7_views_$$corner.log || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	    set -o pipefail; SDC_FILE=$(SDC_FILE) PNR_DIR=$(ECO_PNR) SIGNOFF_MODE=$(SIGNOFF_MODE) VIEW_DIR=$(ECO_VIEW_DIR) \
	        VIEW_MODE=$$mode openroad -no_init -exit flow/views.tcl 2>&1 | tee $(ECO_PNR)/7_views_$$mode.log || exit 1; \
	done
	set -o pipefail; PNR_DIR=$(ECO_PNR) VIEW_DIR=$(ECO_VIEW_DIR) openroad -no_init -exit scripts/scan_chain_list.tcl 2>&1 \
	    | tee $(ECO_PNR)/7_views_scan_chains.log
	cp $(ECO_GDS) $(ECO_VIEW_DIR)/makatite_mds.gds
	commit=$$(git log -1 --format=%h -- $(ECO_VIEW_SOURCES) 2>/dev/null); \
	git diff --quiet HEAD -- $(ECO_VIEW_SOURCES) 2>/dev/null || commit="$${commit:-unknown}-modified"; \
	for view in $(RELEASE_VIEWS); do \
	    case $$view in *.lib) open='/*'; close=' */';; *) open='#'; close='';; esac; \
	    { echo "$$open Generated by make eco-views from $(notdir $(ECO_PATCH)), committed by make eco-release-views, at commit $$commit. Do not edit.$$close"; \
	      cat $(ECO_VIEW_DIR)/$$view; } > $(ECO_VIEW_DIR)/$$view.headed && mv $(ECO_VIEW_DIR)/$$view.headed $(ECO_VIEW_DIR)/$$view || exit 1; \
	done
	touch $@

# Draw the used spares and the new wires around the changed registers
$(ECO_PICTURE_STAMP): $(ECO_ROUTE_STAMP)
	rm -f $(ECO_STAMPS)/8_picture.*
	set -o pipefail; ECO_DB=$(ECO_PNR)/6_final.odb TOUCHED_NETS=$(ECO_PNR)/3_touched.txt SHAPES=$(ECO_PNR)/8_picture_shapes.txt \
	    CHANGED_REGISTERS="$$(awk '!/^#/ && NF {print $$1}' $(ECO_CHANGES))" \
	    $(ECO_OPENROAD) eco/picture_shapes.tcl 2>&1 | tee $(ECO_PNR)/8_picture.log
	set -o pipefail; $(PYTHON_EXE) eco/picture.py $(ECO_PNR)/8_picture_shapes.txt $(ECO_PNR)/eco.png 2>&1 \
	    | tee -a $(ECO_PNR)/8_picture.log
	touch $@

# Copy the ECO views from the build
eco-release-views: $(ECO_VIEWS_STAMP)
	$(need_release)
	mkdir -p $(ECO_RELEASE_DIR)
	cd $(ECO_VIEW_DIR) && cp $(RELEASE_VIEWS) $(CURDIR)/$(ECO_RELEASE_DIR)/

# Sign off the ECO with its own checks
# The project's scripts read the ECO database, GDS and views, and write
# beside them. Their reset check reads the main RTL, so it runs once more
# on the patched copy. make is called through a variable, so that make -n
# lists the sign-off run instead of starting it.
eco_checks_make = $(MAKE) --no-print-directory

eco-signoff: $(ECO_GDS_STAMP) $(ECO_VIEWS_STAMP) $(ECO_PICTURE_STAMP)
	$(need_release)
	status=0; signoff run $(SIGNOFF_CONFIG) -D release=$(ECO_RELEASE) || status=1; \
	$(eco_checks_make) own-checks DB=$(ECO_PNR)/6_final.odb GDS=$(ECO_GDS) \
	    CHECKS_DIR=$(ECO_CHECKS_DIR) VIEW_DIR=$(ECO_VIEW_DIR) || status=1; \
	set -o pipefail; $(PYTHON_EXE) scripts/reset_x_sim.py --root $(ECO_SRC) --work $(ECO_CHECKS_DIR)/reset_x_sim_patched \
	    2>&1 | tee $(ECO_CHECKS_DIR)/reset_x_sim_patched.log || status=1; \
	exit $$status
