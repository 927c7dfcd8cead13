#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : continuous integration steps with a pass and fail count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
missed=()

# Each step runs with its log in build/ci and counts once.
step() {
   local name=$1
   shift
   local start=$SECONDS
   if "$@" > "$OUT/$name.log" 2>&1; then
      passed=$((passed + 1))
      echo "PASS  $name  ($((SECONDS - start)) s)"
   else
      failed=$((failed + 1))
      missed+=("$name")
      echo "FAIL  $name  ($((SECONDS - start)) s)"
      tail -25 "$OUT/$name.log"
   fi
}

# A sign-off run passes with SIGNOFF PASS, OPEN (every miss pending) or
# PARTIAL (checks left out by --only or --early).
signoff_step() {
   signoff run signoff/nqe.toml "$@" || return 1
}

# ---- Reference model ---------------------------------------------------------
step model_tests python3 -m pytest -q tests/test_nqe_ref.py

# ---- Function: bench, coverage and mutants -----------------------------------
step function signoff_step --only lock,design,bench,coverage,mutants --out "$OUT/function"

# ---- Flow through global placement, with its checks --------------------------
step place make --no-print-directory ci-place

# ---- Constraints and taps on the placed database -----------------------------
step early signoff_step --early build/flow/ci/4_1_global.odb --out "$OUT/early"

# ---- Own checks and their bad inputs ------------------------------------------
if [ -f checks.mk ]; then
   step own_checks make --no-print-directory ci-checks
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
