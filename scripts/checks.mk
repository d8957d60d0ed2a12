# ============================================================================
# checks.mk : scan shift and four-state reset checks
# ============================================================================
# The routed databases by default; an earlier stage can stand in.
SCAN_SECTION_DB ?= build/flow/msl_section/results/asap7/msl_section/base/6_final.odb
SCAN_TOP_DB     ?= build/flow/msl_top/results/asap7/msl_top/base/6_final.odb

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad

# ============================================================================
# Scan shift
# ============================================================================
check-scan:
	scripts/scan_shift/scan_shift.sh section $(SCAN_SECTION_DB)
	scripts/scan_shift/scan_shift.sh top $(SCAN_TOP_DB) $(SCAN_SECTION_DB)

# Must fail: one chain cut in the netlist, and one chain listed a flop longer
# than the database has. The target passes only if a bad input got through.
check-scan-bad:
	@caught=0; \
	scripts/scan_shift/scan_shift.sh --cut 0 section $(SCAN_SECTION_DB) || caught=$$((caught + 1)); \
	scripts/scan_shift/scan_shift.sh --long 1 section $(SCAN_SECTION_DB) || caught=$$((caught + 1)); \
	echo "check-scan-bad: $$caught of 2 bad inputs failed the check"; \
	test $$caught -ne 2

# ============================================================================
# Four-state reset
# ============================================================================
check-xprop:
	scripts/xcheck/xcheck.sh section
	scripts/xcheck/xcheck.sh top

# Must fail: a control register of each level without its reset
check-xprop-bad:
	@caught=0; \
	scripts/xcheck/xcheck.sh --mutate rtl/msl_tx_prefetch.sv tests/cases/xcheck_words_reset.sed section \
	  || caught=$$((caught + 1)); \
	scripts/xcheck/xcheck.sh --mutate rtl/msl_cfg_regs.sv tests/cases/xcheck_bvalid_reset.sed top \
	  || caught=$$((caught + 1)); \
	echo "check-xprop-bad: $$caught of 2 bad inputs failed the check"; \
	test $$caught -ne 2
