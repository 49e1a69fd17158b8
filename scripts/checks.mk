# Project checks beside the sign-off command

CHECKS_BUILD = $(BUILD)/checks
check_script := python3 scripts/checks
check_threads := 4
sram_models := tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v


# Runs check command $1 of check $2 on bad input $3, and passes only when the check fails
define expect_failure
	@if $1; then \
	    echo "test $2: FAIL the check passed $3"; false; \
	else \
	    echo "test $2: PASS the check failed on $3"; \
	fi
endef

# netlists and layouts, each a variable; the final ones are taken once they exist
TOP_STAGE ?= global_place
TILE_FINAL_NETLIST = $(wildcard $(BUILD)/corr_tile/final.v)
TILE_FINAL_DEF = $(wildcard $(BUILD)/corr_tile/final.def)
SCAN_NETLIST_corr_tile ?= $(or $(TILE_FINAL_NETLIST),$(BUILD)/corr_tile/global_place.v)
SCAN_NETLIST_ahvaz_sdm ?= $(BUILD)/ahvaz_sdm/$(TOP_STAGE).v
FOUR_STATE_NETLIST_corr_tile ?= $(BUILD)/corr_tile/synth.v
FOUR_STATE_NETLIST_ahvaz_sdm ?= $(BUILD)/ahvaz_sdm/synth.v
SLVT_DEF_corr_tile ?= $(or $(TILE_FINAL_DEF),$(BUILD)/corr_tile/place.def)
SLVT_DEF_ahvaz_sdm ?= $(BUILD)/ahvaz_sdm/$(TOP_STAGE).def
READ_PORTS_LAYOUT ?= $(or $(TILE_FINAL_DEF),$(BUILD)/corr_tile/place.odb)
READ_PORTS_SDC ?= constraints/corr_tile.func.sdc
READ_PORTS_SPEF ?= $(wildcard $(BUILD)/corr_tile/final.spef)
BROADCAST_TOP_NETLIST ?= $(BUILD)/ahvaz_sdm/synth.v
BROADCAST_TILE_NETLIST ?= $(BUILD)/corr_tile/synth.v
TILE_DEF ?= $(or $(TILE_FINAL_DEF),$(BUILD)/corr_tile/place.def)
TOP_PLACED_DEF ?= $(BUILD)/ahvaz_sdm/place.def

.PHONY: checks test-checks read-ports test-read-ports read-ports-1250 test-read-ports-1250 broadcast-crossing-writeback \
    test-broadcast-crossing-writeback utilization-channels test-utilization-channels

checks: scan-shift-corr_tile four-state-corr_tile slvt-corr_tile read-ports read-ports-1250 \
    scan-shift-ahvaz_sdm four-state-ahvaz_sdm slvt-ahvaz_sdm broadcast-crossing-writeback utilization-channels
test-checks: test-scan-shift-corr_tile test-four-state-corr_tile test-slvt-corr_tile test-read-ports test-read-ports-1250 \
    test-scan-shift-ahvaz_sdm test-four-state-ahvaz_sdm test-slvt-ahvaz_sdm \
    test-broadcast-crossing-writeback test-utilization-channels test-eco-changes

# scan shift through every chain
# The equivalence netlist was written without scan outputs, so their nets
# are taken from the DEF of the same stage.
scan_args_corr_tile = --clock clk_corr --hold rst_n=1
scan_args_ahvaz_sdm = --clock clk_corr --clock pclk --hold rst_corr_n=1 --hold presetn=1 \
    --macro corr_tile:$(SCAN_NETLIST_corr_tile):$(SCAN_NETLIST_corr_tile:.v=.def) \
    $(addprefix --model ,$(sram_models))
scan_shift = $(check_script)/scan_shift.py --name scan-shift-$1 --top $1 --netlist $2 \
    --def $(SCAN_NETLIST_$1:.v=.def) $(scan_args_$1) --folder $3

scan-shift-%:
	@$(call scan_shift,$*,$(SCAN_NETLIST_$*),$(CHECKS_BUILD)/$@)

