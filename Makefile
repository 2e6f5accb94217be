# findlay-rke: synthesis, floorplan, placement, clock tree, routing and GDS of the partition and the top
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
include scripts/latency.mk
include scripts/rate.mk
include scripts/strings.mk
include scripts/handoff_checks.mk

export FLOW_DIR := flow
export PLATFORM_DIR THREADS PIN_FILE

VIEWS := $(BUILD)/$(COLUMN)/views
VIEW_CORNERS := slow fast typical
COLUMN_VIEWS := $(VIEWS)/$(COLUMN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(COLUMN)_$(corner).lib)

FLOW_SETUP := flow/common/libraries.tcl flow/common/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_SETUP) flow/common/floorplan.tcl flow/common/procs.tcl \
  flow/common/pdn.tcl flow/common/reports.tcl flow/common/plan.tcl flow/common/scan.tcl
PLACE_SCRIPTS := $(FLOW_SETUP) flow/common/place.tcl flow/common/procs.tcl flow/common/reports.tcl \
  flow/common/scan.tcl
STAGE_SCRIPTS := $(FLOW_SETUP) flow/common/procs.tcl flow/common/clocks.tcl flow/common/reports.tcl
CTS_SCRIPTS := $(STAGE_SCRIPTS) flow/common/cts.tcl flow/common/clock_report.tcl
GRT_SCRIPTS := $(STAGE_SCRIPTS) flow/common/global_route.tcl tools/hooks/crosstalk.tcl
ROUTE_SCRIPTS := $(STAGE_SCRIPTS) flow/common/route.tcl
ECO_SCRIPTS := $(STAGE_SCRIPTS) flow/common/eco.tcl flow/common/eco_edits.tcl
FINAL_SCRIPTS := $(STAGE_SCRIPTS) flow/common/final.tcl flow/common/eco_edits.tcl flow/common/clock_report.tcl

MEASURE = /usr/bin/time -f '%e s, %M kB' -o

.DEFAULT_GOAL := all

.PHONY: all column top synth-column floorplan-column place-column cts-column route-column gds-column \
  abstract-column eco-column eco-top synth-top floorplan-top place-top cts-top route-top gds-top early early-signoff pictures \
  route-pictures gds-pictures versions clean FORCE
.DELETE_ON_ERROR:

all: place-column place-top
column: place-column abstract-column
top: place-top

synth-column: $(BUILD)/$(COLUMN)/1_synth.v
floorplan-column: $(BUILD)/$(COLUMN)/2_floorplan.odb
place-column: $(BUILD)/$(COLUMN)/3_place.odb
cts-column: $(BUILD)/$(COLUMN)/4_cts.odb
route-column: $(BUILD)/$(COLUMN)/6_final.odb
eco-column: $(BUILD)/$(COLUMN)/5_3_eco.edits
gds-column: $(BUILD)/$(COLUMN)/6_final.gds
abstract-column: $(COLUMN_VIEWS)
synth-top: $(BUILD)/$(TOP)/1_synth.v
floorplan-top: $(BUILD)/$(TOP)/2_floorplan.odb
place-top: $(BUILD)/$(TOP)/3_place.odb
cts-top: $(BUILD)/$(TOP)/4_cts.odb
route-top: $(BUILD)/$(TOP)/6_final.odb
eco-top: $(BUILD)/$(TOP)/5_3_eco.edits
gds-top: $(BUILD)/$(TOP)/6_final.gds

# A stage's key is the hash of its inputs' contents and settings. It is rewritten only when that
# hash changes, so a stage redoes on content and never on dates alone. The new hash goes to a file of
# the shell's own and is renamed into place, so that make runs side by side can read the same key.
define write_key
	@mkdir -p $$(readlink -m $(@D)); new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(subst $(BUILD),BUILD,$(KEY_SETTINGS))'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@D:%/keys=%) $(basename $(@F)): inputs changed"; fi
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
  BLOCKS="$(BLOCKS_$(1))" BLOCK_VIEWS=$(VIEWS) BLOCK_LIBS="$(BLOCK_LIBS_$(1))" CORNERS="$(CORNERS)" \
  STREAM_OUTPUT_MARGIN=$(STREAM_OUTPUT_MARGIN_$(1))

