# Synthesis

TAPS          ?= 9
SYNTH_DIR     := $(BUILD)/synth
SYNTH_LIBS    := $(foreach family, AO INVBUF OA SIMPLE SEQ, \
                     $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_*VT_SS_nldm_*.lib*)) \
                 $(addprefix $(PLATFORM_DIR)/lib/NLDM/, fakeram_256x128.lib fakeram_256x64.lib fakeram7_128x64.lib)
SYNTH_INPUTS  := flow/synth.tcl flow/config.tcl $(sort $(wildcard rtl/*.sv)) $(sort $(SYNTH_LIBS)) \
                 $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
REPORT_INPUTS := flow/synth_report.tcl flow/synth.mk constraints/makatite_mds.sdc

# Stamp by content, because a fresh checkout gives every file a new date
SYNTH_HASH    := $(shell (echo TAPS=$(TAPS); cat $(SYNTH_INPUTS)) | sha256sum | cut -c1-16)
SYNTH_STAMP   := $(SYNTH_DIR)/stamp.$(SYNTH_HASH)
REPORT_HASH   := $(shell (echo $(SYNTH_HASH); cat $(REPORT_INPUTS)) | sha256sum | cut -c1-16)
REPORT_STAMP  := $(SYNTH_DIR)/report.$(REPORT_HASH)

export FLOW_HOME

.PHONY: synth synth-netlist
synth: $(REPORT_STAMP)
synth-netlist: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/stamp.* $(SYNTH_DIR)/report.*
	TAPS=$(TAPS) SYNTH_DIR=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	touch $@

$(REPORT_STAMP): $(SYNTH_STAMP)
	rm -f $(SYNTH_DIR)/report.*
	set -o pipefail; SYNTH_DIR=$(SYNTH_DIR) sta -no_init -no_splash -threads 4 -exit flow/synth_report.tcl 2>&1 | tee $(SYNTH_DIR)/report.log
	touch $@
