# ============================================================================
# Makefile : cse build, layout and checks
# ============================================================================
BUILD     ?= build
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

FLOW_DIR      = $(BUILD)/flow
SDC_FUNC      = constraints/cse_func.sdc
SDC_SHIFT     = constraints/cse_shift.sdc
SIGNOFF_CONFIG = signoff/cse.toml

# The layout is that of revision 2 of the register map, whose synthesis
# tools/synth.mk makes from design_1_1.json.
SYNTH_NETLIST = $(BUILD)/synth_1_1/cse.v

# Revision 2 of the register map in a patched copy
REVISION_PATCH   = eco/cse_1_1.patch
REVISION_DIR     = $(BUILD)/rev2
REVISION_TREES   = rtl tb tests model
REVISION_APPLIED = $(REVISION_DIR)/.applied

# Equivalence is proven on the netlist of the last layout stage.
PLACED_NETLIST = $(FLOW_DIR)/3_2_detail_place.v
NETLIST       ?= $(PLACED_NETLIST)

export FLOW_DIR FLOW_HOME SYNTH_NETLIST SDC_FUNC SDC_SHIFT

include tools/synth.mk
include tools/pnr.mk
include scripts/checks.mk
include scripts/mutants.mk

.PHONY: all floorplan place route congestion ci ci-function ci-layout ci-early test-model test-units cases ci-flow early check-floorplan test-floorplan-check picture handoff signoff signoff-command clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(FLOW_DIR)/reports/place_%.inputs

all: place

# ============================================================================
# Layout stages
# ============================================================================
# Each stage reads the database of the one before and writes its own. A
# stage is redone when the content of its inputs changes: its .inputs file
# holds their checksums and is rewritten only when they differ.
COMMON = flow/common.tcl flow/settings.tcl

STAGES = 2_1_floorplan 2_2_scan 2_3_macros 2_4_pins 2_5_pdn 3_1_global_place 3_1b_scan_stitch 3_1c_spares 3_2_detail_place \
         4_1_cts 5_2_route 6_final

SCRIPT_2_1_floorplan     = flow/floorplan.tcl
SCRIPT_2_2_scan          = flow/scan_replace.tcl
SCRIPT_2_3_macros        = flow/macros.tcl
SCRIPT_2_4_pins          = flow/pins.tcl
SCRIPT_2_5_pdn           = flow/pdn.tcl
SCRIPT_3_1_global_place  = flow/global_place.tcl
SCRIPT_3_1b_scan_stitch  = flow/scan_stitch.tcl
SCRIPT_3_1c_spares       = flow/spares.tcl
SCRIPT_3_2_detail_place  = flow/detail_place.tcl
SCRIPT_4_1_cts           = flow/cts.tcl
SCRIPT_5_2_route         = flow/route.tcl
SCRIPT_6_final           = flow/final.tcl

INPUTS_2_1_floorplan     = $(SYNTH_NETLIST)
INPUTS_2_2_scan          = $(FLOW_DIR)/2_1_floorplan.inputs
INPUTS_2_3_macros        = $(FLOW_DIR)/2_2_scan.inputs
INPUTS_2_4_pins          = $(FLOW_DIR)/2_3_macros.inputs flow/frozen_pins.tcl
INPUTS_2_5_pdn           = $(FLOW_DIR)/2_4_pins.inputs
INPUTS_3_1_global_place  = $(FLOW_DIR)/2_5_pdn.inputs $(SDC_FUNC)
INPUTS_3_1b_scan_stitch  = $(FLOW_DIR)/3_1_global_place.inputs
INPUTS_3_1c_spares       = $(FLOW_DIR)/3_1b_scan_stitch.inputs
INPUTS_3_2_detail_place  = $(FLOW_DIR)/3_1c_spares.inputs $(SDC_FUNC)
INPUTS_4_1_cts           = $(FLOW_DIR)/3_2_detail_place.inputs $(SDC_FUNC) $(SDC_SHIFT) flow/corners.tcl
INPUTS_5_2_route         = $(FLOW_DIR)/4_1_cts.inputs $(SDC_FUNC) $(SDC_SHIFT) flow/corners.tcl
INPUTS_6_final           = $(FLOW_DIR)/5_2_route.inputs $(SDC_FUNC) $(SDC_SHIFT) flow/corners.tcl

SUMMARY_2_1_floorplan      = /^Core size/,/^  planned utilization/p
SUMMARY_2_2_scan           = /^Scan replacement/,/synchronizer flops kept/p
SUMMARY_2_3_macros         = /^Regions/,/^  logic density/p
SUMMARY_3_1_global_place   = /^Setup slack after/,/^  all/p
SUMMARY_3_1c_spares        = /^Spare cells/,/^  total/p
SUMMARY_3_2_detail_place   = /^Setup slack after/,/^  all/p
SUMMARY_5_2_route          = /^Gate:/p
SUMMARY_6_final            = /^Slack after extraction/,/^  shift_fast/p;/^Cells /p

