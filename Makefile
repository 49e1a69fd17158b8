# Ahvaz-SDM build: synthesis, layout stages and their checks

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD := build
export BUILD
DESIGNS ?= designs

-include flow/ahvaz_sdm/ahvaz_sdm.mk

.PHONY: all ci ci-flow FORCE
all: place-corr_tile

# design descriptions
design_key = $(shell python3 -c 'import json; d = json.load(open("$(DESIGNS)/$1.json")); print(" ".join($2))')
design_files = $(call design_key,$1,d["files"])
design_includes = $(call design_key,$1,d["inc"] or [])
design_clocks = $(call design_key,$1,[c["port"] for c in d["clocks"]])
design_resets = $(call design_key,$1,[r["port"] + "=" + str(int(r["active"] == "high")) for r in [d["reset"]] + (d.get("more_resets") or []) if r])
block_liberty = $(shell echo 'source flow/lib/kit.tcl; source flow/$1/setup.tcl; puts [kit_liberty $$corner $$flavours]' | tclsh)
block_setting = $(shell echo 'source flow/lib/kit.tcl; source flow/$1/setup.tcl; if {[info exists $2]} {puts [set $2]}' | tclsh)

# Views are written at every corner of the block and at the typical one,
# which the sign-off of the level above reads, unless the block's include
# names its view corners (VIEW_CORNERS_block)
view_corners = $(or $(VIEW_CORNERS_$1),$(shell echo 'source flow/lib/kit.tcl; source flow/$1/setup.tcl; puts [lsort -unique [concat $$corners TT]]' | tclsh))

# Stamps hold a hash of a stage's inputs: its command, the content of its
# files and the stamp of the stage before. A stamp is rewritten only when the
# hash changes, so a stage is redone when its inputs change, not their dates.
# Each stamp depends on the output of the stage before, and each output on
# its own stamp alone: where two targets depend on one stamp, make redoes the
# second of them even when the stamp is unchanged.
define stamp
	@mkdir -p $(dir $1)
	@{ echo '$2'; cat $3; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "$(notdir $1): inputs changed"; fi
endef

# The flow closes clk_corr at the 1.25 GHz grade's period, and both grades
# are signed off on its layouts. Synthesis and every layout session get the
# period in CLK_CORR_PERIOD, which the constraints read (889 ps without it);
# the own checks set it for the grade that they judge.
FLOW_CLK_CORR_PERIOD := 800
flow_env := CLK_CORR_PERIOD=$(FLOW_CLK_CORR_PERIOD)

# Speed grades, named as their sign-off configurations: LEVEL for the
# mission grade and LEVEL_1250 for the 1.25 GHz grade. An own check whose
# result follows the period runs once for each, with its period given.
MISSION_PERIOD := 889
GRADE_1250_PERIOD := 800
grade_period = $(if $(filter %_1250,$1),$(GRADE_1250_PERIOD),$(MISSION_PERIOD))
grade_level = $(patsubst %_1250,%,$1)
level_grades = $1 $1_1250

# Runs layout script $2 on block $1, logging to $3, and shows the log's end on failure
define layout
	@rm -f $@
	@echo "layout: $1 $(notdir $2) > $3"
	@$(flow_env) $(call pnr_cmd,$1,$2,$3) || { tail -40 $3; false; }
endef

lib_tcl = flow/lib/start.tcl flow/lib/kit.tcl flow/lib/rc.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/views.tcl \
    flow/lib/hooks.tcl tools/layout_hooks.tcl
block_tcl = $(filter-out flow/$1/eco.tcl,$(wildcard flow/$1/*.tcl))
mode_sdc = $(wildcard constraints/$1.*.sdc)

KLAYOUT ?= klayout
OPENROAD ?= openroad

# synthesis
# A block that synthesizes against a hardened block's views also hashes the
# files that its include lists in synth_inputs_BLOCK, so that new views
# redo every stage of the level above.
$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$@,$(SYNTH_VERSION) $(flow_env) $(call synth_cmd,$*,$(@D),$(call design_includes,$*),$(call design_files,$*)),$(DESIGNS)/$*.json $(call design_files,$*) tools/synth.tcl tools/tools.mk flow/lib/kit.tcl flow/$*/setup.tcl constraints/$*.func.sdc /opt/signoff/sdc.tcl $(synth_inputs_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis: $* > $(@D)/synth.log"
	@rm -rf $@ $(@D)/stages
	@$(flow_env) $(call synth_cmd,$*,$(@D),$(call design_includes,$*),$(call design_files,$*)) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; false; }
	@cat $(@D)/synth_summary.txt

# floorplan, power grid and scan swap
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_floorplan.tcl,log),$(@D)/synth.stamp $(lib_tcl) flow/lib/run_floorplan.tcl $(call block_tcl,$*) constraints/$*.func.sdc)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout,$*,flow/lib/run_floorplan.tcl,$(@D)/floorplan.log)

