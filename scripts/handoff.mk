# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================
# SECTION_DB and TOP_DB come from targets.mk. Each GDS lies beside its
# database, the top's with the partition merged in by the flow.
SECTION_GDS ?= $(dir $(SECTION_DB))6_final.gds
TOP_GDS     ?= $(dir $(TOP_DB))6_final.gds
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= $(shell git rev-parse HEAD)$(shell test -z "$$(git status --porcelain)" || echo -dirty)

HANDOFF_ENV  = NUM_CORES=$(NUM_CORES) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(HANDOFF_RUN) \
               SECTION_DB=$(SECTION_DB) TOP_DB=$(TOP_DB) SECTION_GDS=$(SECTION_GDS) TOP_GDS=$(TOP_GDS)

.PHONY: handoff handoff-views handoff-check handoff-bad

# After make signoff, whose extraction the views carry
handoff: $(msl_section_DIR)/final.done $(msl_top_DIR)/final.done
	$(MAKE) --no-print-directory handoff-views

# The views from the databases as they are, without the flow
handoff-views:
	$(HANDOFF_ENV) scripts/handoff/handoff.sh msl_section
	$(HANDOFF_ENV) scripts/handoff/handoff.sh msl_top
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	NUM_CORES=$(NUM_CORES) scripts/handoff/check.sh msl_section $(HANDOFF_DIR)/msl_section \
	  $(HANDOFF_DIR)/logs/check/msl_section
	NUM_CORES=$(NUM_CORES) scripts/handoff/check.sh msl_top $(HANDOFF_DIR)/msl_top \
	  $(HANDOFF_DIR)/logs/check/msl_top $(HANDOFF_DIR)/msl_section

# Must fail on the constraints: the partition's functional SDC with one
# port name misspelled. The target passes only when the check rejects it
# for that port.
HANDOFF_BAD_PORT := txb_valid
HANDOFF_BAD_NAME := txb_vaild

handoff-bad:
	rm -rf $(HANDOFF_DIR)/bad
	mkdir -p $(HANDOFF_DIR)/bad/msl_section
	for view in $(HANDOFF_DIR)/msl_section/*; do \
	  ln -s $(abspath $$view) $(HANDOFF_DIR)/bad/msl_section/; \
	done
	rm $(HANDOFF_DIR)/bad/msl_section/msl_section_func.sdc $(HANDOFF_DIR)/bad/msl_section/MANIFEST
	sed 's/{$(HANDOFF_BAD_PORT)}/{$(HANDOFF_BAD_NAME)}/' $(HANDOFF_DIR)/msl_section/msl_section_func.sdc \
	  > $(HANDOFF_DIR)/bad/msl_section/msl_section_func.sdc
	sed '/  msl_section_func.sdc$$/d' $(HANDOFF_DIR)/msl_section/MANIFEST > $(HANDOFF_DIR)/bad/msl_section/MANIFEST
	cd $(HANDOFF_DIR)/bad/msl_section && sha256sum msl_section_func.sdc >> MANIFEST
	@echo "planted: $(HANDOFF_BAD_PORT) spelt $(HANDOFF_BAD_NAME) on" \
	  "$$(grep -c '{$(HANDOFF_BAD_NAME)}' $(HANDOFF_DIR)/bad/msl_section/msl_section_func.sdc) lines"
	@NUM_CORES=$(NUM_CORES) scripts/handoff/check.sh msl_section $(HANDOFF_DIR)/bad/msl_section \
	  $(HANDOFF_DIR)/bad/logs | tee $(HANDOFF_DIR)/bad/check.log; \
	caught=0; \
	grep -q "port '$(HANDOFF_BAD_NAME)' not found" $(HANDOFF_DIR)/bad/check.log && \
	  grep -q '^handoff check: FAIL' $(HANDOFF_DIR)/bad/check.log && caught=1; \
	echo "handoff-bad: $$caught of 1 bad inputs failed the check"; \
	test $$caught -eq 1