PREVIOUS_2_2_scan          = 2_1_floorplan
PREVIOUS_2_3_macros        = 2_2_scan
PREVIOUS_2_4_pins          = 2_3_macros
PREVIOUS_2_5_pdn           = 2_4_pins
PREVIOUS_3_1_global_place  = 2_5_pdn
PREVIOUS_3_1b_scan_stitch  = 3_1_global_place
PREVIOUS_3_1c_spares       = 3_1b_scan_stitch
PREVIOUS_3_2_detail_place  = 3_1c_spares
PREVIOUS_4_1_cts           = 3_2_detail_place
PREVIOUS_5_2_route         = 4_1_cts
PREVIOUS_6_final           = 5_2_route

define stage_rules
$(FLOW_DIR)/$(1).inputs: $(SCRIPT_$(1)) $(COMMON) $(INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)/logs
	@{ sha256sum $(SCRIPT_$(1)) $(COMMON) $(INPUTS_$(1)); echo '$(PNR_STAMP)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs $(if $(PREVIOUS_$(1)),| $(FLOW_DIR)/$(PREVIOUS_$(1)).odb)
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	$$(call pnr_run,$(SCRIPT_$(1)),$(FLOW_DIR)/logs/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(FLOW_DIR)/logs/$(1).time
	@$(if $(SUMMARY_$(1)),sed -n '$(SUMMARY_$(1))' $(FLOW_DIR)/logs/$(1).log;) cat $(FLOW_DIR)/logs/$(1).time
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

$(PLACED_NETLIST): $(FLOW_DIR)/3_2_detail_place.odb ;

floorplan: $(FLOW_DIR)/2_5_pdn.odb

# Clock tree, routing and the final database. The release change, which
# ends the route, its GDS and the picture follow in the section ECO.
# The files that a stage writes beside its database have an empty recipe,
# so that make reads their new dates once the stage has run.
$(addprefix $(FLOW_DIR)/6_final.,def v spef): $(FLOW_DIR)/6_final.odb ;

$(FLOW_DIR)/6_final.gds: flow/merge_gds.py $(FLOW_DIR)/6_final.odb
	$(PYTHON) flow/merge_gds.py --def $(FLOW_DIR)/6_final.def --platform $(FLOW_HOME)/platforms/asap7 --output $@

place: $(FLOW_DIR)/3_2_detail_place.odb $(FLOW_DIR)/reports/place_func.txt $(FLOW_DIR)/reports/place_shift.txt

# ============================================================================
# Revision 2
# ============================================================================
# Release 1.1 gives revision 2 of the register map. rtl/, tb/, tests/ and
# model/ stay at revision 1, which releases 1.0 and 1.0.1 were signed off
# with, and eco/cse_1_1.patch turns a copy of them in build/rev2 into
# revision 2, which design_1_1.json names. The copy is made again when the
# content of the patch or of a source changes.
.PHONY: rev2
rev2: $(REVISION_APPLIED)

$(REVISION_DIR)/.inputs: $(REVISION_PATCH) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(REVISION_PATCH); find $(REVISION_TREES) -type f -not -name '*.pyc' | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVISION_APPLIED): $(REVISION_DIR)/.inputs
	@rm -rf $(addprefix $(REVISION_DIR)/,$(REVISION_TREES))
	@cp -r $(REVISION_TREES) $(REVISION_DIR)/
	@patch -d $(REVISION_DIR) -p1 --quiet --no-backup-if-mismatch < $(REVISION_PATCH)
	@find $(REVISION_DIR) -name '*.orig' -o -name '*.rej' | grep . && { echo "FAIL rev2: the patch left .orig or .rej files"; exit 1; } || true
	@touch $@
	@echo "revision 2 sources in $(REVISION_DIR)"

# ============================================================================
# ECO
# ============================================================================
# make eco ECO=FILE runs a change file into $(FLOW_DIR)/eco/NAME, where NAME
# is the file's name without .eco. A change starts from the final database,
# or from the layout of an earlier change where ECO_START_NAME names it.
# Release 1.5 is the final database after eco/release_1_5.eco, which ends
# the route with timing repairs. The change files of releases 1.0 to 1.4
# ran on earlier layouts and are not part of this build.
RELEASE_ECO = eco/release_1_5.eco
ECO        ?= $(RELEASE_ECO)
ECO_SCRIPT  = flow/eco.tcl
SUMMARY_eco = /^ECO /,/^  worst hold slack/p;/^  no change/p

eco_dir   = $(FLOW_DIR)/eco/$(basename $(notdir $(1)))
eco_start = $(or $(ECO_START_$(basename $(notdir $(1)))),6_final)

define eco_rules
$(call eco_dir,$(1))/7_eco.inputs: $(1) $(ECO_SCRIPT) $(COMMON) flow/corners.tcl $(SDC_FUNC) $(SDC_SHIFT) \
                                   $(FLOW_DIR)/$(call eco_start,$(1)).inputs $(FLOW_DIR)/$(call eco_start,$(1))_rcx.spef FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR_STAMP)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call eco_dir,$(1))/7_eco.odb: $(call eco_dir,$(1))/7_eco.inputs | $(FLOW_DIR)/$(call eco_start,$(1)).odb
	@echo "== eco $(basename $(notdir $(1)))"
	@start=$$$$(date +%s); \
	ECO_FILE=$(1) ECO_DIR=$(call eco_dir,$(1)) ECO_START=$(call eco_start,$(1)) \
	ECO_SPEF=$(FLOW_DIR)/$(call eco_start,$(1))_rcx.spef \
	$$(call pnr_run,$(ECO_SCRIPT),$(call eco_dir,$(1))/logs/7_eco.log); \
	echo "eco $(basename $(notdir $(1))) $$$$(( $$$$(date +%s) - start )) s" > $(call eco_dir,$(1))/logs/7_eco.time
	@sed -n '$(SUMMARY_eco)' $(call eco_dir,$(1))/logs/7_eco.log; cat $(call eco_dir,$(1))/logs/7_eco.time

