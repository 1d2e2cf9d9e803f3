# ============================================================================
# flat.mk : flat timing of the top with its partitions
# ============================================================================
# Included by flow/flow.mk after top.mk, whose variables it uses.

FLAT_BUILD   := build/flat
FLAT_MODES   := func shift
FLAT_CORNERS := slow fast

.PHONY: top-flat top-flat-final flat-run

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Each level's placed netlist with parasitics estimated from its placement,
# until extracted SPEF replaces them. Then every mode at both corners, one
# session each.
$(FLAT_BUILD)/dme_top.v: $(TOP_BUILD)/place.odb flow/dme_top/export_level.tcl
	@mkdir -p $(FLAT_BUILD)
	LEVEL_DB=$< LEVEL_OUT=$(FLAT_BUILD)/dme_top $(OPENROAD) flow/dme_top/export_level.tcl \
	    > $(FLAT_BUILD)/export_dme_top.log 2>&1

$(FLAT_BUILD)/dme_ant.v: build/dme_ant/place.odb flow/dme_top/export_level.tcl
	@mkdir -p $(FLAT_BUILD)
	LEVEL_DB=$< LEVEL_OUT=$(FLAT_BUILD)/dme_ant $(OPENROAD) flow/dme_top/export_level.tcl \
	    > $(FLAT_BUILD)/export_dme_ant.log 2>&1

top-flat: $(FLAT_BUILD)/dme_top.v $(FLAT_BUILD)/dme_ant.v
	@$(MAKE) --no-print-directory -f flow/flow.mk flat-run FLAT_OUT=$(FLAT_BUILD) \
	    TOP_NETLIST=$(FLAT_BUILD)/dme_top.v TOP_SPEF=$(FLAT_BUILD)/dme_top_estimated.spef \
	    ANT_NETLIST=$(FLAT_BUILD)/dme_ant.v ANT_SPEF=$(FLAT_BUILD)/dme_ant_estimated.spef \
	    FLAT_PROPAGATED=0

# The routed levels, with their extracted parasitics and built trees
top-flat-final:
	@$(MAKE) --no-print-directory -f flow/flow.mk flat-run FLAT_OUT=$(FLAT_BUILD)/final \
	    TOP_NETLIST=$(TOP_BUILD)/final/6_final.v TOP_SPEF=$(TOP_BUILD)/final/6_final.spef \
	    ANT_NETLIST=build/dme_ant/final/6_final.v ANT_SPEF=build/dme_ant/final/6_final.spef \
	    FLAT_PROPAGATED=1

flat-run:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) \
	        TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	        ANT_NETLIST=$(ANT_NETLIST) ANT_SPEF=$(ANT_SPEF) FLAT_PROPAGATED=$(FLAT_PROPAGATED) \
	        $(OPENROAD) scripts/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$${corner}.log 2>&1 || status=1; \
	        tail -n 4 $(FLAT_OUT)/$${mode}_$${corner}.rpt; \
	    done; \
	done; \
	exit $$status
