# ============================================================================
# ci.mk : top synthesis for the early sign-off run in CI
# ============================================================================
# CI places only the partition, so the top is synthesized with the partition
# as a black box and judged on that netlist, before any partition view
# exists.

CI_TOP_DIR     := build/ci/msl_top
CI_TOP_NETLIST := build/ci/msl_top_synth.v

.PHONY: synth-top-ci early-top-ci

synth-top-ci: $(CI_TOP_NETLIST)

$(CI_TOP_NETLIST): $(RTL_FILES) flow/common/config.mk flow/msl_top/config.mk scripts/ci.mk
	$(ORFS) DESIGN_CONFIG=flow/msl_top/config.mk WORK_HOME=$(CI_TOP_DIR) \
	  SYNTH_BLACKBOXES=msl_section \
	  ADDITIONAL_LIBS='$$(LIB_DIR)/fakeram7_64x256.lib' \
	  VERILOG_FILES='rtl/msl_pkg.sv $(filter-out rtl/msl_pkg.sv,$(RTL_FILES))' \
	  do-yosys-canonicalize do-yosys
	# Yosys writes the black box's default parameter onto each instance,
	# which OpenSTA cannot read. The value is the default, so it is dropped.
	python3 scripts/drop_block_parameters.py msl_section \
	  < $(CI_TOP_DIR)/results/asap7/msl_top/base/1_2_yosys.v > $@.new
	mv $@.new $@

early-top-ci: $(CI_TOP_NETLIST)
	signoff run signoff/msl_top_synth.toml --early $(CI_TOP_NETLIST) -j $(NUM_CORES) --out build/ci/top_early