$(addprefix $(call eco_dir,$(1))/7_eco.,def v spef): $(call eco_dir,$(1))/7_eco.odb ;

$(call eco_dir,$(1))/7_eco.gds: flow/merge_gds.py $(call eco_dir,$(1))/7_eco.odb
	$(PYTHON) flow/merge_gds.py --def $(call eco_dir,$(1))/7_eco.def --platform $(FLOW_HOME)/platforms/asap7 --output $$@
endef

$(foreach file,$(sort $(RELEASE_ECO) $(ECO)),$(eval $(call eco_rules,$(file))))

# The delivered layout, from which the hand-off is made
FINAL_STAGE   = $(call eco_dir,$(RELEASE_ECO))/7_eco
PICTURE_STAGE = $(FINAL_STAGE)

route: $(FINAL_STAGE).gds $(FINAL_STAGE)_rcx.spef $(FLOW_DIR)/cse_routed.png

# The picture in the README is this one, 1,000 pixels wide.
ROUTED_PICTURE_WIDTH = 1000

$(FLOW_DIR)/cse_routed.png: flow/picture_routed.tcl $(PICTURE_STAGE).odb
	@PICTURE_DEF=$(PICTURE_STAGE).def $(call picture_run,flow/picture_routed.tcl,$(FLOW_DIR)/logs/picture_routed.log)
	convert $(FLOW_DIR)/cse_routed_full.png -resize $(ROUTED_PICTURE_WIDTH)x $@

.PHONY: eco spares
eco: $(call eco_dir,$(ECO))/7_eco.gds

# Spare cells of the delivered layout, by name, cell and place
spares: $(FINAL_STAGE).def
	$(PYTHON) scripts/list_spares.py $< --output $(dir $(FINAL_STAGE))reports/spares.txt

# ============================================================================
# Reports after placement
# ============================================================================
$(FLOW_DIR)/reports/place_%.inputs: flow/report.tcl $(COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_DIR)/3_2_detail_place.inputs FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR_STAMP)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/reports/place_%.txt: $(FLOW_DIR)/reports/place_%.inputs | $(FLOW_DIR)/3_2_detail_place.odb
	@MODE=$* $(call pnr_run,flow/report.tcl,$@)
	@sed -n '/^Setup slack after/,/^  all/p;/^Cells /p' $@

# Global route of the placed design, for its congestion; not part of place
congestion: $(FLOW_DIR)/reports/congestion.txt

$(FLOW_DIR)/reports/congestion.txt: flow/route_estimate.tcl $(FLOW_DIR)/3_2_detail_place.odb
	@mkdir -p $(@D)
	@$(call pnr_run,flow/route_estimate.tcl,$@)
	@grep -A12 'Final congestion report' $@ || true

# ============================================================================
# Continuous integration
# ============================================================================
# The README's test command. Sign-off of the function of revision 1 (the
# lock, design.json, every bench run on the RTL, coverage and mutants), the
# model's and the units' own tests, the flow through placement with its
# checks, equivalence of the placed netlist with the revision 2 RTL, the
# early sign-off of the placed layout, the scan chains, and the own checks
# against their bad inputs. Revision 2 gets its model, unit and bench tests,
# and run drop_clear on the revision 1 RTL.
CI_JOBS ?= 10
CI_DIR   = $(BUILD)/ci

# The function's sign-off and the tests of revision 2 run beside the layout
# steps, which keep their order because the scan and equivalence checks read
# the placed netlist. Each side's output is printed when that side ends.
ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-layout ci-revision-2
	@echo "PASS ci"

ci-layout:
	@$(MAKE) --no-print-directory -j 1 test-model test-units ci-flow check-scan-stitch equivalence \
	  ci-early test-floorplan-check test-own-checks

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/function

ci-early: $(FLOW_DIR)/3_2_detail_place.odb
	signoff run $(SIGNOFF_CONFIG_1_5) --early $(FLOW_DIR)/3_2_detail_place.def --out $(CI_DIR)/early

test-model:
	$(PYTHON) -m pytest -q tests/model

