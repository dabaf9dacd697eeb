# ============================================================================
# Makefile : synthesis, floorplan, placement and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     ?= $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# OpenROAD flow
# ----------------------------------------------------------------------------
# The flow runs from the project's root, so the SDC's own source lines find
# their files. NUM_CORES is pinned, and nothing else runs beside the flow.
FLOW_WORK := $(BUILD)/flow
RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/caorle_chip/base
LOGS      := $(FLOW_WORK)/logs/ihp-sg13g2/caorle_chip/base
ORFS       = cd $(PROJECT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
               NUM_CORES=8 TMPDIR=/tmp

SIGNOFF_CONFIG := signoff/caorle_chip.toml

.PHONY: all synth floorplan global_place place cts global_route route finish gds early check timing picture layout_picture \
        ci ci_signoff unit clean_flow signoff signoff_run scan_final xcheck_final skew idle_ratio ir_maps \
        ir_without_straps insertion clock_split release spare_check spare_check_placed spare_check_bad spares_plan

all: place

synth:
	$(ORFS) synth
	scripts/check_flow_logs $(LOGS)

floorplan: synth
	$(ORFS) floorplan
	scripts/check_flow_logs $(LOGS)

global_place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	scripts/check_flow_logs $(LOGS)

place: global_place
	$(ORFS) place
	scripts/check_flow_logs $(LOGS)

# The clock tree and global routing run on 6 threads, detailed routing and
# finishing on 8. Runs repeat exactly only at the same counts.
cts: place
	$(ORFS) NUM_CORES=6 cts
	scripts/check_flow_logs $(LOGS)

global_route: cts
	$(ORFS) NUM_CORES=6 $(RESULTS)/5_1_grt.odb
	scripts/check_flow_logs $(LOGS)

route: global_route
	$(ORFS) NUM_CORES=8 route
	scripts/check_flow_logs $(LOGS)

# Timing ECO on the routed database: repair at both corners on sign-off's
# parasitics, then incremental routing on 8 threads. It reads the flow's
# 5_3_fillcell.odb, which stays as the database before the ECO, and writes
# 5_4_eco.odb. The figures before and after are in reports/.../5_4_eco.rpt.
ECO_ODB   := $(RESULTS)/5_4_eco.odb
ECO_CORES := 8

.PHONY: eco
eco: route
	$(MAKE) --no-print-directory $(ECO_ODB)

$(ECO_ODB): $(RESULTS)/5_3_fillcell.odb $(PROJECT)/flow/eco_route.tcl $(PROJECT)/flow/eco_extract.tcl
	$(ORFS) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(PROJECT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco run
	scripts/check_flow_logs $(LOGS)

# Clock leaf drivers over the slew limit at the typical corner are made one
# size larger, then delay cells go in at the endpoints that are still below
# the hold margin, both on sign-off's extraction. The result 5_6_hold.odb
# takes the place of 5_route.odb, from which finishing starts. The figures
# are in reports/.../5_5_clock.rpt and 5_6_hold.rpt.
CLOCK_ODB := $(RESULTS)/5_5_clock.odb
HOLD_ODB  := $(RESULTS)/5_6_hold.odb

.PHONY: hold
hold: eco
	$(MAKE) --no-print-directory $(HOLD_ODB)

$(CLOCK_ODB): $(ECO_ODB) $(PROJECT)/flow/eco_clock.tcl $(PROJECT)/flow/eco_clock_pins.tcl
	$(ORFS) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(PROJECT)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_5_clock run
	scripts/check_flow_logs $(LOGS)

$(HOLD_ODB): $(CLOCK_ODB) $(PROJECT)/flow/eco_hold.tcl $(PROJECT)/flow/eco_hold_pins.tcl
	$(ORFS) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(PROJECT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_hold run
	cp $(HOLD_ODB) $(RESULTS)/5_route.odb
	scripts/check_flow_logs $(LOGS)

finish: hold
	$(ORFS) NUM_CORES=8 finish
	scripts/check_flow_logs $(LOGS)

# Seal ring and fill of every layer that the density rules count, added to
# the flow's GDS (sign-off reads 6_finished.gds).
gds: finish
	scripts/gds_finish $(RESULTS)/6_final.gds $(RESULTS)/6_finished.gds $(FLOW_WORK)/gds_finish

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------
# make eco_metal PATCH=file reconnects spare cells of a release's routed
# database and routes the touched nets again, in a flow variant of its own,
# so the release's results stay as they are. It refuses a release GDS whose
# base layers differ from the committed record, and fails when the finished
# GDS does, or when any net outside the patch is wired otherwise than in the
# release's DEF. The release's seal ring and Activ and GatPoly fill are
# copied into the finished GDS; the metal fill is drawn again.
ECO_BASE_RESULTS  ?= $(RESULTS)
ECO_BASE_ODB      ?= $(ECO_BASE_RESULTS)/6_final.odb
ECO_BASE_SDC      ?= $(ECO_BASE_RESULTS)/6_final.sdc
ECO_BASE_DEF      ?= $(ECO_BASE_RESULTS)/6_final.def
ECO_BASE_GDS      ?= $(ECO_BASE_RESULTS)/6_finished.gds
ECO_BASE_SYNTH    ?= $(ECO_BASE_RESULTS)/1_2_yosys.v
BASE_DIGEST       ?= runs/rel12_base_digest.txt
ECO_TECH_LEF      ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_METAL_VARIANT := eco_metal
ECO_METAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/caorle_chip/$(ECO_METAL_VARIANT)
ECO_METAL_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/caorle_chip/$(ECO_METAL_VARIANT)
ECO_METAL_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/caorle_chip/$(ECO_METAL_VARIANT)
ECO_METAL_OBJECTS := $(FLOW_WORK)/objects/ihp-sg13g2/caorle_chip/$(ECO_METAL_VARIANT)
ECO_METAL_WORK    := $(FLOW_WORK)/eco_metal
ECO_METAL_ORFS     = $(ORFS) FLOW_VARIANT=$(ECO_METAL_VARIANT) NUM_CORES=8

.PHONY: eco_metal eco_signoff base_digest digest_test
eco_metal:
	@test -n "$(PATCH)" || { echo "eco_metal: name the patch file, make eco_metal PATCH=file"; exit 1; }
	$(PYTHON) scripts/gds_digest.py compare $(ECO_BASE_GDS) $(BASE_DIGEST)
	rm -rf $(ECO_METAL_RESULTS) $(ECO_METAL_LOGS) $(ECO_METAL_REPORTS) $(ECO_METAL_OBJECTS) $(ECO_METAL_WORK)
	mkdir -p $(ECO_METAL_RESULTS) $(ECO_METAL_LOGS) $(ECO_METAL_REPORTS) $(ECO_METAL_OBJECTS) $(ECO_METAL_WORK)
	cp $(ECO_BASE_SDC) $(ECO_METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_SYNTH) $(ECO_METAL_RESULTS)/1_2_yosys.v
	export ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_PATCH=$(abspath $(PATCH)); \
	  $(ECO_METAL_ORFS) RUN_SCRIPT=$(PROJECT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal run
	$(ECO_METAL_ORFS) do-6_report
	$(PYTHON) scripts/def_changes.py $(ECO_TECH_LEF) $(ECO_BASE_DEF) $(ECO_METAL_RESULTS)/6_final.def \
	  $(ECO_METAL_REPORTS)/6_0_eco_metal_nets.txt $(ECO_METAL_REPORTS)/6_0_eco_metal_changes.rpt
	$(ECO_METAL_ORFS) do-gds
	scripts/gds_finish $(ECO_METAL_RESULTS)/6_final.gds $(ECO_METAL_WORK)/6_refilled.gds $(ECO_METAL_WORK)/gds_finish
	$(PYTHON) scripts/gds_base_fill.py $(ECO_METAL_WORK)/6_refilled.gds $(ECO_BASE_GDS) $(ECO_METAL_RESULTS)/6_finished.gds
	$(PYTHON) scripts/gds_digest.py compare $(ECO_METAL_RESULTS)/6_finished.gds $(BASE_DIGEST)
	scripts/check_flow_logs $(ECO_METAL_LOGS)

# Sign-off of the patched chip, with [frozen] against the release's database
eco_signoff:
	signoff run signoff/caorle_chip_eco.toml -D flow=$(ECO_METAL_RESULTS) -D release=$(ECO_BASE_RESULTS) \
	  --out $(BUILD)/signoff/caorle_chip_eco

# Base-layer record of a release, written once from its finished GDS and
# committed (make base_digest BASE_DIGEST=runs/relNN_base_digest.txt)
base_digest:
	@test ! -e $(BASE_DIGEST) || { echo "base_digest: $(BASE_DIGEST) exists, and a release's record is written once"; exit 1; }
	$(PYTHON) scripts/gds_digest.py write $(RESULTS)/6_finished.gds $(BASE_DIGEST)

digest_test:
	$(PYTHON) tests/digest/test_gds_digest.py $(BUILD)/digest_test

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff-early

check:
	scripts/check_floorplan --odb $(RESULTS)/3_place.odb --config flow/config.mk

# Scan shift through every chain of the placed database, with spi_cs_n at
# both levels (DR-6).
scan:
	tests/scan/run_scan.sh $(RESULTS)/3_place.odb

# Four-state simulation in Icarus: no output is unknown after the reset.
# It reads the synthesised netlist until a final one exists.
xcheck:
	tests/xcheck/run_xcheck.sh $(RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# make signoff rebuilds the chip, runs the sign-off command and the project's
# own checks, and fails if any of them fails. Each step runs, so one failure
# does not hide the others.
SIGNOFF_OUT := $(BUILD)/signoff/caorle_chip
OWN_OUT     := $(BUILD)/owncheck
KIT_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS       := 2P_512x32 1P_512x64 1P_256x32 1P_256x48
corner_libs  = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(2).lib \
               $(foreach sram,$(SRAMS),$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_$(sram)_c2_bm_bist_$(3).lib)
SKEW         = SKEW_ODB=$(RESULTS)/6_final.odb SKEW_CORNER=$(1) SKEW_LIBS="$(call corner_libs,$(1),$(2),$(3))" \
               SKEW_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef SKEW_REPORT=$(OWN_OUT)/skew_$(1).rpt \
               openroad -no_init -no_splash -exit scripts/clock_skew.tcl
INSERTION    = INSERTION_ODB=$(RESULTS)/6_final.odb INSERTION_CORNER=$(1) INSERTION_LIBS="$(call corner_libs,$(1),$(2),$(3))" \
               INSERTION_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef INSERTION_REPORT=$(OWN_OUT)/insertion_$(1).rpt \
               openroad -no_init -no_splash -exit scripts/clock_insertion.tcl

# The steps that read nothing of the sign-off run go beside it, and those that
# read its parasitics and drop maps follow it.
SIGNOFF_BESIDE = scan_final xcheck_final idle_ratio spare_check
SIGNOFF_AFTER  = skew ir_maps ir_without_straps insertion clock_split
STEP_LOGS      = $(BUILD)/signoff-steps

signoff: gds
	@rm -rf $(STEP_LOGS); mkdir -p $(STEP_LOGS); \
	for step in $(SIGNOFF_BESIDE); do \
	  $(MAKE) --no-print-directory $$step > $(STEP_LOGS)/$$step.log 2>&1 || echo $$step >> $(STEP_LOGS)/failed; \
	done & \
	$(MAKE) --no-print-directory signoff_run || echo signoff_run >> $(STEP_LOGS)/failed; \
	wait; \
	for step in $(SIGNOFF_BESIDE); do cat $(STEP_LOGS)/$$step.log; done; \
	for step in $(SIGNOFF_AFTER); do \
	  $(MAKE) --no-print-directory $$step || echo $$step >> $(STEP_LOGS)/failed; \
	done; \
	if [ -s $(STEP_LOGS)/failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(STEP_LOGS)/failed)"; exit 1; fi

signoff_run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(RESULTS) --record --out $(SIGNOFF_OUT)

# The release bars on the same build, after make signoff: nothing may be open.
# A release compares its figures with the record that make signoff wrote, so
# it takes no --record of its own (the command refuses both in one run).
RELEASE_OUT := $(BUILD)/signoff/release
release:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(RESULTS) --release --out $(RELEASE_OUT)

# Every DRC deck of the kit, the extra rules too, once on a release's GDS. It
# runs beside make signoff as soon as the GDS exists and can take hours, so
# make signoff does not wait for it.
EXTRA_DRC_OUT := $(BUILD)/signoff/extra_drc
.PHONY: extra_drc
extra_drc:
	signoff run signoff/caorle_chip_extra_drc.toml -D flow=$(RESULTS) --only drc --out $(EXTRA_DRC_OUT)

# Scan shift through every chain, and the four-state reset check, on the
# final database and netlist
scan_final:
	tests/scan/run_scan.sh $(RESULTS)/6_final.odb

xcheck_final:
	tests/xcheck/run_xcheck.sh $(RESULTS)/6_final.v

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every planned spare in the final database, in its place, on its master,
# with tied inputs and open outputs. The placed database is checked in CI,
# with damaged copies that must fail.
SPARE_PLAN := flow/spares.csv
SPARE_CHECK = SPARES_ODB=$(1) SPARES_PLAN=$(SPARE_PLAN) SPARES_REPORT=$(2) \
              openroad -no_init -no_splash -exit scripts/check_spares.tcl

spare_check:
	mkdir -p $(OWN_OUT)
	$(call SPARE_CHECK,$(RESULTS)/6_final.odb,$(OWN_OUT)/spares.rpt)

spare_check_placed:
	mkdir -p $(OWN_OUT)
	$(call SPARE_CHECK,$(RESULTS)/3_place.odb,$(OWN_OUT)/spares_placed.rpt)

spare_check_bad:
	SPARES_BAD_OUT=$(BUILD)/spares_bad tests/spares/run_bad.sh $(RESULTS)/3_place.odb

# The plan is made again from a floorplan only when the floorplan changes.
spares_plan:
	SPARES_ODB=$(RESULTS)/2_floorplan.odb SPARES_PLAN=$(SPARE_PLAN) \
	  SPARES_HUB="$$(sed -n 's/^export CLOCK_HUB *= *//p' flow/config.mk)" \
	  openroad -no_init -no_splash -exit scripts/spares_plan.tcl

# Core clock skew between timed sink pairs at each corner, on the parasitics
# that sign-off extracted and the kit's cell Liberty, which sign-off times
# with. The limit is judged at the slow corner.
skew:
	mkdir -p $(OWN_OUT)
	status=0; \
	SKEW_JUDGED=1 $(call SKEW,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C) || status=1; \
	$(call SKEW,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C) || status=1; \
	$(call SKEW,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C) || status=1; \
	exit $$status

# Core clock insertion delay of every sink, split into pad, trunk, gate,
# sub-tree and leaf wire, at the slow corner on sign-off's parasitics
insertion:
	mkdir -p $(OWN_OUT)
	$(call INSERTION,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)

# Idle standard-cell power against the virus workload's, with the clock
# tree above and below the unit gates apart
idle_ratio:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(RESULTS) --only power --out $(BUILD)/signoff-workload
	signoff run $(SIGNOFF_CONFIG) -D flow=$(RESULTS) --only power -D power_run=test=idle \
	  -D power_from=idle_start_ns -D power_to=idle_end_ns --out $(BUILD)/signoff-idle
	mkdir -p $(OWN_OUT)
	CLASSES_ODB=$(RESULTS)/6_final.odb CLASSES_OUT=$(OWN_OUT)/clock_classes.tsv \
	  openroad -no_init -no_splash -exit scripts/clock_classes.tcl
	$(PYTHON) scripts/idle_ratio.py --idle $(BUILD)/signoff-idle --workload $(BUILD)/signoff-workload \
	  --classes $(OWN_OUT)/clock_classes.tsv

# Clock power by class and by sub-tree, in the idle and workload windows of
# make idle_ratio, on sign-off's extraction, with slow-corner arrivals
SPLIT = SPLIT_ODB=$(RESULTS)/6_final.odb SPLIT_LIBS="$(call corner_libs,$(1),$(2),$(3))" \
        SPLIT_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef SPLIT_REPORT=$(OWN_OUT)/clock_split_$(4).tsv \
        openroad -no_init -no_splash -exit scripts/clock_split.tcl
clock_split:
	mkdir -p $(OWN_OUT)
	SPLIT_ACTIVITY=$(BUILD)/signoff-workload/activity/activity.tcl \
	  $(call SPLIT,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C,workload) > $(OWN_OUT)/clock_split_workload.log 2>&1 & \
	SPLIT_ACTIVITY=$(BUILD)/signoff-idle/activity/activity.tcl \
	  $(call SPLIT,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C,idle) > $(OWN_OUT)/clock_split_idle.log 2>&1 & \
	$(call SPLIT,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C,slow) > $(OWN_OUT)/clock_split_slow.log 2>&1 & \
	status=0; for job in 1 2 3; do wait -n || status=1; done; \
	tail -n 1 $(OWN_OUT)/clock_split_{workload,idle,slow}.log; exit $$status
	$(PYTHON) scripts/clock_split.py --workload $(OWN_OUT)/clock_split_workload.tsv \
	  --idle $(OWN_OUT)/clock_split_idle.tsv --slow $(OWN_OUT)/clock_split_slow.tsv | tee $(OWN_OUT)/clock_split.rst

# Static drop maps at 1.25 times the virus power, each net on the 24 mV
# scale and on a fixed scale of 0.5 mV steps to 10 mV with its worst point
ir_maps:
	mkdir -p $(OWN_OUT)
	BOXES_ODB=$(RESULTS)/6_final.odb BOXES_OUT=$(OWN_OUT)/6_final.boxes \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON) scripts/ir_maps.py --ir $(SIGNOFF_OUT) --boxes $(OWN_OUT)/6_final.boxes --out $(OWN_OUT)/ir

# The same maps for a copy of the final database without the column straps,
# through sign-off's IR check alone. The cells, their power and the rest of
# the grid are the final database's, so only the straps differ.
NOSTRAPS_OUT := $(BUILD)/ir-without-straps
ir_without_straps:
	mkdir -p $(NOSTRAPS_OUT)/flow $(OWN_OUT)
	STRAPS_ODB=$(RESULTS)/6_final.odb STRAPS_OUT=$(NOSTRAPS_OUT)/flow/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/ir_without_straps.tcl
	signoff run $(SIGNOFF_CONFIG) -D flow=$(NOSTRAPS_OUT)/flow --only ir --out $(NOSTRAPS_OUT)/signoff
	BOXES_ODB=$(RESULTS)/6_final.odb BOXES_OUT=$(OWN_OUT)/6_final.boxes \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON) scripts/ir_maps.py --ir $(NOSTRAPS_OUT)/signoff --boxes $(OWN_OUT)/6_final.boxes \
	  --out $(NOSTRAPS_OUT)/ir --label "without column straps"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views for chip integration from the final database and sign-off's
# parasitics, without running the flow again, each read back once, on the
# kit's cell Liberty (revision 0.1.4), which the flow and sign-off use.
HANDOFF_OUT      := $(BUILD)/handoff
HANDOFF_SPEF_DIR := $(SIGNOFF_OUT)/parasitics
handoff_libs      = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(2).lib \
                    $(foreach sram,$(SRAMS),$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_$(sram)_c2_bm_bist_$(3).lib)

.PHONY: handoff
handoff:
	scripts/handoff --results $(RESULTS) --spef $(HANDOFF_SPEF_DIR) --out $(HANDOFF_OUT) --config $(SIGNOFF_CONFIG) \
	  --corner slow_1p08V_125C "$(call handoff_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)" \
	  --corner fast_1p32V_m40C "$(call handoff_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)" \
	  --extra-corner typ_1p20V_25C "$(call handoff_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)"

# The slow and fast models against the netlist with its SPEF, each with the
# derates of mode func and without them, on the views of make handoff
MODEL_DERATE_OUT = $(OWN_OUT)/model_derate
MODEL_DERATE     = MODEL_DERATE_STEP=$(1) MODEL_DERATE_CORNER=$(2) MODEL_DERATE_LIBS="$(call handoff_libs,$(2),$(3),$(4))" \
                   MODEL_DERATE_VIEWS=$(HANDOFF_OUT) MODEL_DERATE_WORK=$(MODEL_DERATE_OUT) \
                   sta -threads 4 -no_init -no_splash -exit scripts/model_derate.tcl > $(MODEL_DERATE_OUT)/$(1)_$(2).log 2>&1 \
                   || { tail -5 $(MODEL_DERATE_OUT)/$(1)_$(2).log; echo "model_derate: FAIL see $(MODEL_DERATE_OUT)/$(1)_$(2).log"; exit 1; }; \
                   grep '^model_derate:' $(MODEL_DERATE_OUT)/$(1)_$(2).log

.PHONY: model_derate
model_derate:
	rm -rf $(MODEL_DERATE_OUT) $(OWN_OUT)/model_derate.rpt
	mkdir -p $(MODEL_DERATE_OUT)
	$(call MODEL_DERATE,netlist,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
	$(call MODEL_DERATE,model,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
	$(call MODEL_DERATE,netlist,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
	$(call MODEL_DERATE,model,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
	MODEL_DERATE_STEP=report MODEL_DERATE_CORNERS="slow_1p08V_125C fast_1p32V_m40C" MODEL_DERATE_VIEWS=$(HANDOFF_OUT) \
	  MODEL_DERATE_WORK=$(MODEL_DERATE_OUT) MODEL_DERATE_REPORT=$(OWN_OUT)/model_derate.rpt \
	  sta -no_init -no_splash -exit scripts/model_derate.tcl

# ----------------------------------------------------------------------------
# Excerpts for the run records
# ----------------------------------------------------------------------------
timing:
	TIMING_ODB=$(RESULTS)/3_place.odb TIMING_SDC=flow/constraints/func.sdc \
	  TIMING_OUT=$(FLOW_WORK)/func_placement_timing.rpt \
	  openroad -no_init -no_splash -exit scripts/placement_timing.tcl

# The routed chip as the flow's GDS draws it, in the kit's layer colours
layout_picture:
	$(PYTHON) scripts/render_layout.py $(RESULTS)/6_final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  $(FLOW_WORK)/layout.png 700

picture:
	BOXES_ODB=$(RESULTS)/3_place.odb BOXES_OUT=$(FLOW_WORK)/3_place.boxes \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON) scripts/layout_picture.py $(FLOW_WORK)/3_place.boxes $(FLOW_WORK)/placement.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs, so one failure does not hide the others. The simulation
# steps run beside the flow, which holds 8 of the 15 cores.
CI_SIDE_STEPS = ci_signoff unit
CI_FLOW_STEPS = place early check xcheck scan spare_check_placed spare_check_bad

ci:
	@mkdir -p $(BUILD)/ci; \
	for step in $(CI_SIDE_STEPS); do \
	  ( $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; echo $$? > $(BUILD)/ci/$$step.status ) & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	wait; \
	for step in $(CI_SIDE_STEPS); do \
	  cat $(BUILD)/ci/$$step.log; \
	  if [ "$$(cat $(BUILD)/ci/$$step.status)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci_signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# The model's self-test, and the unit benches of the acquisition and tracking
# units against the model; the tracking bench also runs at N = 10 for the swap
# latency (DR-1).
unit:
	python3 tests/model/test_model.py
	tests/unit/acquisition/run_unit.sh
	tests/unit/tracking/run_unit.sh
	BUILD=$(BUILD) tests/formal/run_formal.sh
	$(MAKE) --no-print-directory digest_test

clean_flow:
	rm -rf $(FLOW_WORK)
