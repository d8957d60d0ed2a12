# ============================================================================
# Makefile : Lahn-MSL implementation flow and checks
# ============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
.DEFAULT_GOAL   := ci-flow

NUM_CORES       ?= 4
# Threads of each ECO measurement, four of which run side by side
ECO_MEASURE_CORES ?= 3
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
$(1)_REPORTS := $(FLOW_DIR)/$(1)/reports/asap7/$(1)/base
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
# are routed again on their own. A level that sets $(1)_GRT_STAGE keeps its
# global route as a stage of its own (grt.done), and its detailed router as
# another (drt.done, flow/common/route_router.tcl), the flow's own call of
# the router from the global route's database, which writes
# 5_2_route_drt.odb as soon as the router ends. The route stage then takes
# the flow's steps after the router on that database
# (flow/common/route_after.tcl: antenna repair, the marker-net reroute,
# 5_2_route.odb), so that a build that stops there starts again from the
# router's database and not from the global route.
$(FLOW_DIR)/$(1)/grt.done: $(FLOW_DIR)/$(1)/grt.hash $(FLOW_DIR)/$(1)/cts.done
	$$($(1)_ORFS) do-5_1_grt DETAILED_ROUTE_END_ITERATION=12 POST_DETAIL_ROUTE_TCL=$(COMMON_ROUTE) $$($(1)_ROUTE_ARGS)
	touch $$@

ifneq ($$($(1)_GRT_STAGE),)
$(FLOW_DIR)/$(1)/drt.done: $(FLOW_DIR)/$(1)/drt.hash $(FLOW_DIR)/$(1)/grt.done
	rm -f $$($(1)_RESULTS)/5_2_route_drt.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(COMMON_ROUTE_ROUTER) RUN_LOG_NAME_STEM=5_2_route_drt \
	  DETAILED_ROUTE_END_ITERATION=12 $$($(1)_ROUTE_ARGS)
	test -s $$($(1)_RESULTS)/5_2_route_drt.odb
	touch $$@
endif

$(FLOW_DIR)/$(1)/route.done: $(FLOW_DIR)/$(1)/route.hash \
  $$(if $$($(1)_GRT_STAGE),$(FLOW_DIR)/$(1)/drt.done,$(FLOW_DIR)/$(1)/cts.done)
	$$(if $$($(1)_GRT_STAGE),rm -f $$($(1)_RESULTS)/5_2_route.odb; \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(COMMON_ROUTE_AFTER) RUN_LOG_NAME_STEM=5_2_route \
	    DETAILED_ROUTE_END_ITERATION=12 POST_DETAIL_ROUTE_TCL=$(COMMON_ROUTE) $$($(1)_ROUTE_ARGS) || exit 1; \
	  test -s $$($(1)_RESULTS)/5_2_route.odb || exit 1)
	$$($(1)_ORFS) $$(if $$($(1)_GRT_STAGE),do-5_3_fillcell do-5_route do-5_route.sdc,do-route) \
	  DETAILED_ROUTE_END_ITERATION=12 POST_DETAIL_ROUTE_TCL=$(COMMON_ROUTE) $$($(1)_ROUTE_ARGS)
	cp $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_4_routed.odb
	touch $$@

