# Rebuilds of the old releases from their own commits, held to their records

RELEASES := $(BUILD)/releases
RELEASE_COMMIT_1.0 := 1cb95be189ba2f3477d8f6f2234a9a5d97aa0307
RELEASE_COMMIT_1.1 := 3b6f1977eda8c80a66a3933fecd65848146eef73
RELEASE_COMMIT_1.2 := 76cf68a176580ed9b01e6d29ef72a86db1405b22

# what each release's make builds and what is compared
# Release 1.1's eco-handoff builds the tile's views but not its hand-off set,
# which is release 1.0's, so handoff-corr_tile is made there as well.
# Release 1.0's SPEF writer put the time of writing in the *DATE line, and
# its record's SPEF hashes are those of the line written empty.
RELEASE_GOALS_1.0 := handoff
RELEASE_GOALS_1.1 := handoff-corr_tile eco-handoff
RELEASE_GOALS_1.2 := handoff
RELEASE_COMPARE_1.0 := --empty-spef-date --manifest handoff/corr_tile/MANIFEST --manifest handoff/ahvaz_sdm/MANIFEST
RELEASE_COMPARE_1.1 := --manifest handoff/corr_tile/MANIFEST --manifest eco/handoff/ahvaz_sdm/MANIFEST \
    --require eco/ahvaz_sdm/equiv.pass
RELEASE_COMPARE_1.2 := --manifest handoff/corr_tile/MANIFEST --manifest handoff/ahvaz_sdm/MANIFEST

compare_release = python3 scripts/compare_release.py

.PHONY: releases release-1.0 release-1.1 release-1.2 test-compare-release

# A worktree of the release's commit under build/releases, reused when it is
# already there at that commit, with a build folder of its own. Its make
# gets none of this make's flags or variables, so it runs on the commit's
# own settings (THREADS among them) and serially, as the release run did.
release-1.0 release-1.1 release-1.2: release-%:
	@source=$(RELEASES)/$*/src; commit=$(RELEASE_COMMIT_$*); \
	if ! git rev-parse --quiet --verify "$$commit^{commit}" > /dev/null; then \
	    echo "release $*: commit $$commit is not in this repository"; exit 1; \
	fi; \
	if [ -e $$source ]; then \
	    top=$$(git -C $$source rev-parse --show-toplevel 2>/dev/null); \
	    head=$$(git -C $$source rev-parse HEAD 2>/dev/null); \
	    if [ "$$top" != "$$(cd $$source && pwd -P)" ]; then \
	        echo "release $*: $$source exists and is not a worktree: remove it"; exit 1; \
	    elif [ "$$head" != "$$commit" ]; then \
	        echo "release $*: $$source is at commit $$head, not $$commit: remove it with git worktree remove"; exit 1; \
	    elif [ -n "$$(git -C $$source status --porcelain)" ]; then \
	        echo "release $*: $$source has changes against $$commit:"; git -C $$source status --short; exit 1; \
	    fi; \
	    echo "release $*: reusing the worktree $$source at $$commit"; \
	else \
	    mkdir -p $(RELEASES)/$*; \
	    git worktree add --detach $$source $$commit || exit 1; \
	fi; \
	if [ -L $$source/build ]; then echo "release $*: $$source/build must be a folder, not a link"; exit 1; fi; \
	mkdir -p $$source/build
	@echo "release $*: make $(RELEASE_GOALS_$*) at $(RELEASE_COMMIT_$*)"
	@env -u MAKEFLAGS -u BUILD -u DESIGNS $(MAKE) --no-print-directory -C $(RELEASES)/$*/src $(RELEASE_GOALS_$*)
	@$(compare_release) --name "release $*" --build $(RELEASES)/$*/src/build --expected runs/release_$*.sha256 $(RELEASE_COMPARE_$*)

# One rebuild after the other, even under make -j, because each runs its
# layout on 8 threads.
releases:
	@status=0; \
	$(MAKE) --no-print-directory release-1.0 || status=1; \
	$(MAKE) --no-print-directory release-1.1 || status=1; \
	$(MAKE) --no-print-directory release-1.2 || status=1; \
	exit $$status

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

# The tile's signal pins as release 1.0 placed them, for the floorplan
.PHONY: tile-pins
tile-pins: release-1.0
	python3 scripts/tile_pins.py $(RELEASES)/1.0/src/build/corr_tile/final.def --release 1.0 > flow/corr_tile/pins.tcl.new
	mv flow/corr_tile/pins.tcl.new flow/corr_tile/pins.tcl
