# The ECO stage's hold cells against the sign-off's timing before it

ECO_HOLD_BUILD = $(CHECKS_BUILD)/eco-hold
ECO_HOLD_MODES := func shift
ECO_HOLD_CORNERS := SS FF
eco_hold_margin = $(shell echo 'set dont_use {}; source flow/$1/eco.tcl; puts $$eco_hold_margin' | tclsh)

# Endpoints behind level $1's added hold cells in change list $2, into
# folder $3, and their hold slack on the routed DEF before the ECO, extracted
# once as the hand-off parasitics are, each mode and corner at the flow's
# period, held to margin $4
define eco_hold_calls
	@mkdir -p $3
	@python3 scripts/checks/eco_hold_ends.py --name "eco-hold-calls $1" --changes $2 \
	    --def $(BUILD)/$1/final.def --out $3/ends.txt
	@EXTRACT_DEF=$(BUILD)/$1/route.def EXTRACT_SPEF=$3/route.spef $(call extract_handoff_cmd,$1,$3/extract.log) \
	    || { tail -5 $3/extract.log; exit 1; }
	@for mode in $(ECO_HOLD_MODES); do for corner in $(ECO_HOLD_CORNERS); do \
	    LEVEL=$1 MODE=$$mode CORNER=$$corner $(flow_env) ROUTED_DEF=$(BUILD)/$1/route.def ROUTED_SPEF=$3/route.spef ENDS=$3/ends.txt \
	        SLACKS=$3/$$mode.$$corner.slacks $(OPENROAD) -no_init -no_splash -threads $(check_threads) -exit \
	        scripts/checks/eco_hold_slacks.tcl > $3/$$mode.$$corner.log 2>&1 \
	        || { tail -5 $3/$$mode.$$corner.log; exit 1; }; \
	done; done
	@python3 scripts/checks/eco_hold_calls.py --name "eco-hold-calls $1" --ends $3/ends.txt --margin $4 \
	    $(foreach mode,$(ECO_HOLD_MODES),$(foreach corner,$(ECO_HOLD_CORNERS),$3/$(mode).$(corner).slacks))
endef

.PHONY: eco-hold-calls test-eco-hold-calls
eco-hold-calls: eco-hold-calls-corr_tile eco-hold-calls-ahvaz_sdm

eco-hold-calls-%: $(BUILD)/%/final.def $(gate_liberty)
	$(call eco_hold_calls,$*,$(BUILD)/$*/eco_changes.rpt,$(ECO_HOLD_BUILD)/$*,$(call eco_hold_margin,$*))

# The check must fail on a change list that names a hold cell the layout
# lacks, and pass at a margin of 50 ps, under which every endpoint of the
# top's ECO hold cells missed before the ECO.
test-eco-hold-calls: $(BUILD)/ahvaz_sdm/final.def $(gate_liberty)
	@mkdir -p $(ECO_HOLD_BUILD)/test
	@awk '/^added:$$/ {print; print "  hold_missing BUFx2_ASAP7_75t_R"; next} \
	           /^cells added: / {print "cells added: " $$3 + 1; next} {print}' $(BUILD)/ahvaz_sdm/eco_changes.rpt > $(ECO_HOLD_BUILD)/test/missing.rpt
	$(call expect_failure,python3 scripts/checks/eco_hold_ends.py --name "eco-hold-calls test" \
	    --changes $(ECO_HOLD_BUILD)/test/missing.rpt --def $(BUILD)/ahvaz_sdm/final.def \
	    --out $(ECO_HOLD_BUILD)/test/ends.txt,eco-hold-calls,a change list naming a hold cell that the layout lacks)
	$(call eco_hold_calls,ahvaz_sdm,$(BUILD)/ahvaz_sdm/eco_changes.rpt,$(ECO_HOLD_BUILD)/test/margin,50)
	@echo "test eco-hold-calls: PASS the check passed at a margin of 50 ps"
