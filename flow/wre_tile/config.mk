# Gate-evaluation tile

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = wre_tile
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
    wre_pkg.sv wre_clock_mux.sv wre_clock_gate.sv wre_window.sv wre_lane.sv) \
    $(sort $(wildcard $(PROJECT_ROOT)/rtl/wre_tile_*.sv)) \
    $(PROJECT_ROOT)/rtl/wre_tile.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/wre_tile_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Floorplan
# The core is sized from the netlist, flip-flops counted at the size of their scan twins.
export TARGET_UTILIZATION = 62
# The routed tile came to 69.2% on a core sized at 62% of the scan netlist's area (run R5), so the core is sized for
# 12% more cell area than the netlist has.
export CORE_AREA_GROWTH = 1.12
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_tile.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_tile.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# Place densely, so that the window's read crossbar stays compact; on the first netlists 0.68 left far more of the
# tile over its routing capacity at global route.
export PLACE_DENSITY = 0.76

# Spare cells within 20 um of every standard cell
export SPARE_REACH = 20

# Clock tree
# Estimate clock wires as M5, where the tree is routed, in every stage from here on.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
# The root clock gate and mux go to the middle of the registers before the tree is built.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_root.tcl
# Bound the skew, or the tree builder spends it on timing. Build the tree of super-low-threshold buffers: the
# enable of the root gate comes from the ports, and the tree behind the gate must stay under about 140 ps at the
# slow corner for it to meet; the top also balances the tile's clock pins with the tile's insertion delay.
# The leaves aim at 60 ps at the slow corner, which keeps the clock pins well under 60 ps at the typical one.
CTS_BUFFERS = $(foreach size,8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -max_skew 20 -max_slew 60 -buf_list {$(CTS_BUFFERS)}
# Repair after the tree in the hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tile_cts_repair.tcl
CTS_MORE_SCRIPTS = $(FLOW_SCRIPTS)/cts_repair.tcl
export TILE_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top than alone.
export HOLD_SLACK_MARGIN = 6

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_setup.tcl
# Fill with regular-threshold cells alone; the platform's list also holds the leakier low-threshold decaps.
export FILL_CELLS = $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_R)

# Scan
# Four chains, each starting and ending on the south edge.
export SCAN_CHAIN_PORTS = $(foreach chain,0 1 2 3,scan_in[$(chain)] scan_out[$(chain)])
export SCAN_PORT_EDGE = south

# Views
VIEWS_SDC = $(PROJECT_ROOT)/constraints/wre_tile_views.sdc

# Sign-off modes timed by the reports
MODES = func shift
