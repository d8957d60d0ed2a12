# ============================================================================
# config.mk : msl_section implementation settings
# ============================================================================
include flow/common/config.mk

export DESIGN_NAME               = msl_section
export DESIGN_NICKNAME           = msl_section
export SDC_FILE                  = flow/msl_section/constraints/func.sdc
export CONSTRAINTS               = $(SDC_FILE)
export VERILOG_TOP_PARAMS        = LANE_FIFO_DEPTH $(LANE_FIFO_DEPTH)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION          = 58
export CORE_ASPECT_RATIO         = 3
export PRE_FLOORPLAN_TCL         = flow/msl_section/floorplan.tcl
export PDN_TCL                   = flow/msl_section/pdn.tcl

# ----------------------------------------------------------------------------
# Pins and scan
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL      = flow/msl_section/pins.tcl
export IO_PLACER_H               = M4
export IO_PLACER_V               = M3 M5
export PLACE_PINS_ARGS           = -min_distance 1 -min_distance_in_tracks
export SCAN_CHAINS               = 0 core_clk 1 tx_clk 2 rx_clk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each clock net (core_clk, the two lane clocks behind their muxes and the
# clock gates' outputs) gets a tree of its own, and the free branches are
# delayed to match the gated ones. Clusters of 30 flops within 60 um keep
# the gated trees to two or three levels.
export PRE_CTS_TCL               = flow/common/cts_tree.tcl
export CTS_ARGS                  = -sink_clustering_enable -repair_clock_nets \
                                   -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                                   -root_buf BUFx12f_ASAP7_75t_L \
                                   -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M6
