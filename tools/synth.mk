# ============================================================================
# synth.mk : synthesis and equivalence targets
# ============================================================================
BUILD   ?= build
THREADS ?= 4
DESIGN  ?= design.json

SYNTH_DIR     = $(BUILD)/synth
TOOL_FOLDERS  = $(BUILD)/eqcheck
SYNTH_SDC    ?= constraints/cse_func.sdc
SYNTH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
NETLIST      ?= $(SYNTH_DIR)/cse.v

.PHONY: synth equivalence

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYNTH_DIR)/cse.v

$(SYNTH_DIR)/cse.v: tools/synth.tcl $(DESIGN) $(SYNTH_SOURCES) $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(DESIGN) $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/unit_cells.txt

# ============================================================================
# Equivalence
# ============================================================================
# make equivalence NETLIST=path proves any netlist of the block, scan-stitched or
# not, equal to the RTL.
equivalence: $(NETLIST)
	tools/eqcheck/run.sh $(NETLIST) $(BUILD) $(THREADS) $(DESIGN)