# global placement and scan stitching
# A block whose chains pass through macros also hashes the files that its
# include lists in global_place_inputs_BLOCK (their chain lengths).
$(BUILD)/%/global_place.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_global_place.tcl,log),$(@D)/floorplan.stamp $(lib_tcl) flow/lib/run_global_place.tcl flow/$*/setup.tcl constraints/$*.func.sdc $(global_place_inputs_$*))

$(BUILD)/%/global_place.odb: $(BUILD)/%/global_place.stamp
	$(call layout,$*,flow/lib/run_global_place.tcl,$(@D)/global_place.log)

# The stage writes the length of each chain, for the level above. A build
# from before that list has none until the stage is redone.
$(BUILD)/%/scan_chains.txt: $(BUILD)/%/global_place.odb
	@test -s $@ || { echo "$@ is missing: remove $(<D)/global_place.odb to redo the global placement that writes it"; false; }

# placement with repair
$(BUILD)/%/place.stamp: $(BUILD)/%/global_place.odb FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_place.tcl,log),$(@D)/global_place.stamp $(lib_tcl) flow/lib/run_place.tcl flow/$*/setup.tcl constraints/$*.func.sdc)

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call layout,$*,flow/lib/run_place.tcl,$(@D)/place.log)

# clock tree, with repair in every mode and corner from here on
$(BUILD)/%/clock.stamp: $(BUILD)/%/place.odb FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_clock.tcl,log),$(@D)/place.stamp $(lib_tcl) flow/lib/scenes.tcl flow/lib/run_clock.tcl flow/$*/setup.tcl flow/$*/clock.tcl $(call mode_sdc,$*))

$(BUILD)/%/clock.odb: $(BUILD)/%/clock.stamp
	$(call layout,$*,flow/lib/run_clock.tcl,$(@D)/clock.log)

# global route with repair
$(BUILD)/%/global_route.stamp: $(BUILD)/%/clock.odb FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_global_route.tcl,log),$(@D)/clock.stamp $(lib_tcl) flow/lib/scenes.tcl flow/lib/run_global_route.tcl flow/$*/setup.tcl $(call mode_sdc,$*))

$(BUILD)/%/global_route.odb: $(BUILD)/%/global_route.stamp
	$(call layout,$*,flow/lib/run_global_route.tcl,$(@D)/global_route.log)

# detailed route
$(BUILD)/%/route.stamp: $(BUILD)/%/global_route.odb FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_route.tcl,log),$(@D)/global_route.stamp $(lib_tcl) flow/lib/scenes.tcl flow/lib/run_route.tcl flow/$*/setup.tcl $(call mode_sdc,$*))

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	$(call layout,$*,flow/lib/run_route.tcl,$(@D)/route.log)

# Hold slack of the routed database in the sign-off's timer, for the ECO
# stage's hold guard: the routed DEF extracted as the hand-off parasitics
# are, then each of the ECO's modes and corners in a session of its own,
# side by side at three threads each (flow/lib/eco_hold_guard.tcl)
ECO_GUARD_MODES := func shift
ECO_GUARD_CORNERS := SS FF
eco_guard_files = $(foreach mode,$(ECO_GUARD_MODES),$(foreach corner,$(ECO_GUARD_CORNERS),$(BUILD)/$1/eco_guard/$(mode).$(corner).slacks))
eco_guard_cmd = BLOCK=$1 MODE=$2 CORNER=$3 $(flow_env) ROUTED_DEF=$(BUILD)/$1/route.def ROUTED_SPEF=$(BUILD)/$1/eco_guard/route.spef \
    SLACKS=$(BUILD)/$1/eco_guard/$2.$3.slacks $(OPENROAD) -no_init -no_splash -threads 3 -exit flow/lib/eco_hold_guard.tcl > $4 2>&1

