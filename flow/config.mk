# ============================================================================
# config.mk : OpenROAD flow settings for caorle_chip
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = caorle_chip
export DESIGN_NICKNAME = caorle_chip
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES      ?= $(PROJECT_DIR)/rtl/caorle_pkg.sv \
                             $(filter-out %/caorle_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/flow/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Both corners carry the SRAM views, so repair sees the macros at slow and
# fast alike. The kit's pad views are added by the platform.
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist

export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The kit's own cell Liberty (revision 0.1.4) at every corner, the views
# that sign-off times with. The platform's copy is an older revision.
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Synthesis maps against the slow corner.
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads are never logic, or ABC uses input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# Wire and via RC fitted to the extraction of run 15 (scripts/derive_rc.py),
# which found the platform's values low on Metal5 capacitance and on via and
# wire resistance (runs/16_parasitics.rst)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA               = 1
export SYNTH_HIERARCHICAL     = 0

# ABC leaves about one buffer for every logic cell; they are removed at the
# floorplan and repair puts back only those that timing needs.
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is derived from the frozen netlist (specification section
# 12.2): 1.401 mm2 of cells as the floorplan reads them and 1.143 mm2 of
# SRAM give a core of 2,190 um square at 53%. Each side adds the 140 um bond
# pad and seal ring offset, the 180 um pad and 17.5 um for the core ring.
export DIE_AREA  = 0 0 2865 2865
export CORE_AREA = 337.5 337.5 2527.5 2527.5

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pads.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_insert.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/supply_check.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export DONT_BUFFER_PORTS      = 1

# The density follows the cells: the free area's lower bound plus a fifth of
# what is left, so placement goes through while the RTL is above its size.
export PLACE_DENSITY_LB_ADDON = 0.20

export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/detail_place_post.tcl

# The hooks write the timing reports that matter; the stock metrics take
# minutes a stage at this size.
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on the clock tree too. A buf_16 stage
# costs about 0.11 ns however short its wire, so repeaters every 100 um made
# chains of ten stages. At 400 um the insertion delay is 0.4 ns shorter than
# at 200 um, and the tree needs 280 fewer hold cells.
export CTS_CLUSTER_SIZE   = 8
export CTS_BUF_DISTANCE   = 400

# The tree builder's dummy loads (1,019 cells in run 19, 0.56 mW in idle)
# balance leaf loads that the clock schedule balances again, and a leaf that
# drives one keeps its buf_16, since only leaves of registers are made buf_4
# (123 of them on the ungated tree in run 19). CTS_ARGS replaces the two
# settings above, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE)
export HOLD_SLACK_MARGIN  = 0.03
export SETUP_SLACK_MARGIN = 0.0

# clk_core runs from its pad on a fixed trunk to a hub, at which every clock
# gate and the ungated tree's root stand (flow/clock_trunk.tcl). The hub is
# the core centre moved below the twiddle SRAM and its halo. The stage
# variables of the tree step leave out the macro halo, so it goes again.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CLOCK_HUB   = 1432 1310
export CLOCK_HALO  = $(MACRO_PLACE_HALO)
# Each leaf is padded to within this window (ns) of its timed partners'
# latest register (flow/cts_post.tcl).
export CLOCK_PADDING_MARGIN = 0.15

# ----------------------------------------------------------------------------
# Clock tree, post-tree repair and global routing
# ----------------------------------------------------------------------------
# Timing is repaired in the tree step's hook, once the constraints have been
# read again on the built tree. The flow's SDC is unset by then, so the hook
# finds it under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_TREE_SDC          = $(PROJECT_DIR)/flow/constraints/flow.sdc
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route_post.tcl

# ----------------------------------------------------------------------------
# Detailed routing and finishing
# ----------------------------------------------------------------------------
# Fillers go in after antenna repair, which must still find room for its
# diodes. The kit's decap cells are left out.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
