# Hand-off views

VIEWS_HASH     := $(call stage_hash,$(FINISH_HASH),flow/views.tcl $(SDC_FILE))
VIEWS_STAMP    := $(STAMPS)/7_views.$(VIEWS_HASH)
VIEW_DIR       := $(BUILD)/views

.PHONY: views
views: $(VIEWS_STAMP)

# Write the hand-off views, one session a corner
$(VIEWS_STAMP): $(FINISH_STAMP) $(GDS_STAMP)
	rm -f $(STAMPS)/7_views.*
	mkdir -p $(VIEW_DIR)
	for corner in slow typical fast; do \
	    set -o pipefail; $(PNR_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner /usr/bin/time -f "Views $$corner: %e s, %M KB" \
	        openroad -no_init -exit flow/views.tcl 2>&1 | tee $(PNR_DIR)/7_views_$$corner.log || exit 1; \
	done
	cp $(FINAL_GDS) $(VIEW_DIR)/makatite_mds.gds
	touch $@

