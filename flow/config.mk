# Layout flow settings for uqrx on sky130hd

# Design
export DESIGN_NAME     = uqrx
export DESIGN_NICKNAME = uqrx
export PLATFORM        = sky130hd
export NUM_CORES       = 8
FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# Netlist
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/uqrx.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/uqrx_flow.sdc

# Memories
# Liberty and LEF are run-time copies made by macro_views.sh, the GDS is the kit's.
SRAMS      = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(PROJECT_ROOT)/build/flow/macros
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(SRAM_VIEWS)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAMS),$(SRAM_VIEWS)/$(name).lib)
export ADDITIONAL_GDS  = $(foreach name,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# Corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan
# The outline is the one fixed at RTL freeze, where it gave 55% starting
# utilization at 4:1, so that later RTL changes keep the die.
export DIE_AREA              = 0 0 4997.21 1264.3
export CORE_AREA             = 10 10 4987.21 1254.3
export UTILIZATION_TARGET    = 55
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan.tcl
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl

# Power
export PDN_TCL      = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl

# Placement
export IO_PLACER_H            = met3
export IO_PLACER_V            = met2
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/after_global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/detail_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/release_zones.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/cell_padding.tcl
# Timing-driven placement keeps no buffers of its own: they would belong to no
# zone and be pushed out of the fences. repair_design buffers after it.
export GPL_KEEP_OVERFLOW      = 0

# Clocks
# The trees are built by flow/clock_trees.tcl. Repair waits for the port
# budgets on the built trees.
export CLOCK_TREE_SDC         = $(SDC_FILE)

# Repair
export HOLD_SLACK_MARGIN = 0.1

# Routing
# After global routing the cells at edges over capacity get room, and antenna
# repair runs with a margin of its own, in place of the stock call.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/after_global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Finish
export USE_FILL = 1