test-scan-shift-%:
	@mkdir -p $(CHECKS_BUILD)/$@
	@python3 tests/checks/scan_links.py swap $(SCAN_NETLIST_$*) $(CHECKS_BUILD)/$@/swapped.v
	$(call expect_failure,$(call scan_shift,$*,$(CHECKS_BUILD)/$@/swapped.v,$(CHECKS_BUILD)/$@),scan-shift-$*,a netlist with two scan links swapped)

# four-state runs: no control output unknown after reset
four_state_bench_corr_tile = tests/checks/four_state_tile_tb.sv four_state_tile_tb
four_state_bench_ahvaz_sdm = tests/checks/four_state_top_tb.sv four_state_top_tb
four_state_runs_corr_tile = --run rtl --run netlist=$(FOUR_STATE_NETLIST_corr_tile)
four_state_runs_ahvaz_sdm = --run rtl --run tile-netlist=$(FOUR_STATE_NETLIST_corr_tile) \
    --run netlist=$(FOUR_STATE_NETLIST_ahvaz_sdm),$(FOUR_STATE_NETLIST_corr_tile)
four_state = $(check_script)/four_state.py --name four-state-$1 \
    --bench $(word 1,$(four_state_bench_$1)) --top $(word 2,$(four_state_bench_$1)) \
    --simulate '$(call four_state_sim,{files},{top},{seed})' --rtl "$(call design_files,$1)" \
    --models "$(sram_models)" --folder $3 $2

four-state-%:
	@$(call four_state,$*,$(four_state_runs_$*),$(CHECKS_BUILD)/$@)

# The bad input is the tile's schedule without the reset of read_active.
test-four-state-%:
	@mkdir -p $(CHECKS_BUILD)/$@
	@python3 tests/checks/drop_reset.py rtl/tile/corr_schedule.sv read_active $(CHECKS_BUILD)/$@/corr_schedule.sv
	$(call expect_failure,$(call four_state,$*,--run rtl --replace rtl/tile/corr_schedule.sv=$(CHECKS_BUILD)/$@/corr_schedule.sv,$(CHECKS_BUILD)/$@),four-state-$*,an RTL copy with read_active not reset)

# share of SLVT cells at each level
slvt-%:
	@$(check_script)/slvt.py --name $@ $(SLVT_DEF_$*)

test-slvt-%:
	@mkdir -p $(CHECKS_BUILD)/$@
	@python3 tests/checks/slvt_swap.py $(SLVT_DEF_$*) $(CHECKS_BUILD)/$@/slvt.def
	$(call expect_failure,$(check_script)/slvt.py --name slvt-$* $(CHECKS_BUILD)/$@/slvt.def,slvt-$*,a DEF with a third of its cells on SLVT masters)

# read ports of the tile's files, timed at SS at each speed grade ($3 is
# the grade's sign-off configuration)
read-ports test-read-ports read-ports-1250 test-read-ports-1250: THREADS = $(check_threads)
read_ports = CHECK_LAYOUT=$(READ_PORTS_LAYOUT) CHECK_SDC="$1" CHECK_SPEF="$(READ_PORTS_SPEF)" \
    CHECK_GRADE=$3 CLK_CORR_PERIOD=$(call grade_period,$3) \
    $(call pnr_cmd,corr_tile,scripts/checks/read_ports.tcl,$2); status=$$?; \
    grep -E '^(accumulator|context)-' $2; \
    grep '^check' $2 || echo "check read-ports $3: FAIL the timing session ended early (see $2)"; \
    test $$status -eq 0 && grep -q '^check read-ports $3: PASS' $2

read-ports:
	@mkdir -p $(CHECKS_BUILD)/$@
	@$(call read_ports,$(READ_PORTS_SDC),$(CHECKS_BUILD)/$@/read_ports.log,corr_tile)

read-ports-1250:
	@mkdir -p $(CHECKS_BUILD)/$@
	@$(call read_ports,$(READ_PORTS_SDC),$(CHECKS_BUILD)/$@/read_ports.log,corr_tile_1250)

# The check must fail on constraints with a multicycle path on a read port,
# and name the exception, at each grade
define read_ports_test
	@mkdir -p $(CHECKS_BUILD)/$@
	$(call expect_failure,{ $(call read_ports,$(READ_PORTS_SDC) tests/checks/read_ports_multicycle.sdc,$(CHECKS_BUILD)/$@/read_ports.log,$1); },read-ports $1,constraints with a multicycle path on a read port)
	@grep -q '^check read-ports $1: FAIL .*covered by set_multicycle_path' $(CHECKS_BUILD)/$@/read_ports.log \
	    || { echo "test read-ports $1: FAIL the check did not name the multicycle path"; false; }
