# Included by the top Makefile, which runs from the project root.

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

FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

# STAGE INPUTS
FLOW_SYNTH_IN = $(FLOW_RTL) constraints/oban_rcd_func.sdc flow/oban_rcd.sdc flow/config.mk flow/flow.mk \
	$(FLOW_PLATFORM).removed
FLOW_FLOORPLAN_IN = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc flow/config.mk flow/floorplan.tcl \
	flow/pins.tcl flow/macros.tcl flow/pdn.tcl scripts/scan_swap.tcl
FLOW_GLOBAL_IN = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk \
	flow/global_place.tcl scripts/scan_stitch.tcl scripts/scan_clock.tcl
FLOW_PLACE_IN = $(FLOW_RESULTS)/3_3_place_gp.odb flow/config.mk flow/repair_place.tcl

# A stamp holds the hashes of a stage's inputs and is rewritten only when one of them changes, so a stage reruns
# only when the content of its inputs changes.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-force
flow-force:

$(FLOW_PLATFORM).removed: scripts/make_platform.sh
	scripts/make_platform.sh $(FLOW_PLATFORM)

$(FLOW_STAMPS)/synth.sha: $(FLOW_SYNTH_IN) flow-force
	$(call flow_stamp,$(FLOW_SYNTH_IN))
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_FLOORPLAN_IN) flow-force
	$(call flow_stamp,$(FLOW_FLOORPLAN_IN))
$(FLOW_STAMPS)/global.sha: $(FLOW_GLOBAL_IN) flow-force
	$(call flow_stamp,$(FLOW_GLOBAL_IN))
$(FLOW_STAMPS)/place.sha: $(FLOW_PLACE_IN) flow-force
	$(call flow_stamp,$(FLOW_PLACE_IN))

# STAGES
# Each stage leaves its database in FLOW_RESULTS: 1_synth, 2_1 to 2_4 and 2_floorplan, 3_1 to 3_3 (global
# placement), 3_4 (repair) and 3_5 with 3_place (detailed placement).
$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc &: $(FLOW_STAMPS)/synth.sha
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc &: $(FLOW_STAMPS)/floorplan.sha
	$(FLOW_ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/global.sha
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc &: $(FLOW_STAMPS)/place.sha
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: synth floorplan place flow-ci flow-checks flow-place-check flow-release-check flow-image flow-clean
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# CHECKS
FLOW_CHECK_ENV = OBAN_ROOT=$(CURDIR) PLATFORM_DIR=$(CURDIR)/$(FLOW_PLATFORM) CHECK_CONFIG=flow/config.mk \
	CHECK_SYNTH_STAT=$(FLOW_REPORTS)/synth_stat.txt CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.txt

# After global placement: constraints of both modes, supplies and macros, then the floorplan and scan targets.
flow-checks: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_CHECK_ENV) CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/oban_rcd_func.sdc \
		CHECK_MODE=func $(FLOW_OPENROAD) -log $(FLOW_BUILD)/check_placed_func.log scripts/check_placed.tcl
	$(FLOW_CHECK_ENV) CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/oban_rcd_shift.sdc \
		CHECK_MODE=shift $(FLOW_OPENROAD) -log $(FLOW_BUILD)/check_placed_shift.log scripts/check_placed.tcl
	$(FLOW_CHECK_ENV) CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_STAGE=global \
		$(FLOW_OPENROAD) -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

flow-ci: flow-checks flow-release-check

# After detailed placement, the cells are held to the keep-outs too.
flow-place-check: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_CHECK_ENV) CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_STAGE=detailed \
		$(FLOW_OPENROAD) -log $(FLOW_BUILD)/check_floorplan_placed.log scripts/check_floorplan.tcl

flow-release-check: $(FLOW_RESULTS)/1_synth.odb
	scripts/check_release.sh $(FLOW_PLATFORM) $(FLOW_RESULTS)/1_2_yosys.v \
		$(wildcard $(FLOW_RESULTS)/*.odb $(FLOW_RESULTS)/6_final.v)

flow-image: $(FLOW_RESULTS)/3_place.odb
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_BUILD)/oban_rcd_placed.png QT_QPA_PLATFORM=offscreen \
		$(FLOW_OPENROAD) -log $(FLOW_BUILD)/image.log flow/image.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_STAMPS)