# Placement times the slow corner. From the clock tree on, setup and hold are repaired at the slow
# and fast corners together.
CORNERS := slow
REPAIR_CORNERS := slow fast
BLOCKS_rke_column :=
BLOCKS_rke := $(COLUMN)
BLOCK_LIBS_rke := $(VIEWS)/$(COLUMN)_slow.lib
BLOCK_INPUTS_rke := $(COLUMN_VIEWS)
PIN_INPUTS_rke := $(PIN_FILE)
# The partition's floorplan places its ports from its pin file, so the file is an input of the stage.
# The top's layout closes its stream outputs 45 ps inside their budget, for flat timing (the
# specification, Clocks and budgets).
STREAM_OUTPUT_MARGIN_rke := 45
STREAM_OUTPUT_MARGIN_rke_column := 0
PIN_INPUTS_rke_column := constraints/rke_column.pins

# $(1) level
define level_rules
$(BUILD)/$(1)/keys/%.key: KEY_SETTINGS = $$(call level_env,$(1))

$(BUILD)/$(1)/keys/synth.key: FORCE designs/$(1).json $$(RTL_$(1)) $$(SDC_$(1)) $$(SYNTH_SCRIPTS) flow/common/libraries.tcl \
  $$(BLOCK_LIBS_$(1)) $$(SYNTH_PLAN_$(1))
	$$(write_key)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/keys/synth.key
	$$(call run_stage,$(1),1_synth,env $$(call level_env,$(1)) $$(if $$(SYNTH_PLAN_$(1)),SYNTH_FLOORPLAN=$$(SYNTH_PLAN_$(1))) \
	  $$(call run_synthesis,$(BUILD)/$(1)/logs/1_synth.log))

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

$(BUILD)/$(1)/keys/cts.key: KEY_SETTINGS = $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)"
$(BUILD)/$(1)/keys/cts.key: FORCE $(BUILD)/$(1)/3_place.odb $$(SDC_$(1)) $$(LAYOUT_SCRIPTS) \
  $$(CTS_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/cts.tcl $$(BLOCK_INPUTS_$(1))
	$$(write_key)

# The tree's clock-pin slew at the typical corner, as sign-off reads it, from a session of its own
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/keys/cts.key
	$$(call run_stage,$(1),4_cts,env $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)" \
	  $$(call run_layout,flow/common/cts.tcl,$(BUILD)/$(1)/logs/4_cts.log))
	$$(call run_stage,$(1),4_clocks_typical,env $$(call level_env,$(1)) CORNERS=typical STAGE=4_cts \
	  $$(call run_layout,flow/common/clock_report.tcl,$(BUILD)/$(1)/logs/4_clocks_typical.log))

$(BUILD)/$(1)/keys/grt.key: KEY_SETTINGS = $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)"
$(BUILD)/$(1)/keys/grt.key: FORCE $(BUILD)/$(1)/4_cts.odb $$(SDC_$(1)) $$(LAYOUT_SCRIPTS) \
  $$(GRT_SCRIPTS) flow/$(1)/setup.tcl $$(BLOCK_INPUTS_$(1))
	$$(write_key)

# The global route is judged before detailed routing: the stage stops on overflow, and its report
# gives the slack that detailed routing starts from.
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/keys/grt.key
	$$(call run_stage,$(1),5_1_grt,env $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)" \
	  $$(call run_layout,flow/common/global_route.tcl,$(BUILD)/$(1)/logs/5_1_grt.log))
	@sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/$(1)/logs/5_1_grt.log > $(BUILD)/$(1)/reports/5_1_grt.congestion.txt

