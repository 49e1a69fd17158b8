# Bench runs and the engine bench on the patched copy, and the engine bench's failing-input test

ECO_BENCH_BUILD = $(ECO_BUILD)/bench

.PHONY: eco-bench eco-engine-bench test-eco-engine-bench

# every top bench run; run.sh works from the copy's root, so it reads the copy's cases
eco-bench: $(ECO_SOURCES)/applied
	@bash $(ECO_SOURCES)/tb/run.sh

# The engine bench built from engine folder $1 in folder $2 and run there. The engine
# folder is globbed by the shell, because the copy is made after this file is read.
eco_engine_build = mkdir -p $2 && $(bench_tool) --top-module sdm_engine_tb -Mdir $2/obj \
    $(addprefix $(ECO_SOURCES)/rtl/common/,sdm_pkg.sv clock_gate.sv sync_bit.sv) $1/*.sv \
    $(ECO_SOURCES)/tb/models/ICGx1_ASAP7_75t_R.v $(ECO_SOURCES)/tb/models/fakeram*.v $(ECO_SOURCES)/tb/sdm_engine_tb.sv \
    > $2/build.log 2>&1 || { tail -20 $2/build.log; false; }
eco_engine_run = $1/obj/Vsdm_engine_tb +seed=1 +period_ns=0.889 > $1/run.log 2>&1; \
    grep -E '^(ERROR|BENCH|one|drains|back|a read|clear|write to|saturated)' $1/run.log; \
    test "$$(grep -v '^- ' $1/run.log | tail -1)" = "BENCH PASS"

eco-engine-bench: $(ECO_SOURCES)/applied
	@$(call eco_engine_build,$(ECO_SOURCES)/rtl/engine,$(ECO_BENCH_BUILD)/engine)
	@$(call eco_engine_run,$(ECO_BENCH_BUILD)/engine)

# The bad input is the patched engine with a SAT_COUNT that wraps at 0xFFFF: its
# counter instance takes a copy of the event counter without the saturation test, so
# the other counts stay as they are. The run must fail at the read after 65536 records.
ECO_WRAP = $(ECO_BENCH_BUILD)/engine_wrap

test-eco-engine-bench: $(ECO_SOURCES)/applied
	@rm -rf $(ECO_WRAP) && mkdir -p $(ECO_WRAP)
	@cp -r $(ECO_SOURCES)/rtl/engine $(ECO_WRAP)/rtl
	@sed -e 's/^module sdm_event_counter /module sdm_wrapping_counter /' -e 's/event_pulse && count != 16'"'"'hFFFF/event_pulse/' \
	    $(ECO_SOURCES)/rtl/engine/sdm_event_counter.sv > $(ECO_WRAP)/rtl/sdm_wrapping_counter.sv
	@sed 's/sdm_event_counter u_saturated/sdm_wrapping_counter u_saturated/' \
	    $(ECO_SOURCES)/rtl/engine/sdm_engine_regs.sv > $(ECO_WRAP)/rtl/sdm_engine_regs.sv
	@! grep -q "16'hFFFF" $(ECO_WRAP)/rtl/sdm_wrapping_counter.sv
	@grep -q '^module sdm_wrapping_counter ' $(ECO_WRAP)/rtl/sdm_wrapping_counter.sv
	@test "$$(grep -c 'sdm_wrapping_counter u_' $(ECO_WRAP)/rtl/sdm_engine_regs.sv)" = 1
	@$(call eco_engine_build,$(ECO_WRAP)/rtl,$(ECO_WRAP))
	@$(ECO_WRAP)/obj/Vsdm_engine_tb +seed=1 +period_ns=0.889 > $(ECO_WRAP)/run.log 2>&1; \
	    grep -E '^(ERROR|BENCH)' $(ECO_WRAP)/run.log
	@if tail -5 $(ECO_WRAP)/run.log | grep -q '^BENCH PASS' \
	    || ! grep -q '65536 clipped records: read of 028 gave 00000000, expected 0000ffff' $(ECO_WRAP)/run.log; then \
	    echo "test eco-engine-bench: FAIL the engine bench did not fail on a SAT_COUNT that wraps"; false; \
	else \
	    echo "test eco-engine-bench: PASS the engine bench failed on a SAT_COUNT that wraps"; \
	fi
