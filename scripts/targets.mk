# ============================================================================
# targets.mk : own target checks and flat timing
# ============================================================================
# Each database is a variable, so that an earlier stage can stand in until
# the final one exists (SECTION_DB=.../4_cts.odb).
TARGETS_SECTION_RESULTS := build/flow/msl_section/results/asap7/msl_section/base
TARGETS_TOP_RESULTS     := build/flow/msl_top/results/asap7/msl_top/base

SECTION_DB ?= $(TARGETS_SECTION_RESULTS)/6_final.odb
TOP_DB     ?= $(TARGETS_TOP_RESULTS)/6_final.odb

.PHONY: check-targets-section check-targets-top check-targets-bad check-flat

# ============================================================================
# Targets
# ============================================================================
check-targets-section:
	scripts/targets/targets.sh msl_section $(SECTION_DB)

# The top's own database, then its clocks joined with the partitions
check-targets-top:
	@status=0; \
	scripts/targets/targets.sh msl_top $(TOP_DB) || status=1; \
	scripts/flat_timing/flat.sh clocks $(TOP_DB) $(SECTION_DB) build/targets/flat || status=1; \
	exit $$status

# Must fail on the lane skew: the partition with its largest rx_clk leaf
# buffer swapped for a delay cell. The target passes only if the bad input
# got through.
check-targets-bad:
	rm -rf build/targets/bad
	mkdir -p build/targets/bad
	BAD_DB=$(SECTION_DB) BAD_OUT=build/targets/bad/msl_section.odb \
	  openroad -exit -no_init -no_splash -threads 4 scripts/targets/plant_slow_leaf.tcl \
	  > build/targets/bad/plant.log 2>&1
	@grep '^planted' build/targets/bad/plant.log
	@scripts/targets/targets.sh msl_section build/targets/bad/msl_section.odb build/targets/bad \
	  | tee build/targets/bad/targets.log; \
	caught=$$(grep -c '^FAIL rx_clk' build/targets/bad/targets.log); \
	echo "check-targets-bad: $$caught of 1 bad inputs failed the check"; \
	test $$caught -ne 1

# ============================================================================
# Flat timing
# ============================================================================
check-flat:
	scripts/flat_timing/flat.sh timing $(TOP_DB) $(SECTION_DB) build/targets/flat