endef

test-read-ports:
	$(call read_ports_test,corr_tile)

test-read-ports-1250:
	$(call read_ports_test,corr_tile_1250)

# broadcast latency, crossing bus delay and write-back, top and tile together
broadcast_crossing = $(check_script)/broadcast_crossing.py --bench tests/checks/broadcast_crossing_tb.sv \
    --simulate '$(call four_state_sim,{files},{top},{seed})' --rtl "$(call design_files,ahvaz_sdm)" \
    --models "$(sram_models)" --tile-netlist $(BROADCAST_TILE_NETLIST) --folder $2 $1

broadcast-crossing-writeback:
	@$(call broadcast_crossing,--top-netlist $(BROADCAST_TOP_NETLIST),$(CHECKS_BUILD)/$@)

# The bad inputs are copies of the top's RTL, run with the tile's netlist.
test-broadcast-crossing-writeback:
	@mkdir -p $(CHECKS_BUILD)/$@
	@python3 tests/checks/broadcast_faults.py late-tile rtl/top/ahvaz_sdm.sv $(CHECKS_BUILD)/$@/ahvaz_sdm.sv
	@python3 tests/checks/broadcast_faults.py short-crossing rtl/top/crossing_bus.sv $(CHECKS_BUILD)/$@/crossing_bus.sv
	$(call expect_failure,$(call broadcast_crossing,--replace rtl/top/ahvaz_sdm.sv=$(CHECKS_BUILD)/$@/ahvaz_sdm.sv,$(CHECKS_BUILD)/$@/late),broadcast-crossing-writeback,a top with tile 5's samples one register late)
	$(call expect_failure,$(call broadcast_crossing,--replace rtl/top/crossing_bus.sv=$(CHECKS_BUILD)/$@/crossing_bus.sv,$(CHECKS_BUILD)/$@/short),broadcast-crossing-writeback,a crossing bus without its third stage)

# tile utilization and the channels between tiles
utilization-channels:
	@$(check_script)/utilization_channels.py --tile $(TILE_DEF) --top $(TOP_PLACED_DEF)

test-utilization-channels:
	@mkdir -p $(CHECKS_BUILD)/$@
	@python3 tests/checks/move_tile.py $(TILE_DEF) $(TOP_PLACED_DEF) $(CHECKS_BUILD)/$@/moved.def
	$(call expect_failure,$(check_script)/utilization_channels.py --tile $(TILE_DEF) --top $(CHECKS_BUILD)/$@/moved.def,utilization-channels,a top DEF with a tile moved 2 um)

# hand-off netlist and parasitics of a routed level
# The parasitics are extracted by OpenROAD from the final DEF. The router's
# own extraction put 11% more capacitance on the tile than the sign-off's
# and moved its hold WNS at SS by 5.6 ps.
extract_handoff_cmd = BLOCK=$1 $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/lib/extract_handoff.tcl > $2 2>&1

$(BUILD)/%/handoff.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$@,$(PNR_VERSION) $(call pnr_cmd,$*,flow/lib/run_handoff.tcl,log) $(shell $(OPENROAD) -version) $(call extract_handoff_cmd,$*,log),$(@D)/final.stamp $(lib_tcl) flow/lib/run_handoff.tcl flow/lib/extract_handoff.tcl flow/$*/setup.tcl)

$(BUILD)/%/final.spef: $(BUILD)/%/handoff.stamp
	$(call layout,$*,flow/lib/run_handoff.tcl,$(@D)/handoff.log)
	@echo "extraction: $* > $(@D)/extract_handoff.log"
	@$(call extract_handoff_cmd,$*,$(@D)/extract_handoff.log) || { tail -20 $(@D)/extract_handoff.log; false; }

spef-%: $(BUILD)/%/final.spef ;

