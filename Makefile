# ==========================================================================
# Makefile  Pendant-XC implementation flow
# ==========================================================================

THREADS     ?= 8
DESIGN_JSON ?= design.json
FLOW_DIR    ?= build/flow

FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad
YOSYS       ?= yosys
PYTHON      ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

export FLOW_HOME THREADS FLOW_DIR RTL_FILES
export QT_QPA_PLATFORM = offscreen

SETTINGS := flow/settings.tcl
SDC      := constraints/pendant_xc.sdc

.PHONY: ci model-test four-state four-state-bad four-state-compile-bad scan-shift scan-shift-bad all synth floorplan pdn global_place scan place ir ci-flow check-floorplan \
        check-floorplan-bad clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of the inputs and is rewritten only when they
# differ from the last run.
define stamp
	@mkdir -p $(FLOW_DIR)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Each OpenROAD stage runs one script of flow/, logs beside its checkpoint
# and records its run time.
define run_openroad
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(OPENROAD) -no_init -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1).time
endef

# ==========================================================================
# Stages
# ==========================================================================

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
global_place: $(FLOW_DIR)/global_place.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/synth.stamp: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(SETTINGS) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(SETTINGS),$(RTL_FILES))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	@echo "== synth"
	@start=$$(date +%s); \
	$(YOSYS) -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/synth.time

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v flow/floorplan.tcl $(SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_openroad,floorplan)

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_openroad,pdn)

