# ============================================================================
# checks.mk : the project's own sign-off checks
# ============================================================================
# Each check prints a PASS or FAIL line. Its scripts exit with 0 on a pass,
# 1 on a miss and 2 when the check could not run, and every recipe fails
# unless it saw both status 0 and the PASS line.

BUILD     ?= build
FLOW_DIR  ?= $(BUILD)/flow
PYTHON    ?= python3
CHECK_DIR ?= $(BUILD)/checks

# ============================================================================
# Inputs
# ============================================================================
# The latest placed or routed layout (stage files sort by their number), or
# the synthesized netlist before placement
CHECK_LAYOUT  ?= $(or $(lastword $(sort $(wildcard $(FLOW_DIR)/3_2_*.def $(FLOW_DIR)/[4-6]_*.def))),$(BUILD)/synth/cse.v)
# Extracted parasitics beside a routed layout; without them the timing
# checks estimate them from placement
CHECK_SPEF    ?= $(wildcard $(basename $(CHECK_LAYOUT)).spef)
CHECK_SDC     ?= constraints/cse_func.sdc
# Netlist for the four-state reset check beside the RTL, none by default,
# and the design file that names the RTL
RESET_NETLIST ?=
RESET_DESIGN  ?= design.json
# The last netlist of the layout, which carries the scan chains
SCAN_NETLIST  ?= $(or $(lastword $(sort $(wildcard $(FLOW_DIR)/3_2_*.v $(FLOW_DIR)/[4-6]_*.v))),$(BUILD)/synth/cse.v)

# Timing sessions run in the place-and-route tool of tools/pnr.mk. The clock
# check runs in the open timer too, which sign-off uses, and takes the later
# figure of the two.
CHECK_TIMER   ?= $(PNR)
OPEN_TIMER    ?= openroad
CHECK_THREADS ?= 4
CHECK_CASES    = tests/cases/checks

.PHONY: own-checks check-crossings check-slvt check-utilization check-clocks check-reset check-scan check-scan-stitch \
        test-own-checks

# ============================================================================
# Commands
# ============================================================================
# $(call timing_session,SCRIPT,LAYOUT,SPEF,CORNER,RESULT[,TIMER])
timing_session = \
  if [ -z "$(or $(6),$(CHECK_TIMER))" ]; then echo "FAIL $(notdir $(1)): no timer is set"; exit 2; fi; \
  rm -f $(5) $(basename $(5)).log; \
  CHECK_LAYOUT=$(2) CHECK_SPEF=$(3) CHECK_CORNER=$(4) CHECK_SDC=$(CHECK_SDC) CHECK_RESULT=$(5) \
  $(or $(6),$(CHECK_TIMER)) -threads $(CHECK_THREADS) -no_init -no_splash -exit -log $(basename $(5)).log $(1) \
    > /dev/null 2>&1; \
  status=$$?; \
  grep -E '^(  |MISS|PASS|FAIL|corner)' $(basename $(5)).log; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS' $(basename $(5)).log; then status=2; fi; \
  if [ $$status -eq 1 ] && ! grep -q '^FAIL' $(basename $(5)).log; then status=2; fi; \
  exit $$status

# The report names the layout's run and commit where CHECK_LAYOUT_RUN and
# CHECK_LAYOUT_COMMIT give them, and else the commit of the checkout.
CHECK_LAYOUT_RUN    ?=
CHECK_LAYOUT_COMMIT ?=

# $(call crossings,LAYOUT,SPEF,DIR)
crossings = \
  mkdir -p $(3); \
  ( $(call timing_session,scripts/check_crossings.tcl,$(1),$(2),SS,$(3)/crossings_SS.txt) ); ss=$$?; \
  ( $(call timing_session,scripts/check_crossings.tcl,$(1),$(2),FF,$(3)/crossings_FF.txt) ); ff=$$?; \
  if [ $$ss -gt 1 ] || [ $$ff -gt 1 ]; then echo "FAIL crossings: a corner could not be timed"; exit 2; fi; \
  commit='$(CHECK_LAYOUT_COMMIT)'; \
  if [ -z "$$commit" ]; then commit="$$(git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)"; \
    git diff --quiet HEAD -- 2>/dev/null || commit="$$commit, with local changes"; fi; \
  $(PYTHON) scripts/crossing_report.py --ss $(3)/crossings_SS.txt --ff $(3)/crossings_FF.txt \
    --run '$(CHECK_LAYOUT_RUN)' --commit "$$commit" --output $(3)/crossings.rst

