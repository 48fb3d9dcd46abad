# Engine top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = wre_top
TILE_SOURCES = $(addprefix $(PROJECT_ROOT)/rtl/,wre_tile.sv wre_window.sv wre_lane.sv) \
    $(wildcard $(PROJECT_ROOT)/rtl/wre_tile_*.sv)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/wre_pkg.sv \
    $(filter-out $(PROJECT_ROOT)/rtl/wre_pkg.sv $(TILE_SOURCES),$(sort $(wildcard $(PROJECT_ROOT)/rtl/wre_*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/wre_top_flow.sdc
export FLOW_SDC = $(SDC_FILE)
# The shift-mode port budgets that the SDC sources
FLOW_SDC_SOURCES = $(PROJECT_ROOT)/constraints/shift_budgets.tcl

# Cells
# The reset synchronizers in hclk assert asynchronously, so the top keeps the flip-flop with set and reset.
export FLOW_DONT_USE := $(filter-out DFFASRHQN*,$(FLOW_DONT_USE))
# Layout may use the delay cells HB1xp67 to HB4xp67, which the platform bars with every fractional-drive cell. Hold
# repair buys about twice the delay for the area with them that it buys with BUFx2: hold buffers were 12.25% of the
# cell area without them (run R13).
XP_CELLS_BUT_DELAY = *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* *xp5_ASAP7* *xp75_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* \
    NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7*
export LAYOUT_DONT_USE := $(filter-out *xp*_ASAP7*,$(FLOW_DONT_USE)) $(XP_CELLS_BUT_DELAY)

# Macros
# The SRAMs are the platform's; the hardened tile comes from the tile's own flow, one Liberty view a corner.
export MACRO_NAMES = fakeram7_256x256 fakeregfile_128x64
TILE_VIEWS ?= $(PROJECT_ROOT)/build/wre_tile/views
export TILE_LEF = $(TILE_VIEWS)/wre_tile.lef
export TILE_GDS = $(TILE_VIEWS)/wre_tile.gds
export TILE_LIB_SLOW = $(TILE_VIEWS)/wre_tile_slow.lib
export TILE_LIB_TYPICAL = $(TILE_VIEWS)/wre_tile_typical.lib
export TILE_LIB_FAST = $(TILE_VIEWS)/wre_tile_fast.lib
BLOCK_LEFS = $(TILE_LEF)
BLOCK_LIBS = $(TILE_LIB_SLOW)
BLOCK_LIBS_typical = $(TILE_LIB_TYPICAL)
BLOCK_LIBS_fast = $(TILE_LIB_FAST)
SRAM_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(TILE_GDS)
export SLOW_LIB_FILES += $(SRAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES += $(SRAM_LIBS) $(TILE_LIB_FAST)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The square core holds cells and macros at the target utilization; the bands are derived from it.
export TARGET_UTILIZATION = 60
# Standard cells and taps of the laid-out top, measured at global route (8,362 um2 in run R13a, 1.4 times the
# synthesized area); the outline holds them and the macros at the target utilization.
export TOP_ROUTED_CELL_AREA = 8362
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/tools/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
# The macro placer keeps cells out of a halo round each macro; the bands already leave channels, so the halo
# stays as narrow as the rows' own.
export MACRO_PLACE_HALO = 2 2
export TOP_TILE_CHANNEL = 10
# Rows of the spine's strip below each memory column that hold a tile's 256 load data isolation cells
export TOP_ISOLATION_ROWS = 4
export TAPCELL_TCL = $(FLOW_SCRIPTS)/top_tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
FLOORPLAN_MORE_SCRIPTS = $(FLOW_SCRIPTS)/top_bumps.tcl $(FLOW_SCRIPTS)/top_outline.tcl
export MAX_ROUTING_LAYER = M7

# Power grid above M7 and the bump array
export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD = 16
export TOP_M8_WIDTH = 2.0
export TOP_M9_WIDTH = 4.0
export TOP_UPPER_PITCH = 10
export TOP_UPPER_SPACING = 1.0
export TOP_SUPPLY_VOLTS = 0.70

# Early drop analysis at estimated power
# Each tile counts 20 mW until its own power run gives a figure; the cells toggle 0.2 a cycle.
export TOP_SRAM_MW = 4
export TOP_TILE_MW = 20
export TOP_ACTIVITY = 0.2

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The spine holds the top's cells at a low density: at 0.60 clusters of muxes beside the tiles' and the SRAMs' pins
# left the router more wires than tracks (run R8).
export PLACE_DENSITY = 0.45
# The stock placement stage repairs only slew and capacitance; the top's spine paths need timing repair before the
# tree to be judged at placement.
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
PLACE_MORE_SCRIPTS = $(FLOW_SCRIPTS)/top_port_cells.tcl $(FLOW_SCRIPTS)/spare_cells.tcl
# The buffer that the placement repair puts back on an input port that global placement left meeting logic
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# Spare cells within 30 um of every standard cell, placed after the load unit's beat gate
export SPARE_REACH = 30
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_beat_gate.tcl
export TOP_BEAT_GATE = u_load.u_beat_gate.u_cell
export TOP_BEAT_GATE_X = 50

# Clock tree
# Estimate clock wires as M5, where the tree is routed, in every stage from here on.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
# Bound the skew, or the tree builder spends it on timing, and build the tree of super-low-threshold buffers as in
# the tile. The tiles' clock pins count with the insertion delay of their views.
CTS_BUFFERS = $(foreach size,8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
# Buffer the trunk every 60 um: the clock port's net to the tiles' clock pins and the muxes reached 103 ps of slew
# at the typical corner without it. The tree aims 10 ps under the 60 ps limit, which two pins missed at the typical
# corner when it aimed at the limit itself (61.7 ps, run R9).
export CTS_ARGS = -max_skew 30 -max_slew 50 -distance_between_buffers 60 -buf_list {$(CTS_BUFFERS)}
# The SRAM clock pins stay on the tree as sinks of their own. Hanging them on the nearest buffer's input after the
# tree, to clock them ahead of the registers, loaded trunk nets with long stubs and spread the registers' clock
# from 137 to 957 ps (run R8); balanced with the registers, the SRAMs' hold repairs with few buffers.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_root.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_repair.tcl
# The tree's delay padding, a buffer with one buffer load nearby, becomes a BUFx2 of its threshold after the tree
# (flow/scripts/top_cts_padding.tcl).
export TOP_CLOCK_PADDING_MASTERS = $(CTS_BUFFERS)
export TOP_CLOCK_PADDING_DISTANCE = 15
export TOP_CLOCK_PADDING_CELL = BUFx2
# Tree buffers whose nets read over the target at the estimate go a size up in their threshold
# (flow/scripts/top_cts_slew.tcl).
export TOP_CLOCK_SLEW_SIZES = BUFx2 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export TOP_CLOCK_SLEW_TARGET = 50
export TOP_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL
# The root buffers behind the core and shift clock ports are small, for the slew on the ports' long wires. A small
# root on every clock (CTS -root_buf) also moved the tiles' shift clocks and doubled the hold misses at global
# route (run R13f).
export TOP_SMALL_ROOT_PORTS = clk scan_clk_g4
export TOP_SMALL_ROOT_BUFFER = BUFx4_ASAP7_75t_SL
CTS_MORE_SCRIPTS = $(FLOW_SCRIPTS)/top_cts_padding.tcl $(FLOW_SCRIPTS)/top_cts_slew.tcl $(FLOW_SCRIPTS)/cts_repair.tcl $(FLOW_SCRIPTS)/top_tile_clock.tcl $(PROJECT_ROOT)/tools/hold_padding.tcl \
    $(FLOW_SCRIPTS)/top_port_cells.tcl
# The tiles take the core clock ahead of the root gate, and the tree left their registers 18.4 ps ahead of the top's
# at SS and 13.8 ps at FF (run R19b). A delay cell from this list goes ahead of each tile's clock pin where one
# brings the tile nearer to the top's mean at both corners; BUFx3 in the super-low threshold adds about 22 ps at SS
# and 12 ps at FF there (run R21a).
export TOP_TILE_CLOCK = clk
export TOP_TILE_CLOCK_PIN = clk
export TOP_TILE_MASTER = wre_tile
export TOP_TILE_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_R \
    BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
# The SRAMs stay balanced with the registers. A 25 ps lead of the vector banks' write clocks, built by the tree
# builder, left 1,439 hold misses after routing and 24.8% SLVT from the setup it cost (run R13d).

# Hold margin for the difference between the stage's own timing and sign-off's. They read the routed top's hold 0.1 ps
# apart in runs R8, R9 and R20, but without padding (below) an SRAM input that the routed repair kept at +1.8 ps read
# -0.3 ps in sign-off (R21c); the tile's margin of 6 ps covers that. A margin of 10 ps left flat timing's hold on
# the ports into the load and readback units as it was (-1.9 against -1.6 ps at FF, runs R44a and R43) and took the
# hold buffers from 3.7% to 4.9%, so the top keeps 6 ps.
export HOLD_SLACK_MARGIN = 6
# Hold repair pads no end that meets the margin. With padding, the global-routing stage inserted 5,728 hold buffers
# for 86 ends that missed it (run R21b), most of them on SRAM inputs with hold slack in hand.
export HOLD_PADDING = none
# Setup margin of the routed repair: its extraction read the routed top's worst setup 13.2 ps better than sign-off's
# (+3.2 against -10.0 ps, run R13e), and 0.5 ps better in R21c (+10.5 against +10.0 ps). At 15 ps the repair kept
# hold at SRAM inputs at +1.8 ps rather than spend setup slack under that margin (R21c). With the spare cells it read
# +10.9 ps where the final report read -3.7 ps, on ld_data inputs into the load unit's beat registers (R42b), and
# +20.7 ps against -0.6 ps at a margin of 20 ps (R42c), whose delay cells behind weak port buffers read slower there.
export ROUTED_SETUP_MARGIN = 30
# Trim of hold delay on the core clock's input port paths (tools/port_trim.tcl). Flat timing counts their budgets
# from the mean clock arrival of the whole hierarchy, about 24 ps later at SS than the top's own (run R54), and the
# routed repair left 196 ends at the load unit's beat registers between -0.7 and +11 ps there, each behind two or
# three hold cells with 30 ps or more of hold in hand at FF. Ends under the target get one size off their largest.
export TRIM_PORTS = ld_valid ld_data[*] ld_last wf_ready
export TRIM_SETUP_TARGET = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_setup.tcl
GRT_MORE_SCRIPTS = $(FLOW_SCRIPTS)/grt_setup.tcl $(FLOW_SCRIPTS)/top_grt_clock.tcl $(PROJECT_ROOT)/tools/hold_padding.tcl \
    $(FLOW_SCRIPTS)/top_port_cells.tcl
# The stage's repair scales clock-path delays by this factor, the mean of the estimate's overstatement of the
# registers' and the tiles' clock arrivals at SS and FF against extraction of the routed top (run R19b: 1.074, 1.082,
# 1.053 and 1.062), and the hook after global routing puts the SDC's derates back before the stage writes its SDC.
export TOP_GRT_CLOCK_FACTOR = 0.937
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_restore.tcl
export TOP_CLOCK_PORTS = clk hclk scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3 scan_clk_g4
# The router's passes stop with some hundred markers at the crowded tile edges; its finishing step mends them.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_finish.tcl
# Fill cells of the regular threshold; the platform adds the same cells of each other threshold in ASAP7_USE_VT.
export FILL_CELLS = $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_R)

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl

# Scan
# Four chains of the top's own flip-flops start and end on the north edge; synchronizer first stages stay plain.
export SCAN_CHAIN_PORTS = $(foreach chain,32 33 34 35,scan_in[$(chain)] scan_out[$(chain)])
export SCAN_PORT_EDGE = north
export SCAN_EXCLUDE = *_sync.stage?0?* *_sync.stage??0??*
# Each chain ends with the AHB clock's flip-flops, whose tree ends earliest.
export SCAN_EARLY_CLOCK_ROOT = u_ahb_clock_mux.u_cell

# Views
VIEWS_SDC = $(PROJECT_ROOT)/constraints/wre_top_views.sdc

# Sign-off modes timed by the reports
MODES = func shift
