# Functional ECO on the released top: the change as patches in eco/ to a copy of
# the sources, and the rules that build and check the patched copy. No change is
# pending, so eco/ holds no patch and eco-sources stops with a message.

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests doc designs

# patched sources
# The copy is made afresh and every patch must apply exactly, with no fuzz
# and no offset, since the frozen files it patches never change.
$(ECO_BUILD)/sources.stamp: FORCE
	$(call stamp,$@,eco sources $(ECO_COPIED),$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort))

$(ECO_SOURCES)/applied: $(ECO_BUILD)/sources.stamp
	@test -n "$(ECO_PATCHES)" || { echo "eco: no change to apply (eco/*.patch)"; false; }
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	@find $(ECO_SOURCES) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(CURDIR)/$$patch \
	        > $(ECO_BUILD)/patch.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || grep -q -E 'offset|fuzz|FAILED|reversed' $(ECO_BUILD)/patch.log; then \
	        cat $(ECO_BUILD)/patch.log; echo "eco: $$patch does not apply cleanly"; exit 1; \
	    fi; \
	    echo "eco: $$patch applied ($$(grep -c '^patching file' $(ECO_BUILD)/patch.log) files)"; \
	done
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

.NOTINTERMEDIATE: $(ECO_BUILD)/sources.stamp $(ECO_SOURCES)/applied

# ECO build
# The ECO's stages run in a make of their own on build/eco, where the
# layout scripts find the ECO's database through BUILD. The tiles are the
# release's, seen through a link, and that make takes their files as they
# are, because its stamps would name another folder.
ECO_TOP := $(ECO_BUILD)/ahvaz_sdm
RELEASE_TOP := build/ahvaz_sdm
eco_tile_files := views.sha256 final.spef final.odb final.gds scan_chains.txt
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGNS=$(ECO_SOURCES)/designs \
    $(addprefix -o $(ECO_BUILD)/corr_tile/,$(eco_tile_files))
eco_liberty = $(shell echo 'source flow/lib/kit.tcl; source flow/ahvaz_sdm/setup.tcl; puts [concat [kit_liberty $$corner $$flavours] [macro_liberty $$corner]]' | tclsh)

$(ECO_BUILD)/corr_tile:
	@mkdir -p $(ECO_BUILD)
	@ln -sfn ../corr_tile $@

# functional change on the released database, in place of its routing stage
$(ECO_TOP)/route.stamp: $(RELEASE_TOP)/final.odb $(ECO_TOP)/synth.v FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,ahvaz_sdm,flow/lib/run_functional_eco.tcl,log),$(RELEASE_TOP)/final.stamp $(RELEASE_TOP)/synth.stamp $(@D)/synth.stamp $(lib_tcl) flow/lib/scenes.tcl flow/lib/eco.tcl flow/lib/functional_eco.tcl flow/lib/run_functional_eco.tcl flow/lib/eco_cones.py flow/ahvaz_sdm/setup.tcl flow/ahvaz_sdm/eco.tcl $(call mode_sdc,ahvaz_sdm))

$(ECO_TOP)/route.odb: $(ECO_TOP)/route.stamp
	@echo "eco: cones of the changed registers > $(@D)/eco_patch.rpt"
	@python3 flow/lib/eco_cones.py --released $(RELEASE_TOP)/synth.v --changed $(@D)/synth.v \
	    --liberty $(eco_liberty) --tcl $(@D)/eco_patch.tcl --report $(@D)/eco_patch.rpt
	@cp $(RELEASE_TOP)/final.odb $(@D)/start.odb
	$(call layout,ahvaz_sdm,flow/lib/run_functional_eco.tcl,$(@D)/functional_eco.log)

.NOTINTERMEDIATE: $(ECO_TOP)/route.stamp $(ECO_TOP)/route.odb

# released layout, then the ECO through its final database, its GDS,
# views, hand-off set and equivalence proof
.PHONY: eco-layout eco-handoff
eco-layout: eco-sources $(ECO_BUILD)/corr_tile
	@$(MAKE) --no-print-directory $(RELEASE_TOP)/final.odb
	@$(eco_make) $(ECO_TOP)/final.odb

eco-handoff: eco-layout
	@$(eco_make) $(ECO_BUILD)/handoff/ahvaz_sdm/MANIFEST $(ECO_TOP)/equiv.pass