$(BUILD)/$(1)/keys/route.key: KEY_SETTINGS = $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)"
$(BUILD)/$(1)/keys/route.key: FORCE $(BUILD)/$(1)/5_1_grt.odb $$(SDC_$(1)) $$(LAYOUT_SCRIPTS) \
  $$(ROUTE_SCRIPTS) flow/$(1)/setup.tcl $$(BLOCK_INPUTS_$(1))
	$$(write_key)

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/keys/route.key
	$$(call run_stage,$(1),5_2_route,env $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)" \
	  $$(call run_layout,flow/common/route.tcl,$(BUILD)/$(1)/logs/5_2_route.log))

# The ECO stage chooses its edits on the routed database's extracted wires, and the final stage
# applies them, so a new choice of edits redoes neither routing stage.
$(BUILD)/$(1)/keys/eco.key: KEY_SETTINGS = $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)"
$(BUILD)/$(1)/keys/eco.key: FORCE $(BUILD)/$(1)/5_2_route.odb $$(SDC_$(1)) $$(LAYOUT_SCRIPTS) \
  $$(ECO_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/eco.tcl $$(BLOCK_INPUTS_$(1))
	$$(write_key)

$(BUILD)/$(1)/5_3_eco.edits: $(BUILD)/$(1)/keys/eco.key
	$$(call run_stage,$(1),5_3_eco,env $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)" \
	  $$(call run_layout,flow/common/eco.tcl,$(BUILD)/$(1)/logs/5_3_eco.log))

$(BUILD)/$(1)/keys/final.key: KEY_SETTINGS = $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)"
$(BUILD)/$(1)/keys/final.key: FORCE $(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/5_3_eco.edits $$(SDC_$(1)) \
  $$(LAYOUT_SCRIPTS) $$(FINAL_SCRIPTS) flow/$(1)/setup.tcl $$(BLOCK_INPUTS_$(1))
	$$(write_key)

# Sign-off reads the clock-pin slew at the typical corner, so a session of its own reads it there.
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/keys/final.key
	$$(call run_stage,$(1),6_final,env $$(call level_env,$(1)) CORNERS="$(REPAIR_CORNERS)" \
	  $$(call run_layout,flow/common/final.tcl,$(BUILD)/$(1)/logs/6_final.log))
	$$(call run_stage,$(1),6_clocks_typical,env $$(call level_env,$(1)) CORNERS=typical STAGE=6_final \
	  $$(call run_layout,flow/common/clock_report.tcl,$(BUILD)/$(1)/logs/6_clocks_typical.log))
	@ln -sf 6_final.def $(BUILD)/$(1)/final.def
	@ln -sf 6_final.v $(BUILD)/$(1)/final.v

$(BUILD)/$(1)/keys/gds.key: KEY_SETTINGS = GDS_FILES="$$(GDS_FILES_$(1))" LEF_FILES="$$(LEF_FILES_$(1))"
$(BUILD)/$(1)/keys/gds.key: FORCE $(BUILD)/$(1)/6_final.odb flow/common/gds.py $$(GDS_FILES_$(1)) $$(LEF_FILES_$(1))
	$$(write_key)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/keys/gds.key
	$$(call run_stage,$(1),6_gds,klayout -zz -rd design=$(1) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$$(abspath $(BUILD)/$(1)/6_final.def) -rd lef_files="$$(abspath $$(LEF_FILES_$(1)))" \
	  -rd gds_files="$$(abspath $$(GDS_FILES_$(1)))" -rd allow_empty='^fakeram' -rd copy_pins=$$(COPY_PINS_$(1)) \
	  -rd out_file=$$(abspath $$@) -r flow/common/gds.py > $(BUILD)/$(1)/logs/6_gds.log 2>&1)
	@ln -sf 6_final.gds $(BUILD)/$(1)/final.gds

# Netlist and parasitics of a stage for flat timing: extracted once routed, estimated before
.PRECIOUS: $(BUILD)/$(1)/keys/parasitics_%.key
$(BUILD)/$(1)/keys/parasitics_%.key: FORCE $(BUILD)/$(1)/%.odb flow/common/parasitics.tcl $$(FLOW_SETUP) \
  $$(LAYOUT_SCRIPTS) $$(SDC_$(1)) $$(BLOCK_INPUTS_$(1))
	$$(write_key)

$(BUILD)/$(1)/%.spef: $(BUILD)/$(1)/keys/parasitics_%.key
	$$(call run_stage,$(1),$$*_parasitics,env $$(call level_env,$(1)) STAGE=$$* \
	  $$(call run_layout,flow/common/parasitics.tcl,$(BUILD)/$(1)/logs/$$*_parasitics.log))
endef

# Layouts and abstracts that the GDS merge reads. The SRAMs have none in the kit and stay empty.
# The partition's pins are copied to the drawing layers, so that the top's wires join them.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_FILES_rke_column := $(CELL_GDS)
GDS_FILES_rke := $(CELL_GDS) $(BUILD)/$(COLUMN)/6_final.gds
LEF_FILES_rke_column := $(KIT_LEFS)
LEF_FILES_rke := $(KIT_LEFS) $(VIEWS)/$(COLUMN).lef
COPY_PINS_rke_column := 1
COPY_PINS_rke := 0

# The top's synthesis lays its logic out roughly in the die, round the SRAMs and partitions and towards
# the pins, and gives paths over long wires faster logic. The die, pins and macros come from the
# floorplan of a first synthesis without that layout, in a folder of its own.
PLAN := $(BUILD)/$(TOP)/plan
SYNTH_PLAN_rke := $(PLAN)/2_floorplan.def
plan_env = $(call level_env,$(TOP)) RESULTS_DIR=$(PLAN) NETLIST=$(PLAN)/1_synth.v

$(eval $(call level_rules,$(COLUMN)))
$(eval $(call level_rules,$(TOP)))


$(PLAN)/keys/%.key: KEY_SETTINGS = $(plan_env)
$(PLAN)/keys/synth.key: FORCE designs/$(TOP).json $(RTL_rke) $(SDC_rke) $(SYNTH_SCRIPTS) flow/common/libraries.tcl \
  $(BLOCK_LIBS_rke)
	$(write_key)

$(PLAN)/1_synth.v: $(PLAN)/keys/synth.key
	$(call run_stage,$(TOP)/plan,1_synth,env $(plan_env) $(call run_synthesis,$(PLAN)/logs/1_synth.log))

$(PLAN)/keys/floorplan.key: FORCE $(PLAN)/1_synth.v $(SDC_rke) $(LAYOUT_SCRIPTS) $(FLOORPLAN_SCRIPTS) \
  flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl $(BLOCK_INPUTS_rke) $(PIN_INPUTS_rke)
	$(write_key)

$(PLAN)/2_floorplan.def: $(PLAN)/keys/floorplan.key
	$(call run_stage,$(TOP)/plan,2_floorplan,env $(plan_env) \
	  $(call run_layout,flow/common/floorplan.tcl,$(PLAN)/logs/2_floorplan.log))

# Views of the routed partition for the top: its LEF, and each corner's Liberty from a session of its
# own. Their SDC sets no driving cell, which would count the clock port's driver into every arc and
# hide hold at the top.
$(BUILD)/$(COLUMN)/keys/views.key: KEY_SETTINGS = VIEWS_SDC=$(VIEWS_SDC)
$(BUILD)/$(COLUMN)/keys/views.key: FORCE $(BUILD)/$(COLUMN)/6_final.odb $(VIEWS_SDC) $(LAYOUT_SCRIPTS) \
  $(FLOW_SETUP) flow/common/views.tcl
	$(write_key)

view_session = $(call run_stage,$(COLUMN),4_views_$(1),env $(call level_env,$(COLUMN)) CORNERS=$(1) VIEWS_SDC=$(VIEWS_SDC) \
  $(call run_layout,flow/common/views.tcl,$(BUILD)/$(COLUMN)/logs/4_views_$(1).log))

$(COLUMN_VIEWS) &: $(BUILD)/$(COLUMN)/keys/views.key
	$(call view_session,slow)
	$(call view_session,fast)
	$(call view_session,typical)

# Flat timing across the levels, one session for each mode and corner: the top's netlist with every
# partition instance as the partition's own netlist and parasitics. Until the top is routed,
# FLAT_TOP_STAGE names an earlier stage, whose parasitics are the flow's estimate.
.PHONY: flat-timing test-flat-timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TOP_STAGE ?= 6_final
FLAT_DIR := $(BUILD)/checks/flat_timing
flat_parasitics = $(if $(filter 6_final,$(1)),extracted,estimated from the $(1) layout)

# $(1) mode, $(2) corner, $(3) output folder, $(4) SDC, $(5) top SPEF, $(6) partition SPEF, $(7) pending list
flat_session = env MODE=$(1) CORNER=$(2) SDC=$(4) OUT_DIR=$(3) PENDING=$(7) \
  TOP_NETLIST=$(BUILD)/$(TOP)/$(FLAT_TOP_STAGE).v TOP_SPEF=$(5) TOP_PARASITICS="$(call flat_parasitics,$(FLAT_TOP_STAGE))" \
  BLOCK_NETLIST=$(BUILD)/$(COLUMN)/6_final.v BLOCK_SPEF=$(6) \
  $(call run_layout,scripts/flat_timing.tcl,$(3).log)

FLAT_INPUTS := $(BUILD)/$(TOP)/$(FLAT_TOP_STAGE).spef $(BUILD)/$(COLUMN)/6_final.spef

# Every session runs, and the target fails if any of them does.
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,$$mode,$$corner,$(FLAT_DIR)/$${mode}_$$corner,constraints/rke_$$mode.sdc,$(BUILD)/$(TOP)/$(FLAT_TOP_STAGE).spef,$(BUILD)/$(COLUMN)/6_final.spef,signoff/pending) || status=1; \
	  grep -E '^(PASS|OPEN|FAIL|FLAT)' $(FLAT_DIR)/$${mode}_$$corner.log || tail -20 $(FLAT_DIR)/$${mode}_$$corner.log; \
	done; done; exit $$status

