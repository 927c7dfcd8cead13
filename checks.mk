# ============================================================================
# checks.mk : own checks and their bad cases
# ============================================================================

CHECKS_DIR        ?= build/checks
CHECK_ODB         ?= $(if $(wildcard $(FLOW_DIR)/7_final.odb),$(FLOW_DIR)/7_final.odb,$(FLOW_DIR)/4_2_place.odb)
SCAN_CHAIN_LIST   ?= $(FLOW_DIR)/4_1_global.chains
FLOORPLAN_SUMMARY ?= $(FLOW_DIR)/2_floorplan.json
SLVT_LIMIT_PCT    := 35
HOLD_LIMIT_PCT    := 2
CASES             := tests/cases
SRAM_MODELS       := $(wildcard models/fakeram*.v)

.PHONY: own-checks selftests ci-checks xcheck scan-sim cell-mix outline sources \
        selftest-xcheck selftest-scan-sim selftest-cell-mix selftest-outline selftest-sources

own-checks: xcheck scan-sim cell-mix outline sources
selftests:  selftest-xcheck selftest-scan-sim selftest-cell-mix selftest-outline selftest-sources \
            test-clock-report test-hold-classes

# Continuous integration places only up to global placement, in a folder of
# its own, so the checks read that database and keep their output apart.
ci-checks:
	$(MAKE) --no-print-directory -k FLOW_DIR=$(CI_DIR) CHECK_ODB=$(CI_DIR)/4_1_global.odb \
	    CHECKS_DIR=$(CHECKS_DIR)/ci own-checks selftests

# A self-test passes only when the check fails its bad case and prints every
# pattern given, so a case that fails for another reason (a missing file, a
# crash) does not count as rejected.
define reject
@mkdir -p $(CHECKS_DIR)
@if ( $(2) ) > $(CHECKS_DIR)/selftest_$(1).log 2>&1; then \
    cat $(CHECKS_DIR)/selftest_$(1).log; echo "FAIL $(1) passed its bad case"; exit 1; fi
@for pattern in $(3); do \
    grep -qE "$$pattern" $(CHECKS_DIR)/selftest_$(1).log || { \
        cat $(CHECKS_DIR)/selftest_$(1).log; echo "FAIL $(1) did not print '$$pattern' on its bad case"; exit 1; }; done
@echo "selftest-$(1): bad case rejected with $$(grep -c '^FAIL' $(CHECKS_DIR)/selftest_$(1).log) FAIL lines"
endef

# An OpenROAD check that stops without a verdict (a crash or a time-out)
# still ends with a FAIL line.
define odb_check
timeout 600 $(OPENROAD) scripts/$(1).tcl > $(3) 2>&1; status=$$?; grep -E "^($(2)|FAIL)" $(3); \
if [ $$status -ne 0 ]; then grep -q "^FAIL" $(3) || echo "FAIL $(2): openroad stopped with status $$status, see $(3)"; exit 1; fi
endef

# ============================================================================
# Four-state reset check
# ============================================================================

xcheck:
	scripts/xcheck.sh $(CHECKS_DIR)/xcheck models/ICGx1_ASAP7_75t_L.v $(SRAM_MODELS) $(RTL) tb/nqe_xcheck_tb.sv

XCHECK_BAD := scripts/xcheck.sh $(CHECKS_DIR)/selftest/xcheck $(CASES)/xcheck_bad/nqe.sv tb/nqe_xcheck_tb.sv

selftest-xcheck:
	$(call reject,xcheck,$(XCHECK_BAD),'^FAIL cycle [0-9]+: hrq_valid is x')

# ============================================================================
# Scan shift
# ============================================================================

SCAN_SIM := $(PYTHON) scripts/scan_sim.py --liberty-dir $(FLOW_DIR)/0_setup/lib --models $(SRAM_MODELS) \
            --threads $(THREADS)

scan-sim:
	$(SCAN_SIM) --db $(CHECK_ODB) --chains $(SCAN_CHAIN_LIST) --out $(CHECKS_DIR)/scan

SCAN_BAD := $(SCAN_SIM) --netlist $(CASES)/scan_bad/netlist.v --chains $(CASES)/scan_bad/chains \
            --out $(CHECKS_DIR)/selftest/scan

selftest-scan-sim:
	$(call reject,scan-sim,$(SCAN_BAD),'^FAIL chain +9: ' '^scan: 15 of 16 chains shift')

# ============================================================================
# Cell mix and hold buffers
# ============================================================================

CELL_MIX = SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) CHECK_DB=$(1) \
           $(call odb_check,cell_mix,cell mix,$(2))

cell-mix:
	@mkdir -p $(CHECKS_DIR)
	$(call CELL_MIX,$(CHECK_ODB),$(CHECKS_DIR)/cell_mix.log)

CELL_MIX_BAD := $(call CELL_MIX,$(CASES)/cell_mix_bad/placed.def,$(CHECKS_DIR)/selftest/cell_mix.log)

selftest-cell-mix:
	@mkdir -p $(CHECKS_DIR)/selftest
	$(call reject,cell-mix,$(CELL_MIX_BAD),'^FAIL SLVT share' '^FAIL hold buffers')

# ============================================================================
# Outline
# ============================================================================

# Start utilization and aspect are judged by check_floorplan.py, so this
# target records the figures and fails only on a summary of another core.
OUTLINE = CHECK_DB=$(1) FLOORPLAN_SUMMARY=$(2) $(call odb_check,outline,outline,$(3))

outline:
	@mkdir -p $(CHECKS_DIR)
	$(call OUTLINE,$(CHECK_ODB),$(FLOORPLAN_SUMMARY),$(CHECKS_DIR)/outline.log)

OUTLINE_BAD := $(call OUTLINE,$(CASES)/outline_bad/floorplan.def,$(CASES)/outline_bad/floorplan.json,\
               $(CHECKS_DIR)/selftest/outline.log)

selftest-outline:
	@mkdir -p $(CHECKS_DIR)/selftest
	$(call reject,outline,$(OUTLINE_BAD),'^FAIL the core is 27.000 x 10.800 um')

# ============================================================================
# Supply feed points
# ============================================================================

# The sign-off configuration holds a copy of the points that the pdn stage
# writes for the bumps; the copy must match the grid that was built.
SOURCES_CONFIG  ?= signoff/nqe.toml
SOURCES_WRITTEN ?= $(FLOW_DIR)/3_pdn.sources.toml

sources:
	$(PYTHON) scripts/check_sources.py --written $(SOURCES_WRITTEN) --config $(SOURCES_CONFIG)

selftest-sources:
	$(call reject,sources,$(PYTHON) scripts/check_sources.py --written $(CASES)/sources_bad/sources.toml \
	    --config $(SOURCES_CONFIG),'^FAIL sources: VSS point M9' '^FAIL sources: 3 points differ')
