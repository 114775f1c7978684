# Release 1.1 is a functional ECO on the layouts of release 1.0. The RTL, model, test
# inputs and bench of release 1.1 are patches in eco/, applied in this order to a copy of
# the release's files, so that the release itself still rebuilds from this checkout.
ECO_PATCHES := $(wildcard $(addprefix eco/,rtl.patch model.patch cases.patch bench.patch))
ECO_COPIED := rtl tb model tests/cases constraints tools/synth.tcl
ECO_SOURCE := build/eco/source

.PHONY: eco-source eco-inputs
eco-source: $(ECO_SOURCE)/patched.sha256

# The stamp holds the checksums of the copied files and the patches, and the copy is
# made again only when one of them changes.
$(ECO_SOURCE)/inputs.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $$(find $(ECO_COPIED) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/patched.sha256: $(ECO_SOURCE)/inputs.sha256
	@rm -rf $(@D)/copy && mkdir -p $(@D)/copy
	@cp -r --parents $(ECO_COPIED) $(@D)/copy/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(@D)/copy --no-backup-if-mismatch < $(CURDIR)/$$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@find $(@D)/copy -name '*.orig' -o -name '*.rej' | grep . && { echo "eco-source: stray patch output"; exit 1; } || true
	@for item in $(ECO_COPIED); do rm -rf $(@D)/$$item; done
	@cd $(@D)/copy && cp -r --parents $(ECO_COPIED) ..
	@rm -rf $(@D)/copy
	@cd $(@D) && sha256sum $$(find $(ECO_COPIED) -type f | sort) > patched.sha256
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(@D)"

eco-inputs:
