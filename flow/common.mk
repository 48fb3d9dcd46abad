# Flow settings shared by every level

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# Platform and corners
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Cells
# Keep every register on a cell that has a scan twin, and leave the scan twins free for sizing.
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08
# Cell area that the layout adds to the synthesized netlist, as a factor; each level sets its own from its runs.
export CORE_AREA_GROWTH ?= 1.0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# Buffer the ports with a regular-threshold cell; the default is a super-low-threshold one.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Spare cells
# Clusters go in before the first global placement, so that the design places round them. SPARE_REACH is the
# farthest that any standard cell may lie from a cluster, in um, set by each level.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
SPARE_PLAN_SCRIPT = $(PROJECT_ROOT)/scripts/spare_plan.py

# Clock tree
# Sign-off's limit on the slew at every pin of a clock tree at the typical corner
CLOCK_SLEW_LIMIT = 60