# $(call clocks,LAYOUT,SPEF,DIR)
clocks = \
  mkdir -p $(3); \
  ( $(call timing_session,scripts/check_clocks.tcl,$(1),$(2),SS,$(3)/clocks_SS.txt) ); ss=$$?; \
  ( $(call timing_session,scripts/check_clocks.tcl,$(1),$(2),FF,$(3)/clocks_FF.txt) ); ff=$$?; \
  ( $(call timing_session,scripts/check_clocks.tcl,$(1),$(2),SS,$(3)/clocks_open_SS.txt,$(OPEN_TIMER)) ); open_ss=$$?; \
  ( $(call timing_session,scripts/check_clocks.tcl,$(1),$(2),FF,$(3)/clocks_open_FF.txt,$(OPEN_TIMER)) ); open_ff=$$?; \
  worst=0; for status in $$ss $$ff $$open_ss $$open_ff; do [ $$status -gt $$worst ] && worst=$$status; done; \
  if [ $$worst -gt 1 ]; then \
    echo "FAIL clocks: a session could not run (SS $$ss, FF $$ff, open SS $$open_ss, open FF $$open_ff)"; exit 2; fi; \
  $(PYTHON) scripts/clock_timers.py --corner SS $(3)/clocks_SS.txt $(3)/clocks_open_SS.txt \
    --corner FF $(3)/clocks_FF.txt $(3)/clocks_open_FF.txt; later=$$?; \
  if [ $$later -ne 0 ] || [ $$worst -ne 0 ]; then \
    echo "FAIL clocks: SS status $$ss, FF status $$ff, open SS $$open_ss, open FF $$open_ff, later $$later"; \
    exit $$(( later > worst ? later : worst )); fi; \
  echo "PASS clocks: both corners in both timers"

# $(call reset_sim,NETLIST or empty,NAME,DIR)
reset_sim = \
  mkdir -p $(3); \
  echo "reset check of $(if $(1),$(1),the RTL)"; \
  $(PYTHON) scripts/sim_files.py $(if $(1),--netlist $(1)) --design $(RESET_DESIGN) --bench tb/reset_check.sv \
    --output $(3)/$(2).f || exit 2; \
  tools/fourstate.sh $(3)/$(2).f reset_check $(3)/$(2).log $(if $(1),netlist)

# $(call scan_sim,NETLIST,NAME,DIR)
scan_sim = \
  mkdir -p $(3); \
  $(PYTHON) scripts/scan_chains.py $(1) --output $(3)/$(2)_chains.txt; trace=$$?; \
  if [ $$trace -gt 1 ]; then exit 2; fi; \
  $(PYTHON) scripts/sim_files.py --netlist $(1) --bench tb/scan_check.sv --output $(3)/$(2).f || exit 2; \
  tools/fourstate.sh $(3)/$(2).f scan_check $(3)/$(2).log netlist +chains=$(3)/$(2)_chains.txt; \
  simulation=$$?; \
  if [ $$trace -ne 0 ] || [ $$simulation -ne 0 ]; then exit 1; fi

# ============================================================================
# Checks
# ============================================================================
own-checks:
	@failed=""; \
	for check in crossings slvt utilization clocks reset scan-stitch scan; do \
	  echo "== check-$$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks"

check-crossings:
	@$(call crossings,$(CHECK_LAYOUT),$(CHECK_SPEF),$(CHECK_DIR))