# Each bad case must make the check fail with every line that its expected.txt lists: a clock with
# two nanoseconds of setup uncertainty, a partition SPEF that names none of the partition's nets,
# a partition SPEF that is not there, and the tight clock against pending rows that it is worse
# than, names too few endpoints for, or cannot be read.
# $(1) case, $(2) SDC, $(3) partition SPEF, $(4) pending list
define bad_flat_timing
	@mkdir -p $(BUILD)/tests
	@if $(call flat_session,func,slow,$(BUILD)/tests/$(1),$(2),$(BUILD)/$(TOP)/$(FLAT_TOP_STAGE).spef,$(3),$(or $(4),/dev/null)); then \
	  cat $(BUILD)/tests/$(1).log; echo "$(1): flat timing passed a bad case"; exit 1; fi
	@while read -r line; do \
	  grep -F -q "$$line" $(BUILD)/tests/$(1).log || \
	    { grep -E '^(PASS|FAIL|FLAT)' $(BUILD)/tests/$(1).log; echo "$(1): no line '$$line'"; exit 1; }; \
	done < tests/cases/$(1)/expected.txt
	@echo "$(1): flat timing fails as it must"
endef

test-flat-timing: $(FLAT_INPUTS)
	$(call bad_flat_timing,flat_tight_clock,tests/cases/flat_tight_clock/rke_func.sdc,$(BUILD)/$(COLUMN)/6_final.spef)
	$(call bad_flat_timing,flat_foreign_spef,constraints/rke_func.sdc,tests/cases/flat_foreign_spef/other.spef)
	$(call bad_flat_timing,flat_missing_spef,constraints/rke_func.sdc,tests/cases/flat_missing_spef/absent.spef)
	$(call bad_flat_timing,flat_worse_row,tests/cases/flat_tight_clock/rke_func.sdc,$(BUILD)/$(COLUMN)/6_final.spef,tests/cases/flat_worse_row/pending)
	$(call bad_flat_timing,flat_unnamed_endpoints,tests/cases/flat_tight_clock/rke_func.sdc,$(BUILD)/$(COLUMN)/6_final.spef,tests/cases/flat_unnamed_endpoints/pending)
	$(call bad_flat_timing,flat_unread_row,tests/cases/flat_tight_clock/rke_func.sdc,$(BUILD)/$(COLUMN)/6_final.spef,tests/cases/flat_unread_row/pending)

