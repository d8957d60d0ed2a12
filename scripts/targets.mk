# ============================================================================
# targets.mk : own target checks and flat timing
# ============================================================================
# Each database is a variable, so that an earlier stage can stand in until
# the final one exists (SECTION_DB=.../4_cts.odb).
TARGETS_SECTION_RESULTS := build/flow/msl_section/results/asap7/msl_section/base
TARGETS_TOP_RESULTS     := build/flow/msl_top/results/asap7/msl_top/base

SECTION_DB   ?= $(TARGETS_SECTION_RESULTS)/6_final.odb
TOP_DB       ?= $(TARGETS_TOP_RESULTS)/6_final.odb
TARGETS_WORK ?= build/targets

.PHONY: check-targets-section check-targets-top check-targets-bad check-flat check-flat-bad \
  check-flat-bad-coverage

# ============================================================================
# Targets
# ============================================================================
check-targets-section:
	NUM_CORES=$(NUM_CORES) scripts/targets/targets.sh msl_section $(SECTION_DB) $(TARGETS_WORK)/msl_section

# The top's own database, then its clocks joined with the partitions
check-targets-top:
	@status=0; \
	export NUM_CORES=$(NUM_CORES); \
	scripts/targets/targets.sh msl_top $(TOP_DB) $(TARGETS_WORK)/msl_top || status=1; \
	scripts/flat_timing/flat.sh clocks $(TOP_DB) $(SECTION_DB) $(TARGETS_WORK)/flat || status=1; \
	exit $$status

# Must fail on two bad inputs: the lane skew, with the partition's largest
# rx_clk leaf buffer swapped for a delay cell, and the hold buffer share,
# with BUFx2 stages under a name of no hold step ahead of register data
# pins, over 8% of cell area on their own. The share counts only when the
# stages are among its cells. The target passes only if a bad input got
# through.
check-targets-bad:
	rm -rf $(TARGETS_WORK)/bad
	mkdir -p $(TARGETS_WORK)/bad/leaf $(TARGETS_WORK)/bad/hold
	BAD_DB=$(SECTION_DB) BAD_OUT=$(TARGETS_WORK)/bad/leaf/msl_section.odb \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/targets/plant_slow_leaf.tcl \
	  > $(TARGETS_WORK)/bad/leaf/plant.log 2>&1
	@grep '^planted' $(TARGETS_WORK)/bad/leaf/plant.log
	BAD_DB=$(SECTION_DB) BAD_OUT=$(TARGETS_WORK)/bad/hold/msl_section.odb BAD_LIMIT=8 \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/targets/plant_hold_stages.tcl \
	  > $(TARGETS_WORK)/bad/hold/plant.log 2>&1
	@grep '^planted' $(TARGETS_WORK)/bad/hold/plant.log
	@for bad in leaf hold; do \
	  NUM_CORES=$(NUM_CORES) scripts/targets/targets.sh msl_section $(TARGETS_WORK)/bad/$$bad/msl_section.odb \
	    $(TARGETS_WORK)/bad/$$bad | tee $(TARGETS_WORK)/bad/$$bad/targets.log; \
	done; \
	stages=$$(sed -n 's/^planted: \([0-9]*\) stages late_stage_.*/\1/p' $(TARGETS_WORK)/bad/hold/plant.log); \
	caught=$$(grep -c '^FAIL rx_clk' $(TARGETS_WORK)/bad/leaf/targets.log); \
	if grep -q '^FAIL hold buffers' $(TARGETS_WORK)/bad/hold/targets.log \
	   && grep -q "^note: hold buffers by name:.* late_stage_N $$stages " $(TARGETS_WORK)/bad/hold/targets.log; then \
	  caught=$$((caught + 1)); \
	fi; \
	echo "check-targets-bad: $$caught of 2 bad inputs failed the check"; \
	test $$caught -ne 2

# ============================================================================
# Flat timing
# ============================================================================
check-flat:
	NUM_CORES=$(NUM_CORES) scripts/flat_timing/flat.sh timing $(TOP_DB) $(SECTION_DB) $(TARGETS_WORK)/flat

# Must fail on the parasitics: the top's SPEF with the net of one SRAM read
# bit, which a register loads, taken out. The copied database is newer than
# the SPEF beside it, so flat.sh reads that copy.
FLAT_BAD_NET := u_rx_buffer0\\.read_data\\[40\\]

check-flat-bad:
	rm -rf $(TARGETS_WORK)/flat_bad
	mkdir -p $(TARGETS_WORK)/flat_bad
	cp $(TOP_DB) $(TARGETS_WORK)/flat_bad/6_final.odb
	@spef=$(dir $(TOP_DB))6_final.spef; \
	index=$$(awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "$(FLAT_BAD_NET)" {print $$1; exit}' $$spef); \
	test -n "$$index" || { echo "check-flat-bad: $(FLAT_BAD_NET) not in $$spef"; exit 1; }; \
	awk -v net="$$index" '$$1 == "*D_NET" && $$2 == net {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
	  $$spef > $(TARGETS_WORK)/flat_bad/6_final.spef; \
	echo "planted: $(FLAT_BAD_NET) ($$index) taken out of $$spef,"\
	  "$$(grep -c '^\*D_NET' $(TARGETS_WORK)/flat_bad/6_final.spef) of $$(grep -c '^\*D_NET' $$spef) nets left"
	@NUM_CORES=$(NUM_CORES) scripts/flat_timing/flat.sh clocks $(TARGETS_WORK)/flat_bad/6_final.odb $(SECTION_DB) \
	  $(TARGETS_WORK)/flat_bad | tee $(TARGETS_WORK)/flat_bad/flat.log; \
	caught=$$(grep -c '^FAIL parasitics: 1 loaded drivers' $(TARGETS_WORK)/flat_bad/flat.log); \
	echo "check-flat-bad: $$caught of 1 bad inputs failed the check"; \
	test $$caught -ne 1

# Must fail on coverage: the shift session at FF with the flow's own
# sequential libraries, whose clock gates pass no edge there
check-flat-bad-coverage:
	rm -rf $(TARGETS_WORK)/flat_bad_coverage
	mkdir -p $(TARGETS_WORK)/flat_bad_coverage
	@FLAT_KEEP_GATES=1 FLAT_SESSIONS=shift:fast NUM_CORES=$(NUM_CORES) scripts/flat_timing/flat.sh timing \
	  $(TOP_DB) $(SECTION_DB) $(TARGETS_WORK)/flat_bad_coverage | tee $(TARGETS_WORK)/flat_bad_coverage/flat.log; \
	caught=$$(grep -c '^FAIL coverage: [0-9]* unconstrained endpoints' $(TARGETS_WORK)/flat_bad_coverage/flat.log); \
	echo "check-flat-bad-coverage: $$caught of 1 bad inputs failed the check"; \
	test $$caught -ne 1
