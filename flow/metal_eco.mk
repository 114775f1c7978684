# Revision B is a metal-only change of each revision A layout. Its interface document, RTL,
# model and bench are patches in eco/, applied in this order to a copy of revision A's files,
# and the copy's test inputs are written again by the patched model. Revision A's own files
# stay as they are, so that its layouts still rebuild from this checkout.
METAL_ECO_PATCHES := $(addprefix eco/,spec.patch rtl.patch model.patch bench.patch)
METAL_ECO_COPIED := rtl tb model tests/cases constraints doc/interface.rst tools/synth.tcl
METAL_ECO_SOURCE := build/metal_eco/source

.PHONY: metal-eco-source metal-eco-inputs metal-eco-model
metal-eco-source: $(METAL_ECO_SOURCE)/patched.sha256

# The stamp holds the checksums of the patches and the copied files, and the copy is made
# again only when one of them changes.
$(METAL_ECO_SOURCE)/inputs.sha256: metal-eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(METAL_ECO_PATCHES) $$(find $(METAL_ECO_COPIED) -type f -not -name '*.pyc' | sort) > $@.new \
	  || { rm -f $@.new; echo "metal-eco-source: a patch or a copied file is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_ECO_SOURCE)/patched.sha256: $(METAL_ECO_SOURCE)/inputs.sha256
	@rm -rf $(@D)/copy $@ && mkdir -p $(@D)/copy
	@cp -r --parents $(METAL_ECO_COPIED) $(@D)/copy/
	@find $(@D)/copy -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(METAL_ECO_PATCHES); do \
	  patch -p1 -s -d $(@D)/copy --no-backup-if-mismatch < $(CURDIR)/$$patch \
	    || { echo "metal-eco-source: $$patch does not apply"; exit 1; }; \
	done
	@if find $(@D)/copy -name '*.orig' -o -name '*.rej' | grep .; then echo "metal-eco-source: stray patch output"; exit 1; fi
	@python3 $(@D)/copy/model/make_cases.py
	@for item in $(METAL_ECO_COPIED); do rm -rf $(@D)/$$item; done
	@cd $(@D)/copy && cp -r --parents $(METAL_ECO_COPIED) ..
	@rm -rf $(@D)/copy
	@cd $(@D) && sha256sum $$(find $(METAL_ECO_COPIED) -type f -not -name '*.pyc' | sort) > patched.sha256
	@echo "metal-eco-source: $(words $(METAL_ECO_PATCHES)) patches applied and the test inputs written in $(@D)"

metal-eco-inputs:

# the patched model's tests, its test inputs among them
metal-eco-model: metal-eco-source
	cd $(METAL_ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider model
	python3 $(METAL_ECO_SOURCE)/model/make_cases.py --check
