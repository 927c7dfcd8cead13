# ============================================================================
# Makefile : flow, checks and reports of the nqe block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR      ?= build/flow
DESIGN_JSON   ?= design.json
THREADS       ?= 4
PYTHON        ?= python3
SDC_FILE      ?= constraints/func.sdc
SIGNOFF_OUT   ?= $(FLOW_DIR)/signoff_early
FLOW_HOME     ?= /opt/orfs/flow
TIMING_DRIVEN ?= 1
export FLOW_DIR THREADS SDC_FILE FLOW_HOME TIMING_DRIVEN

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
OPENROAD := openroad -no_init -exit

# ============================================================================
# Hash stamps
# ============================================================================

# A stage runs again when the content of its inputs or settings changes.
# Its stamp file is rewritten only then, so make compares dates of stamps.
define stamp
@mkdir -p $(FLOW_DIR)
@{ sha256sum $(1); echo 'THREADS=$(THREADS) SDC=$(SDC_FILE) DESIGN=$(DESIGN_JSON)'; $(if $(2),echo '$(2)';) } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

COMMON := flow/config.tcl
OR_COMMON := $(COMMON) flow/open.tcl

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages
# ============================================================================

.PHONY: setup synth floorplan pdn global place
setup:     $(FLOW_DIR)/0_setup/platform.tcl
synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/3_pdn.odb
global:    $(FLOW_DIR)/4_1_global.odb
place:     $(FLOW_DIR)/4_2_place.odb

# ---- Setup ------------------------------------------------------------------
$(FLOW_DIR)/0_setup.stamp: FORCE
	$(call stamp,flow/setup.tcl $(COMMON) $(DESIGN_JSON))
$(FLOW_DIR)/0_setup/platform.tcl: $(FLOW_DIR)/0_setup.stamp
	tclsh flow/setup.tcl $(FLOW_DIR)/0_setup $(DESIGN_JSON) | tee $(FLOW_DIR)/0_setup.log

# ---- Synthesis --------------------------------------------------------------
$(FLOW_DIR)/1_synth.stamp: $(FLOW_DIR)/0_setup/platform.tcl FORCE
	@test -n "$(RTL)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,flow/synth.tcl $(COMMON) $(RTL) $(FLOW_DIR)/0_setup/platform.tcl $(FLOW_DIR)/0_setup/sources.tcl)
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(FLOW_DIR)/1_synth.stat | tail -2

# ---- Floorplan --------------------------------------------------------------
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl $(OR_COMMON) $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.scopes $(FLOW_DIR)/1_synth.registers)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_floorplan.log | grep -E "^floorplan:|Error|ERROR"

# ---- Power grid -------------------------------------------------------------
$(FLOW_DIR)/3_pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(OR_COMMON) $(FLOW_DIR)/2_floorplan.odb)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.stamp
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/3_pdn.log | grep -E "^pdn:|Error|ERROR"

# ---- Global placement and scan ----------------------------------------------
$(FLOW_DIR)/4_1_global.stamp: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,flow/global_place.tcl flow/scan_chains.tcl $(OR_COMMON) $(SDC_FILE) $(FLOW_DIR)/3_pdn.odb,TIMING_DRIVEN=$(TIMING_DRIVEN))
$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/4_1_global.stamp
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/4_1_global.log | grep -E "^scan:|^(worst|tns)|Error|ERROR"

# ---- Repair and legal placement ---------------------------------------------
$(FLOW_DIR)/4_2_place.stamp: $(FLOW_DIR)/4_1_global.odb FORCE
	$(call stamp,flow/place.tcl flow/clusters.tcl $(OR_COMMON) $(SDC_FILE) $(FLOW_DIR)/4_1_global.odb)
$(FLOW_DIR)/4_2_place.odb: $(FLOW_DIR)/4_2_place.stamp
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/4_2_place.log | grep -E "^(place|worst|tns):?|Design area|Error|ERROR"

# ============================================================================
# Checks
# ============================================================================

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
LEFS := $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(foreach ram,fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeram7_64x256,$(PLATFORM_LEF)/$(ram).lef)
BAD_CASE := tests/cases/floorplan_bad

.PHONY: ci-place checks check-floorplan check-floorplan-bad test-check-floorplan signoff-early

# Continuous integration places without the timing-driven rounds, in a
# folder of its own so that it never overwrites the full flow's databases.
CI_DIR := build/flow/ci
ci-place:
	$(MAKE) --no-print-directory FLOW_DIR=$(CI_DIR) TIMING_DRIVEN=0 checks check-floorplan test-check-floorplan