check-slvt:
	@$(PYTHON) scripts/check_slvt.py $(CHECK_LAYOUT)

check-utilization:
	@$(PYTHON) scripts/check_utilization.py $(CHECK_LAYOUT)

check-clocks:
	@$(call clocks,$(CHECK_LAYOUT),$(CHECK_SPEF),$(CHECK_DIR))

check-reset:
	@$(call reset_sim,,reset_rtl,$(CHECK_DIR)) || exit $$?; \
	$(if $(RESET_NETLIST),$(call reset_sim,$(RESET_NETLIST),reset_netlist,$(CHECK_DIR)),echo "netlist not simulated: RESET_NETLIST is empty")

check-scan:
	@$(call scan_sim,$(SCAN_NETLIST),scan,$(CHECK_DIR))

check-scan-stitch:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_scan_stitch.py $(SCAN_NETLIST) --output $(CHECK_DIR)/scan_stitch_chains.txt

# ============================================================================
# Bad inputs
# ============================================================================
# Each check must reject its bad input from tests/cases/checks with a miss
# (status 1) and the miss named here, and the stitched scan stub must pass.
# A missing or unreadable input must stop each check (status 2). The test
# of the delivered constraints must reject a file that sources the sign-off
# helper and a figure 3 ps away from the working constraints'.
# $(call expect_miss,NAME,PATTERN,COMMAND)
expect_miss = \
  ( $(3) ) > $(CHECK_DIR)/test/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 1 ] || ! grep -q -E '$(2)' $(CHECK_DIR)/test/$(1).log; then \
    cat $(CHECK_DIR)/test/$(1).log; echo "FAIL $(1): status $$status, where a miss matching '$(2)' was due"; \
    exit 1; fi; \
  echo "ok   $(1) rejected: $$(grep -m 1 -E '$(2)' $(CHECK_DIR)/test/$(1).log)"

# $(call expect_error,NAME,COMMAND): the check must stop with status 2
expect_error = \
  ( $(2) ) > $(CHECK_DIR)/test/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 2 ]; then \
    cat $(CHECK_DIR)/test/$(1).log; echo "FAIL $(1): status $$status, where 2 (could not run) was due"; \
    exit 1; fi; \
  echo "ok   $(1) stopped: $$(grep -m 1 -E 'FAIL' $(CHECK_DIR)/test/$(1).log)"

MISSING = $(CHECK_DIR)/test/missing