# flat timing of the top with the tiles' own netlists and parasitics, in
# each mode at SS and FF, at each speed grade ($4 or $1 is the grade's
# sign-off configuration), into build/checks/flat and flat-1250, against the
# top's hand-off SDC of that grade, mode and corner. The static timer that
# the sign-off's timing uses runs it: the router's timer takes the port
# budgets' reference register otherwise (tools/README.rst), and read
# mem_wr_out's hold at FF 12.9 ps short on the 800 ps layouts, where this
# one, with the same flat netlist and parasitics, read it with room. The four
# sessions of a grade run side by side, at three threads each.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
flat_threads := 3
flat_cmd = BLOCK=ahvaz_sdm FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_GRADE=$4 CLK_CORR_PERIOD=$(call grade_period,$4) \
    $(STA) -no_init -no_splash -threads $(flat_threads) -exit scripts/flat_timing.tcl > $3 2>&1
flat_folder = $(CHECKS_BUILD)/flat$(if $(filter %_1250,$1),-1250)
flat_inputs = $(BUILD)/corr_tile/final.spef $(BUILD)/ahvaz_sdm/final.spef $(BUILD)/ahvaz_sdm/handoff_sdc/sdc.sha256 $(gate_liberty)

define flat_timing
	@mkdir -p $(call flat_folder,$1)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    log=$(call flat_folder,$1)/$$mode.$$corner.log; \
	    { $(call flat_cmd,$$mode,$$corner,$$log,$1); echo $$? > $$log.status; } & \
	done; done; wait; \
	status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    log=$(call flat_folder,$1)/$$mode.$$corner.log; \
	    test "$$(cat $$log.status)" = 0 || status=1; \
	    grep '^check flat-timing' $$log || { echo "check flat-timing $1 $$mode $$corner: FAIL no verdict, see $$log"; status=1; }; \
	done; done; exit $$status
endef

.PHONY: flat-timing test-flat-timing flat-timing-1250 test-flat-timing-1250
flat-timing: $(flat_inputs)
	$(call flat_timing,ahvaz_sdm)

flat-timing-1250: $(flat_inputs)
	$(call flat_timing,ahvaz_sdm_1250)

# The check must fail on constraints whose clk_corr clock is cut to 500 ps
# (the port budgets stay the grade's), and on top parasitics without those
# of an input port's loaded net, which it must name.
define flat_timing_test
	@mkdir -p $(call flat_folder,$1)
	@sed 's/^set clk_corr_period [0-9]*$$/set clk_corr_period 500/' $(BUILD)/ahvaz_sdm/handoff_sdc/$1.func.SS.sdc \
	    > $(call flat_folder,$1)/short_period.sdc
	@grep -q '^set clk_corr_period 500$$' $(call flat_folder,$1)/short_period.sdc
	$(call expect_failure,FLAT_SDC=$(call flat_folder,$1)/short_period.sdc $(call flat_cmd,func,SS,$(call flat_folder,$1)/short_period.log,$1),flat-timing $1,a 500 ps clk_corr period)
	@grep '^check flat-timing .*: FAIL setup -' $(call flat_folder,$1)/short_period.log \
	    || { echo "test flat-timing $1: FAIL the check gave no negative setup slack"; false; }
	@python3 tests/checks/drop_spef_net.py $(BUILD)/ahvaz_sdm/final.spef sample_valid $(call flat_folder,$1)/no_port_net.spef
	$(call expect_failure,FLAT_TOP_SPEF=$(call flat_folder,$1)/no_port_net.spef $(call flat_cmd,func,SS,$(call flat_folder,$1)/no_port_net.log,$1),flat-timing $1,top parasitics without the net of input port sample_valid)
	@grep '^check flat-timing' $(call flat_folder,$1)/no_port_net.log
	@grep -q '^flat-timing: no parasitics on the loaded net of sample_valid$$' $(call flat_folder,$1)/no_port_net.log \
	    || { echo "test flat-timing $1: FAIL the check did not name the net of sample_valid"; false; }
endef

test-flat-timing: $(flat_inputs)
	$(call flat_timing_test,ahvaz_sdm)

test-flat-timing-1250: $(flat_inputs)
	$(call flat_timing_test,ahvaz_sdm_1250)

# the ECO stage's change list and its misses, on made-up snapshots
.PHONY: test-eco-changes
test-eco-changes:
	@tclsh tests/checks/eco_changes.tcl $(CHECKS_BUILD)/$@