# Test cases of the bench, written by the reference model
cases:
	$(PYTHON) model/generate_cases.py

UNIT_TESTS = array chain pbch control

test-units:
	@mkdir -p $(CI_DIR)
	@for unit in $(UNIT_TESTS); do \
	  echo "== unit $$unit"; \
	  sh tests/unit/$$unit/run.sh > $(CI_DIR)/unit_$$unit.log 2>&1 \
	    || { tail -30 $(CI_DIR)/unit_$$unit.log; echo "FAIL unit $$unit"; exit 1; }; \
	  tail -1 $(CI_DIR)/unit_$$unit.log; \
	done

# Revision 2: the model's and the units' tests of the patched copy, the
# sign-off of its function as far as the bench, and the bench's drop_clear
# run on the revision 1 RTL, which must see the behaviour of 1.0. Coverage
# and mutants of revision 2 run in make signoff.
SIGNOFF_CONFIG_1_5 = signoff/cse_1_5.toml
UNIT_TESTS_1_1     = $(UNIT_TESTS) ingress

.PHONY: ci-revision-2 test-model-1-1 test-units-1-1 bench-drop-clear-1-0

ci-revision-2:
	@$(MAKE) --no-print-directory -j 1 test-model-1-1 test-units-1-1 bench-drop-clear-1-0
	signoff run $(SIGNOFF_CONFIG_1_5) --only lock,design,bench -j 4 --out $(CI_DIR)/function_1_5

test-model-1-1: $(REVISION_APPLIED)
	cd $(REVISION_DIR) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

test-units-1-1: $(REVISION_APPLIED)
	@mkdir -p $(CI_DIR)
	@for unit in $(UNIT_TESTS_1_1); do \
	  echo "== unit $$unit, revision 2"; \
	  BUILD=$(abspath $(REVISION_DIR))/build sh $(REVISION_DIR)/tests/unit/$$unit/run.sh > $(CI_DIR)/unit_1_1_$$unit.log 2>&1 \
	    || { tail -30 $(CI_DIR)/unit_1_1_$$unit.log; echo "FAIL unit $$unit, revision 2"; exit 1; }; \
	  tail -1 $(CI_DIR)/unit_1_1_$$unit.log; \
	done

# The revision 2 testbench on the revision 1 RTL, built as the sign-off
# command builds the bench
BENCH_1_0_DIR = $(BUILD)/bench_drop_clear_1_0
BENCH_PERIOD  = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

