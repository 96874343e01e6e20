# Kopernik-SCA: build, test and sign-off of the level sca

SHELL := /bin/bash
CONFIG := signoff/sca.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
PYTHON_EXE ?= python3

.PHONY: all vectors vectors-check model-test bench function tdr-fields early floorplan-check supply-check supply-break ci signoff signoff-run signoff-shift own-checks four-state four-state-netlist figures ir-maps antenna-selftest antenna-check clock-window clean

all: ci

# Reference model and its vectors
model-test:
	python3 -m unittest discover -s model -v

vectors:
	python3 model/gen_vectors.py --out tests/cases

vectors-check:
	rm -rf build/vectors
	python3 model/gen_vectors.py --out build/vectors
	diff -r -x '*.pyc' tests/cases build/vectors

# Bench on the RTL, with the lock and design checks
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# TDR fields at every allowed T
tdr-fields:
	bash scripts/tdr_fields.sh build/tdr-fields

include flow/flow.mk

# Four-state simulation in Icarus, RTL and final netlist
four-state:
	bash scripts/four_state.sh rtl build/fourstate

four-state-netlist: $(FLOW_BUILD)/6_final.odb
	bash scripts/four_state.sh netlist $(FLOW_BUILD)/6_final.v build/fourstate

# Spread of the core clock's register arrivals on the final layout, in
# shift at slow and fast (a report; sign-off's port skew is the check)
clock-window: $(FLOW_BUILD)/6_final.odb
	@for corner in slow fast; do \
	  env WINDOW_DB=$(FLOW_BUILD)/6_final.odb WINDOW_SPEF=$(FLOW_BUILD)/6_final WINDOW_CORNER=$$corner \
	    FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_THREADS=1 openroad -no_init -threads 1 -exit scripts/clock_window.tcl \
	    || exit 1; \
	done

# Figures that the sign-off command does not measure: utilisation where
# placement starts, hold-buffer share and the clock tree
figures: $(FLOW_BUILD)/2_5_pdn.odb $(FLOW_BUILD)/6_final.odb
	@status=0; \
	python3 scripts/check_utilisation.py $(FLOW_BUILD)/2_5_pdn.odb || status=1; \
	python3 scripts/check_hold_share.py $(FLOW_BUILD)/6_final.odb || status=1; \
	env CLOCK_CHECK_DB=$(FLOW_BUILD)/6_final.odb openroad -no_init -threads 4 -exit scripts/check_clock_tree.tcl || status=1; \
	env EDGE_DIODE_DB=$(FLOW_BUILD)/6_final.odb openroad -no_init -threads 4 -exit scripts/check_edge_diodes.tcl || status=1; \
	exit $$status

# Strict antenna check (scripts/antenna_check.sh). Its self-test must fail
# a gate under a long Metal2 wire with no diode, and one whose diode only a
# Metal3 bridge joins, for the stated reason, and pass the same gate with
# its diode on Metal2.
antenna-selftest:
	@rm -rf build/antenna-selftest
	@$(PYTHON_EXE) scripts/antenna_fixture.py build/antenna-selftest
	@status=0; \
	for kind in bad good high; do \
	  bash scripts/antenna_check.sh build/antenna-selftest/$$kind.gds fixture build/antenna-selftest/$$kind \
	    > build/antenna-selftest/$$kind.log 2>&1; rc=$$?; \
	  if [ $$kind = good ]; then \
	    if [ $$rc -eq 0 ] && grep -q "^antenna: PASS" build/antenna-selftest/$$kind.log; then echo "antenna-selftest: $$kind passes as it must"; \
	    else echo "antenna-selftest: FAIL: $$kind (exit $$rc)"; tail -n 5 build/antenna-selftest/$$kind.log; status=1; fi; \
	  else \
	    if [ $$rc -eq 1 ] && grep -q "^antenna: FAIL: .* gates over the allowance" build/antenna-selftest/$$kind.log; then echo "antenna-selftest: $$kind fails as it must"; \
	    else echo "antenna-selftest: FAIL: $$kind (exit $$rc)"; tail -n 5 build/antenna-selftest/$$kind.log; status=1; fi; \
	  fi; \
	done; \
	exit $$status

ANTENNA_THREADS ?= 4
antenna-check: $(FLOW_BUILD)/6_final.gds
	env ANTENNA_THREADS=$(ANTENNA_THREADS) bash scripts/antenna_check.sh $< sca build/antenna \
	  $(FLOW_BUILD)/6_final.def $(flow_lefs)

# Constraints and taps on the placed database, every mode
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

floorplan-check: place
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb

# Supply pins and rails on the grid, before and after placement
supply-check: $(FLOW_BUILD)/2_5_pdn.odb $(FLOW_BUILD)/3_place.odb
	@status=0; \
	for odb in $^; do \
	  env SUPPLY_CHECK_DB=$$odb openroad -no_init -threads 4 -exit scripts/check_supply.tcl || status=1; \
	done; \
	exit $$status

# The same check must fail on the grid with the SRAM feed vias taken out.
supply-break: $(FLOW_BUILD)/2_5_pdn.odb
	env SUPPLY_BREAK_DB=$< openroad -no_init -threads 4 -exit scripts/check_supply_break.tcl

ci:
	bash .ci/run

# The whole level from a clean checkout: GDS, the sign-off run of each
# workload variant, and the project's own checks. Run it as make -k signoff
# so that one failing check does not hide the others. SIGNOFF_FLAGS=--record
# writes the figures to runs/signoff.csv, and SIGNOFF_FLAGS=--release makes a
# release run, which compares them with that file, so the two are separate
# runs.
signoff: signoff-run signoff-shift own-checks views ir-maps

signoff-run: final
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -D flow=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) --out build/signoff/sca

signoff-shift: final
	signoff run signoff/sca-shift.toml $(SIGNOFF_FLAGS) -D flow=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) --out build/signoff/sca-shift

# Drop maps of both workloads from the sign-off IR results, one picture a
# rail, with the feed points of the configuration
DIE_UM = 2663.52 1345.68
ir-maps: signoff-run signoff-shift
	@mkdir -p build/ir-maps
	@for run in sca sca-shift; do for rail in VDD VSS; do \
	  python3 scripts/ir_map.py build/signoff/$$run/ir/$$rail.voltage.csv $$rail 1.2 \
	    build/ir-maps/$$run.$$rail.png --die $(DIE_UM) --config signoff/sca.common.toml || exit 1; \
	done; done

own-checks: model-test floorplan-check supply-check supply-break scan-check shift-sim four-state four-state-netlist figures antenna-selftest antenna-check

clean:
	rm -rf build/*
