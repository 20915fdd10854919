# Oban-RCD: RTL, bench, flow and sign-off of the block.

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/oban_rcd.toml
CI_OUT := build/ci
JOBS ?= 8

.PHONY: all test bench mutants early release-check unit xprop model scan latency signoff signoff-release clean
all: place

include flow/flow.mk

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(CI_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/mutants

unit:
	tests/unit/run.sh build/unit

xprop:
	tests/xprop/run.sh build/xprop

model:
	model/run.sh build/model

scan: $(FLOW_RESULTS)/3_place.odb
	tests/scan/run.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/scan_chains.txt

# LAYOUT CHECKS
early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/early

release-check: $(FLOW_RESULTS)/1_synth.odb
	scripts/check_release.sh $(FLOW_PLATFORM) $(FLOW_RESULTS)/1_2_yosys.v

# The 12-cycle bound on every uncontended hit, from the bench figures of the last full sign-off run
latency:
	scripts/check_latency.py build/signoff-full/report/report.json

# SIGN-OFF
# The whole block from a clean checkout to GDS, then every sign-off check and the project's own checks.
signoff:
	scripts/signoff.sh build/signoff-full

# The release bars on the same build, after make signoff: nothing may be open, and every fault, the long ones too.
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --release --out build/signoff-release

# CI
# The landing suite: function with mutants, the flow through global placement with its checks, the early
# constraint check on the placed database and the release check.
test:
	scripts/run_tests.sh

clean:
	rm -rf build/*
