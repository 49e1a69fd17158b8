# ECO on release 1.0: the change as patches to a copy of the sources, and the
# rules that build and check the patched copy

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

# released layout, then the ECO through its final database
.PHONY: eco-layout
eco-layout: eco-sources $(ECO_BUILD)/corr_tile
	@$(MAKE) --no-print-directory $(RELEASE_TOP)/final.odb
	@$(eco_make) $(ECO_TOP)/final.odb
