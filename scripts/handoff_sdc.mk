# Hand-off constraints that stand alone, and their timing check

HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF TT

# The reference registers are found by OpenROAD, whose timer the sign-off
# uses. The router's own timer reads clock arrivals a few hundredths of a ps
# apart from it, which is enough to pick another register near the mean,
# and the tile's setup at FF then came out 1.8 ps from the sign-off's.
handoff_sdc_cmd = BLOCK=$1 HANDOFF_CORNER=$2 \
    $(OPENROAD) -no_init -no_splash -threads $(check_threads) -exit flow/lib/run_handoff_sdc.tcl > $3 2>&1
handoff_sdc_inputs_ahvaz_sdm := $(BUILD)/corr_tile/views.sha256

$(BUILD)/%/handoff_sdc.stamp: $(BUILD)/%/final.spef FORCE
	$(call stamp,$@,$(shell $(OPENROAD) -version) $(call handoff_sdc_cmd,$*,CORNER,log) $(HANDOFF_MODES) $(HANDOFF_CORNERS),$(@D)/handoff.stamp flow/lib/kit.tcl flow/lib/run_handoff_sdc.tcl flow/lib/write_handoff_sdc.tcl flow/$*/setup.tcl $(call mode_sdc,$*) /opt/signoff/sdc.tcl $(handoff_sdc_inputs_$*))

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
	@cd $(@D) && sha256sum $*.*.sdc > sdc.sha256

handoff-sdc-%: $(BUILD)/%/handoff_sdc/sdc.sha256 ;

.PHONY: handoff-sdc
handoff-sdc: handoff-sdc-corr_tile handoff-sdc-ahvaz_sdm

.NOTINTERMEDIATE: $(BUILD)/%/handoff_sdc.stamp $(BUILD)/%/handoff_sdc/sdc.sha256
