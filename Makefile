# findlay-rke: synthesis, floorplan and placement of the partition and the top
#
# Each stage keeps its database under build/LEVEL/ and redoes only when the content of its inputs
# changes. The tool command lines are in tools/tools.mk.

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build

COLUMN := rke_column
TOP := rke

# RTL of each level, as its design description lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_rke_column ?= $(call design_files,rke_column)
RTL_rke ?= $(call design_files,rke)

SDC_rke_column ?= constraints/rke_column_func.sdc
SDC_rke ?= constraints/rke_func.sdc
VIEWS_SDC ?= constraints/rke_column_views.sdc
PIN_FILE ?= constraints/rke.pins

include tools/tools.mk
include scripts/checks.mk

export FLOW_DIR := flow
export PLATFORM_DIR THREADS PIN_FILE

VIEWS := $(BUILD)/$(COLUMN)/views
VIEW_CORNERS := slow fast typical
COLUMN_VIEWS := $(VIEWS)/$(COLUMN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(COLUMN)_$(corner).lib)

FLOW_SETUP := flow/common/libraries.tcl flow/common/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_SETUP) flow/common/floorplan.tcl flow/common/helpers.tcl \
  flow/common/pdn.tcl flow/common/reports.tcl flow/common/plan.tcl
PLACE_SCRIPTS := $(FLOW_SETUP) flow/common/place.tcl flow/common/helpers.tcl flow/common/reports.tcl

MEASURE = /usr/bin/time -f '%e s, %M kB' -o

.DEFAULT_GOAL := all

.PHONY: all column top synth-column floorplan-column place-column abstract-column \
  synth-top floorplan-top place-top early early-signoff pictures versions clean FORCE
.DELETE_ON_ERROR:

all: place-column place-top
column: place-column abstract-column
top: place-top

synth-column: $(BUILD)/$(COLUMN)/1_synth.v
floorplan-column: $(BUILD)/$(COLUMN)/2_floorplan.odb
place-column: $(BUILD)/$(COLUMN)/3_place.odb
abstract-column: $(COLUMN_VIEWS)
synth-top: $(BUILD)/$(TOP)/1_synth.v
floorplan-top: $(BUILD)/$(TOP)/2_floorplan.odb
place-top: $(BUILD)/$(TOP)/3_place.odb