# equivalence of the ECO's final netlist against the patched RTL, guided by
# the changed synthesis's stages
$(ECO_TOP)/final_equiv.v: $(ECO_TOP)/final.odb flow/lib/run_equivalence_netlist.tcl flow/lib/views.tcl
	$(call layout,ahvaz_sdm,flow/lib/run_equivalence_netlist.tcl,$(@D)/equivalence_netlist.log)

$(ECO_TOP)/equiv.pass: $(ECO_TOP)/final_equiv.v
	@rm -f $@
	@echo "equivalence: ECO top > $(@D)/equiv.log"
	@$(call equiv_cmd,ahvaz_sdm,$(@D)/final_equiv.v,$(@D)/stages,$(@D)/equiv,$(call design_includes,ahvaz_sdm),$(realpath $(eco_liberty)),$(call design_clocks,ahvaz_sdm),$(call design_resets,ahvaz_sdm),$(call design_files,ahvaz_sdm)) > $(@D)/equiv.log 2>&1 || { tail -40 $(@D)/equiv.log; false; }
	@tail -3 $(@D)/equiv.log
	@touch $@

# repair of the changed nets alone, in place of the ECO stage
$(ECO_TOP)/eco.stamp: $(ECO_TOP)/route.odb FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,ahvaz_sdm,flow/lib/run_functional_repair.tcl,log),$(@D)/route.stamp $(lib_tcl) flow/lib/scenes.tcl flow/lib/eco.tcl flow/lib/run_functional_repair.tcl flow/ahvaz_sdm/setup.tcl flow/ahvaz_sdm/eco.tcl $(call mode_sdc,ahvaz_sdm))

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.stamp
	$(call layout,ahvaz_sdm,flow/lib/run_functional_repair.tcl,$(@D)/eco.log)

.NOTINTERMEDIATE: $(ECO_TOP)/eco.stamp $(ECO_TOP)/eco.odb

# the project's own checks on the ECO's final layout, with the release's tiles
ECO_CHECKS := scan-shift-ahvaz_sdm four-state-ahvaz_sdm slvt-ahvaz_sdm flat-timing clock-figures
ECO_BENCH_CHECKS := eco-bench eco-engine-bench test-eco-engine-bench

.PHONY: eco-checks eco-function eco-signoff
eco-checks: eco-handoff
	@status=0; $(eco_make) -k TOP_STAGE=final $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-eco-pin-map test-check-eco-pin-map || status=1; exit $$status

# The ECO keeps the release's pins, so the pin map of its DEFs must be the
# committed one but for the lines that name each DEF and its hash.
ECO_PIN_MAP := $(ECO_BUILD)/checks/pin-map
eco_pin_map_cmd = python3 scripts/pin_map.py corr_tile=build/corr_tile/final.def ahvaz_sdm=$(ECO_TOP)/final.def
eco_pin_map_compare = if diff <(grep -v '^read from ' $1) <(grep -v '^read from ' $(ECO_PIN_MAP)/pin_map.rst) \
        > $(ECO_PIN_MAP)/diff.txt; then \
    echo "check eco-pin-map: PASS the ECO's final DEFs give the pin map of $1"; \
    else head -6 $(ECO_PIN_MAP)/diff.txt; echo "check eco-pin-map: FAIL the ECO's final DEFs give another pin map than $1"; false; fi

.PHONY: check-eco-pin-map test-check-eco-pin-map
check-eco-pin-map: SHELL := /bin/bash
check-eco-pin-map:
	@mkdir -p $(ECO_PIN_MAP)
	@$(eco_pin_map_cmd) > $(ECO_PIN_MAP)/pin_map.rst
	@$(call eco_pin_map_compare,doc/pin_map.rst)

# The comparison must fail on a copy of the pin map with one group moved to
# another edge.
test-check-eco-pin-map: SHELL := /bin/bash
test-check-eco-pin-map: check-eco-pin-map
	@sed '0,/^north /s/^north /south /' doc/pin_map.rst > $(ECO_PIN_MAP)/edited.rst
	$(call expect_failure,{ $(call eco_pin_map_compare,$(ECO_PIN_MAP)/edited.rst); },eco-pin-map,a pin map with one group moved to another edge)