# Last repairs on the routed database (flow/common/eco.tcl): each input
# port's hold slack is measured on extracted parasitics in both modes, one
# session a mode (and a corner, for a level that names $(1)_ECO_CORNERS),
# then delay stages, the scan-enable buffers and the changed nets' routes
# are added in one session. 5_route.odb is written anew from
# the routed database of the step before. A level that sets
# $(1)_ECO_BEFORE first runs that script on the routed database, in three
# sessions: one that measures and writes its edits (ECO_BEFORE_STEP=measure),
# one that measures in shift mode on the same extraction (shift), and one,
# not extracted, that makes them and routes them (edit); the top trims its
# skew schedule there and delays the cfg mux's scan clock input. Without one, the routed database that such
# a step kept (5_4_untrimmed.odb) is put back. A level that sets
# $(1)_ECO_SLEW_ARGS first measures its clock pins' slew in a session of
# its own, and its repair gives the slow ones a leaf buffer of their own.
# A level that sets $(1)_ECO_MEASURE runs that script too, one session a
# mode and corner, on the extraction of the ECO's own measurement, and
# its repair reads what it wrote (the top's edits, ECO_TCL).
$(FLOW_DIR)/$(1)/eco.done: $(FLOW_DIR)/$(1)/eco.hash $(FLOW_DIR)/$(1)/route.done
	rm -f $$($(1)_RESULTS)/eco_*.slack $$($(1)_RESULTS)/eco_*.hold $$($(1)_RESULTS)/eco_*.setup \
	  $$($(1)_RESULTS)/eco_*.clock $$($(1)_RESULTS)/eco_top_*.txt
	$$(if $$($(1)_ECO_BEFORE),if [ $(FLOW_DIR)/$(1)/route.done -nt $$($(1)_RESULTS)/5_4_untrimmed.odb ]; then \
	  rm -f $$($(1)_RESULTS)/5_4_untrimmed.odb; fi; \
	  $$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_ECO_BEFORE) RUN_LOG_NAME_STEM=5_4_eco_before CORNERS=slow \
	    ECO_BEFORE_STEP=measure $$($(1)_ECO_ARGS) || exit 1; \
	  $$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_ECO_BEFORE) RUN_LOG_NAME_STEM=5_4_eco_before_shift CORNERS=slow \
	    ECO_BEFORE_STEP=shift $$($(1)_ECO_ARGS) || exit 1; \
	  $$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_ECO_BEFORE) RUN_LOG_NAME_STEM=5_4_eco_before_edit CORNERS=slow \
	    ECO_BEFORE_STEP=edit $$($(1)_ECO_ARGS) || exit 1)
	$$(if $$($(1)_ECO_BEFORE),,if [ -e $$($(1)_RESULTS)/5_4_untrimmed.odb ]; then \
	  mv $$($(1)_RESULTS)/5_4_untrimmed.odb $$($(1)_RESULTS)/5_4_routed.odb; fi)
	if [ -n "$$($(1)_ECO_SLEW_ARGS)" ]; then \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(COMMON_ECO) RUN_LOG_NAME_STEM=5_4_eco_slew \
	    ECO_STEP=measure ECO_MODE=func ECO_TAG=slew ECO_SDC=flow/$(1)/constraints/func.sdc \
	    $$($(1)_ECO_ARGS) $$($(1)_ECO_SLEW_ARGS) || exit 1; \
	  test -e $$($(1)_RESULTS)/eco_slew.clock || exit 1; \
	fi
	for mode in func shift; do \
	  if [ -z "$$($(1)_ECO_CORNERS)" ]; then \
	    $$($(1)_ORFS) run RUN_SCRIPT=$(COMMON_ECO) RUN_LOG_NAME_STEM=5_4_eco_$$$$mode \
	      ECO_STEP=measure ECO_MODE=$$$$mode ECO_SDC=flow/$(1)/constraints/$$$$mode.sdc $$($(1)_ECO_ARGS) || exit 1; \
	    test -s $$($(1)_RESULTS)/eco_$$$$mode.slack || exit 1; \
	  fi; \
	done
	pids=; \
	for mode in func shift; do \
	  for corner in $$($(1)_ECO_CORNERS); do \
	    $$($(1)_ORFS) NUM_CORES=$(ECO_MEASURE_CORES) run RUN_SCRIPT=$(COMMON_ECO) \
	      RUN_LOG_NAME_STEM=5_4_eco_$$$${mode}_$$$$corner \
	      ECO_STEP=measure ECO_MODE=$$$$mode ECO_TAG=$$$${mode}_$$$$corner CORNERS=$$$$corner \
	      ECO_SDC=flow/$(1)/constraints/$$$$mode.sdc $$($(1)_ECO_ARGS) \
	      > $$($(1)_DIR)/eco_measure_$$$${mode}_$$$$corner.log 2>&1 & \
	    pids="$$$$pids $$$$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	for mode in func shift; do \
	  for corner in $$($(1)_ECO_CORNERS); do \
	    tail -3 $$($(1)_DIR)/eco_measure_$$$${mode}_$$$$corner.log; \
	    test -s $$($(1)_RESULTS)/eco_$$$${mode}_$$$$corner.slack || status=1; \
	  done; \
	done; \
	exit $$$$status
	$$(if $$($(1)_ECO_MEASURE),pids=; \
	for mode in func shift; do \
	  for corner in $$($(1)_ECO_CORNERS); do \
	    $$($(1)_ORFS) NUM_CORES=$(ECO_MEASURE_CORES) run RUN_SCRIPT=$$($(1)_ECO_MEASURE) \
	      RUN_LOG_NAME_STEM=5_4_eco_top_$$$${mode}_$$$$corner ECO_MODE=$$$$mode CORNERS=$$$$corner \
	      $$($(1)_ECO_ARGS) > $$($(1)_DIR)/eco_top_measure_$$$${mode}_$$$$corner.log 2>&1 & \
	    pids="$$$$pids $$$$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	for mode in func shift; do \
	  for corner in $$($(1)_ECO_CORNERS); do \
	    tail -2 $$($(1)_DIR)/eco_top_measure_$$$${mode}_$$$$corner.log; \
	    test -s $$($(1)_RESULTS)/eco_top_$$$${mode}_$$$$corner.txt || status=1; \
	  done; \
	done; \
	exit $$$$status)
	rm -f $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(COMMON_ECO) RUN_LOG_NAME_STEM=5_5_eco_repair \
	  ECO_STEP=repair ECO_MODES='func shift' DETAILED_ROUTE_END_ITERATION=12 $$($(1)_ECO_ARGS)
	test -s $$($(1)_RESULTS)/5_route.odb
	$$(if $$($(1)_ECO_AFTER),$$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_ECO_AFTER) RUN_LOG_NAME_STEM=5_6_eco_after)
	touch $$@

