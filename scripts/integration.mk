# Figures of the final layouts for the integration notes

CLOCK_CORNERS := SS FF
INTEGRATION_THREADS := 2
integration_levels := corr_tile ahvaz_sdm

# Clock insertion and skew of level $1 at corner $2, from database $3 into
# report $4, logged to $5. The sessions take fewer threads than the flow,
# and only their own: the variable is private, so that the stamps of the
# stages behind a report keep the flow's command lines.
# The figures are arrivals and the port registers that the case analysis
# leaves, none of which follows clk_corr's period, so one report serves both
# speed grades. The session is given the mission grade's period, so that
# the caller's environment cannot set it.
clock_figures_cmd = CLOCK_CORNER=$2 CLOCK_DB=$3 CLOCK_REPORT=$4 CLOCK_TILE_FIGURES=$(BUILD)/corr_tile/clock_figures_$2.txt \
    CLK_CORR_PERIOD=$(MISSION_PERIOD) $(call pnr_cmd,$1,scripts/clock_figures.tcl,$5)

define clock_figures
	@echo "clock figures: $1 at $2 > $(@D)/clock_figures_$2.log"
	@rm -f $@
	@$(call clock_figures_cmd,$1,$2,$(BUILD)/$1/final.odb,$@,$(@D)/clock_figures_$2.log) \
	    || { tail -20 $(@D)/clock_figures_$2.log; false; }
	@grep '^check clock-figures' $(@D)/clock_figures_$2.log
	@test -s $@
endef

$(BUILD)/corr_tile/clock_figures_%.txt: private THREADS = $(INTEGRATION_THREADS)
$(BUILD)/corr_tile/clock_figures_%.txt: $(BUILD)/corr_tile/final.odb scripts/clock_figures.tcl
	$(call clock_figures,corr_tile,$*)

$(BUILD)/ahvaz_sdm/clock_figures_%.txt: private THREADS = $(INTEGRATION_THREADS)
$(BUILD)/ahvaz_sdm/clock_figures_%.txt: $(BUILD)/ahvaz_sdm/final.odb $(BUILD)/corr_tile/clock_figures_%.txt \
    scripts/clock_figures.tcl
	$(call clock_figures,ahvaz_sdm,$*)

# Hold cells and repair buffers of each level, and the buffers between each
# crossing-bus third-stage flop and its port, from database $2 into report $3,
# logged to $4
buffer_counts_cmd = BUFFER_DB=$2 BUFFER_REPORT=$3 $(call pnr_cmd,$1,scripts/buffer_counts.tcl,$4)

$(BUILD)/%/buffer_counts.txt: private THREADS = $(INTEGRATION_THREADS)
$(BUILD)/%/buffer_counts.txt: $(BUILD)/%/final.odb scripts/buffer_counts.tcl
	@rm -f $@
	@$(call buffer_counts_cmd,$*,$<,$@,$(@D)/buffer_counts.log) || { tail -20 $(@D)/buffer_counts.log; false; }
	@grep '^check buffer-counts' $(@D)/buffer_counts.log
	@cat $@

buffer-counts: $(foreach level,$(integration_levels),$(BUILD)/$(level)/buffer_counts.txt)

# The counts must fail on a top whose third-stage crossing flop for bit 5
# drives nothing.
test-buffer-counts: private THREADS = $(INTEGRATION_THREADS)
test-buffer-counts: $(BUILD)/ahvaz_sdm/buffer_counts.txt
	@mkdir -p $(BUILD)/ahvaz_sdm/tests
	$(call layout,ahvaz_sdm,tests/checks/crossing_cut.tcl,$(BUILD)/ahvaz_sdm/tests/crossing_cut.log)
	$(call expect_failure,$(call buffer_counts_cmd,ahvaz_sdm,$(BUILD)/ahvaz_sdm/tests/crossing_cut.odb,$(BUILD)/ahvaz_sdm/tests/buffer_counts_cut.txt,$(BUILD)/ahvaz_sdm/tests/buffer_counts_cut.log),buffer-counts,a top with a third-stage crossing flop cut from its port)
	@grep '^check buffer-counts' $(BUILD)/ahvaz_sdm/tests/buffer_counts_cut.log

