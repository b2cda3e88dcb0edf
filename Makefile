# Dunnage-PME: build, test and sign-off entry points
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

include flow/lane.mk
include flow/top.mk
include checks/checks.mk
include eco/eco.mk
include flow/handoff.mk

.PHONY: test cases model-test function mutants early signoff

# CI's test command
test:
	tests/ci.sh

model-test:
	python3 model/pme_model.py --self-test

cases:
	python3 tests/cases/generate.py

function:
	signoff run signoff/pme_top.toml --only lock,design,bench --out build/signoff/function

mutants:
	signoff run signoff/pme_top.toml --only mutants --out build/signoff/mutants

early: lane-early top-early

# Every level from a clean checkout to GDS, then sign-off and own checks; outside CI
signoff:
	flow/signoff.sh
