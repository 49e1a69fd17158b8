# Endpoint correlation of the global routes' estimate with the extracted wires

CORRELATION_BUILD = $(BUILD)/correlation
sta_label := (final in OpenSTA)

# A session of stage $2 at corner $3 for check $4 on block $1, listing to $5
# and logging to $6, in the layout tool or in OpenSTA (the final stage only)
endpoint_settings = ENDPOINT_STAGE=$2 ENDPOINT_CORNER=$3 ENDPOINT_CHECK=$4 ENDPOINT_LIST=$5
endpoint_slacks = $(endpoint_settings) $(call pnr_cmd,$1,scripts/endpoint_slacks.tcl,$6)
endpoint_slacks_sta = $(endpoint_settings) BLOCK=$1 \
    $(STA) -no_init -no_splash -threads $(check_threads) -exit scripts/endpoint_slacks.tcl > $6 2>&1
endpoint_correlation = python3 scripts/endpoint_correlation.py --name "$1 $2 $3$4" \
    --estimate $(CORRELATION_BUILD)/$1/global_route.$2.$3.txt --final $(CORRELATION_BUILD)/$1/final$5.$2.$3.txt \
    --margin $(call block_setting,$1,$2_margin)

# Session $1 (endpoint_slacks or endpoint_slacks_sta) on block $2, stage $3,
# for check $4 at corner $5, with its list and log named $6.CHECK.CORNER
define endpoint_session
	@$(call $1,$2,$3,$5,$4,$(CORRELATION_BUILD)/$2/$6.$4.$5.txt,$(CORRELATION_BUILD)/$2/$6.$4.$5.log) \
	    || { tail -20 $(CORRELATION_BUILD)/$2/$6.$4.$5.log; false; }
	@grep '^endpoint-slacks' $(CORRELATION_BUILD)/$2/$6.$4.$5.log
endef

# The estimate, the final in the layout tool and in OpenSTA, and the two
# comparisons, for check $2 at corner $3 on block $1
define endpoint_check
$(call endpoint_session,endpoint_slacks,$1,global_route,$2,$3,global_route)
$(call endpoint_session,endpoint_slacks,$1,final,$2,$3,final)
$(call endpoint_session,endpoint_slacks_sta,$1,final,$2,$3,final_sta)
	@$(call endpoint_correlation,$1,$2,$3,,) > $(CORRELATION_BUILD)/$1/$2.$3.summary \
	    || { cat $(CORRELATION_BUILD)/$1/$2.$3.summary; false; }
	@$(call endpoint_correlation,$1,$2,$3, $(sta_label),_sta) > $(CORRELATION_BUILD)/$1/$2.$3.sta.summary \
	    || { cat $(CORRELATION_BUILD)/$1/$2.$3.sta.summary; false; }
	@cat $(CORRELATION_BUILD)/$1/$2.$3.summary $(CORRELATION_BUILD)/$1/$2.$3.sta.summary
endef

.PHONY: endpoint-correlation test-endpoint-correlation
endpoint-correlation endpoint-correlation-% test-endpoint-correlation: THREADS = $(check_threads)

# The stages are read as they stand in $(BUILD) and none is built here. The
# levels go one after the other, since each session takes $(check_threads)
# threads.
endpoint-correlation: endpoint-correlation-corr_tile .WAIT endpoint-correlation-ahvaz_sdm

endpoint-correlation-%:
	@mkdir -p $(CORRELATION_BUILD)/$*
	$(call endpoint_check,$*,setup,SS)
	$(call endpoint_check,$*,hold,FF)

# Each part must fail on a bad input: the session on a build folder without
# the final database, and the comparison on a list with an unparsed line and
# on a missing list.
correlation_test_folder = $(CORRELATION_BUILD)/test
test-endpoint-correlation:
	@rm -rf $(correlation_test_folder)
	@mkdir -p $(correlation_test_folder)/empty/corr_tile
	$(call expect_failure,BUILD=$(correlation_test_folder)/empty $(call endpoint_slacks,corr_tile,final,SS,setup,$(correlation_test_folder)/missing.txt,$(correlation_test_folder)/missing.log),endpoint-slacks,a build folder without the final database)
	@grep '^endpoint-slacks.*FAIL no file .*/final.odb' $(correlation_test_folder)/missing.log \
	    || { echo "test endpoint-slacks: FAIL the session did not name the missing database"; false; }
	@test ! -e $(correlation_test_folder)/missing.txt || { echo "test endpoint-slacks: FAIL a list was written"; false; }
	@printf 'u_a/D 12.000\nu_b/D 20.500\nout_c 31.250\n' > $(correlation_test_folder)/estimate.txt
	@printf 'u_a/D 10.000\nu_b/D n/a\nout_c 30.000\n' > $(correlation_test_folder)/unparsed.txt
	$(call expect_failure,python3 scripts/endpoint_correlation.py --name test --margin 5 --estimate $(correlation_test_folder)/estimate.txt --final $(correlation_test_folder)/unparsed.txt,endpoint-correlation,a list with an unparsed slack)
	$(call expect_failure,python3 scripts/endpoint_correlation.py --name test --margin 5 --estimate $(correlation_test_folder)/estimate.txt --final $(correlation_test_folder)/missing.txt,endpoint-correlation,a missing list)
