# ----------------------------------------------------------------------
# config.mk    Decoder tile layout settings
# ----------------------------------------------------------------------

TILE_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)

include $(PROJECT_ROOT)/tools/tools.mk

export PLATFORM        = asap7
export DESIGN_NAME     = sdd_tile
export DESIGN_NICKNAME = sdd_tile
export WORK_HOME      ?= $(PROJECT_ROOT)/build/sdd_tile
export NUM_CORES       = 8

# ----------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------

# The constraints read their shared part by a path from the project's
# root, so the flow is run from there.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/sdd_tile.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/sdd_tile_func.sdc
export TILE_SDC            = $(SDC_FILE)
export TILE_VIEWS_SDC      = $(PROJECT_ROOT)/constraints/sdd_tile_views.sdc

# RVT comes first, so tie cells, fill, taps and hold buffers are RVT.
export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform's list, and the flops that have no scan twin. It is an
# override because the platform sets the list after this file is read.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline in whole sites (0.054 um) and rows (0.27 um): 1420 sites by 284
# rows, with a core of 1380 by 276 inset by 1.08 um for pin access. At 32
# test patterns synthesis gives 2523 um2, which placement and repair grow
# by about 16% to 2920 um2, 52% of the 5553 um2 core.
export DIE_AREA  = 0 0 76.68 76.68
export CORE_AREA = 1.08 1.08 75.6 75.6

export PRE_FLOORPLAN_TCL  = $(TILE_FLOW)/repair.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl

# The pin script keeps the south pins between the M5 straps.
export PDN_TCL           = $(TILE_FLOW)/pdn.tcl
export TILE_STRAP_PITCH  = 5.4
export TILE_STRAP_OFFSET = 2.7

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/global_place.tcl

# Spare clusters on a 5 x 5 lattice (14.9 um), so that every register is
# within 16 um of one along the routing grid (specification, section 15.2)
export SPARE_PITCH   = 15
export SPARE_TARGETS =

export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_FLOW)/repair.tcl
export TNS_END_PERCENT                  = 100

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Port registers must stay within 30 ps of the mean arrival, so the tree
# may not buy timing with skew. Clock pin slew is held to 60 ps at TT,
# which is about 75 ps at SS.
export CTS_MAX_SKEW      = 30
export CTS_MAX_SINK_SLEW = 75

# The tree is built of LVT buffers. With the RVT ones that the libraries
# offer first it reached 239 ps at SS against the tile's 220 ps budget,
# and LVT takes about 60 ps off (sdd_tile-6).
CLOCK_BUFFERS := $(foreach drive,4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(drive)_ASAP7_75t_L)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} \
  $(CTS_LIMIT_ARGS)

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN      = 6

# The repairs aim at 50 ps of setup slack, not 10, so that the drivers of
# the long nets between the selection and extrinsic stages are sized for
# the coupling that the estimates ground. Under the crosstalk bound those
# paths lost up to 60 ps (specification, section 16.3).
export SETUP_SLACK_MARGIN = 50

# Clock nets at double spacing behind the tree (specification, section 16.2)
export CLOCK_RULE_PORTS = clk

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Hold ends under 18 ps on global routes get delay cells, as at the top.
# With the spare clusters the tile's least hold slack at FF came out at
# 8.6 ps in sign-off, under the 10 ps that the top and the flat timing
# need from it (run sdd_tile-8).
export POST_GLOBAL_ROUTE_TCL = $(TOOL_HOOKS)/route_hold.tcl
export ROUTE_HOLD_MARGIN     = 18

