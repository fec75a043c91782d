SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
FHC_THREADS ?= $(THREADS)

.PHONY: test function model-test lanes-check lanes-rate vectors clean

test: model-test lanes-check lanes-rate function place early check-floorplan

model-test:
	$(PYTHON) -m unittest model.test_model

lanes-check:
	tests/elaboration/check_lanes.sh

# the bench at 12 lanes
lanes-rate:
	tests/lanes/frame_rate_12.sh

vectors:
	$(PYTHON) tests/cases/generate.py

function:
	$(SIGNOFF) run signoff/fhc.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(THREADS)

include flow/flow.mk
include flow/image.mk
include flow/signoff.mk
include flow/views.mk

clean:
	rm -rf build/flow build/signoff build/views build/lanes12