bench-drop-clear-1-0: $(REVISION_APPLIED)
	@rm -rf $(BENCH_1_0_DIR) && mkdir -p $(BENCH_1_0_DIR)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module cse_tb \
	  -I$(REVISION_DIR)/tb --build-jobs 4 -Mdir $(BENCH_1_0_DIR)/obj -o cse_tb \
	  $(SYNTH_SOURCES) tb/macros/*.v tb/cells/*.v $(REVISION_DIR)/tb/cse_tb.sv > $(BENCH_1_0_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_1_0_DIR)/build.log; echo "FAIL drop_clear on revision 1: the bench did not build"; exit 2; }
	@$(BENCH_1_0_DIR)/obj/cse_tb +test=drop_clear +period_ns=$(BENCH_PERIOD) > $(BENCH_1_0_DIR)/drop_clear.log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_1_0_DIR)/drop_clear.log | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(BENCH_1_0_DIR)/drop_clear.log; then \
	  echo "PASS drop_clear on revision 1: the write of bits 1 and 2 keeps DROP_COUNT, as in 1.0"; \
	else tail -20 $(BENCH_1_0_DIR)/drop_clear.log; echo "FAIL drop_clear on revision 1: $${verdict:-no verdict}"; exit 1; fi

# Through placement: constraints, SRAMs and supplies after global placement,
# then the floorplan check on the legal placement, whose legalization takes
# the cells out of the SRAM channels.
ci-flow: $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/3_2_detail_place.odb
	@MODE=func $(call pnr_run,flow/ci_check.tcl,$(FLOW_DIR)/logs/ci_check_func.log)
	@MODE=shift $(call pnr_run,flow/ci_check.tcl,$(FLOW_DIR)/logs/ci_check_shift.log)
	@grep -h '^ci_check' $(FLOW_DIR)/logs/ci_check_*.log
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_5_pdn.def \
	  --placed $(FLOW_DIR)/3_2_detail_place.def --settings flow/settings.tcl --regions $(FLOW_DIR)/regions.txt \
	  --frozen-pins flow/frozen_pins.tcl

early: $(FLOW_DIR)/3_2_detail_place.odb
	signoff run $(SIGNOFF_CONFIG_1_5) --early $(FLOW_DIR)/3_2_detail_place.def

check-floorplan: $(FLOW_DIR)/3_2_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_5_pdn.def \
	  --placed $(FLOW_DIR)/3_2_detail_place.def --settings flow/settings.tcl --regions $(FLOW_DIR)/regions.txt \
	  --frozen-pins flow/frozen_pins.tcl

# Small floorplans from tests/cases/floorplan/make_cases.py break one rule
# each and must be rejected as misses (exit 1), as must the committed
# settings there (bad_*.tcl). An unreadable line or a missing file must stop
# the check (exit 2), and the good floorplan must pass.
FLOORPLAN_CASES = tests/cases/floorplan
FLOORPLAN_TEST  = $(BUILD)/test-floorplan
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --regions $(FLOORPLAN_TEST)/cases/regions.txt \
                  --frozen-pins $(FLOORPLAN_TEST)/cases/frozen_pins.tcl

test-floorplan-check:
	@rm -rf $(FLOORPLAN_TEST) && mkdir -p $(FLOORPLAN_TEST)/cases
	@$(PYTHON) $(FLOORPLAN_CASES)/make_cases.py --out $(FLOORPLAN_TEST)/cases
	@good=$(FLOORPLAN_TEST)/cases/good.def; \
	for case in $(FLOORPLAN_TEST)/cases/bad_*.def $(FLOORPLAN_CASES)/bad_*.tcl; do \
	  name=$$(basename $$case); \
	  case $$case in \
	    *.def) args="--floorplan $$case --placed $$case --settings flow/settings.tcl";; \
	    *.tcl) args="--floorplan $$good --placed $$good --settings $$case";; \
	  esac; \
	  $(FLOORPLAN_CHECK) $$args > $(FLOORPLAN_TEST)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL $$name: exit $$status, where a miss (1) was due"; cat $(FLOORPLAN_TEST)/$$name.log; exit 1; \
	  fi; \
	  echo "ok   $$name rejected: $$(grep -m 1 '^MISS' $(FLOORPLAN_TEST)/$$name.log)"; \
	done
	@for case in $(FLOORPLAN_TEST)/cases/broken_line.def $(FLOORPLAN_TEST)/cases/missing.def; do \
	  $(FLOORPLAN_CHECK) --floorplan $$case --placed $$case --settings flow/settings.tcl \
	    > $(FLOORPLAN_TEST)/error.log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "FAIL $$case: exit $$status, where an error (2) was due"; exit 1; fi; \
	  echo "ok   $$(basename $$case) stopped the check: $$(grep -m 1 '^ERROR' $(FLOORPLAN_TEST)/error.log)"; \
	done
	@$(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_TEST)/cases/good.def --placed $(FLOORPLAN_TEST)/cases/good.def \
	  --settings flow/settings.tcl > $(FLOORPLAN_TEST)/good.log 2>&1 \
	  || { echo "FAIL good.def: the check rejected it"; cat $(FLOORPLAN_TEST)/good.log; exit 1; }
	@echo "ok   good.def passed"

# ============================================================================
# Picture
# ============================================================================
picture: $(FLOW_DIR)/cse_placed.png

PICTURE_WIDTH = 1600

$(FLOW_DIR)/cse_placed.png: flow/picture.tcl $(FLOW_DIR)/3_2_detail_place.odb
	$(call picture_run,flow/picture.tcl,$(FLOW_DIR)/logs/picture.log)
	convert $(FLOW_DIR)/cse_placed_full.png -resize $(PICTURE_WIDTH)x -font DejaVu-Sans-Bold -fill white -pointsize 20 \
	  $$(awk '{printf "-annotate +%d+%d %s ", $$1 * $(PICTURE_WIDTH) - 4 * length($$2), 34, $$2}' \
	     $(FLOW_DIR)/picture_labels.txt) $@
	@echo "wrote $@"

# ============================================================================
# Housekeeping
# ============================================================================
FORCE:

clean:
	rm -rf $(FLOW_DIR) $(BUILD)/synth $(TOOL_FOLDERS) $(BUILD)/test-floorplan $(BUILD)/checks $(BUILD)/ci $(BUILD)/handoff \
	  $(BUILD)/test-handoff-sdc* $(REVISION_DIR) $(BUILD)/synth_1_1 $(BUILD)/equivalence $(BENCH_1_0_DIR)

# ============================================================================
# Hand-off views
# ============================================================================
# The views come from the final database and the constraints. The netlist
# and parasitics are written by the final stage itself, the LEF and the
# Liberty by sessions of their own, one a corner for the Liberty.
HANDOFF_DIR       = $(BUILD)/handoff
HANDOFF_WORK      = $(FLOW_DIR)
HANDOFF_TEST      = $(BUILD)/test-handoff-sdc
HANDOFF_CORNERS   = slow fast
MODEL_SDC         = $(FLOW_DIR)/cse_func_model.sdc

# Sessions find the final stage's files through these two.
FINAL_SESSION     = FLOW_DIR=$(patsubst %/,%,$(dir $(FINAL_STAGE))) HANDOFF_STAGE=$(notdir $(FINAL_STAGE))

# The layout of the views, as the run table names it. The constraints and
# the crossing report name it, so both values are renewed with each layout.
LAYOUT_RUN        ?= route 9
LAYOUT_COMMIT     ?= 7571cf6
layout_commit      = $(shell git rev-parse --short=7 --verify -q '$(LAYOUT_COMMIT)^{commit}' 2>/dev/null)
layout_check       = [ -n '$(layout_commit)' ] || { echo "FAIL handoff: LAYOUT_COMMIT $(LAYOUT_COMMIT) is not a commit of this repository"; exit 2; }

# Open timer of the stand-alone constraints and their test, one thread a
# session and this many sessions side by side
HANDOFF_STA       ?= sta
HANDOFF_JOBS       = 4

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,cse.gds cse.lef cse.v cse_func.sdc cse_shift.sdc cse_crossings.rst) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cse_$(corner).lib $(HANDOFF_DIR)/cse_$(corner).spef)

.PHONY: test-handoff-sdc handoff-commit

handoff: $(HANDOFF_DIR)/MANIFEST
	@cat $<

# Layout and netlist
$(HANDOFF_DIR)/cse.gds: $(FINAL_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cse.v: $(FINAL_STAGE).v
	@mkdir -p $(@D)
	cp $< $@

# Abstract
# The tool's own first line gives way to a note of the generator, so that
# the view names no tool and equals its committed copy.
$(HANDOFF_DIR)/cse.lef: flow/handoff_abstract.tcl $(COMMON) $(FINAL_STAGE).odb
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@HANDOFF_LEF=$@.raw $(FINAL_SESSION) $(call pnr_run,flow/handoff_abstract.tcl,$(FLOW_DIR)/logs/handoff_abstract.log)
	@sed '1s|^# generated-by: .*|# Generated by make handoff (flow/handoff_abstract.tcl) from the final layout|' $@.raw > $@
	@rm $@.raw
	@! grep -q -F '$(PNR)' $@ || { echo "FAIL handoff: $@ names the layout tool"; exit 1; }

# Parasitics
# The open extractor, with the kit's via resistances, gives the parasitics
# of sign-off, while the layout tool's own extraction put the worst setup
# slack of route 4 5.4 ps below it. The kit's extraction rules hold one
# process model, so both corners get this one extraction under their own
# names.
EXTRACT_EXE ?= openroad
FINAL_SPEF   = $(FINAL_STAGE)_rcx.spef

%_rcx.spef: %.def flow/extract.tcl flow/settings.tcl
	@mkdir -p $(FLOW_DIR)/logs
	@EXTRACT_DEF=$< EXTRACT_SPEF=$@.new FLOW_DIR=$(FLOW_DIR) $(EXTRACT_EXE) -threads $(PNR_THREADS) -no_init -no_splash \
	  -exit -log $(FLOW_DIR)/logs/extract_$(notdir $*).log flow/extract.tcl > /dev/null 2>&1 \
	  || { tail -n 15 $(FLOW_DIR)/logs/extract_$(notdir $*).log; exit 1; }
	@mv $@.new $@
	@tail -n 1 $(FLOW_DIR)/logs/extract_$(notdir $*).log

$(HANDOFF_DIR)/cse_%.spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Timing views
# The driving cell is taken out of the constraints for the views, because
# the view would count it into its arcs and the top level drives the ports
# itself.
$(MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@

$(HANDOFF_DIR)/cse_%.lib: flow/handoff_timing.tcl flow/corners.tcl $(COMMON) $(MODEL_SDC) $(FINAL_STAGE).odb $(FINAL_SPEF)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@HANDOFF_CORNER=$* HANDOFF_LIBERTY=$@.raw HANDOFF_SPEF=$(FINAL_SPEF) SDC_FUNC=$(MODEL_SDC) $(FINAL_SESSION) \
	  $(call pnr_run,flow/handoff_timing.tcl,$(FLOW_DIR)/logs/handoff_timing_$*.log)
	@sed '1s|^/\* generated-by: .*|/* Generated by make handoff (flow/handoff_timing.tcl) from the final layout */|' $@.raw > $@
	@rm $@.raw
	@! grep -q -F '$(PNR)' $@ || { echo "FAIL handoff: $@ names the layout tool"; exit 1; }

