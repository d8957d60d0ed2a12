# ============================================================================
# Makefile : unit testbenches
# ============================================================================
ROOT      := ../..
RTL       := $(ROOT)/rtl
VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style
WRAPPERS  := $(RTL)/msl_pkg.sv kit_cells.sv $(RTL)/msl_clock_gate.sv $(RTL)/msl_clock_mux.sv \
             $(RTL)/msl_sync.sv $(RTL)/msl_reset_sync.sv

# Section units
SECTION_BUILD := $(ROOT)/build/section/unit
SECTION_UNITS := msl_lane_fifo msl_tx_prefetch msl_tx_framer msl_rx_framer msl_rx_pack \
                 msl_lane_clocks msl_section
SECTION_RTL   := $(RTL)/msl_lane_fifo.sv $(RTL)/msl_tx_prefetch.sv $(RTL)/msl_tx_framer.sv \
                 $(RTL)/msl_rx_framer.sv $(RTL)/msl_rx_pack.sv $(RTL)/msl_lane_clocks.sv \
                 $(RTL)/msl_section.sv

.PHONY: section $(SECTION_UNITS)

section: $(SECTION_UNITS) msl_section_depths msl_section_xcheck

$(SECTION_UNITS):
	mkdir -p $(SECTION_BUILD)
	$(VERILATOR) $(COVERAGE) --Mdir $(SECTION_BUILD)/$@ --top-module $@_tb -o $@_tb \
	  $(WRAPPERS) $(SECTION_RTL) $@_tb.sv > $(SECTION_BUILD)/$@.build.log 2>&1 \
	  || { tail -30 $(SECTION_BUILD)/$@.build.log; exit 1; }
	cd $(SECTION_BUILD)/$@ && ./$@_tb

# Receive path units of the top
TOPRX_BUILD := $(ROOT)/build/toprx/unit
TOPRX_UNITS := msl_rx_buffer msl_rx_align msl_rx_demap
TOPRX_RTL   := $(RTL)/msl_rx_buffer.sv $(RTL)/msl_rx_align.sv $(RTL)/msl_rx_demap.sv \
               $(RTL)/msl_sram_64x256.sv $(RTL)/macros/fakeram7_64x256.sv

.PHONY: toprx $(TOPRX_UNITS)

toprx: $(TOPRX_UNITS)

$(TOPRX_UNITS):
	mkdir -p $(TOPRX_BUILD)
	$(VERILATOR) $(COVERAGE) --Mdir $(TOPRX_BUILD)/$@ --top-module $@_tb -o $@_tb \
	  $(WRAPPERS) $(TOPRX_RTL) $@_tb.sv > $(TOPRX_BUILD)/$@.build.log 2>&1 \
	  || { tail -30 $(TOPRX_BUILD)/$@.build.log; exit 1; }
	cd $(TOPRX_BUILD)/$@ && ./$@_tb

# Transmit path, registers, clocks and the top
TOPTX_BUILD := $(ROOT)/build/toptx/unit
TOPTX_UNITS := msl_clock_reset msl_tx_calendar msl_tx_credit msl_tx_buffer msl_cfg_regs msl_status
TOPTX_RTL   := $(RTL)/msl_clock_reset.sv $(RTL)/msl_tx_calendar.sv $(RTL)/msl_tx_credit.sv \
               $(RTL)/msl_tx_buffer.sv $(RTL)/msl_cfg_regs.sv $(RTL)/msl_status.sv \
               $(RTL)/msl_sram_64x256.sv $(RTL)/macros/fakeram7_64x256.sv

.PHONY: toptx $(TOPTX_UNITS) msl_top_smoke

toptx: $(TOPTX_UNITS)

$(TOPTX_UNITS):
	mkdir -p $(TOPTX_BUILD)
	$(VERILATOR) $(COVERAGE) --Mdir $(TOPTX_BUILD)/$@ --top-module $@_tb -o $@_tb \
	  $(WRAPPERS) $(TOPTX_RTL) $@_tb.sv > $(TOPTX_BUILD)/$@.build.log 2>&1 \
	  || { tail -30 $(TOPTX_BUILD)/$@.build.log; exit 1; }
	cd $(TOPTX_BUILD)/$@ && ./$@_tb

msl_top_smoke:
	mkdir -p $(TOPTX_BUILD)
	$(VERILATOR) $(COVERAGE) --Mdir $(TOPTX_BUILD)/$@ --top-module $@_tb -o $@_tb \
	  $(WRAPPERS) $(TOPTX_RTL) $(SECTION_RTL) $(filter-out $(TOPTX_RTL),$(TOPRX_RTL)) $(RTL)/msl_top.sv $@_tb.sv \
	  > $(TOPTX_BUILD)/$@.build.log 2>&1 \
	  || { tail -30 $(TOPTX_BUILD)/$@.build.log; exit 1; }
	cd $(TOPTX_BUILD)/$@ && ./$@_tb

# Section loopback at the smallest and largest lane FIFO depth, with the
# lane 0.16% faster than two thirds of the core clock
.PHONY: msl_section_depths
msl_section_depths:
	mkdir -p $(SECTION_BUILD)
	for depth in 6 16; do \
	  $(VERILATOR) --Mdir $(SECTION_BUILD)/$@_$$depth --top-module msl_section_tb -o msl_section_tb \
	    -GLANE_FIFO_DEPTH=$$depth -GTX_HALF_PERIOD=639 $(WRAPPERS) $(SECTION_RTL) msl_section_tb.sv \
	    > $(SECTION_BUILD)/$@_$$depth.build.log 2>&1 || exit 1; \
	  $(SECTION_BUILD)/$@_$$depth/msl_section_tb || exit 1; \
	done

# Four-state check of the section outputs
.PHONY: msl_section_xcheck
msl_section_xcheck:
	mkdir -p $(SECTION_BUILD)
	iverilog -g2012 -o $(SECTION_BUILD)/$@.vvp -s $@_tb $(WRAPPERS) $(SECTION_RTL) $@_tb.sv
	vvp -n $(SECTION_BUILD)/$@.vvp

# Four-state runs of the receive path benches
TOPRX_ICARUS := $(addsuffix _4state,$(TOPRX_UNITS))

.PHONY: toprx_4state $(TOPRX_ICARUS)

toprx_4state: $(TOPRX_ICARUS)

$(TOPRX_ICARUS):
	mkdir -p $(TOPRX_BUILD)
	iverilog -g2012 -o $(TOPRX_BUILD)/$@.vvp $(RTL)/msl_pkg.sv $(TOPRX_RTL) $(@:_4state=)_tb.sv \
	  > $(TOPRX_BUILD)/$@.build.log 2>&1 || { tail -30 $(TOPRX_BUILD)/$@.build.log; exit 1; }
	vvp -n $(TOPRX_BUILD)/$@.vvp
