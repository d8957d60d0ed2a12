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
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M6