# Stand-alone constraints
# The working constraints take their port delays from the sign-off helper,
# which chip integration does not have. The delivered ones hold them as
# numbers, which the open timer measures on the delivered netlist and
# parasitics with the working constraints, one corner and mode a session.
# The open timer measures them because the layout tool's own timer put the
# slow corner's reference arrival 6.5 ps off the open timer's, which
# sign-off uses.
HANDOFF_ARRIVAL = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(HANDOFF_WORK)/handoff_arrival_$(corner)_$(mode).txt))

$(HANDOFF_ARRIVAL) &: flow/handoff_arrival.tcl flow/corners.tcl $(COMMON) $(SDC_FUNC) $(SDC_SHIFT) \
                      $(addprefix $(HANDOFF_DIR)/,cse.v cse_slow.spef cse_fast.spef)
	@mkdir -p $(FLOW_DIR)/logs $(HANDOFF_WORK)
	@rm -f $(HANDOFF_ARRIVAL)
	@for corner in $(HANDOFF_CORNERS); do for mode in func shift; do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_NETLIST=$(HANDOFF_DIR)/cse.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/cse_$$corner.spef HANDOFF_ARRIVAL=$(HANDOFF_WORK)/handoff_arrival_$${corner}_$$mode.txt \
	  $(HANDOFF_STA) -threads 1 -no_init -no_splash -exit flow/handoff_arrival.tcl \
	    > $(FLOW_DIR)/logs/handoff_arrival_$${corner}_$$mode.log 2>&1 & \
	done; done; wait
	@for file in $(HANDOFF_ARRIVAL); do \
	  [ -s $$file ] || { echo "FAIL handoff: no $$file, see $(FLOW_DIR)/logs"; exit 1; }; \
	  grep '^clock' $$file | sed "s|^|$$(basename $$file .txt): |"; \
	done