$(BUILD)/%/eco_guard/slacks.sha256: $(BUILD)/%/route.odb $(BUILD)/liberty/.copies flow/lib/eco_hold_guard.tcl flow/%/eco.tcl
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "timing: $* eco_hold_guard.tcl > $(@D)"
	@EXTRACT_DEF=$(BUILD)/$*/route.def EXTRACT_SPEF=$(@D)/route.spef $(call extract_handoff_cmd,$*,$(@D)/extract.log) \
	    || { tail -20 $(@D)/extract.log; exit 1; }
	@for mode in $(ECO_GUARD_MODES); do for corner in $(ECO_GUARD_CORNERS); do \
	    { $(call eco_guard_cmd,$*,$$mode,$$corner,$(@D)/$$mode.$$corner.log); echo $$? > $(@D)/$$mode.$$corner.status; } & \
	done; done; wait; \
	for mode in $(ECO_GUARD_MODES); do for corner in $(ECO_GUARD_CORNERS); do \
	    test "$$(cat $(@D)/$$mode.$$corner.status)" = 0 || { tail -20 $(@D)/$$mode.$$corner.log; exit 1; }; \
	    grep '^hold guard:' $(@D)/$$mode.$$corner.log; \
	done; done
	@cd $(@D) && sha256sum *.slacks > slacks.sha256

# ECO: the last repairs on the routed database, and their change list
$(BUILD)/%/eco.stamp: $(BUILD)/%/route.odb $(BUILD)/%/eco_guard/slacks.sha256 FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_eco.tcl,log),$(@D)/route.stamp $(@D)/eco_guard/slacks.sha256 $(lib_tcl) flow/lib/scenes.tcl flow/lib/eco.tcl flow/lib/run_eco.tcl flow/$*/setup.tcl flow/$*/eco.tcl $(call mode_sdc,$*))

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.stamp
	@rm -f $@
	@echo "layout: $* run_eco.tcl > $(@D)/eco.log"
	@ECO_HOLD_GUARD="$(call eco_guard_files,$*)" $(flow_env) $(call pnr_cmd,$*,flow/lib/run_eco.tcl,$(@D)/eco.log) \
	    || { tail -40 $(@D)/eco.log; false; }

# fill and the final database
$(BUILD)/%/final.stamp: $(BUILD)/%/eco.odb FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_final.tcl,log),$(@D)/eco.stamp $(lib_tcl) flow/lib/scenes.tcl flow/lib/run_final.tcl flow/$*/setup.tcl $(call mode_sdc,$*))

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call layout,$*,flow/lib/run_final.tcl,$(@D)/final.log)

# GDS: the final DEF merged with the kit's cell layouts and the macros' own
gds_cmd = $(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd def_file=$(BUILD)/$1/final.def -rd gds_file=$(BUILD)/$1/final.gds \
    -rd macro_lefs="$(call block_setting,$1,macro_lefs)" -rd macro_gds="$(call block_setting,$1,macro_gds)" \
    -rd black_boxes="$(call block_setting,$1,macros_without_layout)"

$(BUILD)/%/gds.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$@,$(shell $(KLAYOUT) -v) $(call gds_cmd,$*),$(@D)/final.stamp flow/lib/merge_gds.py $(call block_setting,$*,macro_gds))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	@rm -f $@
	@echo "gds: $* > $(@D)/gds.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) $(call gds_cmd,$*) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; false; }
	@tail -2 $(@D)/gds.log

# picture of the final layout, drawn by OpenROAD's viewer
$(BUILD)/%/picture.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$@,$(shell $(OPENROAD) -version) flow/lib/picture.tcl,$(@D)/final.stamp flow/lib/picture.tcl)

$(BUILD)/%/final.png: $(BUILD)/%/picture.stamp
	@rm -f $@
	@echo "picture: $* > $(@D)/picture.log"
	@QT_QPA_PLATFORM=offscreen BLOCK=$* $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; false; }
	@test -s $@

