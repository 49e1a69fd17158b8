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
