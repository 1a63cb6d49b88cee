# ------------------------------------------------------------------
# config.mk   ORFS settings of the sundowner chip
# ------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export DESIGN_NAME     = sundowner
export DESIGN_NICKNAME = sundowner
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/flow.sdc

# SDC_FILE is unset after the tree is built, so the hooks read this one
export SUNDOWNER_SDC  = $(SDC_FILE)

export NUM_CORES ?= 4
export OR_SEED    = 17

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

SRAM  = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT  := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))/platforms/$(PLATFORM)
VIEWS = $(PROJECT_ROOT)/build/views

export ADDITIONAL_LEFS = $(KIT)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(KIT)/gds/$(SRAM).gds

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, where
# their tables end at 0.064 pF, and the resizer stops on it (RSZ-0169).
# The flow reads run-time copies with 0.064, and the constraints hold
# those pins to the same value.
SRAM_CORNERS = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
$(shell mkdir -p $(VIEWS) && for corner in $(SRAM_CORNERS); do \
  view=$(VIEWS)/$(SRAM)_$$corner.lib; \
  sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' \
    $(KIT)/lib/$(SRAM)_$$corner.lib > $$view.new; \
  if cmp -s $$view.new $$view; then rm $$view.new; else mv $$view.new $$view; fi; done)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        $(VIEWS)/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the clock is closed
export LIB_FILES = $(SLOW_LIB_FILES)

# Keep ABC from using input pads as buffers. The platform appends its
# own list, which bars sg13g2_slgcp_1 from mapping and sizing only, so
# the synthesis script names that cell for its clock gates.
export DONT_USE_CELLS = sg13g2_IOPad*

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_SCRIPT            = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8695
export CLOCK_GATE_MIN_FLOPS    = 4

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The core holds the 1.430 mm2 of standard cells at floorplan, scan
# flops included, and the 1.351 mm2 of SRAM at 52%, in 4,818 sites by
# 612 rows (2,312.64 x 2,313.36 um). The die adds about 400 um a side
# for seal ring, bond pads, pad cells and core ring.
export DIE_AREA  = 0 0 3115 3115
export CORE_AREA = 400.32 400.68 2712.96 2714.04

export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/pads.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/rows.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_replace.tcl

export HAS_IO_RING        = 1
export DONT_BUFFER_PORTS  = 1
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/global_place.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# test_mode selects the clocks ahead of their reference pins, which
# leaves report_checks -from without an end.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The clock trunks, ribs and taps are built by pre_cts.tcl, and the
# tree builder builds only the leaf nets below the taps and the fine
# gates. Leaf clusters of 60 um keep each fine gate's first buffer
# within the fanout limit of 8, where 20 um left it driving 16 leaf
# buffers over 300 um (0.6 ns).
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 400
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.08
# The tree stage reads placement parasitics. On the eighth release run's
# worst routed path (channel 2 `on` to its window's `sec_chip_held`)
# routing added 0.58 ns to the data path and 0.06 ns to the clock, on
# weak gates that drive 370 um nets read at 0.07 pF and routed at 0.09
# to 0.14 pF. A setup margin of 0.8 ns at the tree stage's repair
# covers that and leaves 0.16 ns; at the tree stage it resized 33 cells
# and inserted 3 buffers (runs/release8.rst, Setup before the ECO).
export SETUP_SLACK_MARGIN     = 0.8
# WEAK_DRIVER_SLACK sizes up weak drivers (drive 1 or 2 cells and
# registers with a stage of 0.35 ns or more) on every output pin with
# less than this slack at placement parasitics, before the margin repair
# (post_cts.tcl). The tenth release run's miss before the ECO lost
# 1.745 ns from the tree stage to the routed extraction, on a path at
# +1.677 ns there; 2.0 ns covers it (runs/setup_before_eco.rst, Trials).
export WEAK_DRIVER_SLACK      = 2.0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/scripts/global_route.tcl
export FILL_CELLS                  = sg13g2_fill_1 sg13g2_fill_2
export DETAILED_ROUTE_END_ITERATION = 40

# Global-route parasitics read about 0.6 ns of setup worse than the
# routed extraction, so repair there chases misses that do not exist
# and adds buffers at the slowest step. The ECO stage repairs on the
# extracted routed design instead.
export SKIP_INCREMENTAL_REPAIR = 1