$(FLOW_DIR)/scan_replace.stamp: $(FLOW_DIR)/pdn.odb flow/scan_replace.tcl $(SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/scan_replace.odb: $(FLOW_DIR)/scan_replace.stamp
	$(call run_openroad,scan_replace)

$(FLOW_DIR)/global_place.stamp: $(FLOW_DIR)/scan_replace.odb flow/global_place.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.stamp
	$(call run_openroad,global_place)

$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/global_place.odb flow/scan_chains.tcl $(SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	$(call run_openroad,scan_chains)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/scan.odb flow/place.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(call run_openroad,place)

# Static drop estimate on the placed grid, with the stated macro currents.
ir: $(FLOW_DIR)/place.odb
	$(call run_openroad,ir_estimate)
	@grep -E "^Net|Worstcase IR drop|Percentage drop" $(FLOW_DIR)/ir_estimate.log

# ==========================================================================
# Checks
# ==========================================================================

SIGNOFF_CONFIG := signoff/pendant_xc.toml

# CI runs the sign-off groups that need only the sources, coverage from
# RTL freeze on, the flow with its own checks, and sign-off's early run on
# the stitched placement.
ci: model-test four-state four-state-bad four-state-compile-bad ci-flow check-floorplan-bad \
    scan-shift scan-shift-bad
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_function
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/scan.odb -j $(THREADS) --out build/signoff/ci_early
	signoff run $(SIGNOFF_CONFIG) -D stage=scan --only size,structure,crossings -j $(THREADS) --out build/signoff/ci_logic

model-test:
	$(PYTHON) -m pytest -q tests

# The flow runs through global placement and scan stitching, and fails on
# an unconstrained endpoint, an SDC name that matches nothing, an illegal
# macro, an unconnected supply pin or a floorplan target missed.
ci-flow: $(FLOW_DIR)/scan.odb
	@for mode in flow func shift; do \
	  log=$(FLOW_DIR)/ci_checks_$$mode.log; \
	  if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	  $(OPENROAD) -no_init -exit flow/ci_checks.tcl > $$log 2>&1; status=$$?; \
	  echo "-- $$mode"; grep -E '^(PASS|FAIL|SKIP) |^      ' $$log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(FLOW_DIR)/floorplan.odb --placed $(FLOW_DIR)/scan.odb --settings $(SETTINGS)

# The same targets on the legalized placement.
check-floorplan: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(FLOW_DIR)/floorplan.odb --placed $(FLOW_DIR)/place.odb --settings $(SETTINGS)

# The check must fail on a floorplan with a middle memory turned away from
# its partner, two lane pins swapped and a shape on a reserved M7 track,
# and on exactly those three targets.
BAD_CASE := tests/cases/floorplan_bad

check-floorplan-bad: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/scan.odb
	@$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(FLOW_DIR)/floorplan.odb --placed $(FLOW_DIR)/scan.odb --settings $(SETTINGS) \
	  --edit $(BAD_CASE)/edit.json > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; \
	  grep -E '^(PASS|FAIL) |^      ' $(FLOW_DIR)/check_floorplan_bad.log; \
	  grep -qx "check_floorplan: 3 failed: $$(cat $(BAD_CASE)/expected_failures)" $(FLOW_DIR)/check_floorplan_bad.log \
	  && echo "check_floorplan failed the bad floorplan on the expected targets" \
	  || { echo "check_floorplan did not fail the bad floorplan as expected"; exit 1; }

# Four-state simulation in Icarus: no egress, scan or acknowledge output is
# unknown from a few cycles after reset, and a read is answered. The second
# target shows that it fails when no reset is applied.
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_DIR := build/four_state

# iverilog leaves an older output in place when it fails, so the output
# is removed first and the compiler's own status decides. Its notes on
# constructs it simulates coarsely ("sorry:") are dropped from the log.
FOUR_STATE_SOURCES := $(RTL_FILES) macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv

define compile_four_state
mkdir -p $(dir $(1)) && rm -f $(1) && \
	{ iverilog -g2012 -o $(1) -s pxc_four_state_tb -Irtl $(FOUR_STATE_SOURCES) $(2) \
	    -l $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -l $(STDCELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    tests/four_state/pxc_four_state_tb.sv > $(1).log 2>&1; status=$$?; \
	  grep -v "sorry:" $(1).log; [ $$status -eq 0 ] && [ -f $(1) ]; }
endef

$(FOUR_STATE_DIR)/four_state.vvp: $(FOUR_STATE_SOURCES) tests/four_state/pxc_four_state_tb.sv
	@$(call compile_four_state,$@,)

four-state: $(FOUR_STATE_DIR)/four_state.vvp
	vvp -n $< | tee $(FOUR_STATE_DIR)/four_state.log
	@grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/four_state.log

four-state-bad: $(FOUR_STATE_DIR)/four_state.vvp
	@vvp -n $< +no_reset > $(FOUR_STATE_DIR)/four_state_bad.log
	@if grep -q "^FOUR-STATE FAIL" $(FOUR_STATE_DIR)/four_state_bad.log; then \
	  echo "four-state check failed without reset, as it must"; \
	else echo "four-state check passed without reset"; exit 1; fi

# A good output left in place and a source with a syntax error must fail
# the compile and leave no output behind.
STALE_FOUR_STATE := $(FOUR_STATE_DIR)/stale/four_state.vvp

four-state-compile-bad: $(FOUR_STATE_DIR)/four_state.vvp
	@mkdir -p $(dir $(STALE_FOUR_STATE))
	@cp $< $(STALE_FOUR_STATE)
	@if $(call compile_four_state,$(STALE_FOUR_STATE),tests/cases/four_state_bad/syntax_error.sv) \
	    > $(FOUR_STATE_DIR)/stale/compile.out; then \
	  echo "four-state compile passed a source with a syntax error"; exit 1; \
	elif [ -e $(STALE_FOUR_STATE) ]; then \
	  echo "four-state compile left the old output in place"; exit 1; \
	else \
	  grep -m 1 "syntax error" $(STALE_FOUR_STATE).log; \
	  echo "four-state compile failed on the syntax error and left no output, as it must"; \
	fi

# Scan shift simulation in Icarus of the netlist written from SCAN_DB: every
# chain of the chain report returns its pattern after exactly its length.
# The second target bypasses one flop of chain 7 and must see that chain
# come out one flop short.
SCAN_DB        ?= $(FLOW_DIR)/scan.odb
SCAN_SHIFT_DIR := build/scan_shift

scan-shift: $(SCAN_DB) $(FLOW_DIR)/scan.odb
	OPENROAD=$(OPENROAD) scripts/scan_shift/run_scan_shift.sh \
	  $(SCAN_DB) $(FLOW_DIR)/scan_chains.rpt $(SCAN_SHIFT_DIR)

scan-shift-bad: $(SCAN_DB) $(FLOW_DIR)/scan.odb
	@OPENROAD=$(OPENROAD) scripts/scan_shift/run_scan_shift.sh --cut 7 \
	  $(SCAN_DB) $(FLOW_DIR)/scan_chains.rpt $(SCAN_SHIFT_DIR)/cut

# ==========================================================================
# Later stages
# ==========================================================================

# Clock tree, routing and the final views follow place.odb.

CLOSURE := flow/closure.tcl

.PHONY: cts route eco final check-route

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.odb flow/cts.tcl $(SETTINGS) $(CLOSURE) $(SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_openroad,cts)

# Global route stops on congestion, or on slack below the floor of
# flow/closure.tcl, before the long detailed route.
$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/cts.odb flow/global_route.tcl $(SETTINGS) $(CLOSURE) $(SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.stamp
	$(call run_openroad,global_route)

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/grt.odb flow/detail_route.tcl $(SETTINGS) $(CLOSURE) $(SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	$(call run_openroad,detail_route)

# Slew, hold or setup misses left on the routed database are repaired in
# place; a clean route passes through unchanged. A second round (eco2)
# repairs what the first left on its extracted wires.
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.odb flow/eco.tcl $(SETTINGS) $(CLOSURE) $(SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/eco2.stamp: $(FLOW_DIR)/eco.odb flow/eco.tcl $(SETTINGS) $(CLOSURE) $(SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

# A routed repair whose detailed route finds no access to a pin lists it,
# and runs again with that pin's net routed anew (at most three times).
define run_eco
	@rm -f $(FLOW_DIR)/$(1)_access.txt
	@for attempt in 1 2 3; do \
	  ECO_STAGE=$(1) ECO_INPUT=$(2) $(MAKE) --no-print-directory eco-attempt ECO_NAME=$(1) && exit 0; \
	  [ -s $(FLOW_DIR)/$(1)_access.txt ] || exit 1; \
	  echo "$(1): attempt $$attempt found no access to $$(wc -l < $(FLOW_DIR)/$(1)_access.txt) pins"; \
	done; exit 1
endef

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	$(call run_eco,eco,route)

$(FLOW_DIR)/eco2.odb: $(FLOW_DIR)/eco2.stamp
	$(call run_eco,eco2,eco)

ECO_NAME ?= eco
.PHONY: eco-attempt
eco-attempt:
	@echo "== $(ECO_NAME)"
	@start=$$(date +%s); \
	$(OPENROAD) -no_init -exit flow/eco.tcl > $(FLOW_DIR)/$(ECO_NAME).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(ECO_NAME).log; exit 1; }; \
	echo "$(ECO_NAME) $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(ECO_NAME).time

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/eco2.odb flow/final.tcl $(SETTINGS) $(CLOSURE) $(SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.stamp
	$(call run_openroad,final)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.gds ;

# The floorplan targets on the routed database, wires and vias included.
check-route: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/route.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(FLOW_DIR)/floorplan.odb --placed $(FLOW_DIR)/route.odb --settings $(SETTINGS)

# ==========================================================================
# Hand-off views
# ==========================================================================

# The abstract, one timing model a corner and mode, each in a session of
# its own, one stand-alone SDC a mode, and the GDS, netlist and SPEF of the
# final layout.
HANDOFF_DIR    := build/handoff
HANDOFF_SDCS   := $(HANDOFF_DIR)/pendant_xc_func.sdc $(HANDOFF_DIR)/pendant_xc_shift.sdc
HANDOFF_COPIES := $(HANDOFF_DIR)/pendant_xc.gds $(HANDOFF_DIR)/pendant_xc.v $(HANDOFF_DIR)/pendant_xc.spef

.PHONY: handoff views handoff-sdc-check handoff-sdc-check-bad

$(FLOW_DIR)/final.rpt: $(FLOW_DIR)/final.gds ;

$(HANDOFF_DIR)/pendant_xc.lef: $(FLOW_DIR)/final.gds flow/views.tcl
	@mkdir -p $(HANDOFF_DIR)
	@for corner in SS TT FF; do for mode in func shift; do \
	  echo "== views $$corner $$mode"; \
	  VIEW_DIR=$(HANDOFF_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    $(OPENROAD) -no_init -exit flow/views.tcl > $(HANDOFF_DIR)/views_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/views_$${corner}_$$mode.log; exit 1; }; \
	done; done

# Each SDC is written from the working one as sign-off reads it, with the
# test pins held, and the slack of the final layout under it is kept
# beside it for the check below.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/pendant_xc_%.sdc: $(FLOW_DIR)/final.gds flow/handoff_sdc.tcl flow/handoff_slack.tcl $(SDC)
	@mkdir -p $(HANDOFF_DIR)
	@echo "== handoff sdc $*"
	@VIEW_DIR=$(HANDOFF_DIR) VIEW_MODE=$* \
	  $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/handoff_sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/handoff_sdc_$*.log; exit 1; }

$(HANDOFF_COPIES): $(HANDOFF_DIR)/pendant_xc.%: $(FLOW_DIR)/final.%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_DIR)/pendant_xc.lef $(HANDOFF_SDCS) $(HANDOFF_COPIES)
	@ls $(HANDOFF_DIR)

# The text views are committed under views/, and the sign-off check
# rebuilt compares them with the built ones.
VIEW_FILES := pendant_xc.lef pendant_xc_ss.lib pendant_xc_tt.lib pendant_xc_ff.lib \
              pendant_xc_shift_ss.lib pendant_xc_shift_tt.lib pendant_xc_shift_ff.lib \
              pendant_xc_func.sdc pendant_xc_shift.sdc

views: handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) views/

# Each hand-off SDC, read with the hand-off netlist, SPEF and Liberty
# alone, must give the slack of the final layout under the working SDC,
# by port family and by port, and in func the final report's.
HANDOFF_CHECK_DIR := build/handoff_check
HANDOFF_LINES     := '^(PASS|FAIL) |^check_handoff_sdc'

define check_handoff_sdc
HANDOFF_MODE=$(1) HANDOFF_SDC=$(2) HANDOFF_NETLIST=$(HANDOFF_DIR)/pendant_xc.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/pendant_xc.spef HANDOFF_REFERENCE=$(HANDOFF_DIR)/handoff_sdc_$(1).rpt \
	  HANDOFF_REPORT=$(HANDOFF_CHECK_DIR)/$(3).rpt $(if $(filter func,$(1)),FINAL_REPORT=$(FLOW_DIR)/final.rpt) \
	  $(OPENROAD) -no_init -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/$(3).log 2>&1
endef

HANDOFF_CHECK_INPUTS := $(HANDOFF_SDCS) $(HANDOFF_DIR)/pendant_xc.v $(HANDOFF_DIR)/pendant_xc.spef \
                        $(FLOW_DIR)/final.rpt scripts/check_handoff_sdc.tcl flow/handoff_slack.tcl

handoff-sdc-check: $(HANDOFF_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(call check_handoff_sdc,func,$(HANDOFF_DIR)/pendant_xc_func.sdc,func); func_status=$$?; \
	  grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK_DIR)/func.log; \
	  $(call check_handoff_sdc,shift,$(HANDOFF_DIR)/pendant_xc_shift.sdc,shift); shift_status=$$?; \
	  grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK_DIR)/shift.log; \
	  [ $$func_status -eq 0 ] && [ $$shift_status -eq 0 ]

# The func SDC without the hold budget of in_data must fail that family
# and those ports, and nothing else.
BAD_SDC := $(HANDOFF_CHECK_DIR)/pendant_xc_func_bad.sdc

handoff-sdc-check-bad: $(HANDOFF_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@grep -v -E '^set_input_delay .* -min .*\[get_ports \{in_data\[' $(HANDOFF_DIR)/pendant_xc_func.sdc > $(BAD_SDC)
	@echo "$$(( $$(wc -l < $(HANDOFF_DIR)/pendant_xc_func.sdc) - $$(wc -l < $(BAD_SDC)) )) lines removed from pendant_xc_func.sdc"
	@$(call check_handoff_sdc,func,$(BAD_SDC),func_bad); \
	  grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK_DIR)/func_bad.log; \
	  grep -qx "check_handoff_sdc func: 2 failed: lane_data_in ports" $(HANDOFF_CHECK_DIR)/func_bad.log \
	  && echo "check_handoff_sdc failed the SDC without the in_data hold budget as expected" \
	  || { echo "check_handoff_sdc did not fail the SDC without the in_data hold budget as expected"; exit 1; }

# ==========================================================================
# Bus plan
# ==========================================================================

# Every station bus wider than 64 bits traced through the routed layout,
# with its distances, layers and repeaters.
BUS_DB       ?= $(FLOW_DIR)/final.odb
BUS_SPEF     ?= $(FLOW_DIR)/final.spef
BUS_PLAN_DIR := build/bus_plan

.PHONY: bus-plan bus-plan-bad bus-plan-station-bad

bus-plan: $(BUS_DB) $(BUS_SPEF)
	@mkdir -p $(BUS_PLAN_DIR)
	$(OPENROAD) -python -exit scripts/bus_plan.py --db $(BUS_DB) --spef $(BUS_SPEF) \
	  --out $(BUS_PLAN_DIR)/bus_plan.txt

# The RD registers of middle 3, renamed in memory only, must fail the two
# buses that meet them and no other.
bus-plan-bad: $(BUS_DB)
	@mkdir -p $(BUS_PLAN_DIR)
	@$(OPENROAD) -python -exit scripts/bus_plan.py --db $(BUS_DB) \
	  --rename 'g_middle[3].u_middle.read_data' 'g_middle[3].u_middle.rd_word' \
	  > $(BUS_PLAN_DIR)/bus_plan_bad.log 2>&1; \
	  grep -E '^(FAIL|Renamed) ' $(BUS_PLAN_DIR)/bus_plan_bad.log; \
	  grep -qx "bus_plan: 2 failed: ts_rd rd_egr" $(BUS_PLAN_DIR)/bus_plan_bad.log \
	  && echo "bus_plan failed the renamed registers as expected" \
	  || { echo "bus_plan did not fail the renamed registers as expected"; exit 1; }

# One more register in front of the XI registers of middle 3, in memory
# only, must give six data stations and three in_sel stations on their
# paths, and fail the two buses that lose their capture.
bus-plan-station-bad: $(BUS_DB)
	@mkdir -p $(BUS_PLAN_DIR)
	@$(OPENROAD) -python -exit scripts/bus_plan.py --db $(BUS_DB) \
	  --add-station 'g_middle[3].u_middle.write_data' \
	  > $(BUS_PLAN_DIR)/bus_plan_station_bad.log 2>&1; \
	  grep -E '^(FAIL|Added) ' $(BUS_PLAN_DIR)/bus_plan_station_bad.log; \
	  grep -qx "bus_plan: 4 failed: ing_xi in_sel_xi stations_data stations_in_sel" \
	    $(BUS_PLAN_DIR)/bus_plan_station_bad.log \
	  && echo "bus_plan failed the added station as expected" \
	  || { echo "bus_plan did not fail the added station as expected"; exit 1; }

# ==========================================================================
# Frame latency
# ==========================================================================

# The workload run of the testbench on the final netlist, with the frame
# latency of every egress lane across its swap. The second target delays
# egress lane 3 by one register and must see that lane alone at 70 cycles.
LATENCY_NETLIST ?= $(FLOW_DIR)/final.v
LATENCY_DIR     := build/latency

.PHONY: latency-final latency-final-bad

latency-final: $(LATENCY_NETLIST)
	@THREADS=4 YOSYS=$(YOSYS) scripts/latency/run_latency.sh $(LATENCY_NETLIST) $(LATENCY_DIR)/final

latency-final-bad: $(LATENCY_NETLIST)
	@THREADS=4 YOSYS=$(YOSYS) scripts/latency/run_latency.sh --late-lane 3 $(LATENCY_NETLIST) $(LATENCY_DIR)/late

# ==========================================================================
# Hold repair by class
# ==========================================================================

# Hold cells counted by the class of the endpoints they serve, and the hold
# requirement of each class at FF, on the final layout or any checkpoint
# (HOLD_SPEF empty for placement parasitics).
HOLD_DB   ?= $(FLOW_DIR)/final.odb
HOLD_SPEF ?= $(FLOW_DIR)/final.spef
HOLD_DIR  := build/hold_classes

.PHONY: hold-classes

hold-classes: $(HOLD_DB)
	@mkdir -p $(HOLD_DIR)
	HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(HOLD_DIR) \
	  $(OPENROAD) -no_init -exit scripts/hold_classes.tcl > $(HOLD_DIR)/hold_classes.log 2>&1 \
	  || { tail -20 $(HOLD_DIR)/hold_classes.log; exit 1; }
	$(PYTHON) scripts/hold_classes.py $(HOLD_DIR) > $(HOLD_DIR)/hold_classes.rpt
	@cat $(HOLD_DIR)/classes.txt $(HOLD_DIR)/hold_classes.rpt

# ==========================================================================
# Sign-off
# ==========================================================================

# The whole sign-off run on the final layout, and the project's own checks
# of the targets that it does not measure. A failing own check must stand
# in signoff/pending under its target's name. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-final check-vt check-vt-bad check-clocks check-clocks-bad four-state scan-shift-final \
              bus-plan bus-plan-bad bus-plan-station-bad handoff-sdc-check handoff-sdc-check-bad \
              latency-final latency-final-bad

.PHONY: signoff scan-shift-final

scan-shift-final: $(FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FLOW_DIR)/final.odb SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR)/final

# The sign-off command runs beside the own checks and prints at the end.
signoff: $(FLOW_DIR)/synth.v $(FLOW_DIR)/final.gds handoff
	@mkdir -p build/signoff
	@{ signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pendant_xc \
	     > build/signoff/pendant_xc.log 2>&1; echo $$? > build/signoff/pendant_xc.status; } & \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait; \
	cat build/signoff/pendant_xc.log; \
	[ "$$(cat build/signoff/pendant_xc.status)" = 0 ] || failed="$$failed signoff"; \
	status=0; \
	for check in $$failed; do \
	  if grep -q "^$$check " signoff/pending; then echo "open: $$check (signoff/pending)"; \
	  else echo "failed: $$check"; status=1; fi; \
	done; \
	exit $$status

# ==========================================================================
# Layout checks
# ==========================================================================

# Threshold flavours, clock arrival at the port registers and the floorplan
# targets, on the final layout.
FINAL_DB     ?= $(FLOW_DIR)/final.odb
FINAL_SPEF   ?= $(FLOW_DIR)/final.spef
FINAL_DEF    ?= $(FLOW_DIR)/final.def
FLOORPLAN_DB ?= $(FLOW_DIR)/floorplan.odb
CHECKS_DIR   := build/checks
CLOCK_LINES  := '^(PASS|FAIL) |^(clock|clk|mgmt_clk) |^(Clock|Register) |^Error|^check_clocks'

.PHONY: check-vt check-vt-bad check-clocks check-clocks-bad check-final

$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.gds ;

check-vt: $(FINAL_DB)
	$(OPENROAD) -python -exit scripts/check_vt.py --db $(FINAL_DB) --settings $(SETTINGS)

# A quarter of the cells and one percent more swapped to their SLVT twins,
# in memory only, must fail the share and nothing else.
check-vt-bad: $(FINAL_DB)
	@mkdir -p $(CHECKS_DIR)
	@$(OPENROAD) -python -exit scripts/check_vt.py --db $(FINAL_DB) --settings $(SETTINGS) \
	  --swap-slvt 0.26 > $(CHECKS_DIR)/check_vt_bad.log 2>&1; \
	  grep -E '^(PASS|FAIL) |^Swapped' $(CHECKS_DIR)/check_vt_bad.log; \
	  grep -qx "check_vt: 1 failed: slvt_share" $(CHECKS_DIR)/check_vt_bad.log \
	  && echo "check_vt failed the swapped cells as expected" \
	  || { echo "check_vt did not fail the swapped cells as expected"; exit 1; }

check-clocks: $(FINAL_DB) $(FINAL_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) CLOCKS_REPORT=$(CHECKS_DIR)/clocks.rpt \
	  $(OPENROAD) -no_init -exit scripts/check_clocks.tcl > $(CHECKS_DIR)/check_clocks.log 2>&1; status=$$?; \
	  grep -E $(CLOCK_LINES) $(CHECKS_DIR)/check_clocks.log; \
	  exit $$status

# Two delay cells on the clock pin of the register behind in_data[0], in
# the session only, must fail the clk port registers at both corners.
check-clocks-bad: $(FINAL_DB) $(FINAL_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) CLOCKS_REPORT=$(CHECKS_DIR)/clocks_bad.rpt \
	  CLOCK_DELAY_PORT='in_data[0]' \
	  $(OPENROAD) -no_init -exit scripts/check_clocks.tcl > $(CHECKS_DIR)/check_clocks_bad.log 2>&1; \
	  grep -E $(CLOCK_LINES) $(CHECKS_DIR)/check_clocks_bad.log; \
	  grep -qx "check_clocks: 2 failed: ports_clk_ss ports_clk_ff" $(CHECKS_DIR)/check_clocks_bad.log \
	  && echo "check_clocks failed the delayed port register as expected" \
	  || { echo "check_clocks did not fail the delayed port register as expected"; exit 1; }

# The floorplan targets on the final layout, the router's patches read
# from the DEF and the M7 obstructions from the hand-off abstract.
FINAL_LEF    ?= $(HANDOFF_DIR)/pendant_xc.lef

check-final: $(FLOORPLAN_DB) $(FINAL_DB) $(FINAL_LEF)
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN_DB) --placed $(FINAL_DB) --def $(FINAL_DEF) --lef $(FINAL_LEF) \
	  --settings $(SETTINGS)

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
