# Tool command lines of the flow, included by the Makefile
#
# gatesyn synthesizes, and laypnr floorplans, places and writes the partition's views.

SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION = $(shell laypnr --version 2>/dev/null | head -1)

# $(call run_synthesis,LOG)
# The constraints source sign-off's port budget procedures, which lie outside the SDC's own folder.
run_synthesis = SDC_SOURCE_DIR=/opt/signoff gatesyn tools/synth.tcl > $(1) 2>&1

# $(call run_layout,SCRIPT,LOG)
# Stage reports end with the hook's own account of the failing paths. The stages source laypnr's own
# commands (repair effort, clock tree and routed repair, extraction rules, wiring trace) from the hooks.
run_layout = REPORT_HOOK=tools/hooks/report.tcl STAGE_HOOKS=tools/hooks \
  laypnr -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# scripts that hold tool commands, inputs of every stage they run
SYNTH_SCRIPTS = tools/tools.mk tools/synth.tcl
LAYOUT_SCRIPTS = tools/tools.mk tools/hooks/report.tcl tools/hooks/effort.tcl tools/hooks/clock_tree.tcl \
  tools/hooks/estimates.tcl tools/hooks/route_start.tcl tools/hooks/route_repair.tcl tools/hooks/route_check.tcl

# eqcheck proves the routed partition's netlist equal to its RTL. Its test changes one gate of the
# netlist and passes only when the proof then fails.
.PHONY: equiv-column test-equiv-column
equiv-column: $(BUILD)/$(COLUMN)/6_final.odb
	bash tools/equiv.sh $(COLUMN) $(BUILD)/$(COLUMN)/6_final.v $(BUILD)/$(COLUMN)/equiv $(RTL_rke_column)

test-equiv-column: $(BUILD)/$(COLUMN)/6_final.odb
	bash tools/equiv.sh --mutate $(COLUMN) $(BUILD)/$(COLUMN)/6_final.v $(BUILD)/$(COLUMN)/equiv_mutant $(RTL_rke_column)

# The top keeps its partitions as black boxes, proved apart, and has two clocks.
.PHONY: equiv-top test-equiv-top
equiv-top: $(BUILD)/$(TOP)/6_final.odb
	EQUIV_BOXES=$(COLUMN) EQUIV_CLOCKS="clk pclk" bash tools/equiv.sh $(TOP) $(BUILD)/$(TOP)/6_final.v \
	  $(BUILD)/$(TOP)/equiv $(RTL_rke)

test-equiv-top: $(BUILD)/$(TOP)/6_final.odb
	EQUIV_BOXES=$(COLUMN) EQUIV_CLOCKS="clk pclk" bash tools/equiv.sh --mutate $(TOP) $(BUILD)/$(TOP)/6_final.v \
	  $(BUILD)/$(TOP)/equiv_mutant $(RTL_rke)
