# ============================================================================
# eco.mk : patched copy of the design for the coalescing-time ECO
# ============================================================================

# The Makefile no longer includes this file: the change is in rtl/ since
# commit 64b6b64. It runs at commit 942f00e (release 1.3) on release 1.2's
# final database.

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

# ============================================================================
# ECO stages on the base's final database
# ============================================================================

# The stages read the base's final database and write their own under
# build/eco_coalesce/flow, so that the base stays signed off as released.
# Each stage runs again when the content of its inputs changes.
BASE_FLOW   ?= build/flow
ECO_FLOW    := $(ECO_DIR)/flow
ECO_THREADS := 4
# Thread counts of the repair and of global routing, pinned as run; the
# detailed router takes detail_threads from flow/detail_config.tcl.
ECO_REPAIR_THREADS := 2
ECO_ROUTE_THREADS  := 8
ECO_FINAL   := $(ECO_FLOW)/7_final.odb

define eco_stamp
@mkdir -p $(ECO_FLOW)
@{ sha256sum $(1); echo 'THREADS=$(ECO_THREADS) $(ECO_REPAIR_THREADS) $(ECO_ROUTE_THREADS) SDC=$(SDC_FILE)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: eco-logic eco-repair eco-route eco-final eco-timing

# ---- Patched netlist, remade when the copy changes -----------------------------
# Make runs again in the ECO's folder for synthesis and finish, where the
# flow's own rules make this netlist.
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_FLOW)/1_synth.v: $(ECO_COPY)/design.json FORCE
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) DESIGN_JSON=$(ECO_COPY)/design.json
endif

# ---- Logic: cones, dead cells, placement and scan ----------------------------
ECO_LOGIC_INPUTS := $(BASE_FLOW)/7_final.odb $(BASE_FLOW)/1_synth.v $(ECO_FLOW)/1_synth.v \
                    eco/eco_logic.py eco/netlist.py eco/sites.py flow/open.tcl flow/config.tcl \
                    $(BASE_FLOW)/6_2_eco.spef $(BASE_FLOW)/5_cts.chains $(SDC_FILE)

$(ECO_FLOW)/7_1_eco_logic.stamp: $(ECO_LOGIC_INPUTS) FORCE
	$(call eco_stamp,$(ECO_LOGIC_INPUTS))
$(ECO_FLOW)/7_1_eco_logic.odb: $(ECO_FLOW)/7_1_eco_logic.stamp
	FLOW_DIR=$(ECO_FLOW) THREADS=$(ECO_THREADS) ECO_START=$(BASE_FLOW)/7_final.odb \
	    ECO_SYNTH=$(ECO_FLOW)/1_synth.v ECO_BASE_SYNTH=$(BASE_FLOW)/1_synth.v ECO_OUT=$@.new \
	    ECO_BASE_SPEF=$(BASE_FLOW)/6_2_eco.spef ECO_BASE_CHAINS=$(BASE_FLOW)/5_cts.chains SDC_FILE=$(SDC_FILE) \
	    ECO_REPORT=$(ECO_FLOW)/7_1_eco_logic /usr/bin/time -f "eco: %e s, peak %M kB" \
	    openroad -python -exit eco/eco_logic.py 2>&1 | tee $(ECO_FLOW)/7_1_eco_logic.log | grep -E "^eco:|Error|ERROR"
	@test -s $@.new && mv -f $@.new $@

eco-logic: $(ECO_FLOW)/7_1_eco_logic.odb
eco-repair: $(ECO_FLOW)/7_2_eco_repair.odb

# ---- Hold repair on the base's parasitics ----------------------------------------
# The margin is the base's least hold slack in its own sign-off run, which
# make signoff leaves in its report.
BASE_SIGNOFF ?= build/signoff/full
ECO_REPAIR_INPUTS := $(ECO_FLOW)/7_1_eco_logic.odb $(BASE_FLOW)/6_2_eco.spef eco/eco_repair.tcl eco/eco_repair.py eco/sites.py \
                     flow/corners.tcl flow/config.tcl flow/backend_config.tcl flow/slack.tcl $(SDC_FILE) \
                     $(BASE_SIGNOFF)/report.json

$(ECO_FLOW)/7_2_eco_repair.stamp: $(ECO_FLOW)/7_1_eco_logic.odb FORCE
	$(call eco_stamp,$(ECO_REPAIR_INPUTS))
$(ECO_FLOW)/7_2_eco_repair.odb: $(ECO_FLOW)/7_2_eco_repair.stamp
	margin=$$($(PYTHON) -c "import json, sys; print(round(1000 * json.load(open(sys.argv[1]))['figures']['hold_slack_ns'], 2))" \
	    $(BASE_SIGNOFF)/report.json) || { echo "eco_repair: no hold slack in $(BASE_SIGNOFF)/report.json"; exit 1; }; \
	FLOW_DIR=$(ECO_FLOW) THREADS=$(ECO_REPAIR_THREADS) ECO_REPAIR_IN=$(ECO_FLOW)/7_1_eco_logic.odb \
	    ECO_HOLD_MARGIN_PS=$$margin ECO_OWN_CELLS=$(ECO_FLOW)/7_1_eco_logic.cells \
	    ECO_BASE_SPEF=$(BASE_FLOW)/6_2_eco.spef ECO_REPAIR_NETS=$(ECO_FLOW)/7_1_eco_logic.nets \
	    ECO_REPAIR_REPORT=$(ECO_FLOW)/7_2_eco_repair ECO_REPAIR_OUT=$@.new \
	    openroad -python -exit eco/eco_repair.py 2>&1 | tee $(ECO_FLOW)/7_2_eco_repair.log \
	    | grep -E "^eco_repair:|^slack:|Error|ERROR"
	@test -s $@.new && mv -f $@.new $@

# ---- Route of the changed nets -----------------------------------------------
# The detailed router tiles the whole die even for a few nets, so this stage
# needs the memory of a full route (38 GB at 12 threads) and runs alone.
ECO_ROUTE_INPUTS := $(ECO_FLOW)/7_2_eco_repair.odb eco/eco_route.tcl eco/wire_changes.py flow/open.tcl flow/config.tcl \
                    flow/backend_config.tcl flow/route_config.tcl flow/detail_config.tcl

$(ECO_FLOW)/7_3_eco_route.stamp: $(ECO_FLOW)/7_2_eco_repair.odb FORCE
	$(call eco_stamp,$(ECO_ROUTE_INPUTS))
# A route that stops on pins without access (DRT-1231) runs again with
# their nets unwired, at most three times in all.
define eco_route_attempts
rm -f $(2).pins $@.new; \
for attempt in 1 2 3; do \
    FLOW_DIR=$(ECO_FLOW) THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_IN=$(1) ECO_ROUTE_NETS=$(3) ECO_ROUTE_PINS=$(2).pins \
        ECO_ROUTE_OUT=$@.new ECO_ROUTE_REPORT=$(2) \
        /usr/bin/time -f "eco_route: %e s, peak %M kB" openroad -no_init -exit eco/eco_route.tcl 2>&1 \
        | tee $(2).log | grep -E "^eco_route:|DRT-0199|Error|ERROR"; \
    test -s $@.new && break; \
    pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(2).log); \
    test -n "$$pins" || exit 1; \
    echo "$$pins" >> $(2).pins; echo "eco_route: attempt $$attempt stopped on pins without access: $$pins"; \
done; \
test -s $@.new
endef

$(ECO_FLOW)/7_3_eco_route.odb: $(ECO_FLOW)/7_3_eco_route.stamp
	@$(call eco_route_attempts,$(ECO_FLOW)/7_2_eco_repair.odb,$(ECO_FLOW)/7_3_eco_route,$(ECO_FLOW)/7_2_eco_repair.nets)
	WIRES_BEFORE=$(BASE_FLOW)/7_final.odb WIRES_AFTER=$@.new WIRES_LISTED=$(ECO_FLOW)/7_3_eco_route.routed \
	    WIRES_REPORT=$(ECO_FLOW)/7_3_eco_route.wires openroad -python -no_init -exit eco/wire_changes.py 2>&1 \
	    | grep -E "^wire_changes:|Error|ERROR"
	@test -s $@.new && mv -f $@.new $@

eco-route: $(ECO_FLOW)/7_3_eco_route.odb

# ---- Extracted timing of the routed ECO --------------------------------------
$(ECO_FLOW)/7_3_eco_route.timing: $(ECO_FLOW)/7_3_eco_route.odb eco/eco_timing.tcl flow/slack.tcl
	FLOW_DIR=$(ECO_FLOW) THREADS=$(ECO_THREADS) ECO_TIMING_DB=$(ECO_FLOW)/7_3_eco_route.odb \
	    ECO_TIMING_REPORT=$(ECO_FLOW)/7_3_eco_route openroad -no_init -exit eco/eco_timing.tcl 2>&1 \
	    | tee $(ECO_FLOW)/7_3_eco_route_timing.log | grep -E "^(eco|slack|clock):|Error|ERROR"
	@grep -E "^(eco|slack|clock):" $(ECO_FLOW)/7_3_eco_route_timing.log > $@

eco-timing: $(ECO_FLOW)/7_3_eco_route.timing

# ---- Setup and slew repair on the routed ECO's parasitics -------------------------
# The new cells sit where the kept wires leave room, some of them far from
# their logic, so their long nets are repaired on extracted parasitics and
# routed once more.
ECO_SETUP_INPUTS := $(ECO_FLOW)/7_3_eco_route.odb $(ECO_FLOW)/7_3_eco_route.timing eco/eco_setup.tcl \
                    $(ECO_FLOW)/7_1_eco_logic.cells $(ECO_FLOW)/7_2_eco_repair.cells $(ECO_FLOW)/7_2_eco_repair.nets \
                    eco/eco_repair.py eco/sites.py flow/corners.tcl flow/config.tcl flow/backend_config.tcl \
                    flow/route_config.tcl flow/slack.tcl $(SDC_FILE)

$(ECO_FLOW)/7_4_eco_setup.stamp: $(ECO_FLOW)/7_3_eco_route.timing FORCE
	$(call eco_stamp,$(ECO_SETUP_INPUTS))
$(ECO_FLOW)/7_4_eco_setup.odb: $(ECO_FLOW)/7_4_eco_setup.stamp
	FLOW_DIR=$(ECO_FLOW) THREADS=$(ECO_REPAIR_THREADS) ECO_REPAIR_TCL=eco/eco_setup.tcl ECO_REPAIR_REACH_UM=60 \
	    ECO_OWN_CELLS="$(ECO_FLOW)/7_1_eco_logic.cells $(ECO_FLOW)/7_2_eco_repair.cells" \
	    ECO_ROUTED_NETS=$(ECO_FLOW)/7_2_eco_repair.nets \
	    ECO_REPAIR_IN=$(ECO_FLOW)/7_3_eco_route.odb ECO_BASE_SPEF=$(ECO_FLOW)/7_3_eco_route.spef \
	    ECO_REPAIR_REPORT=$(ECO_FLOW)/7_4_eco_setup ECO_REPAIR_OUT=$@.new \
	    openroad -python -exit eco/eco_repair.py 2>&1 | tee $(ECO_FLOW)/7_4_eco_setup.log \
	    | grep -E "^eco_setup:|^eco_repair:.*route|^slack:|Error|ERROR"
	@test -s $@.new && mv -f $@.new $@

ECO_ROUTE2_INPUTS := $(ECO_FLOW)/7_4_eco_setup.odb eco/eco_route.tcl eco/wire_changes.py flow/open.tcl \
                     flow/config.tcl flow/backend_config.tcl flow/route_config.tcl flow/detail_config.tcl

$(ECO_FLOW)/7_5_eco_route.stamp: $(ECO_FLOW)/7_4_eco_setup.odb FORCE
	$(call eco_stamp,$(ECO_ROUTE2_INPUTS))
# With no net changed by the setup repair, the routed database stands as it
# is, since a route of no net would still tile the whole die.
$(ECO_FLOW)/7_5_eco_route.odb: $(ECO_FLOW)/7_5_eco_route.stamp
	@if [ ! -s $(ECO_FLOW)/7_4_eco_setup.nets ]; then \
	    echo "eco_route: the setup repair changed no net, so the first route stands" | tee $(ECO_FLOW)/7_5_eco_route.log; \
	    cp $(ECO_FLOW)/7_4_eco_setup.odb $@.new; : > $(ECO_FLOW)/7_5_eco_route.routed; \
	else $(call eco_route_attempts,$(ECO_FLOW)/7_4_eco_setup.odb,$(ECO_FLOW)/7_5_eco_route,$(ECO_FLOW)/7_4_eco_setup.nets); fi
	cat $(ECO_FLOW)/7_3_eco_route.routed $(ECO_FLOW)/7_5_eco_route.routed | sort -u > $(ECO_FLOW)/7_5_eco_route.listed
	WIRES_BEFORE=$(BASE_FLOW)/7_final.odb WIRES_AFTER=$@.new WIRES_LISTED=$(ECO_FLOW)/7_5_eco_route.listed \
	    WIRES_REPORT=$(ECO_FLOW)/7_5_eco_route.wires openroad -python -no_init -exit eco/wire_changes.py 2>&1 \
	    | grep -E "^wire_changes:|Error|ERROR"
	@test -s $@.new && mv -f $@.new $@

$(ECO_FLOW)/7_5_eco_route.timing: $(ECO_FLOW)/7_5_eco_route.odb eco/eco_timing.tcl flow/slack.tcl
	FLOW_DIR=$(ECO_FLOW) THREADS=$(ECO_THREADS) ECO_TIMING_DB=$(ECO_FLOW)/7_5_eco_route.odb \
	    ECO_TIMING_REPORT=$(ECO_FLOW)/7_5_eco_route openroad -no_init -exit eco/eco_timing.tcl 2>&1 \
	    | tee $(ECO_FLOW)/7_5_eco_route_timing.log | grep -E "^(eco|slack|clock):|Error|ERROR"
	@grep -E "^(eco|slack|clock):" $(ECO_FLOW)/7_5_eco_route_timing.log > $@

.PHONY: eco-setup eco-route2
eco-setup: $(ECO_FLOW)/7_4_eco_setup.odb
eco-route2: $(ECO_FLOW)/7_5_eco_route.timing

# ---- Fill, final views and GDS -------------------------------------------------
# The base's finish stage and GDS rule, run in the ECO's folder.
ECO_ROUTED := 7_5_eco_route
eco-final: $(ECO_FLOW)/$(ECO_ROUTED).odb
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) ROUTED_DB=$(ECO_ROUTED) \
	    DESIGN_JSON=$(ECO_COPY)/design.json $(ECO_FLOW)/7_final.gds

# ============================================================================
# ECO sign-off
# ============================================================================

# The ECO's own sign-off configuration, with the clock report, the own checks
# and the model comparison run on the ECO database as make signoff runs them
# on the base. The scan shift simulation takes the chain list that the logic
# stage traced, and the four-state reset simulation the patched RTL. It ends
# with the before-and-after reports (eco/report.mk), which read the base's
# sign-off run and checks: run make signoff first.
ECO_SIGNOFF := build/signoff/eco_coalesce
ECO_CHECKS  := $(ECO_DIR)/checks
ECO_VARS    := FLOW_DIR=$(ECO_FLOW) ROUTED_DB=$(ECO_ROUTED) DESIGN_JSON=$(ECO_COPY)/design.json CHECKS_DIR=$(ECO_CHECKS) \
               SCAN_CHAIN_LIST=$(ECO_FLOW)/7_1_eco_logic.chains FLOORPLAN_SUMMARY=$(BASE_FLOW)/2_floorplan.json \
               SOURCES_CONFIG=signoff/nqe_eco_coalesce.toml SOURCES_WRITTEN=$(BASE_FLOW)/3_pdn.sources.toml \
               SIGNOFF_FULL=$(ECO_SIGNOFF) COMPARE_MODELS=eco/views CLOCK_REFERENCE=flow/clock_reference.toml

.PHONY: eco-views eco-signoff eco-checks

# The clock report and the own checks on the ECO database, without sign-off.
# The seven new flops of the prescaler lengthen the chains of their leaves,
# so the ECO's chains may differ by up to eight flops.
ECO_FLOORPLAN := FLOORPLAN_DEF=$(ECO_FLOW)/7_final.def FLOORPLAN_CHAINS=$(ECO_FLOW)/7_1_eco_logic.chains \
                 FLOORPLAN_SPREAD=8 check-floorplan

eco-checks: eco-final
	@status=0; $(MAKE) --no-print-directory $(ECO_VARS) clock-report || status=1; \
	    $(MAKE) --no-print-directory -k $(ECO_VARS) CHECK_ODB=$(ECO_FINAL) own-checks || status=1; \
	    $(MAKE) --no-print-directory $(ECO_FLOORPLAN) || status=1; \
	    exit $$status

eco-views: eco-final
	@$(MAKE) --no-print-directory $(ECO_VARS) views

eco-signoff: eco-views
	@status=0; signoff run signoff/nqe_eco_coalesce.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || status=1; \
	    $(MAKE) --no-print-directory $(ECO_VARS) clock-report || status=1; \
	    $(MAKE) --no-print-directory -k $(ECO_VARS) CHECK_ODB=$(ECO_FINAL) own-checks selftests || status=1; \
	    $(MAKE) --no-print-directory $(ECO_FLOORPLAN) || status=1; \
	    $(MAKE) --no-print-directory test-eco-logic test-eco-chains || status=1; \
	    $(MAKE) --no-print-directory $(ECO_VARS) views-compare || status=1; \
	    $(MAKE) --no-print-directory $(ECO_VARS) test-views-compare || status=1; \
	    $(MAKE) --no-print-directory eco-compare > $(ECO_DIR)/before_after.txt || status=1; cat $(ECO_DIR)/before_after.txt; \
	    $(MAKE) --no-print-directory eco-lib-diff > $(ECO_DIR)/lib_diff.txt || status=1; cat $(ECO_DIR)/lib_diff.txt; \
	    $(MAKE) --no-print-directory test-eco-reports || status=1; \
	    exit $$status

# Bad case of the logic stage: one reconnected pin goes back to its old net,
# and the stage's simulation check must stop it.
.PHONY: test-eco-logic
test-eco-logic: $(ECO_FLOW)/7_1_eco_logic.odb
	@mkdir -p $(ECO_DIR)/bad_point
	@if ECO_BAD_POINT=1 FLOW_DIR=$(ECO_FLOW) THREADS=$(ECO_THREADS) ECO_START=$(BASE_FLOW)/7_final.odb \
	    ECO_SYNTH=$(ECO_FLOW)/1_synth.v ECO_BASE_SYNTH=$(BASE_FLOW)/1_synth.v ECO_OUT=$(ECO_DIR)/bad_point/eco.odb \
	    ECO_BASE_SPEF=$(BASE_FLOW)/6_2_eco.spef ECO_BASE_CHAINS=$(BASE_FLOW)/5_cts.chains SDC_FILE=$(SDC_FILE) \
	    ECO_REPORT=$(ECO_DIR)/bad_point/7_1_eco_logic openroad -python -exit eco/eco_logic.py \
	    > $(ECO_DIR)/bad_point/log 2>&1; then echo "eco_logic passed the moved pin"; exit 1; fi
	@grep -q "^eco: patched: [0-9]* endpoints differ from the patched netlist" $(ECO_DIR)/bad_point/log \
	    || { tail -5 $(ECO_DIR)/bad_point/log; exit 1; }
	@echo "eco_logic rejects the moved pin: $$(grep -m1 'endpoints differ' $(ECO_DIR)/bad_point/log)"

# Bad case of the chain trace: a base chain list whose chain 3 is one flop
# shorter than the database's must stop the stage.
.PHONY: test-eco-chains
test-eco-chains: $(ECO_FLOW)/7_1_eco_logic.odb
	@mkdir -p $(ECO_DIR)/bad_chains
	@awk '$$2 == 3 { $$3 = $$3 - 1 } { print }' $(BASE_FLOW)/5_cts.chains > $(ECO_DIR)/bad_chains/5_cts.chains
	@! cmp -s $(ECO_DIR)/bad_chains/5_cts.chains $(BASE_FLOW)/5_cts.chains || { echo "test-eco-chains: bad case not made"; exit 1; }
	@if FLOW_DIR=$(ECO_FLOW) THREADS=$(ECO_THREADS) ECO_START=$(BASE_FLOW)/7_final.odb \
	    ECO_SYNTH=$(ECO_FLOW)/1_synth.v ECO_BASE_SYNTH=$(BASE_FLOW)/1_synth.v ECO_OUT=$(ECO_DIR)/bad_chains/eco.odb \
	    ECO_BASE_SPEF=$(BASE_FLOW)/6_2_eco.spef ECO_BASE_CHAINS=$(ECO_DIR)/bad_chains/5_cts.chains SDC_FILE=$(SDC_FILE) \
	    ECO_REPORT=$(ECO_DIR)/bad_chains/7_1_eco_logic openroad -python -exit eco/eco_logic.py \
	    > $(ECO_DIR)/bad_chains/log 2>&1; then echo "eco_logic passed a wrong chain list"; exit 1; fi
	@grep -q "^eco: .*scan chain 3 without the new flops is .* and the base lists" $(ECO_DIR)/bad_chains/log \
	    || { tail -5 $(ECO_DIR)/bad_chains/log; exit 1; }
	@echo "eco_logic rejects the wrong chain list: $$(grep -m1 'the base lists' $(ECO_DIR)/bad_chains/log | cut -c1-100)"

# ---- Picture of the ECO ---------------------------------------------------------
# The window of the die with the ECO's cells in red and the wires of every
# net that it routed (eco/eco_image.py), from the routed database.
.PHONY: eco-image
eco-image: $(ECO_FLOW)/$(ECO_ROUTED).odb
	ECO_IMAGE_DB=$(ECO_FLOW)/$(ECO_ROUTED).odb ECO_IMAGE_NETS=$(ECO_FLOW)/7_5_eco_route.listed \
	    ECO_IMAGE_CELLS="$(ECO_FLOW)/7_1_eco_logic.cells $(ECO_FLOW)/7_2_eco_repair.cells $(ECO_FLOW)/7_4_eco_setup.cells" \
	    ECO_IMAGE_DUMP=$(ECO_FLOW)/eco_image.json openroad -python -exit eco/eco_image.py 2>&1 | grep -E "^eco_image:|Error|ERROR"
	$(PYTHON_EXE) eco/eco_image.py --dump $(ECO_FLOW)/eco_image.json --out $(ECO_FLOW)/eco_image.png
