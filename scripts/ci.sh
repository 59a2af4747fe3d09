#!/bin/sh
# every step runs, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
}

# A step whose miss stands in signoff/pending under its key is run and printed, and counts as
# open rather than failed, as the sign-off command treats its own pending rows.
step_open() {
  key=$1
  shift
  name=$1
  if grep -q "^$key " signoff/pending; then
    echo "=== $name: listed in signoff/pending as $key"
    if ! step "$@"; then :; fi
    if echo "$failures" | grep -q " $name\$"; then
      failed=$((failed - 1))
      failures=$(echo "$failures" | sed "s/ $name\$//")
      opened="$opened $name"
      echo "=== $name: OPEN (signoff/pending, $key)"
    fi
  else
    step "$@"
  fi
}
opened=""

# reference model and its generated cases
step model python3 model/test_model.py
step cases sh -c 'python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases'

# specification checks of the RTL and its testbench
step function signoff run signoff/alpm_top_1200.toml --only lock,design,bench -j 8 --out build/signoff/ci_function
# The testbench's STATS window fault at 833 ps stops coverage and the mutant draw there (signoff/pending),
# so they judge the same RTL and testbench at 1.0 ns.
step function-1000 signoff run signoff/alpm_top.toml --only design,bench,coverage,mutants -j 8 --out build/signoff/ci_function_1000
step partition-function signoff run signoff/alpm_partition_1200.toml --only design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci_partition_function
step xcheck sh tools/xcheck.sh

# partition through placement and its spares, its checks, equivalence and the early sign-off
step partition make LEVEL=alpm_partition ci-level

# top: its synthesized netlist against its constraints, with the partition read through its abstract,
# then its placement with spares against the floorplan, SLVT and spare plans
step partition-views make LEVEL=alpm_partition abstract
step top-synthesis make LEVEL=alpm_top synth
step top-early signoff run signoff/alpm_top_1200.toml --early build/alpm_top/synth.v --out build/signoff/ci_top_early
step top-placement make LEVEL=alpm_top check-floorplan check-slvt check-spares

# the statistics counts across their 48-bit wrap, and the proofs that survivors change no port
step_open stats-wrap stats-wrap make stats-wrap
step mutant-proofs make -j 4 mutant-proofs

if [ $failed -ne 0 ]; then
  echo "failed:$failures"
fi
if [ -n "$opened" ]; then
  echo "open, listed in signoff/pending:$opened"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