# Fill, extraction, the final report, the GDS (6_final.gds) and a picture.
# A level that sets $(1)_FINAL_BEFORE first runs those scripts in their
# order on the ECO's database (the top repairs hold once more and patches
# corner spacing there), which is kept as 5_route_eco.odb for each ECO,
# with the router's markers of its last route (5_route_eco_drc.rpt). A
# level that sets $(1)_FINAL_MEASURE runs that script before them, one
# session a mode and corner of $(1)_ECO_CORNERS, on that database.
$(FLOW_DIR)/$(1)/final.done: $(FLOW_DIR)/$(1)/final.hash $(FLOW_DIR)/$(1)/eco.done
	$$(if $$($(1)_FINAL_BEFORE),if ! cmp -s $(FLOW_DIR)/$(1)/eco.hash $$($(1)_RESULTS)/5_route_eco.key \
	  || [ ! -e $$($(1)_RESULTS)/5_route_eco.odb ]; then \
	  cp $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route_eco.odb && \
	  cp $$($(1)_REPORTS)/5_route_drc.rpt $$($(1)_RESULTS)/5_route_eco_drc.rpt && \
	  cp $(FLOW_DIR)/$(1)/eco.hash $$($(1)_RESULTS)/5_route_eco.key || exit 1; fi)
	$$(if $$($(1)_FINAL_MEASURE),rm -f $$($(1)_RESULTS)/again_*.txt; pids=; \
	for mode in func shift; do \
	  for corner in $$($(1)_ECO_CORNERS); do \
	    $$($(1)_ORFS) NUM_CORES=$(ECO_MEASURE_CORES) run RUN_SCRIPT=$$($(1)_FINAL_MEASURE) \
	      RUN_LOG_NAME_STEM=6_0_measure_$$$${mode}_$$$$corner ECO_MODE=$$$$mode CORNERS=$$$$corner \
	      $$($(1)_FINAL_ARGS) > $$($(1)_DIR)/final_measure_$$$${mode}_$$$$corner.log 2>&1 & \
	    pids="$$$$pids $$$$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	for mode in func shift; do \
	  for corner in $$($(1)_ECO_CORNERS); do \
	    tail -2 $$($(1)_DIR)/final_measure_$$$${mode}_$$$$corner.log; \
	    test -s $$($(1)_RESULTS)/again_$$$${mode}_$$$$corner.txt || status=1; \
	  done; \
	done; \
	exit $$$$status)
	$$(foreach script,$$($(1)_FINAL_BEFORE),$$($(1)_ORFS) run RUN_SCRIPT=$$(script) \
	  RUN_LOG_NAME_STEM=6_0_$$(basename $$(notdir $$(script))) $$($(1)_FINAL_ARGS) || exit 1;)
	$$($(1)_ORFS) run RUN_SCRIPT=$(COMMON_FINAL) RUN_LOG_NAME_STEM=6_0_pin_width
	$$($(1)_ORFS) do-finish
	$$($(1)_ORFS) do-gds
	$$(if $$($(1)_GDS_SINGLE),klayout -zz -r $$($(1)_GDS_SINGLE) -rd gds=$$($(1)_RESULTS)/6_final.gds \
	  -rd reference=$$($(1)_GDS_REFERENCE) -rd partition=$$($(1)_GDS_PARTITION))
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
COMMON_PLACE     := flow/common/scan_stitch.tcl flow/common/scan_enable.tcl
COMMON_CTS       := flow/common/cts_tree.tcl flow/common/post_cts.tcl flow/common/port_hold.tcl
COMMON_ROUTE     := flow/common/route_markers.tcl
COMMON_ROUTE_ROUTER := flow/common/route_router.tcl
COMMON_ROUTE_AFTER  := flow/common/route_after.tcl
COMMON_FINAL     := flow/common/pin_width.tcl
COMMON_ECO       := flow/common/eco.tcl
COMMON_ECO_ROUTE := flow/common/eco_route.tcl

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
# Delay stages of BUFx2, about 12 ps each at FF, to 8 ps of hold margin:
# flat timing reads hold inside a block some ps worse than the block alone.
# Endpoints below 3 ps, output ports among them, get HB2xp67 stages as far
# as their setup allows: in shift the transmit lane outputs count from the
# mean of every scan_clk register, and 12 of them missed hold by up to
# 4.9 ps at FF (run 10).
# The ECO's router reaches its floor of markers, the tree builder's double
# spacing against the M2 rails, in four iterations (run 10), so it stops
# after six.
msl_section_ECO_ARGS := ECO_MARGIN=8 ECO_STAGE_MASTER=BUFx2_ASAP7_75t_L ECO_STAGE_PS=12 \
                        ECO_ENDPOINTS=1 ECO_ENDPOINT_MARGIN=3 ECO_ENDPOINT_MASTER=HB2xp67_ASAP7_75t_L \
                        ECO_ENDPOINT_PS=15 ECO_ENDPOINT_SLOW_PS=35 ECO_ENDPOINT_MAX=6 \
                        ECO_SETUP_MARGIN=10 ECO_SETUP_WINDOW=300 DETAILED_ROUTE_END_ITERATION=6
$(eval $(call stage_inputs,msl_section/eco,$(FLOW_DIR)/msl_section/route.hash, \
  $(COMMON_ECO) $(COMMON_ECO_ROUTE) $(COMMON_ROUTE) flow/msl_section/constraints/func.sdc flow/msl_section/constraints/shift.sdc, \
  $(msl_section_ECO_ARGS)))
$(eval $(call stage_inputs,msl_section/final,$(FLOW_DIR)/msl_section/eco.hash,$(COMMON_FINAL),))
$(eval $(call stage_inputs,msl_section/views,$(FLOW_DIR)/msl_section/final.hash, \
  flow/common/write_views.tcl flow/msl_section/constraints/func.sdc,))

.PHONY: synth-section floorplan-section place-section cts-section route-section \
  eco-section final-section views-section

synth-section: $(msl_section_DIR)/synth.done
floorplan-section: $(msl_section_DIR)/floorplan.done
place-section: $(msl_section_DIR)/report.done
cts-section: $(msl_section_DIR)/cts.done
route-section: $(msl_section_DIR)/route.done
eco-section: $(msl_section_DIR)/eco.done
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
# With an 8 um channel between the partitions and the transmit SRAMs the
# top's global route ended with overflow (GRT-0116, run 07). With 12 um
# (flow/msl_top/plan.tcl) it finished without overflow on the stock
# settings, in under 8 minutes (trial placement of run 08).
# The repair after global routing is the flow's own, run from
# flow/msl_top/global_route.tcl so that hold may use delay cells.
msl_top_ROUTE_ARGS := SKIP_INCREMENTAL_REPAIR=1 PRE_GLOBAL_ROUTE_TCL=flow/msl_top/clock_routing.tcl \
                      POST_GLOBAL_ROUTE_TCL=flow/msl_top/global_route.tcl ROUTE_MARKERS_HELD=1
msl_top_GRT_STAGE  := 1

# The GDS step doubles each standard cell and via that the partition's GDS
# defines as well (flow/msl_top/gds_single.py keeps one copy).
msl_top_GDS_SINGLE    := flow/msl_top/gds_single.py
msl_top_GDS_REFERENCE := $(FLOW_DIR)/msl_section/results/asap7/msl_section/base/6_final.gds
msl_top_GDS_PARTITION := msl_section

$(eval $(call level_flow,msl_top))

$(eval $(call stage_inputs,msl_top/synth,$(FLOW_DIR)/msl_section/views.hash, \
  $(COMMON_SYNTH) flow/msl_top/config.mk, \
  DONT_USE_CELLS=$(DONT_USE_CELLS)))
$(eval $(call stage_inputs,msl_top/floorplan,$(FLOW_DIR)/msl_top/synth.hash, \
  $(COMMON_FLOORPLAN) $(msl_top_SDC) flow/msl_top/plan.tcl flow/msl_top/floorplan.tcl \
  flow/msl_top/macros.tcl flow/msl_top/pdn.tcl,))
$(eval $(call stage_inputs,msl_top/place,$(FLOW_DIR)/msl_top/floorplan.hash, \
  $(COMMON_PLACE) flow/msl_top/pins.tcl flow/msl_top/scan_stitch.tcl flow/msl_top/scan_mode.tcl,))
$(eval $(call stage_inputs,msl_top/report,$(FLOW_DIR)/msl_top/place.hash, \
  flow/common/report_place.tcl,))
$(eval $(call stage_inputs,msl_top/cts,$(FLOW_DIR)/msl_top/place.hash, \
  $(COMMON_CTS) flow/msl_top/cts_macros.tcl flow/msl_top/clock_schedule.tcl flow/msl_top/scan_order.tcl \
  flow/msl_top/cfg_probe.tcl,))
$(eval $(call stage_inputs,msl_top/grt,$(FLOW_DIR)/msl_top/cts.hash, \
  flow/msl_top/global_route.tcl flow/msl_top/clock_routing.tcl flow/msl_top/eco_root.tcl flow/msl_top/eco_scan_clock.tcl, \
  $(msl_top_ROUTE_ARGS)))
$(eval $(call stage_inputs,msl_top/drt,$(FLOW_DIR)/msl_top/grt.hash,$(COMMON_ROUTE_ROUTER), \
  $(msl_top_ROUTE_ARGS)))
$(eval $(call stage_inputs,msl_top/route,$(FLOW_DIR)/msl_top/drt.hash,$(COMMON_ROUTE) $(COMMON_ROUTE_AFTER) $(COMMON_ECO_ROUTE) \
  flow/msl_top/global_route.tcl flow/msl_top/clock_routing.tcl flow/msl_top/eco_root.tcl \
  flow/msl_top/eco_scan_clock.tcl,$(msl_top_ROUTE_ARGS)))
# Clock pins over 50 ps of slew at TT (the limit is 60) get a leaf buffer
# of their own, from a measurement at TT in a session of its own. With
# both corners in one session, OpenSTA gives the divided cfg_clk the other
# corner's latency up to its divider, so the top measures hold one corner
# a session. Endpoints below 3 ps of hold slack get HB2xp67 stages (about
# 15 ps each at FF and 35 ps at SS, Liberty tables at light load) as far as
# their setup slack allows. The margin is smaller than the ports' 8 ps,
# because the top's hold buffers are already over their share of the area
# (14.34% in run 08), and the measure read the partition's lane ports
# within about 3 ps of sign-off (run 08). The changed nets are routed with
# every other wire held (ECO_ROUTE_HELD): each whole-die iteration of the
# ECO's router took 35 to 39 minutes at the top (run 09), and on a copy of
# the partition with 30 delay stages the held route took 5 minutes against
# 40 with 0 markers, and left every other wire as it was.
msl_top_ECO_SLEW_ARGS := CORNERS=typical ECO_CLOCK_MEASURE=1 ECO_ENDPOINTS=0
# The top's own edits (flow/msl_top/eco_edits.tcl, which gives each
# reason) on its own readings of the extracted routed database
# (flow/msl_top/eco_measure.tcl): hold cells that cost setup at SS are
# taken out where hold at FF allows, with 60 ps of setup as the aim (the
# port-register leaves that the edits make earlier cost their inputs about
# 30 ps at SS), and the rest takes the resizer's sizes for 15 ps from the
# slow func measurement; hold stages go after the register that starts a
# path where the endpoint has no room; port-register leaves fed with over
# 200 ps of slew at SS get a BUFx12f driver; cfg row gates 30 um or more
# from all their flops move beside them, onto a nearby leaf of their tree. The measure also lists nets
# over 290 ps of slew at SS, for its log.
msl_top_ECO_MEASURE := flow/msl_top/eco_measure.tcl
msl_top_ECO_EDIT_ARGS := ECO_TOP_SETUP_TARGET=60 ECO_TOP_SETUP_MARGIN=15 ECO_TOP_SLEW=250 \
                         ECO_TOP_PORT_SLEW=200 ECO_TOP_PORT_DRIVER=BUFx12f_ASAP7_75t_L \
                         ECO_TOP_BUFFER_LENGTH=100 ECO_SHIFT_STAGE=BUFx2_ASAP7_75t_L \
                         ECO_TOP_GATE_REACH=30 ECO_TOP_GATE_SEARCH=15 ECO_TOP_GATE_MACRO_CLEAR=2 \
                         ECO_TOP_GATE_LEAF_LOADS=6 ECO_TOP_GATE_ENABLE_BUFFER=BUFx4_ASAP7_75t_L
msl_top_ECO_ARGS := ECO_MARGIN=8 ECO_CLOCK_SLEW=50 \
                    ECO_STAGE_MASTER=HB4xp67_ASAP7_75t_L ECO_STAGE_PS=30 \
                    ECO_ENDPOINTS=1 ECO_ENDPOINT_MARGIN=3 ECO_ENDPOINT_MASTER=HB2xp67_ASAP7_75t_L \
                    ECO_ENDPOINT_PS=15 ECO_ENDPOINT_SLOW_PS=35 ECO_ENDPOINT_MAX=6 \
                    ECO_SETUP_MARGIN=10 ECO_SETUP_WINDOW=300 ECO_ROUTE_HELD=1 ROUTE_MARKERS_HELD=1 \
                    ECO_TCL=flow/msl_top/eco_edits.tcl $(msl_top_ECO_EDIT_ARGS)
msl_top_ECO_CORNERS := slow fast
# The held routes can end with markers. A last step finds shorts between
# nets with the router's rule check and routes them again, held, in up to
# three rounds, each of which frees more of the wiring around the shorts,
# and stops the stage when one remains (flow/msl_top/eco_shorts.tcl,
# review R53 and R72).
msl_top_ECO_AFTER   := flow/msl_top/eco_shorts.tcl
# The trim of the skew schedule on the routed top (flow/msl_top/eco_trim.tcl)
# measures and decides in one session and makes and routes its edits in a
# second, not extracted: in one session, on run 13, the database it wrote
# held over 10,000 shorts and errors of every other kind in the router's
# rule check, against 3 shorts on the route's own database (review R56).
# Split so, it took the cfg registers from 39.7 to 11.8 ps after the core
# mean at SS in run 14's second ECO, but the endpoints below the hold
# margin at FF in shift rose from 214 to 645, and the router inputs lost
# 44 ps of the hold slack that their hold cells could give up. It is not
# run until the cfg mux's scan clock input is delayed by the difference
# between the modes.
msl_top_ECO_BEFORE  := flow/msl_top/eco_trim.tcl
$(eval $(call stage_inputs,msl_top/eco,$(FLOW_DIR)/msl_top/route.hash, \
  $(COMMON_ECO) $(COMMON_ECO_ROUTE) $(COMMON_ROUTE) flow/msl_top/constraints/func.sdc flow/msl_top/constraints/shift.sdc \
  $(msl_top_ECO_AFTER) $(msl_top_ECO_BEFORE) $(msl_top_ECO_MEASURE) flow/msl_top/eco_edits.tcl, \
  $(msl_top_ECO_SLEW_ARGS) $(msl_top_ECO_ARGS) $(msl_top_ECO_CORNERS)))
# The ECO measures once and makes every edit from that reading; in run 14
# sign-off found hold misses that the reading had not shown. The final
# stage therefore measures the ECO's database again, one session a mode
# and corner (flow/msl_top/eco_again_measure.tcl, whose slow func session
# also runs the resizer, sizing only, for endpoints below 10 ps of setup),
# gives the resizer's cells their sizes and every endpoint below 6 ps of
# hold at SS or FF the ECO's HB2xp67 stages where setup allows, ahead of
# the endpoint or after its path's start (flow/msl_top/eco_again.tcl), and
# checks that database for shorts (flow/msl_top/eco_shorts.tcl). Its
# buffers beside the drivers of slow nets speed their loads' data: the
# endpoints behind them are staged as if their hold readings were 40 ps
# lower (run 19 lost 33 ps at two cfg to core crossings there), from
# readings of every endpoint below 50 ps. A net that a router's markers
# name with a macro, and whose cells did not move clear of it, is routed
# again within the box of its cells, grown by a gcell, in place of its
# global route's guides (run 19 kept a short at an SRAM corner that way).
# The router leaves corner-to-corner spacing errors between wire ends on
# adjacent tracks (review R51). flow/msl_top/route_corners.tcl then patches
# them on M2 to M7: up to four rounds of the router's rule check, each
# followed by a patch that runs one of the two ends 20 nm past the other
# (an end up to 30 nm from the error, or 45 nm where none is that near).
msl_top_FINAL_MEASURE := flow/msl_top/eco_again_measure.tcl
msl_top_FINAL_BEFORE := flow/msl_top/eco_again.tcl flow/msl_top/eco_shorts.tcl flow/msl_top/route_corners.tcl
msl_top_FINAL_ARGS   := AGAIN_HOLD_MARGIN=6 AGAIN_HOLD_WINDOW=50 AGAIN_SLEW_HOLD_PS=40 AGAIN_SETUP_WINDOW=300 AGAIN_SETUP_MARGIN=10 AGAIN_SLEW=300 \
                        AGAIN_SLEW_SETUP=30 AGAIN_SLEW_BUFFER=BUFx6f_ASAP7_75t_L AGAIN_PORT_EARLY=30 \
                        AGAIN_PORT_STAGE=BUFx4_ASAP7_75t_L AGAIN_PORT_STAGE_PS=20 AGAIN_MACRO_CLEAR=2 AGAIN_BOX_GCELLS=1 ECO_ENDPOINT_MASTER=HB2xp67_ASAP7_75t_L \
                        ECO_ENDPOINT_PS=15 ECO_ENDPOINT_SLOW_PS=35 ECO_ENDPOINT_MAX=6 ECO_SETUP_MARGIN=10 \
                        ROUTE_MARKERS_HELD=1 DETAILED_ROUTE_END_ITERATION=12 ECO_SHORTS_DB=5_route_again.odb \
                        CORNER_SOURCE=5_route_again.odb CORNER_ROUNDS=4 CORNER_EXTENSION=20 CORNER_LAYERS=M2,M3,M4,M5,M6,M7
$(eval $(call stage_inputs,msl_top/final,$(FLOW_DIR)/msl_top/eco.hash, \
  $(COMMON_FINAL) $(COMMON_ECO_ROUTE) flow/common/route_markers.tcl flow/msl_top/final_rc.tcl \
  flow/msl_top/gds_single.py $(msl_top_FINAL_MEASURE) $(msl_top_FINAL_BEFORE) \
  flow/msl_top/corner_patch.py,$(msl_top_FINAL_ARGS)))

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top final-top

$(msl_top_DIR)/synth.done: $(msl_section_DIR)/views.done

synth-top: $(msl_top_DIR)/synth.done
floorplan-top: $(msl_top_DIR)/floorplan.done
place-top: $(msl_top_DIR)/report.done
cts-top: $(msl_top_DIR)/cts.done
route-top: $(msl_top_DIR)/route.done
eco-top: $(msl_top_DIR)/eco.done
final-top: $(msl_top_DIR)/final.done

# Layout pictures of both levels from their GDS, drawn again on every call
.PHONY: pictures
pictures:
	for level in msl_section msl_top; do \
	  klayout -zz -r flow/common/layout_image.py -rd gds=$(FLOW_DIR)/$$level/results/asap7/$$level/base/6_final.gds \
	    -rd image=$(FLOW_DIR)/$$level/layout.png || exit 1; \
	done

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

# The shorts step of the top's ECO and final stage on the flow's gcd
# design: a short that its first round removes, its wider rounds taken at
# once, and a short that no round removes, on which it must stop
# (tests/flow/shorts_test.sh; about 25 minutes on 2 threads, outside CI).
.PHONY: test-shorts
test-shorts:
	NUM_CORES=$(NUM_CORES) tests/flow/shorts_test.sh $(FLOW_DIR)/shorts_test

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
include scripts/handoff.mk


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