# Sign-off of the whole design, outside CI: every level rebuilt from nothing to its GDS and signed off
# into a folder of its own, and the project's own checks. The partition's sign-off runs beside the
# top's flow, which needs only the partition's views, and the project's checks run beside the top's
# sign-off, which waits for the partition's verdict. Each sign-off run's console output goes to
# NAME.console.log beside its folder and is printed when the run ends. Every step runs, and the
# target fails if any step does. Sign-off reads the layouts under build/, as its configurations name
# them, and the top's run finds the partition's verdict in the partition's folder under build/signoff.
.PHONY: signoff
SIGNOFF_OUT := $(BUILD)/signoff
# --record renews runs/signoff.csv from a whole run. Sign-off's checks run SIGNOFF_JOBS at a time; the
# flow keeps THREADS, so its layouts are those of any other build at that thread count.
SIGNOFF_FLAGS :=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CHECKS := check-floorplan-column check-vt-column check-pins-column scan-shift-column check-floorplan-top check-vt-top \
  check-pins-top scan-shift-top latency-back-to-back latency-offset-rate latency-shared-word \
  latency-gather-rate latency-key-pacing latency-nullable-pace latency-mixed-search latency-wide-mix \
  latency-sender-pause rate-validity rate-validity-lanes8 strings-lanes8 xcheck flat-timing
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(abspath $(SIGNOFF_OUT))/$(1) \
  > $(abspath $(SIGNOFF_OUT))/$(1).console.log 2>&1