checks: $(FLOW_DIR)/4_1_global.odb
	CHECK_DB=4_1_global.odb CHECK_MODE=func $(OPENROAD) flow/checks.tcl 2>&1 | tee $(FLOW_DIR)/checks_func.log | grep -E "^(FAIL|checks:|supply:)|Error"
	CHECK_DB=4_1_global.odb CHECK_MODE=shift $(OPENROAD) flow/checks.tcl 2>&1 | tee $(FLOW_DIR)/checks_shift.log | grep -E "^(FAIL|checks:)|Error"

# Continuous integration judges the chains of the placement stage, and make
# signoff those of the final database, which the tree stage stitched.
FLOORPLAN_DEF    ?= $(FLOW_DIR)/4_1_global.def
FLOORPLAN_CHAINS ?= $(FLOW_DIR)/4_1_global.chains
FLOORPLAN_SPREAD ?= 1
check-floorplan: $(FLOW_DIR)/4_1_global.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --lef $(LEFS) --chains $(FLOORPLAN_CHAINS) \
	    --spread $(FLOORPLAN_SPREAD) \
	    --scopes $(FLOW_DIR)/1_synth.scopes --summary $(FLOW_DIR)/2_floorplan.json

# The bad case must fail. check-floorplan-bad shows the failure, and
# test-check-floorplan passes only when the checker rejects it.
check-floorplan-bad:
	$(PYTHON) scripts/check_floorplan.py --def $(BAD_CASE)/placed.def --lef $(LEFS) --chains $(BAD_CASE)/chains \
	    --scopes $(BAD_CASE)/synth.scopes --summary $(BAD_CASE)/floorplan.json

test-check-floorplan:
	@mkdir -p $(FLOW_DIR)
	@if $(MAKE) --no-print-directory check-floorplan-bad > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed the bad case"; exit 1; fi
	@grep -q "^FAIL chain list: unparsed line" $(FLOW_DIR)/check_floorplan_bad.log || { cat $(FLOW_DIR)/check_floorplan_bad.log; exit 1; }
	@echo "check_floorplan rejects the bad case: $$(grep -c '^FAIL' $(FLOW_DIR)/check_floorplan_bad.log) failures"

# Sign-off reads the database as it stands and rebuilds nothing.
EARLY_DB ?= 4_1_global.odb
signoff-early:
	@test -f $(FLOW_DIR)/$(EARLY_DB) || { echo "no $(FLOW_DIR)/$(EARLY_DB): run the flow first"; exit 1; }
	signoff run signoff/nqe.toml -j $(THREADS) --early $(FLOW_DIR)/$(EARLY_DB) --out $(SIGNOFF_OUT)

# ============================================================================
# Reports
# ============================================================================

.PHONY: paths
paths: $(FLOW_DIR)/4_2_place.odb
	@$(PYTHON) scripts/path_summary.py $(FLOW_DIR)/4_2_place.paths --count 10
	@$(PYTHON) scripts/path_summary.py $(FLOW_DIR)/4_2_place.internal --count 40

# ============================================================================
# Picture
# ============================================================================

PYTHON_EXE ?= python3
TECH_LEF   := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef

.PHONY: image
image: $(FLOW_DIR)/4_2_place.odb
	$(PYTHON_EXE) scripts/layout_image.py --def $(FLOW_DIR)/4_2_place.def --lef $(TECH_LEF) $(LEFS) \
	    --out $(FLOW_DIR)/4_2_place.png --width 1400

# ---- Cells by unit ----------------------------------------------------------
UNIT_MAP_DB    ?= $(FLOW_DIR)/7_final.odb
UNIT_MAP_OUT   ?= $(FLOW_DIR)/nqe_units.png
UNIT_MAP_TITLE ?=

.PHONY: unit-map
unit-map:
	@test -f $(UNIT_MAP_DB) || { echo "no $(UNIT_MAP_DB): run the flow first"; exit 1; }
	UNIT_DB=$(UNIT_MAP_DB) UNIT_DUMP=$(UNIT_MAP_OUT:.png=.units) $(OPENROAD) -threads 2 flow/unit_dump.tcl 2>&1 \
	    | tee $(UNIT_MAP_OUT:.png=_dump.log) | grep -E "^unit_dump:|Error|ERROR"
	$(PYTHON_EXE) scripts/unit_map.py --dump $(UNIT_MAP_OUT:.png=.units) --rtl rtl --out $(UNIT_MAP_OUT) \
	    $(if $(UNIT_MAP_TITLE),--title "$(UNIT_MAP_TITLE)")

include ci.mk
include checks.mk
include flow/backend.mk
include flow/views.mk
include reports.mk