$(HANDOFF_DIR)/cse_%.sdc: constraints/cse_%.sdc flow/handoff_sdc.py $(HANDOFF_ARRIVAL)
	@mkdir -p $(@D)
	@$(layout_check)
	@$(PYTHON) flow/handoff_sdc.py --sdc $< --mode $* --slow $(HANDOFF_WORK)/handoff_arrival_slow_$*.txt \
	  --fast $(HANDOFF_WORK)/handoff_arrival_fast_$*.txt --run '$(LAYOUT_RUN)' --commit $(layout_commit) --output $@

# Test of the stand-alone constraints
# Fresh sessions of the open timer read the kit's and the SRAMs' Liberty and
# the delivered netlist, parasitics and constraints, one corner a session,
# and must give the working constraints' slack within 2 ps. A file that
# reads any other file is rejected before the sessions start.
test-handoff-sdc: $(HANDOFF_TEST)/figures.txt

$(HANDOFF_TEST)/figures.txt: scripts/check_handoff_sdc.py scripts/check_handoff_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) \
                             $(addprefix $(HANDOFF_DIR)/,cse.v cse_slow.spef cse_fast.spef cse_func.sdc cse_shift.sdc)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/check_handoff_sdc.py run --timer $(HANDOFF_STA) --script scripts/check_handoff_sdc.tcl \
	  --netlist $(HANDOFF_DIR)/cse.v --spef-slow $(HANDOFF_DIR)/cse_slow.spef --spef-fast $(HANDOFF_DIR)/cse_fast.spef \
	  --working-func $(SDC_FUNC) --working-shift $(SDC_SHIFT) \
	  --delivered-func $(HANDOFF_DIR)/cse_func.sdc --delivered-shift $(HANDOFF_DIR)/cse_shift.sdc \
	  --folder $(@D) --jobs $(HANDOFF_JOBS) --output $@

# Crossing report
# The crossing check on the final layout, in a folder of its own and named
# by its run. A miss still gives the report, which states it, so only a
# check that could not run stops the hand-off.
HANDOFF_CROSSINGS = $(HANDOFF_WORK)/handoff_crossings

$(HANDOFF_CROSSINGS)/crossings.rst: CHECK_LAYOUT_RUN = $(LAYOUT_RUN)
$(HANDOFF_CROSSINGS)/crossings.rst: CHECK_LAYOUT_COMMIT = $(layout_commit)
$(HANDOFF_CROSSINGS)/crossings.rst: scripts/check_crossings.tcl scripts/load_layout.tcl scripts/crossing_report.py \
                                    $(SDC_FUNC) $(FINAL_STAGE).odb $(FINAL_SPEF)
	@$(layout_check)
	@( $(call crossings,$(FINAL_STAGE).def,$(FINAL_SPEF),$(HANDOFF_CROSSINGS)) ); status=$$?; \
	if [ $$status -gt 1 ] || [ ! -s $@ ]; then exit 2; fi

$(HANDOFF_DIR)/cse_crossings.rst: $(HANDOFF_CROSSINGS)/crossings.rst
	@mkdir -p $(@D)
	cp $< $@

# List of the views, made once the constraints have passed their test
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_TEST)/figures.txt
	@$(layout_check)
	@commit=$$(git rev-parse HEAD 2>/dev/null) || commit=unknown; \
	if [ "$$commit" != unknown ] && ! git diff --quiet HEAD --; then commit="$$commit, with local changes"; fi; \
	{ echo "cse hand-off views"; \
	   echo "Generated by make handoff. The GDS, netlist and parasitics are not committed."; \
	   echo; \
	   echo "commit      $$commit"; \
	   echo "layout      $(LAYOUT_RUN), commit $(layout_commit)"; \
	   echo "corners     $(HANDOFF_CORNERS)"; \
	   echo "parasitics  one extraction, written once for each corner"; \
	   echo "crossings   $$(sed -n 's/^Verdict: //p' $(HANDOFF_DIR)/cse_crossings.rst)"; \
	   echo "constraints PASS, read alone within 2 ps of the working constraints"; \
	   echo; \
	   printf '%-20s %12s  %s\n' file bytes sha256; \
	   for view in $(sort $(notdir $(HANDOFF_VIEWS))); do \
	     printf '%-20s %12s  %s\n' $$view $$(stat -c %s $(HANDOFF_DIR)/$$view) \
	       $$(sha256sum $(HANDOFF_DIR)/$$view | cut -d ' ' -f 1); \
	   done; } > $@

