# ============================================================================
# config.mk : flow settings shared by both levels
# ============================================================================
# Paths are relative to the project root, where make runs.

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
export PLATFORM                  = asap7

# LVT comes first, so flops and clock buffers are LVT. SLVT is held to at
# most 28% of cells, and the count is reported after placement.
export ASAP7_USE_VT              = LVT RVT SLVT

# Synthesis maps at the slow corner; later stages read both corners.
export CORNER                    = WC
export CORNERS                   = slow fast
export SLOW_LIB_FILES            = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES            = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES         = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND        = slang
export VERILOG_FILES             = rtl/msl_pkg.sv \
                                   $(filter-out rtl/msl_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Flat synthesis keeps instance names as dotted leaf names, which the
# constraints name directly.
export SYNTH_HIERARCHICAL        = 0

# The stock adder map (FAx1, HAxp5) and the default ABC script leave the
# core clock short by over 100 ps at this size.
export ADDER_MAP_FILE            =
export SYNTH_ARGS                = -noabc
export ABC_CLOCK_PERIOD_IN_PS    = 853

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL        = flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export POST_RESIZE_TCL           = flow/common/scan_enable.tcl
export PLACE_DENSITY_LB_ADDON    = 0.20

# A clock mux select is a port ahead of the -reference_pin of the port
# budgets, which makes the stock metrics report run without end.
export SKIP_REPORT_METRICS       = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again
# after the tree and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING    = 1
export POST_CTS_TCL              = flow/common/post_cts.tcl
export SETUP_SLACK_MARGIN        = 0
# Scan shift paths between neighbouring flops on different gated branches
# sit 4 to 10 ps over hold, and a margin of 10 ps put a buffer on 2,500 of
# them in the partition.
export HOLD_SLACK_MARGIN         = 5
