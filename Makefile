# Kopernik-SCA: build, test and sign-off of the level sca

SHELL := /bin/bash
CONFIG := signoff/sca.toml
SIGNOFF_JOBS ?= 8

.PHONY: all vectors vectors-check model-test bench function early floorplan-check ci signoff clean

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

include flow/flow.mk

# Constraints and taps on the placed database, every mode
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

floorplan-check: place
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb

ci:
	bash .ci/run

signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*