signoff:
	@[ "$(BUILD)" = build ] || { echo "signoff: sign-off reads build/, so run it with the default BUILD"; exit 1; }
	$(MAKE) clean
	mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(MAKE) THREADS=$(THREADS) gds-column abstract-column || status=1; \
	echo "sign-off of $(COLUMN) beside the flow of $(TOP)"; \
	( $(call signoff_level,$(COLUMN)) ) & column=$$!; \
	$(MAKE) THREADS=$(THREADS) gds-top || status=1; \
	wait $$column || status=1; \
	cat $(SIGNOFF_OUT)/$(COLUMN).console.log; \
	echo "sign-off of $(TOP) beside the project's checks"; \
	( $(call signoff_level,$(TOP)) ) & top=$$!; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) THREADS=$(THREADS) $$check || status=1; done; \
	wait $$top || status=1; \
	cat $(SIGNOFF_OUT)/$(TOP).console.log; \
	exit $$status

# Placed layouts in DEF for the early sign-off run of each level
early: $(BUILD)/$(COLUMN)/3_place.odb $(BUILD)/$(TOP)/3_place.odb
	@echo "signoff run signoff/$(COLUMN).toml --early $(BUILD)/$(COLUMN)/3_place.def"
	@echo "signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/3_place.def"

early-signoff: early
	signoff run signoff/$(COLUMN).toml --early $(BUILD)/$(COLUMN)/3_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/3_place.def

# Back-to-back short batches of one fixed-width column, each row held to the 20-cycle bound.
# The case's patch extends a copy of the bench's latency run; the target fails while any row is late.
.PHONY: latency-back-to-back
latency-back-to-back:
	@bash scripts/latency_case.sh tests/cases/latency_back_to_back $(BUILD)/tests/latency_back_to_back

# Scan shift runs of the final netlists, through every chain that placement reported. The top's
# partition chains run through the partition's netlist. The test cuts one flop out of a partition
# chain in a copy of the netlist and passes only when that chain fails.
.PHONY: scan-shift-column scan-shift-top test-scan-shift-column
SCAN_REPORT = $(BUILD)/$(1)/reports/scan_chains.txt