# Views for the level above: the abstract, then each corner's timing model
# in a session of its own
$(BUILD)/%/views.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_views.tcl,log) $(call view_corners,$*),$(@D)/final.stamp $(lib_tcl) flow/lib/run_views.tcl flow/$*/setup.tcl constraints/$*.func.sdc)

$(BUILD)/%/views.sha256: $(BUILD)/%/views.stamp
	@rm -f $@
	@for corner in $(call view_corners,$*); do \
	    echo "layout: $* run_views.tcl at $$corner > $(@D)/views_$$corner.log"; \
	    VIEW_CORNER=$$corner $(flow_env) $(call pnr_cmd,$*,flow/lib/run_views.tcl,$(@D)/views_$$corner.log) \
	        || { tail -40 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@cd $(@D) && sha256sum $*.lef $*_*.lib > views.sha256
	@cat $@

# equivalence of the globally placed netlist, scan stitched, against the RTL
$(BUILD)/%/equiv.stamp: $(BUILD)/%/global_place.odb FORCE
	$(call stamp,$@,$(EQUIV_VERSION) $(call equiv_cmd,$*,netlist,stages,work,$(call design_includes,$*),$(call block_liberty,$*),$(call design_clocks,$*),$(call design_resets,$*),files),$(@D)/global_place.stamp tools/equiv.sh)

$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.stamp
	@rm -f $@
	@echo "equivalence: $* > $(@D)/equiv.log"
	@$(call equiv_cmd,$*,$(@D)/global_place.v,$(@D)/stages,$(@D)/equiv,$(call design_includes,$*),$(call block_liberty,$*),$(call design_clocks,$*),$(call design_resets,$*),$(call design_files,$*)) > $(@D)/equiv.log 2>&1 || { tail -40 $(@D)/equiv.log; false; }
	@tail -3 $(@D)/equiv.log
	@touch $@

# floorplan and scan targets, held to a layout stage's DEF
check-floorplan-%: $(BUILD)/%/global_place.odb
	@echo "check: floorplan of $* > $(BUILD)/$*/check_floorplan.log"
	@CHECK_DEF=$(BUILD)/$*/global_place.def $(call pnr_cmd,$*,scripts/check_floorplan.tcl,$(BUILD)/$*/check_floorplan.log) || { tail -20 $(BUILD)/$*/check_floorplan.log; false; }
	@grep '^check' $(BUILD)/$*/check_floorplan.log

# The check must fail on a DEF with one pin moved to the east edge
test-check-floorplan-%: $(BUILD)/%/global_place.odb
	@mkdir -p $(BUILD)/$*/tests
	$(call layout,$*,tests/cases/check_floorplan_east_pin.tcl,$(BUILD)/$*/tests/east_pin.log)
	@if CHECK_DEF=$(BUILD)/$*/tests/east_pin.def $(call pnr_cmd,$*,scripts/check_floorplan.tcl,$(BUILD)/$*/tests/check_east_pin.log); then \
	    echo "check_floorplan passed a pin on the east edge"; false; \
	else \
	    grep '^check.*FAIL' $(BUILD)/$*/tests/check_east_pin.log; echo "check_floorplan failed on the east pin, as it must"; \
	fi

# early sign-off of the constraints and taps on the globally placed DEF
early-%: $(BUILD)/%/global_place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/global_place.def

# The 1.25 GHz grade judges the mission grade's built files.
early-corr_tile_1250: $(BUILD)/corr_tile/global_place.odb
	signoff run signoff/corr_tile_1250.toml --early $(BUILD)/corr_tile/global_place.def

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
global-place-%: $(BUILD)/%/global_place.odb ;
place-%: $(BUILD)/%/place.odb ;
clock-%: $(BUILD)/%/clock.odb ;
global-route-%: $(BUILD)/%/global_route.odb ;
route-%: $(BUILD)/%/route.odb ;
eco-%: $(BUILD)/%/eco.odb ;
final-%: $(BUILD)/%/final.gds $(BUILD)/%/final.png ;
views-%: $(BUILD)/%/views.sha256 ;
equiv-%: $(BUILD)/%/equiv.pass ;

# CI: the function checks of both levels, the model's self-test, the tile
# through global placement with its checks and proof, and the early sign-off
# of both levels at both speed grades (the top on its synthesized netlist).
# The bench, coverage and mutants run once, under the mission grade's
# configurations: the 1.25 GHz grade has the same RTL and bench, and its
# configurations are compared with the locked limits alone.
ci: ci-function ci-model ci-flow views-corr_tile early-synth-ahvaz_sdm early-synth-ahvaz_sdm_1250 test-eco-changes
ci-flow: global-place-corr_tile check-floorplan-corr_tile test-check-floorplan-corr_tile equiv-corr_tile early-corr_tile early-corr_tile_1250

SIGNOFF_CORES := 8

ci-function:
	signoff run signoff/ahvaz_sdm.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-ahvaz_sdm
	signoff run signoff/corr_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci-corr_tile
	signoff run signoff/ahvaz_sdm_1250.toml --only lock --out $(BUILD)/signoff/ci-ahvaz_sdm_1250
	signoff run signoff/corr_tile_1250.toml --only lock --out $(BUILD)/signoff/ci-corr_tile_1250

ci-model:
	python3 model/test_model.py

early-synth-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(BUILD)/$*/synth.v

early-synth-ahvaz_sdm_1250: $(BUILD)/ahvaz_sdm/synth.v
	signoff run signoff/ahvaz_sdm_1250.toml -j $(SIGNOFF_CORES) --early $(BUILD)/ahvaz_sdm/synth.v

.PHONY: ci-function ci-model

.NOTINTERMEDIATE: $(BUILD)/%/synth.stamp $(BUILD)/%/floorplan.stamp $(BUILD)/%/global_place.stamp $(BUILD)/%/place.stamp $(BUILD)/%/clock.stamp $(BUILD)/%/equiv.stamp
.NOTINTERMEDIATE: $(BUILD)/%/global_route.stamp $(BUILD)/%/route.stamp $(BUILD)/%/eco.stamp $(BUILD)/%/final.stamp $(BUILD)/%/gds.stamp $(BUILD)/%/picture.stamp $(BUILD)/%/views.stamp
.NOTINTERMEDIATE: $(BUILD)/%/synth.v $(BUILD)/%/floorplan.odb $(BUILD)/%/global_place.odb $(BUILD)/%/place.odb $(BUILD)/%/clock.odb $(BUILD)/%/equiv.pass
.NOTINTERMEDIATE: $(BUILD)/%/scan_chains.txt
.NOTINTERMEDIATE: $(BUILD)/%/eco_guard/slacks.sha256 $(BUILD)/%/global_route.odb $(BUILD)/%/route.odb $(BUILD)/%/eco.odb $(BUILD)/%/final.odb $(BUILD)/%/final.gds $(BUILD)/%/final.png $(BUILD)/%/views.sha256
.NOTINTERMEDIATE: $(BUILD)/%/handoff.stamp $(BUILD)/%/final.spef $(BUILD)/handoff/%/MANIFEST
.DELETE_ON_ERROR:
FORCE:

# The README's pictures: each level's final layout drawn by picture.tcl and
# scaled down; the top without M6 and M7, whose wires hide the tiles
CONVERT ?= convert

.PHONY: doc-images
doc-images: $(BUILD)/corr_tile/final.png $(BUILD)/ahvaz_sdm/final.odb
	$(CONVERT) $(BUILD)/corr_tile/final.png -resize 360x -strip -colors 64 doc/images/corr_tile_routed.png
	QT_QPA_PLATFORM=offscreen BLOCK=ahvaz_sdm PICTURE_HIDE="M6 M7 V5 V6" PICTURE_RESOLUTION=0.25 \
	    PICTURE_FILE=$(BUILD)/ahvaz_sdm/final_tiles.png \
	    $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/picture.tcl > $(BUILD)/ahvaz_sdm/picture_tiles.log 2>&1
	$(CONVERT) $(BUILD)/ahvaz_sdm/final_tiles.png -resize 640x -strip -colors 64 doc/images/ahvaz_sdm_routed.png

# the project's own checks beside the sign-off command
include scripts/checks.mk
include scripts/handoff_sdc.mk
include scripts/handoff_views.mk
include scripts/correlation.mk
include scripts/eco_checks.mk

# Hand-off views of a routed level, for the level above or for integration:
# GDS, abstract, the SS, TT and FF timing models, netlist, parasitics and
# stand-alone constraints of each speed grade, mode and corner, with a list
# of their hashes once every view has been read back by the tool that
# consumes it (scripts/handoff_views.mk)
$(BUILD)/handoff/%/MANIFEST: $(BUILD)/%/final.gds $(BUILD)/%/views.sha256 $(BUILD)/%/final.spef \
    $(BUILD)/%/handoff_sdc/sdc.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp $(BUILD)/$*/final.gds $(@D)/$*.gds
	@cp $(BUILD)/$*/$*.lef $(BUILD)/$*/$*_*.lib $(@D)/
	@cp $(BUILD)/$*/final.v $(@D)/$*.v
	@cp $(BUILD)/$*/final.spef $(@D)/$*.spef
	@cp $(foreach name,$(call level_grades,$*),$(BUILD)/$*/handoff_sdc/$(name).*.sdc) $(@D)/
	@$(call handoff_set,$*,$(@D))
	@cd $(@D) && sha256sum $$(ls | grep -v '^MANIFEST$$') > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "hand-off: $*"; sed 's/^[0-9a-f]* */  /' $@

handoff-%: $(BUILD)/handoff/%/MANIFEST ;

.PHONY: handoff signoff
handoff: handoff-corr_tile handoff-ahvaz_sdm

# Sign-off of every level from the committed files: releases 1.0, 1.1 and
# 1.2 rebuilt from their own commits and held to their records (release
# 1.2's final DEFs are the frozen tables' starts), each level built to GDS
# and its views, the sign-off command on each level at both speed grades,
# whole, then the project's own checks on the final layouts and their tests
# on bad inputs. Every part runs even when one before it fails, and the
# target fails if any did.
# RECORD=--record writes the figures of the sign-off runs to runs/signoff.csv.
SIGNOFF_LEVELS := corr_tile ahvaz_sdm
SIGNOFF_CONFIGS := corr_tile corr_tile_1250 ahvaz_sdm ahvaz_sdm_1250
RECORD ?=
OWN_CHECKS := checks test-checks flat-timing test-flat-timing flat-timing-1250 test-flat-timing-1250 \
    check-floorplan-corr_tile test-check-floorplan-corr_tile \
    clock-figures test-clock-figures check-pin-map test-check-pin-map \
    $(foreach config,$(SIGNOFF_CONFIGS),handoff-timing-$(config)) test-handoff-timing test-handoff-timing-1250 \
    test-handoff-views buffer-counts test-buffer-counts eco-hold-calls test-eco-hold-calls

# The rebuilds of the releases run beside the build. The sign-off runs go
# one at a time, each top after its tile at the same grade, whose power it
# counts, with nothing else running: beside them, the own checks' simulator
# builds once ran the machine out of memory and the top's runs were killed.
# The own checks follow in one make of two jobs, since the hand-off timing
# checks read the sign-off runs' reports.
SIGNOFF_LOGS = $(BUILD)/signoff/logs
OWN_CHECK_JOBS := 2
own_checks_summary = grep -E '^(check|test) |BENCH (PASS|FAIL)|passed, [0-9]+ failed' $1

signoff:
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory releases > $(SIGNOFF_LOGS)/releases.log 2>&1 & releases=$$!; \
	$(MAKE) --no-print-directory handoff || status=1; \
	wait $$releases || status=1; grep -E '^release .*(items|FAIL|not)' $(SIGNOFF_LOGS)/releases.log; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(RECORD) --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	log=$(SIGNOFF_LOGS)/own_checks.log; \
	$(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) TOP_STAGE=final $(OWN_CHECKS) > $$log 2>&1 || status=1; \
	$(call own_checks_summary,$$log); \
	if [ $$status -eq 0 ]; then echo "make signoff: every part passed"; else echo "make signoff: some part failed (see above and $(SIGNOFF_LOGS))"; fi; \
	exit $$status

# figures of the final layouts for the integration notes
include scripts/integration.mk

# checks on the benches, beside the sign-off
include scripts/bench_checks.mk

# ECO on release 1.0 (eco/)
include eco/eco.mk

# rebuilds of the old releases from their commits
include scripts/releases.mk
