# Floorplan and scan targets of the placed levels, and the floorplan check's own bad cases

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_TOOL = openroad -no_splash -no_init -threads 1 -exit

.PHONY: check-floorplan check-floorplan-column check-floorplan-top test-check-floorplan

check-floorplan: check-floorplan-column check-floorplan-top

# A check that stops before its verdict fails.
# $(1) level, $(2) settings of the check
define floorplan_check
	@mkdir -p $(BUILD)/checks
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/3_place.def PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
	  $(CHECK_TOOL) scripts/check_floorplan.tcl > $(BUILD)/checks/floorplan_$(1).log 2>&1; \
	  grep -E '^(PASS|FAIL|OPEN|NOTE|FLOORPLAN)' $(BUILD)/checks/floorplan_$(1).log || tail -20 $(BUILD)/checks/floorplan_$(1).log; \
	  grep -E -q '^FLOORPLAN CHECK (PASS|OPEN)' $(BUILD)/checks/floorplan_$(1).log
endef

check-floorplan-column: $(BUILD)/rke_column/3_place.odb
	$(call floorplan_check,rke_column,PIN_FILE=)

check-floorplan-top: $(BUILD)/rke/3_place.odb
	$(call floorplan_check,rke,PIN_FILE=constraints/rke.pins BLOCK_LEFS=$(BUILD)/rke_column/views/rke_column.lef)

# Each bad case must make the check fail, with every line that its expected.txt lists.
# $(1) case, $(2) level, $(3) further settings of the check
define bad_floorplan
	@mkdir -p $(BUILD)/tests
	@CASE_DEF=$(BUILD)/tests/$(1).def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_TOOL) tests/cases/$(1)/make_case.tcl > $(BUILD)/tests/$(1).case.log 2>&1 || \
	  { tail -20 $(BUILD)/tests/$(1).case.log; echo "$(1): the case was not built"; exit 1; }
	@if LEVEL=$(2) DEF=$(BUILD)/tests/$(1).def SETTINGS=tests/cases/$(1)/settings.tcl PENDING=/dev/null \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(CHECK_TOOL) scripts/check_floorplan.tcl > $(BUILD)/tests/$(1).log 2>&1; then \
	  cat $(BUILD)/tests/$(1).log; echo "$(1): the floorplan check passed a bad floorplan"; exit 1; fi
	@while read -r line; do \
	  grep -F -q "$$line" $(BUILD)/tests/$(1).log || \
	    { grep -E '^(PASS|FAIL|NOTE|FLOORPLAN)' $(BUILD)/tests/$(1).log; echo "$(1): no line '$$line'"; exit 1; }; \
	done < tests/cases/$(1)/expected.txt
	@echo "$(1): the floorplan check fails as it must"
endef

test-check-floorplan:
	$(call bad_floorplan,floorplan_bad,rke_column,)
	$(call bad_floorplan,floorplan_bad_top,rke,PIN_FILE=tests/cases/floorplan_bad_top/pins.txt PARTITION_MASTER=fakeram7_256x32)
