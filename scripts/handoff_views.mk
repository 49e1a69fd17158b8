# Hand-off views read back by the tools that consume them

HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
STA ?= sta
handoff_threads := 2

# The timer reads each timing model; without OpenSTA a layout session does
handoff_liberty_session = $(strip $(if $(shell command -v $(STA)),\
    $(STA) -no_init -no_splash -threads $(handoff_threads) -exit scripts/checks/handoff_liberty.tcl > {log} 2>&1,\
    $(let THREADS,$(handoff_threads),$(call pnr_cmd,$1,scripts/checks/handoff_liberty.tcl,{log}))))

# Reads the views of level $1 (netlist $2, abstract $3, timing models $4,
# GDS $5) with its final DEF, working in folder $6
handoff_views = $(HANDOFF_PYTHON) scripts/checks/handoff_views.py --name handoff-views-$1 --level $1 \
    --netlist $2 --lef $3 --liberty $4 --corners "$(call view_corners,$1)" --gds $5 \
    --def $(BUILD)/$1/final.def --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef-session '$(let THREADS,$(handoff_threads),$(call pnr_cmd,$1,scripts/checks/handoff_lef.tcl,{log}))' \
    --liberty-session '$(call handoff_liberty_session,$1)' --folder $6

# the views of hand-off folder $2
handoff_set = $(call handoff_views,$1,$2/$1.v,$2/$1.lef,$2/$1_*.lib,$2/$1.gds,$(CHECKS_BUILD)/handoff-views-$1)

# the read-back alone, on a hand-off folder already collected
check-handoff-views-%:
	@$(call handoff_set,$*,$(BUILD)/handoff/$*)

# The check must fail on copies of the tile's views with one pin taken out:
# the abstract's PIN block, the SS model's pin group and the GDS's label
HANDOFF_TEST_LEVEL := corr_tile
HANDOFF_TEST_PIN := cfg_rdata[5]
handoff_test_views = $(BUILD)/handoff/$(HANDOFF_TEST_LEVEL)
handoff_test_folder = $(CHECKS_BUILD)/test-handoff-views

# Runs the check on views $2 (abstract), $3 (timing models) and $4 (GDS),
# one of them a copy with the pin taken out, and passes only when the check
# fails and names the pin in view $1 of file $5 ($6 describes the copy)
define handoff_view_test
	$(call expect_failure,( $(call handoff_views,$(HANDOFF_TEST_LEVEL),$(handoff_test_views)/$(HANDOFF_TEST_LEVEL).v,$2,$3,$4,$(handoff_test_folder)/$1) > $(handoff_test_folder)/$1.out; status=$$?; grep FAIL $(handoff_test_folder)/$1.out; exit $$status ),handoff-views,$6)
	@grep -F 'FAIL $1 $5: ' $(handoff_test_folder)/$1.out | grep -q -F '$(HANDOFF_TEST_PIN)' \
	    || { echo "test handoff-views: FAIL the check did not name $(HANDOFF_TEST_PIN) in $5"; false; }
endef

.PHONY: test-handoff-views
test-handoff-views: $(handoff_test_views)/MANIFEST
	@rm -rf $(handoff_test_folder)
	@mkdir -p $(handoff_test_folder)/views
	@python3 tests/checks/drop_view_pin.py lef '$(HANDOFF_TEST_PIN)' $(handoff_test_views)/$(HANDOFF_TEST_LEVEL).lef $(handoff_test_folder)/views/$(HANDOFF_TEST_LEVEL).lef
	@python3 tests/checks/drop_view_pin.py liberty '$(HANDOFF_TEST_PIN)' $(handoff_test_views)/$(HANDOFF_TEST_LEVEL)_SS.lib $(handoff_test_folder)/views/$(HANDOFF_TEST_LEVEL)_SS.lib
	@$(HANDOFF_PYTHON) tests/checks/drop_view_pin.py gds '$(HANDOFF_TEST_PIN)' $(handoff_test_views)/$(HANDOFF_TEST_LEVEL).gds $(handoff_test_folder)/views/$(HANDOFF_TEST_LEVEL).gds
	$(call handoff_view_test,lef,$(handoff_test_folder)/views/$(HANDOFF_TEST_LEVEL).lef,$(handoff_test_views)/$(HANDOFF_TEST_LEVEL)_*.lib,$(handoff_test_views)/$(HANDOFF_TEST_LEVEL).gds,$(HANDOFF_TEST_LEVEL).lef,an abstract without pin $(HANDOFF_TEST_PIN))
	$(call handoff_view_test,liberty,$(handoff_test_views)/$(HANDOFF_TEST_LEVEL).lef,$(handoff_test_folder)/views/$(HANDOFF_TEST_LEVEL)_SS.lib $(filter-out %_SS.lib,$(wildcard $(handoff_test_views)/$(HANDOFF_TEST_LEVEL)_*.lib)),$(handoff_test_views)/$(HANDOFF_TEST_LEVEL).gds,$(HANDOFF_TEST_LEVEL)_SS.lib,an SS timing model without the pin group of $(HANDOFF_TEST_PIN))
	$(call handoff_view_test,gds,$(handoff_test_views)/$(HANDOFF_TEST_LEVEL).lef,$(handoff_test_views)/$(HANDOFF_TEST_LEVEL)_*.lib,$(handoff_test_folder)/views/$(HANDOFF_TEST_LEVEL).gds,$(HANDOFF_TEST_LEVEL).gds,a GDS without the label of $(HANDOFF_TEST_PIN))
