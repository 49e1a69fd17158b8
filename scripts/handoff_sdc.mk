# Hand-off constraints that stand alone, and their timing check

STA ?= sta
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF TT
HANDOFF_CHECK_CORNERS := SS FF
SIGNOFF_REPORTS ?= $(BUILD)/signoff

# The reference registers are found by OpenROAD, whose timer the sign-off
# uses. The router's own timer reads clock arrivals a few hundredths of a ps
# apart from it, which is enough to pick another register near the mean,
# and the tile's setup at FF then came out 1.8 ps from the sign-off's.
#
# The registers are found once and serve both speed grades, because the
# register nearest the mean arrival follows the tree and not the period.
# The session is given the mission grade's period so that the caller's
# environment cannot set it. Each grade's files are then written from the
# writer's, with clk_corr's period fixed: LEVEL.MODE[.CORNER].sdc at 889 ps
# and LEVEL_1250.MODE[.CORNER].sdc at 800 ps.
handoff_sdc_cmd = BLOCK=$1 HANDOFF_CORNER=$2 CLK_CORR_PERIOD=$(MISSION_PERIOD) \
    $(OPENROAD) -no_init -no_splash -threads $(check_threads) -exit flow/lib/run_handoff_sdc.tcl > $3 2>&1
handoff_grades = $(foreach name,$(call level_grades,$1),--grade $(name)=$(call grade_period,$(name)))
handoff_sdc_inputs_ahvaz_sdm := $(BUILD)/corr_tile/views.sha256

$(BUILD)/%/handoff_sdc.stamp: $(BUILD)/%/final.spef FORCE
	$(call stamp,$@,$(shell $(OPENROAD) -version) $(call handoff_sdc_cmd,$*,CORNER,log) $(HANDOFF_MODES) $(HANDOFF_CORNERS) $(call handoff_grades,$*),$(@D)/handoff.stamp flow/lib/kit.tcl flow/lib/run_handoff_sdc.tcl flow/lib/write_handoff_sdc.tcl scripts/grade_handoff_sdc.py flow/$*/setup.tcl $(call mode_sdc,$*) /opt/signoff/sdc.tcl $(handoff_sdc_inputs_$*))

$(BUILD)/%/handoff_sdc/sdc.sha256: $(BUILD)/%/handoff_sdc.stamp
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "timing: $* run_handoff_sdc.tcl $$corner > $(@D)/$$corner.log"; \
	    $(call handoff_sdc_cmd,$*,$$corner,$(@D)/$$corner.log) || { tail -40 $(@D)/$$corner.log; exit 1; }; \
	    grep '^handoff:' $(@D)/$$corner.log; \
	done
	@for mode in $(HANDOFF_MODES); do \
	    tclsh flow/lib/write_handoff_sdc.tcl $* $$mode "$(HANDOFF_CORNERS)" || exit 1; \
	done
	@python3 scripts/grade_handoff_sdc.py --level $* $(call handoff_grades,$*) $(@D)/$*.*.sdc
	@cd $(@D) && sha256sum $(foreach name,$(call level_grades,$*),$(name).*.sdc) > sdc.sha256

handoff-sdc-%: $(BUILD)/%/handoff_sdc/sdc.sha256 ;

.PHONY: handoff-sdc handoff-timing handoff-timing-1250 test-handoff-timing test-handoff-timing-1250
handoff-sdc: handoff-sdc-corr_tile handoff-sdc-ahvaz_sdm

# Clock gate models for the timer
# The kit's clock gates give their CLK to GCLK arcs the condition
# "(ENA) + (!ENA * SE)". With scan_en held at 1 the timer then turns the
# rising arc off, and the gated registers of the shift mode are clocked by
# the falling edge alone. The copies drop the condition, as the sign-off's
# timing does. Integration must do the same to time the shift mode.
kit_seq_liberty := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)
gate_liberty := $(addprefix $(BUILD)/liberty/,$(notdir $(kit_seq_liberty)))

# all the copies, for rules that are read before this file
$(BUILD)/liberty/.copies: $(gate_liberty)
	@touch $@

$(BUILD)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -gt 0 || { echo "liberty: no clock gate condition in $<"; false; }
	@mv $@.new $@

