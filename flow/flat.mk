# ============================================================================
# flat.mk : flat timing of the top with its partitions
# ============================================================================
# Included by flow/flow.mk after top.mk, whose variables it uses.

FLAT_BUILD    := build/flat
FLAT_MODES    := func shift
FLAT_CORNERS  := slow typ fast
FLAT_SDCS     := $(sort $(wildcard constraints/*.sdc))
FLAT_OUT      ?= $(FLAT_BUILD)/final
FLAT_SELFTEST := build/flat_selftest

FLAT_FINAL_VIEWS := TOP_NETLIST=$(TOP_BUILD)/final/6_final.v TOP_SPEF=$(TOP_BUILD)/final/6_final.spef \
                    ANT_NETLIST=build/dme_ant/final/6_final.v ANT_SPEF=build/dme_ant/final/6_final.spef \
                    FLAT_PROPAGATED=1

.PHONY: top-flat top-flat-final flat-run flat-selftest

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Each level's placed netlist with parasitics estimated from its placement,
# until extracted SPEF replaces them. Then every mode at every corner, one
# session each, and the crossing groups of all corners in crossings.rpt.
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
	@$(MAKE) --no-print-directory -f flow/flow.mk flat-run FLAT_OUT=$(FLAT_OUT) $(FLAT_FINAL_VIEWS)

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
	if echo " $(FLAT_MODES) " | grep -q " func "; then \
	    FLAT_OUT=$(FLAT_OUT) FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_SDCS="$(FLAT_SDCS)" \
	    $(OPENROAD) scripts/flat_crossings.tcl > $(FLAT_OUT)/crossings.log 2>&1 || status=1; \
	    awk '/^Group / && !seen {show = 1; seen = 1} show && /^$$/ {show = 0} show; /^(PASS|FAIL)$$/ {verdict = 1} verdict' \
	        $(FLAT_OUT)/crossings.rpt || status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs that the flat timing must refuse
# ----------------------------------------------------------------------------
# Each case runs the functional mode at the slow corner on the routed levels
# and the summary after it. Both must fail, and with the expected message.
# The cases: a set_false_path from clk_s2 to clk_s4 with its reason, an
# exception without a reason, a partition's clk_s2 tree cut at its root, a
# group pattern that matches nothing, and a functional SDC that leaves scan_en
# free (the scan data inputs would then stay in the crossings). A last case
# runs the shift mode with 3 ns of hold uncertainty, which the judgement of
# every endpoint must refuse, and one the functional mode with the
# partition's SPEF short of the port net coef_data[36], whose loads inside
# each partition copy are then left without parasitics.
flat-selftest:
	@rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(addprefix $(FLAT_SELFTEST)/,crossing reason unclocked pattern scan slack spef)
	@cp constraints/dme_top_shift.sdc $(FLAT_SELFTEST)/slack/shift.sdc
	@printf '\nset_clock_uncertainty -hold 3.0 [all_clocks]\n' >> $(FLAT_SELFTEST)/slack/shift.sdc
	@cp constraints/dme_top_func.sdc $(FLAT_SELFTEST)/crossing/func.sdc
	@printf '\n# The correlator dumps are sampled by a toggle.\nset_false_path -from [get_clocks clk_s2] -to [get_clocks clk_s4]\n' \
	    >> $(FLAT_SELFTEST)/crossing/func.sdc
	@cp constraints/dme_top_func.sdc $(FLAT_SELFTEST)/reason/func.sdc
	@printf '\nset_false_path -hold -from [get_ports in_epoch]\n' >> $(FLAT_SELFTEST)/reason/func.sdc
	@cp constraints/dme_top_func.sdc $(FLAT_SELFTEST)/unclocked/func.sdc
	@printf '\nset_disable_timing [get_cells u_ant0/clkbuf_0_clk_s2]\n' >> $(FLAT_SELFTEST)/unclocked/func.sdc
	@cp constraints/dme_top_func.sdc $(FLAT_SELFTEST)/pattern/func.sdc
	@grep -v '^set_case_analysis 0 \[get_ports scan_en\]' constraints/dme_top_func.sdc \
	    > $(FLAT_SELFTEST)/scan/func.sdc
	@if cmp -s constraints/dme_top_func.sdc $(FLAT_SELFTEST)/scan/func.sdc; then \
	    echo "flat-selftest: the scan_en case analysis was not found to remove"; exit 1; \
	fi
	@sed 's/phase_(rate|offset)\\\[/phase_(rate|offset)_none\\[/' scripts/flat_timing.tcl \
	    > $(FLAT_SELFTEST)/pattern/flat_timing.tcl
	@if cmp -s scripts/flat_timing.tcl $(FLAT_SELFTEST)/pattern/flat_timing.tcl; then \
	    echo "flat-selftest: the reload pattern was not found to break"; exit 1; \
	fi
	@status=0; \
	for case in crossing:scripts/flat_timing.tcl:'exception among clk_smp, clk_s2, clk_s4' \
	            reason:scripts/flat_timing.tcl:'exception without a reason' \
	            unclocked:scripts/flat_timing.tcl:'unconstrained endpoints reached from clk_smp' \
	            pattern:$(FLAT_SELFTEST)/pattern/flat_timing.tcl:'group reload: launch pattern matches no clk_s4' \
	            scan:scripts/flat_timing.tcl:'does not hold scan_en at 0'; do \
	    name=$${case%%:*}; rest=$${case#*:}; script=$${rest%%:*}; message=$${rest#*:}; \
	    out=$(FLAT_SELFTEST)/$$name; \
	    FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$$out FLAT_SDC=$$out/func.sdc $(FLAT_FINAL_VIEWS) \
	        $(OPENROAD) $$script > $$out/func_slow.log 2>&1; timing=$$?; \
	    FLAT_OUT=$$out FLAT_CORNERS=slow FLAT_SDCS=$$out/func.sdc \
	        $(OPENROAD) scripts/flat_crossings.tcl > $$out/crossings.log 2>&1; summary=$$?; \
	    if [ $$timing -ne 0 ] && [ $$summary -ne 0 ] \
	        && grep -q "$$message" $$out/func_slow.rpt && grep -q "$$message" $$out/crossings.rpt; then \
	        echo "flat-selftest $$name: refused as expected ($$message)"; \
	    else \
	        echo "flat-selftest $$name: NOT refused (timing exit $$timing, summary exit $$summary)"; status=1; \
	    fi; \
	done; \
	out=$(FLAT_SELFTEST)/slack; \
	FLAT_MODE=shift FLAT_CORNER=slow FLAT_OUT=$$out FLAT_SDC=$$out/shift.sdc $(FLAT_FINAL_VIEWS) \
	    $(OPENROAD) scripts/flat_timing.tcl > $$out/shift_slow.log 2>&1; timing=$$?; \
	if [ $$timing -ne 0 ] && grep -q "worst hold" $$out/shift_slow.rpt; then \
	    echo "flat-selftest slack: refused as expected (worst hold)"; \
	else \
	    echo "flat-selftest slack: NOT refused (timing exit $$timing)"; status=1; \
	fi; \
	out=$(FLAT_SELFTEST)/spef; \
	id=$$(awk '$$2 == "coef_data[36]" {print $$1; exit}' build/dme_ant/final/6_final.spef); \
	awk -v id="$$id" '$$1 == "*D_NET" && $$2 == id {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
	    build/dme_ant/final/6_final.spef > $$out/dme_ant.spef; \
	if [ -z "$$id" ] || cmp -s build/dme_ant/final/6_final.spef $$out/dme_ant.spef; then \
	    echo "flat-selftest spef: the port net coef_data[36] was not found to remove"; status=1; \
	else \
	    FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$$out $(FLAT_FINAL_VIEWS) ANT_SPEF=$$out/dme_ant.spef \
	        $(OPENROAD) scripts/flat_timing.tcl > $$out/func_slow.log 2>&1; timing=$$?; \
	    if [ $$timing -ne 0 ] && grep -q "drivers with loads carry no parasitics" $$out/func_slow.rpt; then \
	        echo "flat-selftest spef: refused as expected (drivers with loads carry no parasitics)"; \
	    else \
	        echo "flat-selftest spef: NOT refused (timing exit $$timing)"; status=1; \
	    fi; \
	fi; \
	exit $$status
