# ------------------------------------------------------------------
# Makefile   build, test and sign-off of Sundowner-CORR
# ------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/sundowner.toml
THREADS        ?= 8

.PHONY: ci function coverage early cases model-test signoff

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: model-test function place early floorplan-check floorplan-check-test

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/sundowner/place/placed.odb -j $(THREADS)

# ------------------------------------------------------------------
# Reference model and test inputs
# ------------------------------------------------------------------

cases:
	python3 model/gen_cases.py --out tests/cases

model-test:
	python3 -m unittest discover -s model

-include flow/flow.mk

# ------------------------------------------------------------------
# Own measurements
# ------------------------------------------------------------------

MEASURE  := build/measure
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: measure measure-cases gated-flops utilization clock-insertion clock-slew tm2-spacing power-loads ir-loads port-slack picture

measure: gated-flops utilization clock-insertion clock-slew tm2-spacing power-loads ir-loads

gated-flops:
	DESIGN=$(FLOW_BUILD)/final/final.odb REPORT=$(MEASURE)/ungated_flops.txt $(OPENROAD) scripts/gated_flops.tcl

# The outline is set from the synthesized cells at 52%, before scan flops
# replace the plain ones, so the target is held on the synthesized netlist.
utilization:
	DESIGN=$(FLOW_BUILD)/floorplan/floorplan.odb $(OPENROAD) scripts/utilization.tcl

# Clock measurements read each corner's sign-off extraction
VIEW_SPEF = $(FLOW_BUILD)/views/sundowner_%s.spef

clock-insertion: views
	CORNERS="slow typ fast" SPEF_PATTERN=$(VIEW_SPEF) DESIGN=$(FLOW_BUILD)/final/final.odb REPORT_DIR=$(MEASURE)/clock $(OPENROAD) scripts/clock_insertion.tcl

clock-slew: views
	CORNERS="slow typ fast" SPEF_PATTERN=$(VIEW_SPEF) DESIGN=$(FLOW_BUILD)/final/final.odb REPORT_DIR=$(MEASURE)/clock $(OPENROAD) scripts/clock_slew.tcl

tm2-spacing:
	python3 scripts/tm2_spacing.py $(FLOW_BUILD)/final/final.gds

power-loads: views
	THREADS=$(THREADS) OUT=$(MEASURE)/power scripts/power_loads.sh $(FLOW_BUILD)/views/sundowner.v \
	  $(FLOW_BUILD)/views/sundowner_slow.spef

# The drop of each rail at 1.25 times full-load power is judged against
# 2%, fed at the bond pads of the core supply pads.
ir-loads: power-loads
	DESIGN=$(FLOW_BUILD)/final/final.odb SPEF=$(FLOW_BUILD)/views/sundowner_slow.spef \
	  WINDOWS=$(MEASURE)/power REPORT_DIR=$(MEASURE)/ir $(OPENROAD) scripts/ir_loads.tcl

# Each case must fail on its bad input, and for the reason that it
# plants: a script that stops on anything else (a missing folder or
# file, a crash) leaves no such FAIL line, and the case fails.
C = $(MEASURE)/cases
expect_fail = grep -q $(1) $(C)/$(2).log || { cat $(C)/$(2).log; echo "FAIL case $(2): its planted failure was not reported"; exit 1; }
measure-cases:
	mkdir -p $(C)
	! DESIGN=tests/cases/ungated_flops.v TOP=ungated_flops REPORT=$(C)/u.txt $(OPENROAD) scripts/gated_flops.tcl > $(C)/gated.log 2>&1
	$(call expect_fail,"^FAIL gated flops 50.00%",gated)
	! DESIGN=tests/cases/low_utilization.def TARGET_PCT=52 TOLERANCE_PCT=2 $(OPENROAD) scripts/utilization.tcl > $(C)/utilization.log 2>&1
	$(call expect_fail,"^FAIL utilization",utilization)
	! DESIGN=tests/cases/late_clock.v TOP=late_clock SDC=tests/cases/late_clock.sdc MODES=func REPORT_DIR=$(C) $(OPENROAD) scripts/clock_insertion.tcl > $(C)/insertion.log 2>&1
	$(call expect_fail,"^FAIL func slow: 1 sinks over 3.50 ns",insertion)
	! SPREAD_LIMIT_NS=0.0 LIMIT_NS=100 DESIGN=tests/cases/late_clock.v TOP=late_clock SDC=tests/cases/late_clock.sdc MODES=func CORNERS=slow REPORT_DIR=$(C) $(OPENROAD) scripts/clock_insertion.tcl > $(C)/spread.log 2>&1
	$(call expect_fail,"^FAIL func slow: arrival spread",spread)
	! DESIGN=tests/cases/late_clock.v TOP=late_clock SDC=tests/cases/late_clock_slew.sdc MODES=func REPORT_DIR=$(C) $(OPENROAD) scripts/clock_slew.tcl > $(C)/clock_slew.log 2>&1
	$(call expect_fail,"^FAIL func slow: 16 pins over their limit",clock_slew)
	python3 scripts/tm2_spacing.py --selftest $(C)
	! DESIGN=tests/cases/ungated_flops.v TOP=ungated_flops SDC=tests/cases/ungated_flops.sdc WINDOWS=tests/cases/power_flat_idle REPORT_DIR=$(C) $(OPENROAD) scripts/power_loads.tcl > $(C)/power.log 2>&1
	$(call expect_fail,"^FAIL standard cells at idle",power)
	! DESIGN=tests/cases/ir_thin_grid.def SDC=tests/cases/ungated_flops.sdc WINDOWS=tests/cases/power_flat_idle CONFIG=tests/cases/ir_thin_grid.toml REPORT_DIR=$(C) $(OPENROAD) scripts/ir_loads.tcl > $(C)/ir_thin_grid.log 2>&1
	$(call expect_fail,"^FAIL VDD drops",ir_thin_grid)

