# ----------------------------------------------------------------------
# eco.mk  Release 1.2 sources, patched from release 1.1
# ----------------------------------------------------------------------

ECO_DIR   ?= build/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_PATCH := eco/release-1.2.patch

# Everything that the patch may touch is copied, so that the patched tree
# builds and simulates on its own.
ECO_BASE := design.json $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.rst model/*.m model/*.sv \
            model/*.rst model/Makefile.inc)

# ======================================================================
# Patched sources
# ======================================================================

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_BASE) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE) $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	sha256sum $(ECO_PATCH) > $@

.PHONY: eco-src eco-patch
eco-src: $(ECO_SRC)/applied

# The patch is kept by hand in a working copy of the patched tree
# (ECO_WORK) and written back here, one file at a time in a fixed order.
ECO_WORK ?= $(ECO_SRC)
eco-patch:
	@test -d $(ECO_WORK) || { echo "eco-patch: $(ECO_WORK) is missing"; exit 1; }
	@for file in $(ECO_BASE); do \
	    diff -u --label a/$$file --label b/$$file $$file $(ECO_WORK)/$$file; \
	    test $$? -le 1 || exit 2; \
	done > $(ECO_PATCH).new; \
	mv $(ECO_PATCH).new $(ECO_PATCH)
	@grep -c "^+++ " $(ECO_PATCH) | sed 's/$$/ files in the patch/'

# ======================================================================
# Models of release 1.2
# ======================================================================

.PHONY: eco-model
eco-model: $(ECO_SRC)/applied
	$(MAKE) model MODEL_SRC=$(ECO_SRC)/model MODEL_BUILD=$(ECO_DIR)/model
