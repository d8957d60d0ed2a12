# ============================================================================
# Makefile : Lahn-MSL implementation flow and checks
# ============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
.DEFAULT_GOAL   := ci-flow

NUM_CORES       ?= 4
LANE_FIFO_DEPTH ?= $(shell sed -n 's/^ *parameter int LANE_FIFO_DEPTH *= *\([0-9]*\).*/\1/p' rtl/msl_section.sv)

FLOW_HOME       ?= /opt/orfs/flow
export FLOW_HOME

FLOW_DIR        := build/flow
RTL_FILES       := $(sort $(wildcard rtl/*.sv))

# The platform overwrites a list set in a config file, so the whole list is
# given on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS            := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
                   LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)

.PHONY: FORCE
FORCE:

# ============================================================================
# Stage records
# ============================================================================
# A stage reruns when the hash of its inputs changes, not when their dates
# do. $(1) is the record, $(2) the record of the stage before, $(3) the
# input files and $(4) the settings.
define stage_inputs
$(FLOW_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp -p $$(@D)); { echo '$(4)'; cat $(2) $(3); } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

# ============================================================================
# Level flow
# ============================================================================
# $(1) is the level. Synthesis, floorplan, placement and the placed report
# each keep their database under $(FLOW_DIR)/$(1), as the flow names them.
# check-flow-$(1) fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal placement, an unconnected supply or more than
# 28% SLVT cells.
#
# The constraints are copied in again ahead of the floorplan, so that a
# change to them reruns the floorplan and not synthesis. The timer's own copy
# after the floorplan loses every exception on a flop that the scan swap
# rebuilt, so the project's file replaces it.
define level_flow
$(1)_DIR     := $(FLOW_DIR)/$(1)
$(1)_RESULTS := $(FLOW_DIR)/$(1)/results/asap7/$(1)/base
$(1)_LOGS    := $(FLOW_DIR)/$(1)/logs/asap7/$(1)/base
$(1)_SDC     := flow/$(1)/constraints/func.sdc
$(1)_ORFS    := $(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(FLOW_DIR)/$(1)

$(FLOW_DIR)/$(1)/synth.done: $(FLOW_DIR)/$(1)/synth.hash
	rm -f $$($(1)_RESULTS)/clock_period.txt
	$$($(1)_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $$@

$(FLOW_DIR)/$(1)/floorplan.done: $(FLOW_DIR)/$(1)/floorplan.hash $(FLOW_DIR)/$(1)/synth.done
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-2_1_floorplan
	cp $$($(1)_SDC) $$($(1)_RESULTS)/2_1_floorplan.sdc
	$$($(1)_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc
	touch $$@

$(FLOW_DIR)/$(1)/place.done: $(FLOW_DIR)/$(1)/place.hash $(FLOW_DIR)/$(1)/floorplan.done
	$$($(1)_ORFS) do-place
	touch $$@

$(FLOW_DIR)/$(1)/report.done: $(FLOW_DIR)/$(1)/report.hash $(FLOW_DIR)/$(1)/place.done
	$$($(1)_ORFS) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report
	touch $$@

$(FLOW_DIR)/$(1)/cts.done: $(FLOW_DIR)/$(1)/cts.hash $(FLOW_DIR)/$(1)/place.done
	$$($(1)_ORFS) do-cts
	touch $$@

# The router stops after 12 iterations, and nets that it leaves with markers
# are routed again on their own.
$(FLOW_DIR)/$(1)/route.done: $(FLOW_DIR)/$(1)/route.hash $(FLOW_DIR)/$(1)/cts.done
	$$($(1)_ORFS) do-route DETAILED_ROUTE_END_ITERATION=12 POST_DETAIL_ROUTE_TCL=$(COMMON_ROUTE) $$($(1)_ROUTE_ARGS)
	touch $$@

# Fill, extraction, the final report, the GDS (6_final.gds) and a picture
$(FLOW_DIR)/$(1)/final.done: $(FLOW_DIR)/$(1)/final.hash $(FLOW_DIR)/$(1)/route.done
	$$($(1)_ORFS) run RUN_SCRIPT=$(COMMON_FINAL) RUN_LOG_NAME_STEM=6_0_pin_width
	$$($(1)_ORFS) do-finish
	$$($(1)_ORFS) do-gds
	klayout -zz -r flow/common/layout_image.py -rd gds=$$($(1)_RESULTS)/6_final.gds \
	  -rd image=$(FLOW_DIR)/$(1)/layout.png
	touch $$@

.PHONY: check-flow-$(1)
check-flow-$(1): $(FLOW_DIR)/$(1)/report.done
	@! grep -H -E "WARNING STA-[0-9]+\] ((port|pin|instance|net|clock|cell|lib cell|library) '[^']*' not found|no valid objects)" \
	  $$($(1)_LOGS)/2_1_floorplan.log $$($(1)_LOGS)/3_report.log
	@grep -q '^== check_setup' $$($(1)_LOGS)/3_report.log
	@! sed -n '/^== check_setup/,/^== check_placement/p' $$($(1)_LOGS)/3_report.log \
	  | grep -E 'Warning|unconstrained|unclocked|multiple clocks|loop|generated clock'
	@grep -q '^placement violations: 0$$$$' $$($(1)_LOGS)/3_report.log
	@! grep -H -E '(ERROR|WARNING) (PSM|PDN)-[0-9]+' $$($(1)_LOGS)/2_4_floorplan_pdn.log $$($(1)_LOGS)/3_report.log
	@awk '/^SLVT cells:/ { found = 1; share = $$$$4; gsub(/[(]/, "", share); over = share + 0 > 28 } \
	  END { exit !found || over }' $$($(1)_LOGS)/3_report.log
	@echo "check-flow-$(1): passed"

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(FLOW_DIR)/$(1)/place.done
	$$($(1)_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
endef

COMMON_SYNTH     := $(RTL_FILES) flow/common/config.mk
COMMON_FLOORPLAN := flow/common/scan_swap.tcl
COMMON_PLACE     := flow/common/scan_stitch.tcl
COMMON_CTS       := flow/common/cts_tree.tcl flow/common/post_cts.tcl flow/common/port_hold.tcl
COMMON_ROUTE     := flow/common/route_markers.tcl
COMMON_FINAL     := flow/common/pin_width.tcl

# ============================================================================
# msl_section
# ============================================================================
$(eval $(call level_flow,msl_section))

# The partition's synthesis follows only its own RTL, which
# designs/msl_section.json lists.
SECTION_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/msl_section.json"))["files"])')

$(eval $(call stage_inputs,msl_section/synth,, \
  $(SECTION_RTL) flow/common/config.mk flow/msl_section/config.mk, \
  LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH) DONT_USE_CELLS=$(DONT_USE_CELLS)))
$(eval $(call stage_inputs,msl_section/floorplan,$(FLOW_DIR)/msl_section/synth.hash, \
  $(COMMON_FLOORPLAN) $(msl_section_SDC) flow/msl_section/floorplan.tcl flow/msl_section/pdn.tcl,))
$(eval $(call stage_inputs,msl_section/place,$(FLOW_DIR)/msl_section/floorplan.hash, \
  $(COMMON_PLACE) flow/msl_section/pins.tcl,))
$(eval $(call stage_inputs,msl_section/report,$(FLOW_DIR)/msl_section/place.hash, \
  flow/common/report_place.tcl,))
$(eval $(call stage_inputs,msl_section/cts,$(FLOW_DIR)/msl_section/place.hash, \
  $(COMMON_CTS),))
$(eval $(call stage_inputs,msl_section/route,$(FLOW_DIR)/msl_section/cts.hash,$(COMMON_ROUTE),))
$(eval $(call stage_inputs,msl_section/final,$(FLOW_DIR)/msl_section/route.hash,$(COMMON_FINAL),))
$(eval $(call stage_inputs,msl_section/views,$(FLOW_DIR)/msl_section/final.hash, \
  flow/common/write_views.tcl flow/msl_section/constraints/func.sdc,))

.PHONY: synth-section floorplan-section place-section cts-section route-section \
  final-section views-section

synth-section: $(msl_section_DIR)/synth.done
floorplan-section: $(msl_section_DIR)/floorplan.done
place-section: $(msl_section_DIR)/report.done
cts-section: $(msl_section_DIR)/cts.done
route-section: $(msl_section_DIR)/route.done
final-section: $(msl_section_DIR)/final.done
views-section: $(msl_section_DIR)/views.done

# Abstract and timing views for the top from the routed partition and its
# extracted parasitics, one corner a session
$(msl_section_DIR)/views.done: $(msl_section_DIR)/views.hash $(msl_section_DIR)/final.done
	for corner in slow fast typical; do \
	  $(msl_section_ORFS) run RUN_SCRIPT=flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(msl_section_DIR)/views TIMING_VIEWS=1 \
	    || exit 1; \
	done
	touch $@

# ============================================================================
# msl_top
# ============================================================================
# The top's global route ends with overflow in the pin channel between the
# partitions and the transmit SRAMs: 493 edges after 30 rounds (24 min),
# and 639 edges after 20 rounds with congestion allowed (88 min, run 07),
# where the repair's incremental route still stopped with GRT-0116. The
# channel needs a floorplan change before the top can be routed.
msl_top_ROUTE_ARGS := GLOBAL_ROUTE_ARGS='-congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose'

$(eval $(call level_flow,msl_top))

$(eval $(call stage_inputs,msl_top/synth,$(FLOW_DIR)/msl_section/views.hash, \
  $(COMMON_SYNTH) flow/msl_top/config.mk, \
  DONT_USE_CELLS=$(DONT_USE_CELLS)))
$(eval $(call stage_inputs,msl_top/floorplan,$(FLOW_DIR)/msl_top/synth.hash, \
  $(COMMON_FLOORPLAN) $(msl_top_SDC) flow/msl_top/plan.tcl flow/msl_top/floorplan.tcl \
  flow/msl_top/macros.tcl flow/msl_top/pdn.tcl,))
$(eval $(call stage_inputs,msl_top/place,$(FLOW_DIR)/msl_top/floorplan.hash, \
  $(COMMON_PLACE) flow/msl_top/pins.tcl flow/msl_top/scan_stitch.tcl,))
$(eval $(call stage_inputs,msl_top/report,$(FLOW_DIR)/msl_top/place.hash, \
  flow/common/report_place.tcl,))
$(eval $(call stage_inputs,msl_top/cts,$(FLOW_DIR)/msl_top/place.hash, \
  $(COMMON_CTS) flow/msl_top/cts_macros.tcl flow/msl_top/clock_schedule.tcl,))
$(eval $(call stage_inputs,msl_top/route,$(FLOW_DIR)/msl_top/cts.hash,$(COMMON_ROUTE),))
$(eval $(call stage_inputs,msl_top/final,$(FLOW_DIR)/msl_top/route.hash, \
  $(COMMON_FINAL) flow/msl_top/final_rc.tcl,))

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top

$(msl_top_DIR)/synth.done: $(msl_section_DIR)/views.done

synth-top: $(msl_top_DIR)/synth.done
floorplan-top: $(msl_top_DIR)/floorplan.done
place-top: $(msl_top_DIR)/report.done
cts-top: $(msl_top_DIR)/cts.done
route-top: $(msl_top_DIR)/route.done
final-top: $(msl_top_DIR)/final.done

# ============================================================================
# Checks
# ============================================================================
.PHONY: check-floorplan early-section ci-flow

check-floorplan: check-floorplan-msl_section

early-section: $(msl_section_DIR)/place.done
	signoff run signoff/msl_section.toml --early $(msl_section_RESULTS)/3_place.odb

# The partition through placement, held to its constraints, floorplan and
# scan targets
ci-flow: check-flow-msl_section check-floorplan-msl_section early-section

# ============================================================================
# Switchover model check (outside CI)
# ============================================================================
.PHONY: model
model:
	$(MAKE) -C model/switchover run mutants limits

# ============================================================================
# Own checks: scan shift and four-state reset simulation
# ============================================================================
include scripts/checks.mk
include scripts/ci.mk
include scripts/targets.mk


# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

# ============================================================================
# Sign-off
# ============================================================================
# Both levels to GDS, the sign-off command at each and the own scripts.
# Hours long, so outside CI.
.PHONY: signoff
signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh
