# ============================================================================
# report.mk : before-and-after reports of the base and the ECO'd block
# ============================================================================

# The Makefile no longer includes this file: the change is in rtl/ since
# commit 64b6b64. It runs at commit 942f00e (release 1.3) on release 1.2's
# final database.

# Reports, not checks: they read what make signoff and make eco-signoff
# wrote and print tables. Each stops with an error on a missing figure or a
# line that does not parse, and each has a bad case (test-eco-reports).

ECO_COMPARE_BEFORE ?= $(SIGNOFF_FULL)/report.json $(BASE_FLOW)/7_final_clock.rpt build/checks/cell_mix.log
ECO_COMPARE_AFTER  ?= $(ECO_SIGNOFF)/report.json $(ECO_FLOW)/7_final_clock.rpt $(ECO_CHECKS)/cell_mix.log
LIB_DIFF_STEMS     := slow fast shift_slow shift_fast

.PHONY: eco-compare eco-lib-diff test-eco-reports

# Cells, area, slack at SS and FF, clock figures, drop and power of the two
# databases (scripts/before_after.py).
eco-compare:
	@$(PYTHON) scripts/before_after.py --before $(ECO_COMPARE_BEFORE) --after $(ECO_COMPARE_AFTER) \
	    --names "Release 1.2" "ECO"

# Arc-by-arc change of the ECO's committed timing models against the
# base's (scripts/lib_diff.py). The largest change is reported, not bounded.
eco-lib-diff:
	@for stem in $(LIB_DIFF_STEMS); do echo "nqe_$$stem.lib:"; \
	    $(PYTHON) scripts/lib_diff.py views/nqe_$$stem.lib eco/views/nqe_$$stem.lib --top 3 || exit 1; done

# Bad cases: a sign-off report whose ir check gave no drop figure, a
# Liberty model cut short, and one arc moved by 10 ps against a 2 ps limit.
test-eco-reports:
	@mkdir -p $(ECO_DIR)/reports_bad
	@if $(PYTHON) scripts/before_after.py --before $(ECO_COMPARE_BEFORE) \
	    --after tests/cases/before_after_bad/report.json $(BASE_FLOW)/7_final_clock.rpt build/checks/cell_mix.log \
	    > $(ECO_DIR)/reports_bad/before_after.log 2>&1; then echo "before_after passed a report without drop"; exit 1; fi
	@echo "before_after rejects the report without drop: $$(cat $(ECO_DIR)/reports_bad/before_after.log)"
	@head -c 3000 views/nqe_slow.lib > $(ECO_DIR)/reports_bad/cut.lib
	@if $(PYTHON) scripts/lib_diff.py views/nqe_slow.lib $(ECO_DIR)/reports_bad/cut.lib \
	    > $(ECO_DIR)/reports_bad/cut.log 2>&1; then echo "lib_diff passed a cut model"; exit 1; fi
	@echo "lib_diff rejects the cut model: $$(cat $(ECO_DIR)/reports_bad/cut.log)"
	@$(PYTHON) tests/cases/lib_diff_bad/move_arc.py views/nqe_slow.lib $(ECO_DIR)/reports_bad/moved.lib
	@if $(PYTHON) scripts/lib_diff.py views/nqe_slow.lib $(ECO_DIR)/reports_bad/moved.lib --limit 2 \
	    > $(ECO_DIR)/reports_bad/moved.log 2>&1; then echo "lib_diff passed a moved arc"; exit 1; fi
	@echo "lib_diff rejects the moved arc: $$(grep -m1 '^FAIL' $(ECO_DIR)/reports_bad/moved.log)"
