# ============================================================================
# synth.mk : synthesis and equivalence targets
# ============================================================================
BUILD   ?= build
THREADS ?= 4

SYNTH_DIR     = $(BUILD)/synth
TOOL_FOLDERS  = $(BUILD)/eqcheck
SYNTH_SDC    ?= constraints/cse_func.sdc
SYNTH_DESIGN  = design.json
SYNTH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))')
NETLIST      ?= $(SYNTH_DIR)/cse.v

.PHONY: synth synth-1-1 equivalence

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYNTH_DIR)/cse.v

$(SYNTH_DIR)/cse.v: tools/synth.tcl $(SYNTH_DESIGN) $(SYNTH_SOURCES) $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DESIGN) $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/unit_cells.txt

# Revision 2 (release 1.1): the same script on design_1_1.json, whose
# changed sources stand in the patched copy
SYNTH_1_1_DIR     = $(BUILD)/synth_1_1
SYNTH_1_1_DESIGN  = design_1_1.json
SYNTH_1_1_SOURCES = $(filter-out build/rev2/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_1_1_DESIGN)"))["files"]))'))

synth-1-1: $(SYNTH_1_1_DIR)/cse.v

$(SYNTH_1_1_DIR)/cse.v: tools/synth.tcl $(SYNTH_1_1_DESIGN) $(SYNTH_1_1_SOURCES) $(REVISION_APPLIED) $(SYNTH_SDC)
	@mkdir -p $(SYNTH_1_1_DIR)
	gatesyn tools/synth.tcl $(SYNTH_1_1_DESIGN) $(SYNTH_1_1_DIR) $(THREADS) $(SYNTH_SDC) \
	  > $(SYNTH_1_1_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_1_1_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_1_1_DIR)/synth.log
	@tail -n 2 $(SYNTH_1_1_DIR)/unit_cells.txt

# ============================================================================
# Equivalence
# ============================================================================
# make equivalence NETLIST=path proves a netlist of the layout, scan-stitched
# or not, equal to the revision 2 RTL, in a folder of its own with the
# stages of the revision 2 synthesis as hints. NETLIST is the placed netlist
# by default.
EQUIVALENCE_DIR = $(BUILD)/equivalence

equivalence: $(NETLIST) $(SYNTH_1_1_DIR)/cse.v
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/synth
	@cp -r $(SYNTH_1_1_DIR)/stages $(EQUIVALENCE_DIR)/synth/stages
	tools/eqcheck/run.sh $(NETLIST) $(EQUIVALENCE_DIR) $(THREADS) $(SYNTH_1_1_DESIGN)