# A stage's key is the hash of its inputs' contents and settings. It is rewritten only when that
# hash changes, so a stage redoes on content and never on dates alone.
define write_key
	@mkdir -p $$(readlink -m $(@D))
	@{ sha256sum $(filter-out FORCE,$^); echo '$(KEY_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D:%/keys=%) $(basename $(@F)): inputs changed"; fi
endef

# Runs one stage and keeps its time and peak memory beside the log.
# $(1) level, $(2) stage, $(3) command
define run_stage
	@mkdir -p $$(readlink -m $(BUILD)/$(1)/logs) $$(readlink -m $(BUILD)/$(1)/reports)
	@echo "$(1) $(2)"
	@$(MEASURE) $(BUILD)/$(1)/logs/$(2).time $(3) || \
	  { tail -40 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2) failed, log in $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@echo "$(1) $(2): $$(cat $(BUILD)/$(1)/logs/$(2).time)"
endef

# Environment of a level's stages
level_env = DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" SDC_FILE=$(SDC_$(1)) NETLIST=$(BUILD)/$(1)/1_synth.v \
  BLOCKS="$(BLOCKS_$(1))" BLOCK_VIEWS=$(VIEWS) BLOCK_LIBS="$(BLOCK_LIBS_$(1))" CORNERS="$(CORNERS)"

CORNERS := slow
BLOCKS_rke_column :=
BLOCKS_rke := $(COLUMN)
BLOCK_LIBS_rke := $(VIEWS)/$(COLUMN)_slow.lib
BLOCK_INPUTS_rke := $(COLUMN_VIEWS)
PIN_INPUTS_rke := $(PIN_FILE)

# $(1) level
define level_rules
$(BUILD)/$(1)/keys/%.key: KEY_SETTINGS = $$(call level_env,$(1))

$(BUILD)/$(1)/keys/synth.key: FORCE designs/$(1).json $$(RTL_$(1)) $$(SDC_$(1)) $$(SYNTH_SCRIPTS) flow/common/libraries.tcl \
  $$(BLOCK_LIBS_$(1))
	$$(write_key)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/keys/synth.key
	$$(call run_stage,$(1),1_synth,env $$(call level_env,$(1)) $$(call run_synthesis,$(BUILD)/$(1)/logs/1_synth.log))

$(BUILD)/$(1)/keys/floorplan.key: FORCE $(BUILD)/$(1)/1_synth.v $$(SDC_$(1)) $$(LAYOUT_SCRIPTS) \
  $$(FLOORPLAN_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl \
  $$(BLOCK_INPUTS_$(1)) $$(PIN_INPUTS_$(1))
	$$(write_key)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/keys/floorplan.key
	$$(call run_stage,$(1),2_floorplan,env $$(call level_env,$(1)) \
	  $$(call run_layout,flow/common/floorplan.tcl,$(BUILD)/$(1)/logs/2_floorplan.log))

$(BUILD)/$(1)/keys/place.key: FORCE $(BUILD)/$(1)/2_floorplan.odb $$(SDC_$(1)) $$(LAYOUT_SCRIPTS) \
  $$(PLACE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/place.tcl $$(BLOCK_INPUTS_$(1))
	$$(write_key)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/keys/place.key
	$$(call run_stage,$(1),3_place,env $$(call level_env,$(1)) \
	  $$(call run_layout,flow/common/place.tcl,$(BUILD)/$(1)/logs/3_place.log))
	@sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/$(1)/logs/3_place.log > $(BUILD)/$(1)/reports/3_place.congestion.txt
endef

$(eval $(call level_rules,$(COLUMN)))
$(eval $(call level_rules,$(TOP)))

# Views of the placed partition for the top: its LEF, and each corner's Liberty from a session of
# its own. Their SDC sets no driving cell, which would count the clock port's driver into every arc
# and hide hold at the top.
$(BUILD)/$(COLUMN)/keys/views.key: KEY_SETTINGS = VIEWS_SDC=$(VIEWS_SDC)
$(BUILD)/$(COLUMN)/keys/views.key: FORCE $(BUILD)/$(COLUMN)/3_place.odb $(VIEWS_SDC) $(LAYOUT_SCRIPTS) \
  $(FLOW_SETUP) flow/common/views.tcl
	$(write_key)

view_session = $(call run_stage,$(COLUMN),4_views_$(1),env $(call level_env,$(COLUMN)) CORNERS=$(1) VIEWS_SDC=$(VIEWS_SDC) \
  $(call run_layout,flow/common/views.tcl,$(BUILD)/$(COLUMN)/logs/4_views_$(1).log))

$(COLUMN_VIEWS) &: $(BUILD)/$(COLUMN)/keys/views.key
	$(call view_session,slow)
	$(call view_session,fast)
	$(call view_session,typical)

# Placed layouts in DEF for the early sign-off run of each level
early: $(BUILD)/$(COLUMN)/3_place.odb $(BUILD)/$(TOP)/3_place.odb
	@echo "signoff run signoff/$(COLUMN).toml --early $(BUILD)/$(COLUMN)/3_place.def"
	@echo "signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/3_place.def"

early-signoff: early
	signoff run signoff/$(COLUMN).toml --early $(BUILD)/$(COLUMN)/3_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/3_place.def

# Pictures of the placed layouts, drawn by OpenROAD from the DEF
pictures: $(BUILD)/$(COLUMN)/reports/3_place.png $(BUILD)/$(TOP)/reports/3_place.png

$(BUILD)/%/reports/3_place.png: $(BUILD)/%/3_place.odb flow/common/picture.tcl
	DESIGN=$* RESULTS_DIR=$(BUILD)/$* BLOCKS="$(BLOCKS_$*)" BLOCK_VIEWS=$(VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -threads 1 -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

versions:
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "layout: $(LAYOUT_VERSION)"

clean:
	rm -rf $(BUILD)/$(COLUMN) $(BUILD)/$(TOP)

FORCE:
