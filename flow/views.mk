# ============================================================================
# views.mk : hand-off views of the nqe block
# ============================================================================

VIEWS_DB  ?= $(FLOW_DIR)/7_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR ?= $(FLOW_DIR)/views
# Timing models: functional mode (nqe_slow, nqe_fast) and scan shift
# (nqe_shift_slow, nqe_shift_fast), each at SS and FF.
MODEL_STEMS := slow fast shift_slow shift_fast
VIEWS     := $(addprefix $(VIEWS_DIR)/nqe,.lef .v .sdc _shift.sdc _slow.spef _fast.spef .gds) \
             $(foreach stem,$(MODEL_STEMS),$(VIEWS_DIR)/nqe_$(stem).lib)
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)
CORNER_OF  = $(lastword $(subst _, ,$(1)))
MODE_OF    = $(firstword $(subst _, ,$(1)))
# A model's mode from its stem, its hand-off SDC, and the reading of its
# mode and corner
STEM_MODE  = $(if $(filter shift_%,$(1)),shift,func)
STEM_SDC   = $(if $(filter shift_%,$(1)),nqe_shift.sdc,nqe.sdc)
STEM_READ  = $(call STEM_MODE,$(1))_$(call CORNER_OF,$(1))

.PHONY: views views-check test-views-check views-compare test-views-compare
views: $(VIEWS)
	@$(MAKE) --no-print-directory views-check test-views-check

# ============================================================================
# Views
# ============================================================================

# ---- Database named in every header ----------------------------------------
# The file is rewritten only when the database changes.
$(VIEWS_DIR)/nqe.source: $(VIEWS_DB) FORCE
	@mkdir -p $(VIEWS_DIR)
	@echo "$(notdir $(VIEWS_DB)), sha256 $$(sha256sum $(VIEWS_DB) | cut -c1-16)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ---- Parasitics ------------------------------------------------------------
$(VIEWS_DIR)/nqe_slow.spef $(VIEWS_DIR)/nqe_fast.spef &: $(VIEWS_DB) flow/views_extract.tcl flow/corners.tcl flow/slack.tcl
	@mkdir -p $(VIEWS_DIR)
	CORNER=slow $(VIEWS_ENV) $(OPENROAD) flow/views_extract.tcl 2>&1 | tee $(VIEWS_DIR)/views_extract.log \
	    | grep -E "^views_extract:|Error|ERROR"

# ---- Reference registers, one session a mode and corner --------------------
# Each mode's sign-off SDC is read as sign-off reads it, and at_mean_arrival
# gives the register that the hand-off SDC names.
# The same session gives the slack of every port, which the models are
# margined against.
$(VIEWS_DIR)/reference_%.txt $(VIEWS_DIR)/ports/signoff_%.txt: $(VIEWS_DIR)/nqe_slow.spef flow/views_reference.tcl \
        flow/views_groups.tcl flow/views_ports.tcl flow/views_liberty.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR)/ports
	CORNER=$(call CORNER_OF,$*) VIEWS_MODE_SDC=constraints/$(call MODE_OF,$*).sdc \
	    VIEWS_SPEF=$(VIEWS_DIR)/nqe_$(call CORNER_OF,$*).spef VIEWS_REFERENCE=$(VIEWS_DIR)/reference_$*.txt \
	    VIEWS_PORTS=$(VIEWS_DIR)/ports/signoff_$*.txt $(VIEWS_ENV) \
	    $(OPENROAD) flow/views_reference.tcl 2>&1 | tee $(VIEWS_DIR)/views_reference_$*.log \
	    | grep -E "^views_reference:|^views_ports:|Error|ERROR"
	@test -s $(VIEWS_DIR)/ports/signoff_$*.txt

# ---- Constraints -----------------------------------------------------------
$(VIEWS_DIR)/nqe.sdc: constraints/func.sdc flow/views_sdc.tcl $(VIEWS_DIR)/nqe.source \
                      $(VIEWS_DIR)/reference_func_slow.txt $(VIEWS_DIR)/reference_func_fast.txt
	tclsh flow/views_sdc.tcl $< $@ $(VIEWS_DIR)/nqe.source $(filter %.txt,$^)

$(VIEWS_DIR)/nqe_shift.sdc: constraints/shift.sdc flow/views_sdc.tcl $(VIEWS_DIR)/nqe.source \
                            $(VIEWS_DIR)/reference_shift_slow.txt $(VIEWS_DIR)/reference_shift_fast.txt
	tclsh flow/views_sdc.tcl $< $@ $(VIEWS_DIR)/nqe.source $(filter %.txt,$^)

# write_timing_model adds the clock port's driving cell to every arc, so the
# models are made with the clock left undriven. The data inputs keep theirs.
$(VIEWS_DIR)/nqe_model.sdc: $(VIEWS_DIR)/nqe.sdc
$(VIEWS_DIR)/nqe_shift_model.sdc: $(VIEWS_DIR)/nqe_shift.sdc
$(VIEWS_DIR)/nqe_model.sdc $(VIEWS_DIR)/nqe_shift_model.sdc:
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@ \
	    || { echo "views: no set_driving_cell on [all_inputs] in $<"; rm -f $@; exit 1; }

# ---- Abstract and netlist --------------------------------------------------
$(VIEWS_DIR)/nqe.lef $(VIEWS_DIR)/nqe.v &: $(VIEWS_DB) $(VIEWS_DIR)/nqe.source flow/views_layout.tcl $(OR_COMMON) flow/backend_config.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) $(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(VIEWS_DIR)/views_layout.log \
	    | grep -E "^views_layout:|Error|ERROR"

# ---- Timing models, one session a model --------------------------------------
# write_timing_model gives the raw model. Its port slack under the hand-off
# SDC is read beside sign-off's reading of the netlist, and
# scripts/margin_model.py shifts each arc by the difference (integration
# notes, section 8). The margined model is read once more, and a port that
# reads above sign-off fails the view.
define timing_model
$(VIEWS_DIR)/raw/nqe_$(1).lib: $(VIEWS_DB) $(VIEWS_DIR)/$(if $(filter shift_%,$(1)),nqe_shift_model.sdc,nqe_model.sdc) \
        $(VIEWS_DIR)/nqe_$(call CORNER_OF,$(1)).spef $(VIEWS_DIR)/nqe.source \
        flow/views_timing.tcl flow/views_groups.tcl flow/views_liberty.tcl flow/corners.tcl
	@mkdir -p $(VIEWS_DIR)/raw
	CORNER=$(call CORNER_OF,$(1)) VIEWS_STEM=$(1) VIEWS_LIB_OUT=$$@ \
	    VIEWS_MODEL_SDC=$(VIEWS_DIR)/$(if $(filter shift_%,$(1)),nqe_shift_model.sdc,nqe_model.sdc) $(VIEWS_ENV) \
	    $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_DIR)/views_timing_$(1).log | grep -E "^views_timing:|Error|ERROR"

$(VIEWS_DIR)/ports/raw_$(1).txt: $(VIEWS_DIR)/raw/nqe_$(1).lib $(VIEWS_DIR)/$(call STEM_SDC,$(1)) \
        flow/views_model.tcl flow/views_ports.tcl flow/views_groups.tcl
	@mkdir -p $(VIEWS_DIR)/ports
	CORNER=$(call CORNER_OF,$(1)) VIEWS_LIB=$$< VIEWS_SDC=$(VIEWS_DIR)/$(call STEM_SDC,$(1)) VIEWS_PORTS=$$@ \
	    sta -no_init -exit flow/views_model.tcl > $(VIEWS_DIR)/views_model_raw_$(1).log 2>&1 \
	    || { tail -5 $(VIEWS_DIR)/views_model_raw_$(1).log; exit 1; }
	@! grep -E "Error|Warning" $(VIEWS_DIR)/views_model_raw_$(1).log

$(VIEWS_DIR)/nqe_$(1).lib: $(VIEWS_DIR)/raw/nqe_$(1).lib $(VIEWS_DIR)/ports/raw_$(1).txt \
        $(VIEWS_DIR)/ports/signoff_$(call STEM_READ,$(1)).txt scripts/margin_model.py scripts/compare_views.py
	$(PYTHON) scripts/margin_model.py --lib $$< --out $$@.new \
	    --signoff $(VIEWS_DIR)/ports/signoff_$(call STEM_READ,$(1)).txt --model $(VIEWS_DIR)/ports/raw_$(1).txt
	CORNER=$(call CORNER_OF,$(1)) VIEWS_LIB=$$@.new VIEWS_SDC=$(VIEWS_DIR)/$(call STEM_SDC,$(1)) \
	    VIEWS_PORTS=$(VIEWS_DIR)/ports/model_$(1).txt \
	    sta -no_init -exit flow/views_model.tcl > $(VIEWS_DIR)/views_model_$(1).log 2>&1 \
	    || { tail -5 $(VIEWS_DIR)/views_model_$(1).log; exit 1; }
	@! grep -E "Error|Warning" $(VIEWS_DIR)/views_model_$(1).log
	$(PYTHON) scripts/compare_views.py --stems $(1) --signoff $(VIEWS_DIR)/ports --model $(VIEWS_DIR)/ports \
	    > $(VIEWS_DIR)/margin_check_$(1).log || { cat $(VIEWS_DIR)/margin_check_$(1).log; rm -f $$@.new; exit 1; }
	@tail -1 $(VIEWS_DIR)/margin_check_$(1).log
	mv -f $$@.new $$@
endef
$(foreach stem,$(MODEL_STEMS),$(eval $(call timing_model,$(stem))))

# ---- Layout ----------------------------------------------------------------
$(VIEWS_DIR)/nqe.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ============================================================================
# Checks
# ============================================================================

VIEWS_LIBS := $(foreach stem,$(MODEL_STEMS),$(VIEWS_DIR)/nqe_$(stem).lib)

views-check:
	@for view in $(VIEWS); do test -s $$view || { echo "FAIL $$view missing or empty"; exit 1; }; done
	$(VIEWS_ENV) $(OPENROAD) flow/views_check.tcl 2>&1 | tee $(VIEWS_DIR)/views_check.log \
	    | grep -E "^views_check:|Error|ERROR|Warning|WARNING"
	@rm -f $(VIEWS_DIR)/views_libs.log
	@for stem in $(MODEL_STEMS); do \
	    VIEWS_STEM=$$stem VIEWS_DIR=$(VIEWS_DIR) sta -no_init -exit flow/views_libs.tcl >> $(VIEWS_DIR)/views_libs.log 2>&1 || exit 1; \
	done
	@grep -E "^views_libs:|Error|Warning" $(VIEWS_DIR)/views_libs.log
	@! grep -qE "Error|Warning" $(VIEWS_DIR)/views_libs.log
	@for lib in $(VIEWS_LIBS); do \
	    log=$(VIEWS_DIR)/yosys_$$(basename $$lib .lib).log; \
	    yosys -q -l $$log -p "read_liberty -lib $$lib" || exit 1; \
	    echo "yosys read_liberty -lib $$(basename $$lib): $$(grep -c Warning $$log) warnings"; done
	$(PYTHON) scripts/check_views.py --pins $(VIEWS_DIR)/nqe.pins --rtl rtl/nqe.sv \
	    --slow $(VIEWS_DIR)/nqe_slow.lib --fast $(VIEWS_DIR)/nqe_fast.lib | tee $(VIEWS_DIR)/check_views.log
	$(PYTHON) scripts/check_views.py --pins $(VIEWS_DIR)/nqe.pins --rtl rtl/nqe.sv \
	    --slow $(VIEWS_DIR)/nqe_shift_slow.lib --fast $(VIEWS_DIR)/nqe_shift_fast.lib | tee $(VIEWS_DIR)/check_views_shift.log

# The corners swapped and the pins read east to west must both fail, and so
# must an SDC with a port delay that the hand-off SDC can't resolve.
SDC_BAD_CASE := tests/cases/views_sdc_bad
test-views-check:
	@awk '{ $$3 = -$$3; print }' $(VIEWS_DIR)/nqe.pins > $(VIEWS_DIR)/nqe_reversed.pins
	@if $(PYTHON) scripts/check_views.py --pins $(VIEWS_DIR)/nqe_reversed.pins --rtl rtl/nqe.sv \
	    --slow $(VIEWS_DIR)/nqe_fast.lib --fast $(VIEWS_DIR)/nqe_slow.lib > $(VIEWS_DIR)/check_views_bad.log 2>&1; then \
	    echo "check_views passed the swapped corners"; exit 1; fi
	@grep -q "^FAIL pin " $(VIEWS_DIR)/check_views_bad.log && grep -q "^FAIL .*clock to output" $(VIEWS_DIR)/check_views_bad.log \
	    || { cat $(VIEWS_DIR)/check_views_bad.log; exit 1; }
	@echo "check_views rejects the swapped corners and the reversed pins: $$(grep -o '[0-9]* misses' $(VIEWS_DIR)/check_views_bad.log)"
	@if tclsh flow/views_sdc.tcl $(SDC_BAD_CASE)/func.sdc $(VIEWS_DIR)/nqe_bad.sdc $(SDC_BAD_CASE)/nqe.source \
	    $(SDC_BAD_CASE)/reference_func_slow.txt $(SDC_BAD_CASE)/reference_func_fast.txt > $(VIEWS_DIR)/views_sdc_bad.log 2>&1; then \
	    echo "views_sdc resolved the bad case"; exit 1; fi
	@grep -q "^views_sdc: .*unresolved line" $(VIEWS_DIR)/views_sdc_bad.log || { cat $(VIEWS_DIR)/views_sdc_bad.log; exit 1; }
	@echo "views_sdc rejects the bad case: $$(grep -o 'unresolved line: .*' $(VIEWS_DIR)/views_sdc_bad.log | head -1)"

# ============================================================================
# Models against sign-off
# ============================================================================

# Each mode and corner is timed twice: by sign-off's reading of the full
# netlist with sign-off's parasitics, and by each committed model alone with
# its committed hand-off SDC. scripts/compare_views.py then fails on any port
# where a model reads above sign-off, on a group whose worst port reads more
# than 10 ps below it, on a missing port, line or reading, and on scan_en
# read in functional mode or missing from a shift reading.
SIGNOFF_SPEF ?= $(SIGNOFF_FULL)/parasitics
VIEWS_COMPARE ?= $(VIEWS_DIR)/compare
COMPARE_MODELS ?= views