# setup and hold WNS with the hand-off SDC alone, against the sign-off's, and
# each port's slacks against those of the level's own constraints, which
# handoff_ports_cmd writes to a file ($4) first, in OpenROAD as the
# hand-off SDC's reference registers are found. Each speed grade ($1, the
# name of its sign-off configuration) has its own hand-off SDC and sign-off
# report, and its own constraints are timed at its period.
handoff_grade_env = LEVEL=$(call grade_level,$1) HANDOFF_NAME=$1 CLK_CORR_PERIOD=$(call grade_period,$1)
handoff_timing_cmd = $(call handoff_grade_env,$1) MODE=$2 CORNER=$3 SIGNOFF_REPORT=$(SIGNOFF_REPORTS)/$1/report.json $4 \
    $(STA) -no_init -no_splash -threads $(check_threads) -exit scripts/checks/handoff_timing.tcl > $5 2>&1
handoff_ports_cmd = { $(call handoff_grade_env,$1) MODE=$2 CORNER=$3 PORT_SLACKS_OUT=$4 \
    $(OPENROAD) -no_init -no_splash -threads $(check_threads) -exit scripts/checks/handoff_timing.tcl > $5 2>&1 \
    && grep '^check handoff-timing .*: reference port slacks' $5; } \
    || { echo "check handoff-timing $1 $2 $3: FAIL no reference port slacks, see $5"; false; }

handoff-timing-%: $(gate_liberty)
	@mkdir -p $(CHECKS_BUILD)/handoff-timing
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
	    log=$(CHECKS_BUILD)/handoff-timing/$*.$$mode.$$corner.log; \
	    ports=$(CHECKS_BUILD)/handoff-timing/$*.$$mode.$$corner.ports; \
	    $(call handoff_ports_cmd,$*,$$mode,$$corner,$$ports,$$log.own) || { status=1; continue; }; \
	    $(call handoff_timing_cmd,$*,$$mode,$$corner,PORT_SLACKS=$$ports,$$log) || status=1; \
	    grep '^check handoff-timing' $$log || { echo "check handoff-timing $* $$mode $$corner: FAIL no verdict, see $$log"; status=1; }; \
	done; done; exit $$status

handoff-timing-corr_tile handoff-timing-corr_tile_1250: $(BUILD)/corr_tile/handoff_sdc/sdc.sha256
handoff-timing-ahvaz_sdm handoff-timing-ahvaz_sdm_1250: $(BUILD)/ahvaz_sdm/handoff_sdc/sdc.sha256

handoff-timing: handoff-timing-corr_tile handoff-timing-ahvaz_sdm
handoff-timing-1250: handoff-timing-corr_tile_1250 handoff-timing-ahvaz_sdm_1250

# The check must fail on a copy of the tile's SS constraints without the
# configuration bus's maximum input delay, and name a configuration port,
# at grade $1 (in folder $2). The worst slacks alone do not move, since the
# tile's worst path is not on that bus; the ports' slacks do.
define handoff_timing_test
	@mkdir -p $2
	@sdc=$(BUILD)/corr_tile/handoff_sdc/$1.func.SS.sdc; test -f $$sdc || sdc=$(BUILD)/corr_tile/handoff_sdc/$1.func.sdc; \
	    grep -v -F -- '-max $$port_budget [get_ports {cfg_valid' $$sdc > $2/no_cfg_delay.sdc; \
	    test $$(( $$(wc -l < $$sdc) - $$(wc -l < $2/no_cfg_delay.sdc) )) -eq 1
	@$(call handoff_ports_cmd,$1,func,SS,$2/own.ports,$2/own.log)
	$(call expect_failure,{ $(call handoff_timing_cmd,$1,func,SS,PORT_SLACKS=$2/own.ports HANDOFF_SDC=$2/no_cfg_delay.sdc,$2/check.log); status=$$?; grep '^check' $2/check.log; test $$status -eq 0; },handoff-timing $1,an SDC without the configuration bus's maximum input delay)
	@grep -q '^check handoff-timing $1 func SS: port cfg_.* setup no timed path, own constraints' $2/check.log \
	    || { echo "test handoff-timing $1: FAIL the check did not name a configuration port's setup"; false; }
endef

test-handoff-timing: $(BUILD)/corr_tile/handoff_sdc/sdc.sha256 $(gate_liberty)
	$(call handoff_timing_test,corr_tile,$(CHECKS_BUILD)/test-handoff-timing)

test-handoff-timing-1250: $(BUILD)/corr_tile/handoff_sdc/sdc.sha256 $(gate_liberty)
	$(call handoff_timing_test,corr_tile_1250,$(CHECKS_BUILD)/test-handoff-timing-1250)

.NOTINTERMEDIATE: $(BUILD)/%/handoff_sdc.stamp $(BUILD)/%/handoff_sdc/sdc.sha256
