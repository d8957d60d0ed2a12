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

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M7
