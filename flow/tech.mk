# Seven-layer technology

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR     := $(BUILD)/tech
TECH_SCRIPT  := flow/tech/setup_tech.tcl
TECH_INPUTS  := $(TECH_SCRIPT) \
                $(addprefix $(PLATFORM_DIR)/lef/, \
                    asap7_tech_1x_201209.lef \
                    asap7sc7p5t_28_L_1x_220121a.lef \
                    asap7sc7p5t_28_R_1x_220121a.lef \
                    asap7sc7p5t_28_SL_1x_220121a.lef \
                    fakeram_256x128.lef \
                    fakeram_256x64.lef \
                    fakeram7_128x64.lef) \
                $(addprefix $(PLATFORM_DIR)/, \
                    rcx_patterns.rules \
                    openRoad/make_tracks.tcl \
                    setRC.tcl \
                    fastroute.tcl \
                    KLayout/asap7.lyt \
                    KLayout/asap7.lyp)

# Stamp by content, because a fresh checkout gives every file a new date
TECH_HASH    := $(shell cat $(TECH_INPUTS) | sha256sum | cut -c1-16)
TECH_STAMP   := $(TECH_DIR)/stamp.$(TECH_HASH)

.PHONY: tech
tech: $(TECH_STAMP)

$(TECH_STAMP):
	mkdir -p $(TECH_DIR)
	rm -f $(TECH_DIR)/stamp.*
	set -o pipefail; tclsh $(TECH_SCRIPT) $(PLATFORM_DIR) $(TECH_DIR) | tee $(TECH_DIR)/setup_tech.log
	touch $@