scan-shift-column: $(BUILD)/$(COLUMN)/6_final.odb
	@bash tools/scan_shift.sh $(COLUMN) $(BUILD)/$(COLUMN)/6_final.v $(call SCAN_REPORT,$(COLUMN)) \
	  $(BUILD)/checks/scan_shift_$(COLUMN)

scan-shift-top: $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(COLUMN)/6_final.odb
	@bash tools/scan_shift.sh $(TOP) $(BUILD)/$(TOP)/6_final.v $(call SCAN_REPORT,$(TOP)) \
	  $(BUILD)/checks/scan_shift_$(TOP) $(BUILD)/$(COLUMN)/6_final.v $(call SCAN_REPORT,$(COLUMN))

test-scan-shift-column: $(BUILD)/$(COLUMN)/6_final.odb
	@mkdir -p $(BUILD)/tests
	@tclsh tests/cases/scan_shift_broken/break_chain.tcl $(BUILD)/$(COLUMN)/6_final.v $(call SCAN_REPORT,$(COLUMN)) 3 \
	  $(BUILD)/tests/scan_shift_broken.v
	@if bash tools/scan_shift.sh $(COLUMN) $(BUILD)/tests/scan_shift_broken.v $(call SCAN_REPORT,$(COLUMN)) \
	    $(BUILD)/tests/scan_shift_broken > $(BUILD)/tests/scan_shift_broken.log 2>&1; then \
	  cat $(BUILD)/tests/scan_shift_broken.log; echo "scan_shift_broken: the shift check passed a cut chain"; exit 1; fi
	@cat $(BUILD)/tests/scan_shift_broken.log
	@while read -r line; do \
	  grep -F -q "$$line" $(BUILD)/tests/scan_shift_broken.log || { echo "scan_shift_broken: no line '$$line'"; exit 1; }; \
	done < tests/cases/scan_shift_broken/expected.txt
	@echo "scan_shift_broken: the shift check fails as it must"

# Pictures of the placed and routed layouts, drawn by OpenROAD from the DEF
pictures: $(BUILD)/$(COLUMN)/reports/3_place.png $(BUILD)/$(TOP)/reports/3_place.png
route-pictures: $(BUILD)/$(COLUMN)/reports/6_final.png $(BUILD)/$(TOP)/reports/6_final.png
# um a pixel: the routed top at 0.3 would take nearly 2 MB
route_resolution_rke_column := 0.3
route_resolution_rke := 0.5

picture = DESIGN=$(1) STAGE=$(2) RESOLUTION=$(3) RESULTS_DIR=$(BUILD)/$(1) BLOCKS="$(BLOCKS_$(1))" BLOCK_VIEWS=$(VIEWS) \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads 1 -exit flow/common/picture.tcl \
  > $(BUILD)/$(1)/logs/picture_$(2).log 2>&1

$(BUILD)/%/reports/3_place.png: $(BUILD)/%/3_place.odb flow/common/picture.tcl
	$(call picture,$*,3_place,0.1)

$(BUILD)/%/reports/6_final.png: $(BUILD)/%/6_final.odb flow/common/picture.tcl
	$(call picture,$*,6_final,$(route_resolution_$*))

# The routed pictures from the final GDS, drawn by KLayout: the OpenROAD build that draws the ones
# above cannot read the databases of the flow's newer router.
gds-pictures: $(BUILD)/$(COLUMN)/reports/6_final_gds.png $(BUILD)/$(TOP)/reports/6_final_gds.png

$(BUILD)/%/reports/6_final_gds.png: $(BUILD)/%/6_final.gds scripts/picture_gds.py
	$(or $(PYTHON_EXE),python3) scripts/picture_gds.py $< $@ 1400

versions:
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "layout: $(LAYOUT_VERSION)"

clean:
	rm -rf $(BUILD)/$(COLUMN) $(BUILD)/$(TOP)

FORCE:
include scripts/handoff.mk
include tools/records.mk
