# Rebuilds of the old releases from their own commits, held to their records

compare_release = python3 scripts/compare_release.py

.PHONY: test-compare-release

# The comparison must pass on a set that matches its list, and fail on a
# list with one hash altered, one naming a file that is missing, one with a
# line that is not a hash and a path, and one with no hashes.
RELEASE_TEST := $(BUILD)/tests/compare_release
RELEASE_TEST_SET := $(RELEASE_TEST)/build/handoff/corr_tile
compare_case = $(compare_release) --name test --build $(RELEASE_TEST)/build --expected $(RELEASE_TEST)/$1.sha256 \
    --empty-spef-date --manifest handoff/corr_tile/MANIFEST > $(RELEASE_TEST)/$1.log 2>&1

define expect_compare_failure
	@if $(call compare_case,$1); then \
	    echo "test compare-release: FAIL the comparison passed $2"; false; \
	elif grep -q '$3' $(RELEASE_TEST)/$1.log; then \
	    echo "test compare-release: PASS the comparison failed on $2"; \
	else \
	    cat $(RELEASE_TEST)/$1.log; echo "test compare-release: FAIL the comparison failed on $2, but not on that"; false; \
	fi
endef

test-compare-release:
	@rm -rf $(RELEASE_TEST)
	@mkdir -p $(RELEASE_TEST_SET) $(RELEASE_TEST)/build/corr_tile
	@printf '*SPEF "IEEE 1481-1998"\n*DESIGN "corr_tile"\n*DATE "Fri Dec 26 17:07:38 2025"\n*VENDOR "test"\n' \
	    > $(RELEASE_TEST_SET)/corr_tile.spef
	@echo 'module corr_tile (); endmodule' > $(RELEASE_TEST_SET)/corr_tile.v
	@echo 'DESIGN corr_tile ;' > $(RELEASE_TEST)/build/corr_tile/final.def
	@cd $(RELEASE_TEST_SET) && sha256sum corr_tile.spef corr_tile.v > MANIFEST
	@cd $(RELEASE_TEST)/build && { echo '# a matching set'; \
	    sed 's/^\*DATE .*/*DATE ""/' handoff/corr_tile/corr_tile.spef | sha256sum | sed 's| -$$| handoff/corr_tile/corr_tile.spef|'; \
	    sha256sum handoff/corr_tile/corr_tile.v; \
	    sha256sum corr_tile/final.def | cut -c1-16 | sed 's|$$|  corr_tile/final.def|'; } > ../good.sha256
	@$(call compare_case,good) || { cat $(RELEASE_TEST)/good.log; echo "test compare-release: FAIL the comparison failed on a matching set"; false; }
	@sed -e '3{s/^[0-9a-e]/f/;t' -e 's/^f/0/;}' $(RELEASE_TEST)/good.sha256 > $(RELEASE_TEST)/altered.sha256
	@{ cat $(RELEASE_TEST)/good.sha256; sed -n '2s|  .*|  handoff/corr_tile/corr_tile.lef|p' $(RELEASE_TEST)/good.sha256; } \
	    > $(RELEASE_TEST)/missing.sha256
	@{ cat $(RELEASE_TEST)/good.sha256; echo 'corr_tile.gds d7c1216c45f8680e'; } > $(RELEASE_TEST)/unparsed.sha256
	@head -1 $(RELEASE_TEST)/good.sha256 > $(RELEASE_TEST)/empty.sha256
	$(call expect_compare_failure,altered,a list with one hash altered,FAIL handoff/corr_tile/corr_tile.v is )
	$(call expect_compare_failure,missing,a list naming a file that is missing,FAIL handoff/corr_tile/corr_tile.lef is missing)
	$(call expect_compare_failure,unparsed,a list with a line that is not a hash and a path,is not a hash and a path)
	$(call expect_compare_failure,empty,a list with no hashes,lists no hashes)

ci: test-compare-release
