# Bench checks beside the sign-off, and their failing-input tests

BENCH_CHECKS_BUILD = $(BUILD)/bench-checks
VERILATOR ?= verilator
SBY ?= sby
bench_tool = $(VERILATOR) --binary --timing --timescale 1ns/1ps -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style
tile_rtl = rtl/common/sdm_pkg.sv rtl/common/clock_gate.sv $(wildcard rtl/tile/*.sv)
engine_rtl = rtl/common/sdm_pkg.sv rtl/common/clock_gate.sv rtl/common/sync_bit.sv $(wildcard rtl/engine/*.sv)

.PHONY: bench-checks test-bench-checks register-file-reads test-register-file-reads \
    formal-schedule-reads test-formal-schedule-reads test-straddle-landing engine-bench test-engine-bench \
    test-engine-bench-sat-count tile-bench test-tile-bench

bench-checks: register-file-reads formal-schedule-reads engine-bench tile-bench
test-bench-checks: test-register-file-reads test-formal-schedule-reads test-straddle-landing test-engine-bench \
    test-engine-bench-sat-count test-tile-bench

OWN_CHECKS += bench-checks test-bench-checks
ci: bench-checks test-bench-checks

# Every bench run on the RTL with the register-file checkers bound; each run prints
# how many reads they checked. tb/run.sh builds in build/tb.
register-file-reads:
	@bash tb/run.sh

# The bad input is one tile whose read group is forced to 6 for one cycle of a pass.
test-register-file-reads:
	@mkdir -p $(BENCH_CHECKS_BUILD)
	@$(bench_tool) --top-module register_file_fault_tb -Mdir $(BENCH_CHECKS_BUILD)/register_file_fault \
	    $(tile_rtl) tb/models/ICGx1_ASAP7_75t_R.v tb/register_file_check.sv tests/benches/register_file_fault_tb.sv \
	    > $(BENCH_CHECKS_BUILD)/register_file_fault.build.log 2>&1 || { tail -20 $(BENCH_CHECKS_BUILD)/register_file_fault.build.log; false; }
	@$(BENCH_CHECKS_BUILD)/register_file_fault/Vregister_file_fault_tb > $(BENCH_CHECKS_BUILD)/register_file_fault.log 2>&1; \
	    grep -h 'reads checked' $(BENCH_CHECKS_BUILD)/register_file_fault.log
	@if grep 'accumulator file read at address 6, past its last entry 4' $(BENCH_CHECKS_BUILD)/register_file_fault.log; then \
	    echo "test register-file-reads: PASS the check failed on a read group forced to 6"; \
	else \
	    echo "test register-file-reads: FAIL the check passed a read group forced to 6"; false; \
	fi

# Proof that the tile's schedule keeps the read group within the accumulator file
# while reads are active
formal-schedule-reads:
	@mkdir -p $(BENCH_CHECKS_BUILD)
	@$(SBY) -f -d $(BENCH_CHECKS_BUILD)/schedule_reads tests/formal/schedule_reads.sby \
	    > $(BENCH_CHECKS_BUILD)/schedule_reads.log 2>&1; status=$$?; \
	    grep -E 'summary: (successful|engine|  failed)|DONE' $(BENCH_CHECKS_BUILD)/schedule_reads.log; \
	    test $$status -eq 0 && grep -q 'DONE (PASS' $(BENCH_CHECKS_BUILD)/schedule_reads.log

# The bad input is a schedule whose group count wraps one group late.
test-formal-schedule-reads:
	@mkdir -p $(BENCH_CHECKS_BUILD)/late_wrap
	@sed "s/GROUP_BITS'(GROUPS - 1)/GROUP_BITS'(GROUPS)/" rtl/tile/corr_schedule.sv > $(BENCH_CHECKS_BUILD)/late_wrap/corr_schedule.sv
	@! cmp -s rtl/tile/corr_schedule.sv $(BENCH_CHECKS_BUILD)/late_wrap/corr_schedule.sv
	@sed 's#^rtl/tile/corr_schedule.sv#$(BENCH_CHECKS_BUILD)/late_wrap/corr_schedule.sv#' tests/formal/schedule_reads.sby \
	    > $(BENCH_CHECKS_BUILD)/late_wrap/schedule_reads.sby
	@$(SBY) -f -d $(BENCH_CHECKS_BUILD)/late_wrap/run $(BENCH_CHECKS_BUILD)/late_wrap/schedule_reads.sby \
	    > $(BENCH_CHECKS_BUILD)/late_wrap.log 2>&1; \
	    grep -E 'summary:   failed|DONE' $(BENCH_CHECKS_BUILD)/late_wrap.log; \
	    if grep -q 'DONE (FAIL' $(BENCH_CHECKS_BUILD)/late_wrap.log; then \
	        echo "test formal-schedule-reads: PASS the proof failed on a schedule that wraps one group late"; \
	    else \
	        echo "test formal-schedule-reads: FAIL the proof did not fail on a schedule that wraps one group late"; false; \
	    fi

# The reassign run, with the bench told that a write takes one bus stage more and then
# one less than the design's, must fail both times: its straddled writes then land on
# the wrong side of their samples.
test-straddle-landing:
	@bash tb/run.sh reassign
	@for stages in 8 6; do \
	    log=build/tb/reassign.config_stages_$$stages.log; \
	    build/tb/obj/Vahvaz_sdm_tb +test=reassign +config_stages=$$stages +period_ns=0.889 > $$log 2>&1; \
	    grep '^ERROR' $$log; \
	    if tail -5 $$log | grep -q '^BENCH PASS' || ! grep -q 'did not land where it was placed' $$log; then \
	        echo "test straddle-landing: FAIL the reassign run passed with config_stages=$$stages"; exit 1; \
	    fi; \
	    echo "test straddle-landing: PASS the reassign run failed with config_stages=$$stages"; \
	done

# The engine's own bench, built with engine file $1 in folder $2 and run there. It stays
# outside the sign-off, whose mutants check mutates only the flattened top.
engine_build = mkdir -p $2 && $(bench_tool) --top-module sdm_engine_tb -Mdir $2/obj \
    $(filter-out rtl/engine/sdm_engine.sv,$(engine_rtl)) $1 tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram*.v \
    tb/sdm_engine_tb.sv > $2/build.log 2>&1 || { tail -20 $2/build.log; false; }
engine_run = $1/obj/Vsdm_engine_tb +seed=1 +period_ns=0.889 > $1/run.log 2>&1; \
    grep -E '^(ERROR|BENCH|one|drains|back|a read|clear|write to|saturated)' $1/run.log; test "$$(grep -v '^- ' $1/run.log | tail -1)" = "BENCH PASS"

engine-bench:
	@$(call engine_build,rtl/engine/sdm_engine.sv,$(BENCH_CHECKS_BUILD)/engine)
	@$(call engine_run,$(BENCH_CHECKS_BUILD)/engine)

# The bad input is the engine with the lost-drain event's first-beat term stuck at 0,
# the mutant that the top's bench can't reach.
test-engine-bench:
	@mkdir -p $(BENCH_CHECKS_BUILD)/engine_lost
	@sed 's/assign lost_event = beat_valid & beat_first &/assign lost_event = beat_valid \& 1'"'"'b0 \&/' \
	    rtl/engine/sdm_engine.sv > $(BENCH_CHECKS_BUILD)/engine_lost/sdm_engine.sv
	@! cmp -s rtl/engine/sdm_engine.sv $(BENCH_CHECKS_BUILD)/engine_lost/sdm_engine.sv
	@$(call engine_build,$(BENCH_CHECKS_BUILD)/engine_lost/sdm_engine.sv,$(BENCH_CHECKS_BUILD)/engine_lost)
	$(call expect_failure,{ $(call engine_run,$(BENCH_CHECKS_BUILD)/engine_lost); },engine-bench,an engine whose lost-drain event never fires)

# The bad input is an engine whose SAT_COUNT wraps at 0xFFFF: its counter instance takes
# a copy of the event counter without the saturation test, so the other counts stay as
# they are. The run must fail at the read after 65536 clipped records.
ENGINE_WRAP = $(BENCH_CHECKS_BUILD)/engine_wrap

test-engine-bench-sat-count:
	@rm -rf $(ENGINE_WRAP) && mkdir -p $(ENGINE_WRAP)/rtl
	@cp rtl/engine/*.sv $(ENGINE_WRAP)/rtl/
	@sed -e 's/^module sdm_event_counter /module sdm_wrapping_counter /' -e 's/event_pulse && count != 16'"'"'hFFFF/event_pulse/' \
	    rtl/engine/sdm_event_counter.sv > $(ENGINE_WRAP)/rtl/sdm_wrapping_counter.sv
	@sed 's/sdm_event_counter u_saturated/sdm_wrapping_counter u_saturated/' \
	    rtl/engine/sdm_engine_regs.sv > $(ENGINE_WRAP)/rtl/sdm_engine_regs.sv
	@! grep -q "16'hFFFF" $(ENGINE_WRAP)/rtl/sdm_wrapping_counter.sv
	@test "$$(grep -c 'sdm_wrapping_counter u_' $(ENGINE_WRAP)/rtl/sdm_engine_regs.sv)" = 1
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module sdm_engine_tb -Mdir $(ENGINE_WRAP)/obj rtl/common/sdm_pkg.sv rtl/common/clock_gate.sv \
	    rtl/common/sync_bit.sv $(ENGINE_WRAP)/rtl/*.sv tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram*.v \
	    tb/sdm_engine_tb.sv > $(ENGINE_WRAP)/build.log 2>&1 || { tail -20 $(ENGINE_WRAP)/build.log; false; }
	@$(ENGINE_WRAP)/obj/Vsdm_engine_tb +seed=1 +period_ns=0.889 > $(ENGINE_WRAP)/run.log 2>&1; \
	    grep -E '^(ERROR|BENCH)' $(ENGINE_WRAP)/run.log
	@if tail -5 $(ENGINE_WRAP)/run.log | grep -q '^BENCH PASS' \
	    || ! grep -q '65536 clipped records: read of 028 gave 00000000, expected 0000ffff' $(ENGINE_WRAP)/run.log; then \
	    echo "test engine-bench-sat-count: FAIL the engine bench did not fail on a SAT_COUNT that wraps"; false; \
	else \
	    echo "test engine-bench-sat-count: PASS the engine bench failed on a SAT_COUNT that wraps"; \
	fi

# The tile's own bench, built with partial tracker $1 in folder $2, and each of its
# sign-off runs there. The sign-off runs it in its coverage and mutants checks only.
# The runs are read from the tile's sign-off configuration, a run's plusargs joined
# by commas.
tile_bench_runs = $(shell python3 -c "import tomllib; \
    benches = tomllib.load(open('signoff/corr_tile.common.toml', 'rb')).get('extra_bench', []); \
    print(' '.join(run.replace(' ', ',') for bench in benches if bench['top'] == 'corr_tile_tb' for run in bench['plusargs']))")
tile_bench_build = mkdir -p $2 && $(bench_tool) --top-module corr_tile_tb -Mdir $2/obj \
    $(filter-out rtl/tile/corr_partial_tracker.sv,$(tile_rtl)) $1 tb/models/ICGx1_ASAP7_75t_R.v \
    tb/corr_tile_tb.sv > $2/build.log 2>&1 || { tail -20 $2/build.log; false; }
tile_bench_run = runs="$(tile_bench_runs)"; \
    test -n "$$runs" || { echo "tile bench: no runs of corr_tile_tb in signoff/corr_tile.common.toml"; exit 1; }; \
    status=0; for run in $$runs; do \
    log=$1/$$(echo $$run | tr -d '+=,').log; \
    $1/obj/Vcorr_tile_tb $$(echo $$run | tr ',' ' ') +period_ns=0.889 > $$log 2>&1; \
    grep -m 3 '^ERROR' $$log; \
    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then echo "tile bench $$run: BENCH PASS"; \
    else echo "tile bench $$run: BENCH FAIL"; status=1; fi; \
    done; test $$status -eq 0

tile-bench:
	@$(call tile_bench_build,rtl/tile/corr_partial_tracker.sv,$(BENCH_CHECKS_BUILD)/tile)
	@$(call tile_bench_run,$(BENCH_CHECKS_BUILD)/tile)

# The bad input is a partial tracker that keeps a disturbance pending through the
# context load at which it takes effect, so that it also counts at the next sample.
test-tile-bench:
	@mkdir -p $(BENCH_CHECKS_BUILD)/tile_twice
	@sed 's/pending <= !load \&\& (disturb\[s\] || pending);/pending <= disturb[s] || (pending \&\& !load);/' \
	    rtl/tile/corr_partial_tracker.sv > $(BENCH_CHECKS_BUILD)/tile_twice/corr_partial_tracker.sv
	@! cmp -s rtl/tile/corr_partial_tracker.sv $(BENCH_CHECKS_BUILD)/tile_twice/corr_partial_tracker.sv
	@$(call tile_bench_build,$(BENCH_CHECKS_BUILD)/tile_twice/corr_partial_tracker.sv,$(BENCH_CHECKS_BUILD)/tile_twice)
	$(call expect_failure,{ $(call tile_bench_run,$(BENCH_CHECKS_BUILD)/tile_twice); },tile-bench,a partial tracker that counts a held tap map write at two samples)
