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

# SLVT share of each level, on the final DEF where it is newer than the placed one
.PHONY: check-vt check-vt-column check-vt-top test-check-vt

check-vt: check-vt-column check-vt-top

# $(1) level, $(2) settings of the check
define vt_check
	@mkdir -p $(BUILD)/checks
	@def=$(BUILD)/$(1)/3_place.def; [ $(BUILD)/$(1)/6_final.def -nt $$def ] && def=$(BUILD)/$(1)/6_final.def; \
	  LEVEL=$(1) DEF=$$def PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
	  $(CHECK_TOOL) scripts/check_vt.tcl > $(BUILD)/checks/vt_$(1).log 2>&1; \
	  grep -E '^(PASS|FAIL|VT)' $(BUILD)/checks/vt_$(1).log || tail -20 $(BUILD)/checks/vt_$(1).log; \
	  grep -q '^VT CHECK PASS' $(BUILD)/checks/vt_$(1).log
endef

check-vt-column: $(BUILD)/rke_column/3_place.odb
	$(call vt_check,rke_column,)

check-vt-top: $(BUILD)/rke/3_place.odb
	$(call vt_check,rke,BLOCK_LEFS=$(BUILD)/rke_column/views/rke_column.lef)

# The bad case must make the check fail, with every line that its expected.txt lists.
test-check-vt:
	@mkdir -p $(BUILD)/tests
	@if LEVEL=rke_column DEF=tests/cases/vt_bad/vt_bad.def PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(CHECK_TOOL) scripts/check_vt.tcl > $(BUILD)/tests/vt_bad.log 2>&1; then \
	  cat $(BUILD)/tests/vt_bad.log; echo "vt_bad: the check passed an SLVT share above its limit"; exit 1; fi
	@grep -E '^(PASS|FAIL|VT)' $(BUILD)/tests/vt_bad.log
	@while read -r line; do \
	  grep -F -q "$$line" $(BUILD)/tests/vt_bad.log || { echo "vt_bad: no line '$$line'"; exit 1; }; \
	done < tests/cases/vt_bad/expected.txt
	@echo "vt_bad: the SLVT check fails as it must"

# Four-state reset check of the top. Its bad case takes the reset off key_tvalid's register in a copy.
.PHONY: xcheck test-xcheck

xcheck:
	@mkdir -p $(BUILD)/checks
	@bash tools/xcheck.sh $(BUILD)/checks/xcheck $(RTL_rke)

test-xcheck:
	@mkdir -p $(BUILD)/tests
	@if bash tools/xcheck.sh --patch tests/cases/xcheck_unreset/key_tvalid.patch $(BUILD)/tests/xcheck_unreset $(RTL_rke) \
	    > $(BUILD)/tests/xcheck_unreset.log 2>&1; then \
	  cat $(BUILD)/tests/xcheck_unreset.log; echo "xcheck_unreset: the reset check passed an output register without reset"; exit 1; fi
	@cat $(BUILD)/tests/xcheck_unreset.log
	@while read -r line; do \
	  grep -F -q "$$line" $(BUILD)/tests/xcheck_unreset.log || { echo "xcheck_unreset: no line '$$line'"; exit 1; }; \
	done < tests/cases/xcheck_unreset/expected.txt
	@echo "xcheck_unreset: the reset check fails as it must"
