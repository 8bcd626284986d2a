# ----------------------------------------------------------------------
# config.mk    Layout settings of the annex_sdd top level
# ----------------------------------------------------------------------

FLOW_DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT    := $(abspath $(FLOW_DESIGN_DIR)/../..)

include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME     = annex_sdd
export DESIGN_NICKNAME = annex_sdd
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/annex_sdd
export NUM_CORES      ?= 4

# ----------------------------------------------------------------------
# Netlist, constraints and macro views
# ----------------------------------------------------------------------

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/annex_sdd_func.sdc

# The tile's views come from its own run; a different set can be named on
# the command line while that run is not finished.
export SDD_TILE_VIEWS       ?= $(PROJECT_ROOT)/build/sdd_tile/views
export SDD_TILE_LEF         ?= $(SDD_TILE_VIEWS)/sdd_tile.lef
export SDD_TILE_LIB_SLOW    ?= $(SDD_TILE_VIEWS)/sdd_tile_slow.lib
export SDD_TILE_LIB_FAST    ?= $(SDD_TILE_VIEWS)/sdd_tile_fast.lib
export SDD_TILE_LIB_TYPICAL ?= $(SDD_TILE_VIEWS)/sdd_tile_typical.lib

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(SDD_TILE_LEF) $(SRAM_LEF)

# LVT comes first, so the clock buffers of the long trunk are LVT.
export ASAP7_USE_VT = LVT RVT

# The rows take the tiles' tap cell, not the LVT one that the first Vt
# gives. The top's well check counts the taps of the cell that its own
# rows use, so with a second tap cell it misses every tap in the tiles.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# Slow corner for setup and the placement report, fast corner for hold,
# and the typical corner for the clock reports alone. The SRAM has a
# typical view only, so it stands in every corner.
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SDD_TILE_LIB_SLOW) $(SRAM_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SDD_TILE_LIB_FAST) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SDD_TILE_LIB_TYPICAL) $(SRAM_LIB)
export ADDITIONAL_LIBS   = $(SDD_TILE_LIB_SLOW) $(SRAM_LIB)

# The platform's list, and the flops that have no scan twin. It is an
# override because the platform sets the list after this file is read.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline 415.800 x 166.320 um (7700 sites by 616 rows, 2.5 : 1), the
# least that holds the regions around a tile of 76.68 um. The core is
# inset by 10 sites and 2 rows on every side.
export DIE_AREA  = 0 0 415.8 166.32
export CORE_AREA = 0.54 0.54 415.26 165.78

export FOOTPRINT_TCL       = $(FLOW_DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DESIGN_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DESIGN_DIR)/pdn.tcl

# The channels between tiles are sized for repeaters and the row OR
# gates, so the macros get no placement halo beyond the rows' own.
export MACRO_PLACE_HALO  = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY = 0.55

# Global placement weights nets by timing but leaves the netlist to the
# repair after it. With its own buffering the placement swung apart on
# half of the placer's seeds (wire 740 to 1,212 mm against 595) and on
# small changes of the tile's timing views. Without it six seeds ended
# within 553 to 566 mm (run annex_sdd-20).
export GPL_KEEP_OVERFLOW = 0

export POST_GLOBAL_PLACE_TCL = $(FLOW_DESIGN_DIR)/global_place.tcl

# Spare clusters on a 26 x 11 lattice (16 x 15 um) wherever the cells hold
# a register or an SRAM input pin (specification, section 15.2)
export SPARE_PITCH   = 16
export SPARE_TARGETS = fakeregfile_128x64
export POST_DETAIL_PLACE_TCL = $(FLOW_DESIGN_DIR)/detail_place.tcl

# The repair after placement does not apply the platform's cell bars by
# itself.
export TNS_END_PERCENT                   = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_DESIGN_DIR)/cell_bars.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DESIGN_DIR)/place_repair.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The trunk and its taps are built by script, the trees behind the
# register taps by the tree builder. Each register tree keeps its skew
# within 20 ps, so the input and output registers stay within 25 ps of
# their mean once the branches are balanced. Clock pin slew is held to
# 60 ps at TT, which is about 75 ps at SS.
export CTS_MAX_SKEW      = 20
export CTS_MAX_SINK_SLEW = 75
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets $(CTS_LIMIT_ARGS)

export PRE_CTS_TCL            = $(FLOW_DESIGN_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DESIGN_DIR)/clock_balance.tcl
export ANNEX_SDD_SDC          = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 10

# Clock nets at double spacing behind the tree. The pclk_s chain keeps the
# default rule of the feedthrough chains, whose lead it must keep
# (specification, section 16.2).
export CLOCK_RULE_PORTS = clk pclk
export CLOCK_RULE_KEEP  = ^feed_

# The scripted trunk, its taps and branch buffers take the wide rule
# (specification, section 16.2), but the tile column taps: their short
# nets turn into the tile pins, where the wide wire broke the rectangle
# rule of M6 at router seeds 1 and 3 (annex_sdd-24).
export CLOCK_TRUNK_NETS = ^clknet_clk_(?!tile_column)

# Hold is repaired behind the tree with 17 ps in hand. After global
# routing the flow's own repair keeps a margin just under 0, which leaves
# out its padding of every end that meets hold narrowly (1,427 buffers
# where no end missed), and a second repair then takes only the ends
# under 22 ps up to it with delay cells, the SRAM inputs to 65 ps. With
# the coupling taken away, the SRAM write data lose 19 to 32 ps of hold
# at FF, because they come in on long coupled wires and the SRAM clock
# branch on short ones. On those wires the estimate on global routes
# reads up to 18 ps more hold than the extracted layout. At 18 ps the
# top's least hold at FF came out at 9.0 ps against the 10 ps floor
# (specification, section 16.1).
export TREE_HOLD_MARGIN      = 17
export HOLD_SLACK_MARGIN     = -0.1
export ROUTE_HOLD_MARGIN     = 22
export SRAM_HOLD_MARGIN      = 65
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DESIGN_DIR)/global_route.tcl

# The broadcast lines lose about 220 ps of setup at SS under the crosstalk
# bound, so their setup is repaired on the global routes to 250 ps
# (specification, section 16.3).
export BROADCAST_SETUP_MARGIN = 250

# ----------------------------------------------------------------------
# Routing and GDS
# ----------------------------------------------------------------------

# The SRAM's view has no layout; the tile's GDS comes from its own run.
export SDD_TILE_GDS    ?= $(PROJECT_ROOT)/build/sdd_tile/results/asap7/sdd_tile/base/6_final.gds
export ADDITIONAL_GDS   = $(SDD_TILE_GDS)
export GDS_ALLOW_EMPTY  = fakeregfile.*

export PRE_FINAL_REPORT_TCL = $(FLOW_DESIGN_DIR)/final_report.tcl

# Leads of pclk_s over the forward data that the trim of the delay cells
# aims inside, in ps: at least FEED_LEAD_FAST at FF and at most
# FEED_LEAD_SLOW at SS, each 3 ps inside the specification's 35 ps and
# the SS window's share (specification, section 13)
export FEED_LEAD_FAST = 38
export FEED_LEAD_SLOW = 86
