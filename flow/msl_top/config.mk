# ============================================================================
# config.mk : msl_top implementation settings
# ============================================================================
include flow/common/config.mk

export DESIGN_NAME               = msl_top
export DESIGN_NICKNAME           = msl_top
export SDC_FILE                  = flow/msl_top/constraints/func.sdc
export CONSTRAINTS               = $(SDC_FILE)

# The partition's own RTL is left out, so that synthesis instantiates the
# black box of its timing view.
export VERILOG_FILES             = rtl/msl_pkg.sv \
                                   $(filter-out rtl/msl_pkg.sv rtl/msl_section.sv,$(sort $(wildcard rtl/*.sv)))

# Eight-entry register arrays are read as memories and widened otherwise
# (mgmt_q 8x16 became 2x64), so their flops carry the names of other
# elements and sign-off pairs 252 of them with the wrong RTL register.
export SYNTH_SLANG_ARGS          = --no-implicit-memories

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition enters as its abstract and one timing view a corner. The
# SRAM has a typical view only, which serves both corners.
SECTION_VIEWS                    = build/flow/msl_section/views
export ADDITIONAL_LEFS           = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                                   $(SECTION_VIEWS)/msl_section.lef
export ADDITIONAL_LIBS           = $(LIB_DIR)/fakeram7_64x256.lib \
                                   $(SECTION_VIEWS)/msl_section_slow.lib
export ADDITIONAL_FAST_LIBS      = $(LIB_DIR)/fakeram7_64x256.lib \
                                   $(SECTION_VIEWS)/msl_section_fast.lib
export ADDITIONAL_TYPICAL_LIBS   = $(LIB_DIR)/fakeram7_64x256.lib \
                                   $(SECTION_VIEWS)/msl_section_typical.lib
export ADDITIONAL_GDS            = build/flow/msl_section/results/asap7/msl_section/base/6_final.gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL         = flow/msl_top/floorplan.tcl
export MACRO_PLACEMENT_TCL       = flow/msl_top/macros.tcl
export MACRO_PLACE_HALO          = 1 1
export MACRO_ROWS_HALO_X         = 1
export MACRO_ROWS_HALO_Y         = 1
export PDN_TCL                   = flow/msl_top/pdn.tcl

# ----------------------------------------------------------------------------
# Pins and scan
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL      = flow/msl_top/pins.tcl
export IO_PLACER_H               = M4
export IO_PLACER_V               = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/msl_top/scan_stitch.tcl
export SCAN_CHAINS               = 0 core_clk 1 cfg_clk
# Buffer trees for scan_en and scan_mode after the placement's repair
export POST_RESIZE_TCL           = flow/msl_top/scan_mode.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder takes the top's registers and clock gates only. The SRAM
# and partition clock pins hang on a trunk of their own afterwards, at the
# offsets of the skew schedule.
export PRE_CTS_TCL               = flow/msl_top/cts_macros.tcl
export POST_CTS_TCL              = flow/msl_top/clock_schedule.tcl
export SECTION_INSERTION         = $(SECTION_VIEWS)/msl_section_slow.insertion
# The lane inputs need about 100 to 200 ps of hold delay ahead of the
# partitions' lane registers (review R25). HB4xp67 gives about 32 ps at FF
# for 0.10 um2, against 13 ps for BUFx2's 0.07 um2.
export PORT_HOLD_MASTER          = HB4xp67_ASAP7_75t_L
export PORT_HOLD_STAGE_PS        = 30
# The top's registers are spread thinly, and leaves of 30 sinks within
# 60 um spanned up to 140 um and reached 250 ps of clock-pin slew at TT
# on the routed top (limit 60, run 08). Leaves of 20 within 40 um.
export CTS_ARGS                  = -sink_clustering_enable -repair_clock_nets \
                                   -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
                                   -root_buf BUFx12f_ASAP7_75t_L \
                                   -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Clock nets route on M4 to M7, whose resistance is close to the M5 that
# the tree is estimated on, and the branches above the leaves with double
# spacing (clock_routing.tcl). Held to M5 to M7, the clock nets of the
# register map's 320 row gates overflowed the horizontal M6 tracks over the
# map by up to 184 tracks a tile in global routing (trial on run 10's tree).
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M7
export MIN_CLK_ROUTING_LAYER     = M4

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL      = flow/msl_top/final_rc.tcl