.PHONY: clock-figures test-clock-figures pin-map buffer-counts test-buffer-counts
clock-figures: $(foreach level,$(integration_levels),$(foreach corner,$(CLOCK_CORNERS),$(BUILD)/$(level)/clock_figures_$(corner).txt))

# The figures must fail on a tile whose leaf clock net has lost its driver,
# and on the top at a corner for which its tiles and SRAMs have no view.
test-clock-figures: private THREADS = $(INTEGRATION_THREADS)
test-clock-figures: $(BUILD)/corr_tile/final.odb $(BUILD)/ahvaz_sdm/final.odb $(BUILD)/corr_tile/clock_figures_SS.txt
	@mkdir -p $(BUILD)/corr_tile/tests $(BUILD)/ahvaz_sdm/tests
	$(call layout,corr_tile,tests/checks/clock_cut.tcl,$(BUILD)/corr_tile/tests/clock_cut.log)
	$(call expect_failure,$(call clock_figures_cmd,corr_tile,SS,$(BUILD)/corr_tile/tests/clock_cut.odb,$(BUILD)/corr_tile/tests/clock_cut.txt,$(BUILD)/corr_tile/tests/clock_figures_cut.log),clock-figures,a tile with a leaf clock net cut)
	@grep '^check clock-figures' $(BUILD)/corr_tile/tests/clock_figures_cut.log
	$(call expect_failure,$(call clock_figures_cmd,ahvaz_sdm,TT,$(BUILD)/ahvaz_sdm/final.odb,$(BUILD)/ahvaz_sdm/tests/clock_tt.txt,$(BUILD)/ahvaz_sdm/tests/clock_figures_tt.log),clock-figures,the top at TT without its macros' views)
	@grep '^check clock-figures' $(BUILD)/ahvaz_sdm/tests/clock_figures_tt.log

# pin map by edge, from the final DEFs
pin_map_cmd = python3 scripts/pin_map.py $(foreach level,$(integration_levels),$(level)=$(BUILD)/$(level)/final.def)

pin-map: $(BUILD)/corr_tile/final.odb $(BUILD)/ahvaz_sdm/final.odb
	$(pin_map_cmd) > doc/pin_map.rst.new
	mv doc/pin_map.rst.new doc/pin_map.rst

# The committed pin map must be the one that the final DEFs give, and the
# comparison must fail on a copy with one group moved to another edge.
.PHONY: check-pin-map test-check-pin-map
PIN_MAP_DOC ?= doc/pin_map.rst

check-pin-map: $(BUILD)/corr_tile/final.odb $(BUILD)/ahvaz_sdm/final.odb
	@mkdir -p $(CHECKS_BUILD)/$@
	@$(pin_map_cmd) > $(CHECKS_BUILD)/$@/pin_map.rst
	@if cmp -s $(CHECKS_BUILD)/$@/pin_map.rst $(PIN_MAP_DOC); then \
	    echo "check pin-map: PASS $(PIN_MAP_DOC) is the final DEFs' pin map"; \
	else \
	    diff $(PIN_MAP_DOC) $(CHECKS_BUILD)/$@/pin_map.rst | head -6; \
	    echo "check pin-map: FAIL $(PIN_MAP_DOC) differs from the final DEFs' pin map"; false; \
	fi

test-check-pin-map: $(BUILD)/corr_tile/final.odb $(BUILD)/ahvaz_sdm/final.odb
	@mkdir -p $(CHECKS_BUILD)/$@
	@sed '0,/^north /s/^north /south /' doc/pin_map.rst > $(CHECKS_BUILD)/$@/edited.rst
	$(call expect_failure,$(MAKE) --no-print-directory check-pin-map PIN_MAP_DOC=$(CHECKS_BUILD)/$@/edited.rst,check-pin-map,a pin map with one group moved to another edge)