test-own-checks:
	@mkdir -p $(CHECK_DIR)/test
	@$(call expect_miss,crossings,MISS +clk_core -> clk_half setup,\
	  $(call crossings,$(CHECK_CASES)/timing_stub.v,,$(CHECK_DIR)/test/crossings))
	@$(call expect_miss,slvt,MISS +SLVT share,$(PYTHON) scripts/check_slvt.py $(CHECK_CASES)/slvt_heavy.v)
	@$(call expect_miss,utilization,MISS +cells and SRAMs take,\
	  $(PYTHON) scripts/check_utilization.py $(CHECK_CASES)/overfull.def)
	@$(call expect_miss,clocks,MISS +clk_core skew,\
	  $(call clocks,$(CHECK_CASES)/timing_stub.v,,$(CHECK_DIR)/test/clocks))
	@# The two timers' result files are those that check_clocks.tcl wrote for
	@# the 1.0 layout (route run 5) at SS; the broken copy has one unparsed line.
	@$(call expect_miss,clocks_later_timer,MISS +SS clk_core insertion delay 357.75 ps .open timer.,\
	  $(PYTHON) scripts/clock_timers.py --corner SS $(CHECK_CASES)/clocks_timers/layout_SS.txt \
	    $(CHECK_CASES)/clocks_timers/open_SS.txt)
	@$(call expect_error,clocks_timers_unparsed,\
	  $(PYTHON) scripts/clock_timers.py --corner SS $(CHECK_CASES)/clocks_timers/layout_SS.txt \
	    $(CHECK_CASES)/clocks_timers/open_SS_broken.txt)
	@$(call expect_miss,reset,MISS .*report_valid is x,\
	  $(call reset_sim,$(CHECK_CASES)/reset_unknown.v,reset_unknown,$(CHECK_DIR)/test))
	@$(call expect_miss,scan_unstitched,MISS +chain 0: not traced,\
	  $(call scan_sim,$(CHECK_CASES)/scan_unstitched.v,scan_unstitched,$(CHECK_DIR)/test))
	@$(call expect_miss,scan_enable,MISS +chain 7: .* bits wrong,\
	  $(call scan_sim,$(CHECK_CASES)/scan_enable.v,scan_enable,$(CHECK_DIR)/test))
	@( $(call scan_sim,$(CHECK_CASES)/scan_good.v,scan_good,$(CHECK_DIR)/test) ) \
	  > $(CHECK_DIR)/test/scan_good.log 2>&1 \
	  || { cat $(CHECK_DIR)/test/scan_good.log; echo "FAIL scan_good: the stitched stub was rejected"; exit 1; }
	@echo "ok   scan_good passed: $$(grep -m 1 '^PASS scan:' $(CHECK_DIR)/test/scan_good.log)"
	@$(call expect_error,crossings_missing,$(call crossings,$(MISSING).def,,$(CHECK_DIR)/test/crossings_missing))
	@$(call expect_error,clocks_missing,$(call clocks,$(MISSING).def,,$(CHECK_DIR)/test/clocks_missing))
	@$(call expect_error,slvt_missing,$(PYTHON) scripts/check_slvt.py $(MISSING).def)
	@$(call expect_error,utilization_broken,$(PYTHON) scripts/check_utilization.py $(CHECK_CASES)/broken_line.def)
	@$(call expect_error,reset_missing,$(call reset_sim,$(MISSING).v,reset_missing,$(CHECK_DIR)/test))
	@$(call expect_error,scan_missing,$(call scan_sim,$(MISSING).v,scan_missing,$(CHECK_DIR)/test))
	@$(call expect_miss,scan_stitch_unstitched,MISS +chain 0: not traced,\
	  $(PYTHON) scripts/check_scan_stitch.py $(CHECK_CASES)/scan_unstitched.v --output $(CHECK_DIR)/test/scan_stitch_unstitched.txt)
	@$(call expect_error,scan_stitch_missing,\
	  $(PYTHON) scripts/check_scan_stitch.py $(MISSING).v --output $(CHECK_DIR)/test/scan_stitch_missing.txt)
	@$(call expect_miss,handoff_sdc_source,MISS .*reads another file: source /opt,\
	  $(PYTHON) scripts/check_handoff_sdc.py lint $(CHECK_CASES)/handoff_source.sdc)
	@$(call expect_miss,handoff_sdc_figures,MISS +default func SS inputs clk_core setup: .* differs,\
	  $(PYTHON) scripts/check_handoff_sdc.py compare --folder $(CHECK_CASES)/handoff_figures --modes func)
	@$(call expect_error,handoff_sdc_missing,\
	  $(PYTHON) scripts/check_handoff_sdc.py compare --folder $(MISSING) --modes func)
	@echo "PASS test-own-checks"

# ============================================================================
# Path report
# ============================================================================
# Worst setup paths at SS and hold paths at FF of each clock group, and the
# worst core endpoints with their units. It judges nothing.
.PHONY: path-report

path-report:
	@mkdir -p $(CHECK_DIR)
	@( $(call timing_session,scripts/path_report.tcl,$(CHECK_LAYOUT),$(CHECK_SPEF),SS,$(CHECK_DIR)/paths_SS.txt) ) || exit $$?
	@( $(call timing_session,scripts/path_report.tcl,$(CHECK_LAYOUT),$(CHECK_SPEF),FF,$(CHECK_DIR)/paths_FF.txt) ) || exit $$?
	@cat $(CHECK_DIR)/paths_SS.txt $(CHECK_DIR)/paths_FF.txt
