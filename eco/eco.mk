# ============================================================================
# eco.mk : patched copy of the design for the coalescing-time ECO
# ============================================================================

# The base keeps rtl/, tb/, model/, tests/ and doc/ as released, so that it
# still rebuilds and agrees with its own documents. The ECO's change is one
# patch, applied here to a copy under build/.
ECO_PATCH  := eco/coalesce.patch
ECO_DIR    ?= build/eco_coalesce
ECO_COPY   := $(ECO_DIR)/copy
ECO_SOURCES = $(shell git ls-files rtl tb model tests doc models design.json 2>/dev/null)

.PHONY: eco-copy eco-synth eco-bench eco-model-tests test-eco-copy

# ---- Patched copy ------------------------------------------------------------
# design.json of the copy names the copy's files, since sign-off reads the
# paths of a design from the project's root.
$(ECO_COPY)/design.json: $(ECO_PATCH) $(ECO_SOURCES) eco/design_paths.py eco/eco.mk
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r --parents $(ECO_SOURCES) $(ECO_COPY)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_COPY) < $(ECO_PATCH)
	! find $(ECO_COPY) -name '*.rej' | grep -q .
	$(PYTHON) eco/design_paths.py --design $(ECO_COPY)/design.json --prefix $(ECO_COPY)

eco-copy: $(ECO_COPY)/design.json

# ---- Patched netlist ---------------------------------------------------------
# The flow's own synthesis of the patched copy, in a flow folder of its own.
# The ECO copies the changed registers' cones from it, and sign-off proves
# the ECO database against it.
eco-synth: eco-copy
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_DIR)/flow DESIGN_JSON=$(ECO_COPY)/design.json

# ---- Checks of the patched copy ----------------------------------------------
eco-bench: eco-copy
	signoff run signoff/nqe_eco_coalesce.toml --only lock,design,bench --out $(ECO_DIR)/bench

eco-model-tests: eco-copy
	cd $(ECO_COPY) && $(PYTHON) -m pytest -q tests/test_nqe_ref.py

# Bad case: the patch with one context line of the RTL hunk changed must not
# apply, so that a base that has moved under the patch stops the copy.
test-eco-copy:
	@mkdir -p $(ECO_DIR)
	@sed 's#^    // Read-modify-write pipeline$$#    // Read-modify-write pipeline, moved#' $(ECO_PATCH) > $(ECO_DIR)/bad.patch
	@! cmp -s $(ECO_DIR)/bad.patch $(ECO_PATCH) || { echo "test-eco-copy: bad case not made"; exit 1; }
	@if $(MAKE) --no-print-directory ECO_PATCH=$(ECO_DIR)/bad.patch ECO_DIR=$(ECO_DIR)/bad eco-copy > $(ECO_DIR)/bad.log 2>&1; then \
	    echo "test-eco-copy: the moved patch applied"; exit 1; fi
	@echo "eco-copy rejects the moved patch: $$(grep -m1 -i 'hunk.*failed\|FAILED' $(ECO_DIR)/bad.log)"
