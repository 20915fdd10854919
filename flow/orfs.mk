# How the flow is called: paths, thread count, sources and cells barred. Every stage lists this file among its
# inputs, since a change here can change each stage's result; flow/flow.mk holds only targets and checks.

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_WORK = $(FLOW_BUILD)
FLOW_PLATFORM = $(FLOW_BUILD)/platform/asap7
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/oban_rcd/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/oban_rcd/base
FLOW_CORES = 8

# Design sources from design.json, less the macro models that only simulation reads
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))')

# The platform's list plus DFFHQx4, which has no scan twin. It must be given on the command line, because the
# platform's config.mk overwrites it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	PLATFORM_DIR=$(CURDIR)/$(FLOW_PLATFORM) \
	OBAN_ROOT=$(CURDIR) \
	NUM_CORES=$(FLOW_CORES) \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_ARGS)

# The stages up to detailed placement read flow/config.mk; the clock tree and later stages read config_route.mk.
# (A second DESIGN_CONFIG on the command line replaces the first.)
FLOW_ORFS_LATE = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/config_route.mk
