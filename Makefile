TOP := hekla_erc
THREADS ?= 8
BUILD := build
RTL_FILELIST ?= rtl/files.f
FUNC_SDC := constraints/hekla_erc_func.sdc
SHIFT_SDC := constraints/hekla_erc_shift.sdc

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place checks check_floorplan equiv image ci clean FORCE

export PDK_ROOT FLOW_HOME THREADS
export FLOW_BUILD := $(CURDIR)/$(BUILD)

# sources of the list, relative to the checkout or to the list
RTL_FILES = $(foreach file,$(shell sed -e 's|#.*||' -e 's|//.*||' $(RTL_FILELIST)),$(if $(wildcard $(file)),$(file),$(dir $(RTL_FILELIST))$(file)))

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
FLOW_FILES := flow/settings.tcl $(FUNC_SDC)

# A stage's sum changes only when the content of its inputs or its command changes, and the
# stage is redone only then: $(call sum,NAME,FILES,WORDS)
define sum
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum
	@rm -f $(STAMPS)/$(1).new
endef

# $(call timed,NAME,COMMAND)
define timed
	@echo "$(1): started"
	@start=$$(date +%s); $(2) 2>&1 | tee $(LOGS)/$(1).log; \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

all: place

# synthesis
$(STAMPS)/synth.sum: $(RTL_FILELIST) FORCE
	$(call sum,synth,$(RTL_FILELIST) $(RTL_FILES) $(FUNC_SDC) $(TOOL_FILES),$(SYNTH_CMD) $(TOOL_VERSIONS))

$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth.sum
	@rm -rf $(BUILD)/synth
	$(call timed,synth,SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD)/synth SYNTH_FILELIST=$(RTL_FILELIST) SYNTH_SDC=$(FUNC_SDC) $(SYNTH_CMD))
	@scripts/cell_counts.py $@ | tee $(BUILD)/synth/counts.txt

synth: $(BUILD)/synth/$(TOP).v

# layout stages, each from the database of the one before
$(STAMPS)/floorplan.sum: $(BUILD)/synth/$(TOP).v FORCE
	$(call sum,floorplan,$< flow/floorplan.tcl $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call timed,floorplan,$(PNR_CMD) flow/floorplan.tcl)

$(STAMPS)/scan.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call sum,scan,$(BUILD)/1_floorplan.def flow/scan.tcl $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS))

$(BUILD)/2_scan.odb: $(STAMPS)/scan.sum
	$(call timed,scan,$(PNR_CMD) flow/scan.tcl)

$(STAMPS)/pdn.sum: $(BUILD)/2_scan.odb FORCE
	$(call sum,pdn,$(BUILD)/2_scan.def flow/pdn.tcl $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call timed,pdn,$(PNR_CMD) flow/pdn.tcl)

$(STAMPS)/place.sum: $(BUILD)/3_pdn.odb FORCE
	$(call sum,place,$(BUILD)/3_pdn.def flow/place.tcl $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS))

$(BUILD)/4_place.odb: $(STAMPS)/place.sum
	$(call timed,place,$(PNR_CMD) flow/place.tcl)

floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# checks on the placed design
checks: $(BUILD)/4_place.odb
	CHECK_STAGE=4_place CHECK_SDC=$(FUNC_SDC) $(PNR_CMD) flow/checks.tcl 2>&1 | tee $(LOGS)/checks_func.log
	CHECK_STAGE=4_place CHECK_SDC=$(SHIFT_SDC) $(PNR_CMD) flow/checks.tcl 2>&1 | tee $(LOGS)/checks_shift.log

check_floorplan: $(BUILD)/4_place.odb
	LAYOUT_DEF=$(BUILD)/4_place.def openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

equiv: $(BUILD)/4_place.odb
	$(call timed,equiv,$(EQUIV_CMD) $(BUILD)/4_place.v $(BUILD)/synth/$(TOP).v $(RTL_FILELIST) $(BUILD)/synth/stages $(BUILD)/equiv)

# The picture is drawn large enough to show the cells, then cut to 64 colours to stay small.
image: $(BUILD)/4_place.odb
	LAYOUT_DEF=$(BUILD)/4_place.def LAYOUT_IMAGE=$(BUILD)/placed.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	convert $(BUILD)/placed.png -colors 64 doc/images/placed.png

ci:
	scripts/ci_flow.sh

clean:
	rm -rf $(BUILD)/*

FORCE:
