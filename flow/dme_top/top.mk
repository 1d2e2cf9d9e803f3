# ============================================================================
# top.mk : dme_top stages with content stamps
# ============================================================================
# Included by flow/flow.mk, whose STAGE, OPENROAD and FLOW_THREADS it uses.
# ANT_VIEWS selects the partition's placed views (LEF and Liberty).

TOP_BUILD   := build/dme_top
TOP_ORFS    := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/dme_top/base
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_RTL     := $(sort $(wildcard rtl/*.v))
TOP_COMMON  := flow/dme_top/settings.tcl flow/common/setup.tcl constraints/dme_top_func.sdc

ANT_VIEWS   ?= build/dme_ant/abstract
export ANT_VIEWS
TOP_VIEWS   := $(ANT_VIEWS)/dme_ant.lef $(ANT_VIEWS)/dme_ant_slow.lib

TOP_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/dme_top/config.mk) \
                 WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=$(FLOW_THREADS)

.PHONY: top-synth top-floorplan top-grid top-place top-cts top-route top-final top-views
.PHONY: top-eco-hold top-eco-reroute top-final-stage top-store-eco top-store-route top-capture-eco top-capture-route top-insertion-eco

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ORFS maps the top alone, with the partition as a black box, so only its
# netlist is taken: the partition has no LEF at this point.
top-synth:
	@$(STAGE) $(TOP_BUILD)/synth.v $(TOP_LOGS)/synth.log \
	    flow/dme_top/config.mk constraints/dme_top_func.sdc $(TOP_RTL) -- \
	    sh -c '$(TOP_ORFS_MAKE) clean_synth && \
	           $(TOP_ORFS_MAKE) $(abspath $(TOP_RESULTS))/1_2_yosys.v && \
	           mkdir -p $(TOP_BUILD)/reports && \
	           cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v && \
	           cp $(TOP_ORFS)/reports/ihp-sg13g2/dme_top/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt'

# ----------------------------------------------------------------------------
# Floorplan and grid
# ----------------------------------------------------------------------------
top-floorplan: top-synth
	@$(STAGE) $(TOP_BUILD)/floorplan.odb $(TOP_LOGS)/floorplan.log \
	    $(TOP_BUILD)/synth.v $(TOP_VIEWS) $(TOP_COMMON) flow/common/scan.tcl \
	    flow/dme_top/floorplan.tcl -- \
	    $(OPENROAD) flow/dme_top/floorplan.tcl
	@$(MAKE) --no-print-directory -f flow/flow.mk top-grid

top-grid:
	@$(STAGE) $(TOP_BUILD)/grid.odb $(TOP_LOGS)/grid.log \
	    $(TOP_BUILD)/floorplan.odb $(TOP_COMMON) flow/dme_top/pdn.tcl -- \
	    $(OPENROAD) flow/dme_top/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
top-place: top-floorplan
	@$(STAGE) $(TOP_BUILD)/place.odb $(TOP_LOGS)/place.log \
	    $(TOP_BUILD)/grid.odb $(TOP_COMMON) flow/common/scan.tcl \
	    $(ANT_VIEWS)/dme_ant_slow_insertion.tcl flow/dme_top/reports.tcl flow/dme_top/place.tcl -- \
	    $(OPENROAD) flow/dme_top/place.tcl

# ----------------------------------------------------------------------------
# Clock trees, routing and final files
# ----------------------------------------------------------------------------
TOP_CLOCKS := flow/dme_ant/clocks.tcl flow/dme_top/clocks.tcl flow/dme_top/constraints.tcl \
              flow/dme_top/reports.tcl $(ANT_VIEWS)/dme_ant_slow_insertion.tcl
TOP_SRAM_VIEWS := $(SRAM_KIT)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                  $(SRAM_KIT)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                  $(SRAM_KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                  $(SRAM_KIT)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                  $(ANT_VIEWS)/dme_ant.lef build/dme_ant/final/6_final.gds

# Hold is repaired one corner and mode a session, the slow corner last, so
# that its setup check sees every hold buffer.
TOP_HOLD_PASSES := fast:func typ:func fast:shift typ:shift slow:shift slow:func

# The timing ECO on the routed top: repair in sessions, then one reroute and
# three antenna rounds, each a session; four rounds, each on the extracted
# wires of the round before. E1h's second round mended every miss of its
# first and left eight electrical items on nets it rerouted
# (runs/top_eco_e1.rst, section 7); a round with nothing to mend costs its
# sessions' start-up only. From the third round on, the first session
# repairs setup by removing buffers, sizing and swaps only, to 0.15 ns
# (eco_timing_last.tcl). RC9's third round read +0.132 ns on its wires and
# sign-off -0.072 ns after its reroute of 118 nets, so a fourth round reads
# the wires that the third left.
TOP_ECO := flow/dme_top/constraints.tcl flow/dme_top/reports.tcl flow/common/spef.tcl \
           flow/dme_top/route_room.tcl flow/dme_top/eco_common.tcl \
           flow/dme_ant/clocks.tcl flow/dme_top/clocks.tcl
TOP_ECO_ROUNDS := 1 2 3 4
# the routed database of the last round
TOP_ECO_FINAL := eco$(lastword $(TOP_ECO_ROUNDS))_route

top-cts: top-place
	@$(STAGE) $(TOP_BUILD)/cts_tree.odb $(TOP_LOGS)/cts.log \
	    $(TOP_BUILD)/place.odb $(TOP_VIEWS) $(TOP_COMMON) $(TOP_CLOCKS) flow/dme_top/cts.tcl -- \
	    $(OPENROAD) flow/dme_top/cts.tcl
	@from=cts_tree; \
	for pass in $(TOP_HOLD_PASSES); do \
	    corner=$${pass%:*}; mode=$${pass#*:}; \
	    to=hold_$${mode}_$$corner; [ $$pass = $(lastword $(TOP_HOLD_PASSES)) ] && to=cts; \
	    FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_FROM=$$from FLOW_TO=$$to \
	    $(STAGE) $(TOP_BUILD)/$$to.odb $(TOP_LOGS)/hold_$${mode}_$$corner.log \
	        $(TOP_BUILD)/$$from.odb $(ANT_VIEWS)/dme_ant_$$corner.lib $(TOP_COMMON) \
	        constraints/dme_top_shift.sdc flow/dme_top/constraints.tcl flow/dme_top/hold.tcl -- \
	        $(OPENROAD) flow/dme_top/hold.tcl || exit 1; \
	    from=$$to; \
	done

# Global route and repair, detailed route, and antenna rounds: three stages,
# each taken up from the database before it.
top-route: top-cts
	@$(STAGE) $(TOP_BUILD)/route_guides.odb $(TOP_LOGS)/route.log \
	    $(TOP_BUILD)/cts.odb $(TOP_VIEWS) $(TOP_COMMON) flow/dme_top/constraints.tcl \
	    flow/dme_top/reports.tcl flow/dme_top/route_room.tcl flow/dme_top/route_rc.tcl \
	    flow/dme_top/route.tcl -- \
	    $(OPENROAD) flow/dme_top/route.tcl
	@$(STAGE) $(TOP_BUILD)/route_detail.odb $(TOP_LOGS)/route_detail.log \
	    $(TOP_BUILD)/route_guides.odb $(TOP_COMMON) flow/dme_top/route_detail.tcl -- \
	    $(OPENROAD) flow/dme_top/route_detail.tcl
	@$(STAGE) $(TOP_BUILD)/route.odb $(TOP_LOGS)/route_antenna.log \
	    $(TOP_BUILD)/route_detail.odb $(TOP_VIEWS) $(TOP_COMMON) $(TOP_ECO) \
	    flow/dme_top/route_antenna.tcl -- \
	    $(OPENROAD) flow/dme_top/route_antenna.tcl
	@for round in $(TOP_ECO_ROUNDS); do \
	    source=route; [ $$round -gt 1 ] && source=eco$$((round - 1))_route; \
	    last=; [ $$round -ge 3 ] && last=flow/dme_top/eco_timing_last.tcl; \
	    FLOW_ECO_ROUND=$$round \
	    $(STAGE) $(TOP_BUILD)/eco$${round}_setup.odb $(TOP_LOGS)/eco$${round}_timing.log \
	        $(TOP_BUILD)/$$source.odb $(TOP_VIEWS) $(TOP_COMMON) $(TOP_ECO) flow/dme_top/extract.tcl \
	        flow/dme_top/eco_timing.tcl $$last -- \
	        $(OPENROAD) $${last:-flow/dme_top/eco_timing.tcl} || exit 1; \
	    $(MAKE) --no-print-directory -f flow/flow.mk top-eco-hold TOP_ECO_ROUND=$$round || exit 1; \
	done
# The hold sessions of ECO round TOP_ECO_ROUND, one corner and mode each, from
# its first session's database and on its extraction, then its reroute
top-eco-hold:
	@round=$(TOP_ECO_ROUND); \
	from=eco$${round}_setup; \
	for pass in $(TOP_HOLD_PASSES); do \
	    corner=$${pass%:*}; mode=$${pass#*:}; \
	    to=eco$${round}_hold_$${mode}_$$corner; \
	    FLOW_ECO_ROUND=$$round FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_FROM=$$from FLOW_TO=$$to \
	    $(STAGE) $(TOP_BUILD)/$$to.odb $(TOP_LOGS)/$$to.log \
	        $(TOP_BUILD)/$$from.odb $(ANT_VIEWS)/dme_ant_$$corner.lib $(TOP_COMMON) $(TOP_ECO) \
	        $(TOP_BUILD)/eco$$round/route_$$corner.spef constraints/dme_top_shift.sdc \
	        flow/dme_top/eco_hold.tcl -- \
	        $(OPENROAD) flow/dme_top/eco_hold.tcl || exit 1; \
	    from=$$to; \
	done; \
	$(MAKE) --no-print-directory -f flow/flow.mk top-eco-reroute TOP_ECO_ROUND=$$round TOP_ECO_FROM=$$from
# The reroute of ECO round TOP_ECO_ROUND from the database TOP_ECO_FROM, and
# its three antenna rounds, each a session
top-eco-reroute:
	@round=$(TOP_ECO_ROUND); \
	FLOW_ECO_ROUND=$$round FLOW_FROM=$(TOP_ECO_FROM) FLOW_TO=eco$${round}_route0 \
	$(STAGE) $(TOP_BUILD)/eco$${round}_route0.odb $(TOP_LOGS)/eco$${round}_route.log \
	    $(TOP_BUILD)/$(TOP_ECO_FROM).odb $(TOP_VIEWS) $(TOP_COMMON) $(TOP_ECO) flow/dme_top/eco_route.tcl -- \
	    $(OPENROAD) flow/dme_top/eco_route.tcl || exit 1; \
	from=eco$${round}_route0; \
	for pass in 1 2 3; do \
	    to=eco$${round}_ant$$pass; [ $$pass = 3 ] && to=eco$${round}_route; \
	    FLOW_ECO_ROUND=$$round FLOW_FROM=$$from FLOW_TO=$$to \
	    $(STAGE) $(TOP_BUILD)/$$to.odb $(TOP_LOGS)/eco$${round}_antenna$$pass.log \
	        $(TOP_BUILD)/$$from.odb $(TOP_VIEWS) $(TOP_COMMON) $(TOP_ECO) flow/dme_top/eco_antenna.tcl -- \
	        $(OPENROAD) flow/dme_top/eco_antenna.tcl || exit 1; \
	    from=$$to; \
	done
top-final: top-route
	@$(MAKE) --no-print-directory -f flow/flow.mk top-final-stage
# The final files from the routed database TOP_ECO_FINAL
top-final-stage:
	@FLOW_FROM=$(TOP_ECO_FINAL) \
	$(STAGE) $(TOP_BUILD)/final/6_final.odb $(TOP_LOGS)/final.log \
	    $(TOP_BUILD)/$(TOP_ECO_FINAL).odb $(TOP_VIEWS) $(TOP_COMMON) flow/dme_top/constraints.tcl \
	    flow/dme_top/reports.tcl flow/common/spef.tcl flow/dme_top/final.tcl -- \
	    $(OPENROAD) flow/dme_top/final.tcl
	@$(STAGE) $(TOP_BUILD)/final/6_final.gds $(TOP_LOGS)/gds.log \
	    $(TOP_BUILD)/final/6_final.odb $(TOP_SRAM_VIEWS) flow/common/gds.sh -- \
	    flow/common/gds.sh dme_top $(TOP_BUILD)/final $(TOP_SRAM_VIEWS)
# ECO rounds on a top that TOP_ECO_ROUNDS routed, outside the build and CI,
# each with the final files from its routed database:
# - top-store-eco, round 5: the coefficient store reset's netlist change
#   (rtl/dme_rstgen.v) on a top routed from the RTL before it
#   (flow/dme_top/eco_store_reset.tcl). A top laid out from the present RTL
#   has the change from synthesis. No stage before eco4_route.odb is checked
#   or rebuilt.
# - top-capture-eco, round 6 on round 5's database: a capture clock delay for
#   the registers that still miss setup (flow/dme_top/eco_capture_delay.tcl),
#   then the round's hold sessions and reroute.
# - top-insertion-eco, round 7 on round 6's database: a faster last pad on
#   each partition's clk_smp trunk and larger repeaters on the clock paths
#   of the latest top registers, for the insertion limit
#   (flow/dme_top/eco_insertion.tcl), then hold sessions and reroute.
top-store-eco: top-store-route
	@$(MAKE) --no-print-directory -f flow/flow.mk top-final-stage TOP_ECO_FINAL=eco5_route
top-store-route:
	@FLOW_ECO_ROUND=5 \
	$(STAGE) $(TOP_BUILD)/eco5_setup.odb $(TOP_LOGS)/eco5_store_reset.log \
	    $(TOP_BUILD)/eco4_route.odb $(TOP_VIEWS) $(TOP_COMMON) $(TOP_ECO) \
	    flow/dme_top/eco_store_reset.tcl -- \
	    $(OPENROAD) flow/dme_top/eco_store_reset.tcl
	@$(MAKE) --no-print-directory -f flow/flow.mk top-eco-reroute TOP_ECO_ROUND=5 TOP_ECO_FROM=eco5_setup
top-capture-eco: top-capture-route
	@$(MAKE) --no-print-directory -f flow/flow.mk top-final-stage TOP_ECO_FINAL=eco6_route
top-capture-route: top-store-route
	@FLOW_ECO_ROUND=6 \
	$(STAGE) $(TOP_BUILD)/eco6_setup.odb $(TOP_LOGS)/eco6_capture_delay.log \
	    $(TOP_BUILD)/eco5_route.odb $(TOP_VIEWS) $(TOP_COMMON) $(TOP_ECO) flow/dme_top/extract.tcl \
	    flow/dme_top/eco_capture_delay.tcl -- \
	    $(OPENROAD) flow/dme_top/eco_capture_delay.tcl
	@$(MAKE) --no-print-directory -f flow/flow.mk top-eco-hold TOP_ECO_ROUND=6
top-insertion-eco: top-capture-route
	@FLOW_ECO_ROUND=7 \
	$(STAGE) $(TOP_BUILD)/eco7_setup.odb $(TOP_LOGS)/eco7_insertion.log \
	    $(TOP_BUILD)/eco6_route.odb $(TOP_VIEWS) $(TOP_COMMON) $(TOP_ECO) flow/dme_top/extract.tcl \
	    flow/dme_top/clocks.tcl flow/dme_top/eco_insertion.tcl -- \
	    $(OPENROAD) flow/dme_top/eco_insertion.tcl
	@$(MAKE) --no-print-directory -f flow/flow.mk top-eco-hold TOP_ECO_ROUND=7
	@$(MAKE) --no-print-directory -f flow/flow.mk top-final-stage TOP_ECO_FINAL=eco7_route
# Views of the routed top, one session a corner as for the partition
top-views: top-final
	@for corner in slow typ fast; do \
	    FLOW_CORNER=$$corner $(STAGE) $(TOP_BUILD)/views/dme_top_$$corner.lib \
	        $(TOP_LOGS)/views_$$corner.log \
	        $(TOP_BUILD)/final/6_final.odb $(TOP_VIEWS) $(TOP_COMMON) flow/common/spef.tcl \
	        flow/dme_top/views.tcl -- \
	        $(OPENROAD) flow/dme_top/views.tcl || exit 1; \
	done