# Worst slack of each port interface, for the integration datasheet
port-slack: views
	mkdir -p $(MEASURE)
	rm -f $(MEASURE)/port_slack.log
	for corner in slow fast; do for mode in func shift capture; do \
	  DESIGN=$(FLOW_BUILD)/final/final.odb SPEF=$(FLOW_BUILD)/views/sundowner_$$corner.spef \
	    CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/port_slack.tcl >> $(MEASURE)/port_slack.log || exit 1; \
	done; done
	grep '^SLACK' $(MEASURE)/port_slack.log > $(MEASURE)/port_slack.txt

# Picture of the placed cells and macros, without the supply grid
PYTHON_EXE ?= python3

picture:
	mkdir -p $(MEASURE)
	DESIGN=$(FLOW_BUILD)/final/final.odb MAP=$(MEASURE)/layout_map.txt $(OPENROAD) scripts/layout_map.tcl
	$(PYTHON_EXE) scripts/layout_map.py $(MEASURE)/layout_map.txt runs/layout.png 800

# ------------------------------------------------------------------
# Own simulations
# ------------------------------------------------------------------

# 'flow' takes the newer of the final and the synthesized netlist
SIM_NETLIST ?= flow
SCAN_REPORT ?= $(FLOW_BUILD)/place/scan_chains.txt

.PHONY: simulate reset-sim reset-domain chip-select bist-sim scan-shift sim-selftest

simulate: reset-sim reset-domain chip-select bist-sim scan-shift

reset-sim:
	python3 scripts/reset_sim.py
	python3 scripts/reset_sim.py --netlist $(SIM_NETLIST)

# RTL only, since it watches nets by their RTL names
reset-domain:
	python3 scripts/reset_domain_sim.py

chip-select:
	python3 scripts/chip_select.py
	python3 scripts/chip_select.py --netlist $(SIM_NETLIST)

bist-sim:
	python3 scripts/bist_sim.py --netlist $(SIM_NETLIST)

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --report $(SCAN_REPORT)

sim-selftest:
	python3 scripts/reset_sim.py --selftest
	python3 scripts/reset_domain_sim.py --selftest
	python3 scripts/chip_select.py --selftest
	python3 scripts/chip_select.py --selftest --netlist $(SIM_NETLIST)
	python3 scripts/bist_sim.py --selftest --netlist $(SIM_NETLIST)
	python3 scripts/scan_shift.py --report tests/cases/scan_chains_report.txt
	python3 scripts/scan_shift.py --selftest --report tests/cases/scan_chains_report.txt

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Every check runs even after a failure, and the target fails at the end
# if any did, so that one run lists every open item. The project's own
# scripts run beside signoff, since neither reads what the other writes.
# A release run adds SIGNOFF_FLAGS=--record to write the figures into
# runs/signoff.csv.
signoff: final views
	mkdir -p $(MEASURE)
	status=0; \
	( for target in measure simulate measure-cases sim-selftest; do \
	    $(MAKE) -k --no-print-directory $$target || echo "FAILED make $$target"; \
	  done ) > $(MEASURE)/project_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks; \
	cat $(MEASURE)/project_checks.log; \
	if grep -q '^FAILED make' $(MEASURE)/project_checks.log; then status=1; fi; \
	exit $$status
