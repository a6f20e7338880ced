# Pictures of the routed block

FLOORPLAN_PICTURE_HASH  := $(call stage_hash,$(FINISH_HASH),flow/pictures.mk flow/unit_map.tcl flow/floorplan_image.py)
ROUTED_PICTURE_HASH     := $(call stage_hash,$(GDS_HASH),flow/pictures.mk flow/routed_image.py)
FLOORPLAN_PICTURE_STAMP := $(STAMPS)/8_floorplan_picture.$(FLOORPLAN_PICTURE_HASH)
ROUTED_PICTURE_STAMP    := $(STAMPS)/8_routed_picture.$(ROUTED_PICTURE_HASH)

.PHONY: pictures
pictures: $(FLOORPLAN_PICTURE_STAMP) $(ROUTED_PICTURE_STAMP)

# Map the cells to their units, then draw the floorplan by unit
# The DEF reader warns about every via layer that the picture leaves out.
$(FLOORPLAN_PICTURE_STAMP): $(FINISH_STAMP)
	$(call run_stage,8_floorplan_picture,unit_map)
	set -o pipefail; $(PYTHON_EXE) flow/floorplan_image.py $(TECH_DIR)/klayout/asap7.lyt $(PNR_DIR)/6_final.def \
	    $(PNR_DIR)/unit_map.txt $(PNR_DIR)/floorplan.png 2>&1 | grep -v '^Warning' | tee -a $(PNR_DIR)/8_floorplan_picture.log
	touch $@

# Draw every wire of the streamed layout
$(ROUTED_PICTURE_STAMP): $(GDS_STAMP)
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/8_routed_picture.*
	set -o pipefail; $(PYTHON_EXE) flow/routed_image.py $(FINAL_GDS) $(PNR_DIR)/routed.png 2>&1 | tee $(PNR_DIR)/8_routed_picture.log
	touch $@