# Committed views
# handoff/ keeps the views that are small enough to commit, with the
# MANIFEST of all of them. Sign-off compares each committed view but the
# MANIFEST, which names the commit, with the one just built.
RELEASE_DIR   = handoff
RELEASE_VIEWS = cse.lef cse_slow.lib cse_fast.lib cse_func.sdc cse_shift.sdc cse_crossings.rst MANIFEST

handoff-commit: handoff
	@mkdir -p $(RELEASE_DIR)
	@for view in $(RELEASE_VIEWS); do cp $(HANDOFF_DIR)/$$view $(RELEASE_DIR)/$$view; done
	@echo "copied to $(RELEASE_DIR)/: $(RELEASE_VIEWS)"

# ============================================================================
# Sign-off
# ============================================================================
# The route and the hand-off views come first, because the command compares
# the committed views with the ones just built. The command then signs off
# release 1.5 (signoff/cse_1_5.toml) beside the test of the stand-alone
# constraints and the own checks of the delivered layout. Every step runs
# even after an earlier one fails, so that one run lists all misses, except
# those after a failed layout flow. The configuration names its files under
# build/, so BUILD must stay at its default here.
SIGNOFF_CONFIGS = signoff/cse_1_5.toml
SIGNOFF_JOBS    = 12
SIGNOFF_FLAGS  ?=
SIGNOFF_LOG     = $(BUILD)/signoff_run.log
RELEASE_DESIGN ?= design_1_1.json
DRY_RUN         = $(findstring n,$(firstword -$(MAKEFLAGS)))
FINAL_CHECKS    = CHECK_LAYOUT=$(FINAL_STAGE).def CHECK_SPEF=$(FINAL_SPEF) SCAN_NETLIST=$(FINAL_STAGE).v \
                  RESET_NETLIST=$(FINAL_STAGE).v RESET_DESIGN=$(RELEASE_DESIGN)

.PHONY: handoff-views

handoff-views: $(HANDOFF_VIEWS)

signoff:
	@if [ "$(BUILD)" != build ]; then echo "FAIL signoff: the configurations read build/, not $(BUILD)"; exit 2; fi
	@$(MAKE) --no-print-directory route; route=$$?; \
	if [ $$route -eq 0 ]; then $(MAKE) --no-print-directory handoff-views; views=$$?; \
	else echo "hand-off views not made: route failed"; views=2; fi; \
	$(MAKE) --no-print-directory signoff-command > $(basename $(SIGNOFF_LOG)).out 2>&1 & command_job=$$!; \
	if [ $$views -eq 0 ]; then $(MAKE) --no-print-directory handoff; handoff=$$?; else handoff=2; fi; \
	$(MAKE) --no-print-directory own-checks $(FINAL_CHECKS); checks=$$?; \
	wait $$command_job; command=$$?; \
	cat $(basename $(SIGNOFF_LOG)).out; \
	$(if $(DRY_RUN),exit 0;) \
	echo "Sign-off of cse: $(SIGNOFF_CONFIGS)"; \
	for step in "route $$route" "handoff $$handoff" "command $$command" "own-checks $$checks"; do \
	  set -- $$step; \
	  if [ $$2 -eq 0 ]; then echo "  PASS  $$1"; else echo "  FAIL  $$1 (status $$2)"; fi; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  echo "  verdict of the command on $$name: $$(grep '^SIGNOFF ' $(BUILD)/signoff_$$name.log 2>/dev/null | tail -n 1)"; \
	done; \
	[ $$route -eq 0 ] && [ $$handoff -eq 0 ] && [ $$command -eq 0 ] && [ $$checks -eq 0 ]

# Each configuration runs in its own command with its own log, one after
# the other, because two commands side by side ran out of memory (about
# 10 GB each, with 4 GB for each timing session). Only SIGNOFF PASS passes
# here. SIGNOFF OPEN also exits with 0, but an open item still
# leaves the block unsigned.
signoff-command:
	@mkdir -p $(BUILD)
	@for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  rm -f $(BUILD)/signoff_$$name.status; \
	  { signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(BUILD)/signoff_$$name.status; } \
	    > $(BUILD)/signoff_$$name.log 2>&1; \
	done
	@failed=""; : > $(SIGNOFF_LOG); \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  cat $(BUILD)/signoff_$$name.log | tee -a $(SIGNOFF_LOG); \
	  status=$$(cat $(BUILD)/signoff_$$name.status 2>/dev/null || echo 2); \
	  verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff_$$name.log | tail -n 1); \
	  case "$$status $$verdict" in "0 SIGNOFF PASS"|"0 SIGNOFF PASS "*) ;; *) failed="$$failed $$name" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-command:$$failed"; exit 1; fi; \
	echo "PASS signoff-command: SIGNOFF PASS for $(SIGNOFF_CONFIGS)"