views-compare: $(VIEWS_DIR)/nqe.source
	@rm -rf $(VIEWS_COMPARE); mkdir -p $(VIEWS_COMPARE)
	@for read in func_slow func_fast shift_slow shift_fast; do \
	    mode=$${read%_*}; corner=$${read#*_}; \
	    spef=$(SIGNOFF_SPEF)/$$(test $$corner = slow && echo SS || echo FF).spef; \
	    test -s $$spef || { echo "views-compare: no sign-off parasitics $$spef"; exit 1; }; \
	    CORNER=$$corner VIEWS_MODE_SDC=constraints/$$mode.sdc VIEWS_SPEF=$$spef \
	        VIEWS_REFERENCE=$(VIEWS_COMPARE)/reference_$$read.txt VIEWS_PORTS=$(VIEWS_COMPARE)/signoff_$$read.txt \
	        $(VIEWS_ENV) $(OPENROAD) flow/views_reference.tcl > $(VIEWS_COMPARE)/signoff_$$read.log 2>&1 \
	        || { tail -5 $(VIEWS_COMPARE)/signoff_$$read.log; exit 1; }; \
	    grep -E "^views_reference:|^views_ports:" $(VIEWS_COMPARE)/signoff_$$read.log; \
	done
	@for stem in $(MODEL_STEMS); do \
	    corner=$${stem#shift_}; sdc=$$(case $$stem in shift_*) echo nqe_shift.sdc;; *) echo nqe.sdc;; esac); \
	    CORNER=$$corner VIEWS_LIB=$(COMPARE_MODELS)/nqe_$$stem.lib VIEWS_SDC=$(COMPARE_MODELS)/$$sdc \
	        VIEWS_PORTS=$(VIEWS_COMPARE)/model_$$stem.txt \
	        sta -no_init -exit flow/views_model.tcl > $(VIEWS_COMPARE)/model_$$stem.log 2>&1 \
	        || { tail -5 $(VIEWS_COMPARE)/model_$$stem.log; exit 1; }; \
	    grep -E "^views_model:|^views_ports:" $(VIEWS_COMPARE)/model_$$stem.log; \
	    ! grep -E "Error|Warning" $(VIEWS_COMPARE)/model_$$stem.log || exit 1; \
	done
	$(PYTHON) scripts/compare_views.py --stems $(MODEL_STEMS) --signoff $(VIEWS_COMPARE) --model $(VIEWS_COMPARE) \
	    --sdc $(COMPARE_MODELS)/nqe.sdc $(COMPARE_MODELS)/nqe_shift.sdc --tool $(SIGNOFF_FULL)/timing \
	    | tee $(VIEWS_COMPARE)/table.rst

# Bad cases: the committed SS model with one output's hold arc made 3 ps
# optimistic, a model reading with one port's line missing, the committed FF
# shift model with scan_en's hold made 3 ps optimistic, and FF shift
# readings without scan_en, as if the enable were held again. Each must
# fail the comparison, for the reason given.
COMPARE_BAD := $(VIEWS_COMPARE)/bad
test-views-compare:
	@test -s $(VIEWS_COMPARE)/signoff_func_slow.txt || { echo "test-views-compare: run make views-compare first"; exit 1; }
	@rm -rf $(COMPARE_BAD); mkdir -p $(COMPARE_BAD)
	@$(PYTHON) scripts/margin_model.py --lib $(COMPARE_MODELS)/nqe_slow.lib --out $(COMPARE_BAD)/nqe_slow.lib \
	    --shift "hwr_valid:output_hold:-3" > $(COMPARE_BAD)/margin.log || { cat $(COMPARE_BAD)/margin.log; exit 1; }
	@CORNER=slow VIEWS_LIB=$(COMPARE_BAD)/nqe_slow.lib VIEWS_SDC=$(COMPARE_MODELS)/nqe.sdc \
	    VIEWS_PORTS=$(COMPARE_BAD)/model_slow.txt \
	    sta -no_init -exit flow/views_model.tcl > $(COMPARE_BAD)/model_slow.log 2>&1 \
	    || { tail -5 $(COMPARE_BAD)/model_slow.log; exit 1; }
	@cp $(VIEWS_COMPARE)/signoff_func_slow.txt $(COMPARE_BAD)/
	@if $(PYTHON) scripts/compare_views.py --stems slow --signoff $(COMPARE_BAD) --model $(COMPARE_BAD) \
	    > $(COMPARE_BAD)/optimistic.log 2>&1; then echo "compare_views passed an optimistic arc"; exit 1; fi
	@grep -q "^FAIL hwr_valid output_hold .* above sign-off" $(COMPARE_BAD)/optimistic.log \
	    || { cat $(COMPARE_BAD)/optimistic.log; exit 1; }
	@echo "compare_views rejects the optimistic arc: $$(grep -m1 '^FAIL hwr_valid' $(COMPARE_BAD)/optimistic.log)"
	@cp $(VIEWS_COMPARE)/model_slow.txt $(COMPARE_BAD)/model_slow.txt
	@sed -i '/^hwr_valid output_setup /d' $(COMPARE_BAD)/model_slow.txt
	@if $(PYTHON) scripts/compare_views.py --stems slow --signoff $(COMPARE_BAD) --model $(COMPARE_BAD) \
	    > $(COMPARE_BAD)/missing.log 2>&1; then echo "compare_views passed a missing port"; exit 1; fi
	@grep -q "^FAIL .*hwr_valid output_setup" $(COMPARE_BAD)/missing.log || { cat $(COMPARE_BAD)/missing.log; exit 1; }
	@echo "compare_views rejects the missing port: $$(grep -m1 '^FAIL .*hwr_valid' $(COMPARE_BAD)/missing.log)"
	@$(PYTHON) scripts/margin_model.py --lib $(COMPARE_MODELS)/nqe_shift_fast.lib --out $(COMPARE_BAD)/nqe_shift_fast.lib \
	    --shift "scan_en:input_hold:-3" > $(COMPARE_BAD)/margin_shift.log || { cat $(COMPARE_BAD)/margin_shift.log; exit 1; }
	@CORNER=fast VIEWS_LIB=$(COMPARE_BAD)/nqe_shift_fast.lib VIEWS_SDC=$(COMPARE_MODELS)/nqe_shift.sdc \
	    VIEWS_PORTS=$(COMPARE_BAD)/model_shift_fast.txt \
	    sta -no_init -exit flow/views_model.tcl > $(COMPARE_BAD)/model_shift_fast.log 2>&1 \
	    || { tail -5 $(COMPARE_BAD)/model_shift_fast.log; exit 1; }
	@cp $(VIEWS_COMPARE)/signoff_shift_fast.txt $(COMPARE_BAD)/
	@if $(PYTHON) scripts/compare_views.py --stems shift_fast --signoff $(COMPARE_BAD) --model $(COMPARE_BAD) \
	    > $(COMPARE_BAD)/enable.log 2>&1; then echo "compare_views passed an optimistic scan_en arc"; exit 1; fi
	@grep -q "^FAIL scan_en input_hold shift_fast: .* above sign-off" $(COMPARE_BAD)/enable.log \
	    || { cat $(COMPARE_BAD)/enable.log; exit 1; }
	@echo "compare_views rejects the optimistic scan_en arc: $$(grep -m1 '^FAIL scan_en' $(COMPARE_BAD)/enable.log)"
	@mkdir -p $(COMPARE_BAD)/held
	@grep -v '^scan_en ' $(VIEWS_COMPARE)/signoff_shift_fast.txt > $(COMPARE_BAD)/held/signoff_shift_fast.txt
	@grep -v '^scan_en ' $(VIEWS_COMPARE)/model_shift_fast.txt > $(COMPARE_BAD)/held/model_shift_fast.txt
	@if $(PYTHON) scripts/compare_views.py --stems shift_fast --signoff $(COMPARE_BAD)/held --model $(COMPARE_BAD)/held \
	    > $(COMPARE_BAD)/held.log 2>&1; then echo "compare_views passed shift readings without scan_en"; exit 1; fi
	@grep -q "^FAIL shift_fast: scan_en input_setup not read" $(COMPARE_BAD)/held.log || { cat $(COMPARE_BAD)/held.log; exit 1; }
	@echo "compare_views rejects the held enable: $$(grep -m1 '^FAIL shift_fast: scan_en' $(COMPARE_BAD)/held.log)"

# Sign-off's rebuilt check compares the committed views with these, so they
# are built before the sign-off run.
signoff: $(VIEWS)
