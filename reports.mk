# ============================================================================
# reports.mk : hold buffer, power and scan chain reports
# ============================================================================

REPORTS_DIR     ?= build/reports
REPORT_OPENROAD ?= openroad -no_init -exit -threads 2

.PHONY: hold-classes test-hold-classes power-groups chain-image

# ============================================================================
# Hold buffers by endpoint class and place
# ============================================================================

# The output is named after the database, so the base, the ECO and the
# earlier stages can sit side by side (build/flow/5_cts.odb gives
# hold_classes_flow_5_cts).
HOLD_DB  ?= build/flow/7_final.odb
HOLD_OUT ?= $(REPORTS_DIR)/hold_classes_$(subst /,_,$(patsubst build/%,%,$(basename $(HOLD_DB))))

define HOLD_CLASSES
CHECK_DB=$(1) HOLD_TSV=$(2).tsv timeout 900 $(REPORT_OPENROAD) scripts/hold_classes.tcl > $(2).log 2>&1; status=$$?; \
sed -n '/^\(hold classes:\|FAIL\)/,$$p' $(2).log; \
if [ $$status -ne 0 ]; then grep -q "^FAIL" $(2).log || echo "FAIL hold classes: openroad stopped with status $$status, see $(2).log"; exit 1; fi
endef

hold-classes:
	@mkdir -p $(REPORTS_DIR)
	@echo "CHECK_DB=$(HOLD_DB) HOLD_TSV=$(HOLD_OUT).tsv $(REPORT_OPENROAD) scripts/hold_classes.tcl"
	@{ $(call HOLD_CLASSES,$(HOLD_DB),$(HOLD_OUT)); } | tee $(HOLD_OUT).txt

test-hold-classes: CHECKS_DIR = $(REPORTS_DIR)/selftest
test-hold-classes:
	@mkdir -p $(REPORTS_DIR)/selftest
	$(call reject,hold-classes,$(call HOLD_CLASSES,tests/cases/hold_classes_bad/placed.def,$(REPORTS_DIR)/selftest/hold_classes),\
	    '^hold classes: 2 hold buffers' '^scan_in port( +0 +0\.00){3} +1 +0\.06 ' '^FAIL hold2 is not classified')

# ============================================================================
# Power at TT by group
# ============================================================================

# Each sign-off configuration names its own limits file, and that file holds
# the power.macro_mw that sign-off adds to every SRAM copy.
POWER_RUN    ?= build/signoff/full
POWER_LIMITS ?= $(if $(filter full,$(notdir $(POWER_RUN))),signoff/nqe.limits.toml,signoff/nqe_$(notdir $(POWER_RUN)).limits.toml)
POWER_OUT    ?= $(REPORTS_DIR)/power_groups_$(notdir $(POWER_RUN))

POWER_ENV     := POWER_RUN=$(POWER_RUN) POWER_TSV=$(POWER_OUT).tsv
POWER_SESSION := $(POWER_ENV) $(REPORT_OPENROAD) scripts/power_groups.tcl
POWER_TABLE   := $(PYTHON) scripts/power_groups.py --tsv $(POWER_OUT).tsv --run $(POWER_RUN) --limits $(POWER_LIMITS)

power-groups:
	@mkdir -p $(REPORTS_DIR)
	@echo "$(POWER_SESSION)"
	@$(POWER_ENV) timeout 3000 $(REPORT_OPENROAD) scripts/power_groups.tcl > $(POWER_OUT).log 2>&1 || { grep -E "^FAIL|Error" $(POWER_OUT).log; \
	    grep -q "^FAIL" $(POWER_OUT).log || echo "FAIL power groups: openroad stopped, see $(POWER_OUT).log"; exit 1; }
	@$(POWER_TABLE) --command "$(POWER_SESSION); $(POWER_TABLE)" | tee $(POWER_OUT).txt

# ============================================================================
# Scan chains
# ============================================================================

CHAIN_DEF   ?= build/flow/7_final.def
CHAIN_IMAGE ?= $(REPORTS_DIR)/nqe_chains.png

chain-image:
	@mkdir -p $(dir $(CHAIN_IMAGE))
	$(PYTHON_EXE) scripts/chain_image.py --def $(CHAIN_DEF) --lef $(TECH_LEF) $(LEFS) --out $(CHAIN_IMAGE)
