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

# reference model and its generated cases
step model python3 model/test_model.py
step cases sh -c 'python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases'

# specification checks of the RTL and its testbench
step function signoff run signoff/alpm_top_1200.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci_function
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

# wide-memory derivative: the top's bench with its partitions, its partition's own bench, coverage and
# mutants, the two bucket memories side by side, and its partition through placement with its checks
step wide-function signoff run signoff/alpm_top_wide.toml --only design,bench -j 8 --out build/signoff/ci_wide_function
step wide-partition-function signoff run signoff/alpm_partition_wide.toml --only design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci_wide_partition_function
step bucket-compare make bucket-compare
step wide-partition make LEVEL=alpm_partition VARIANT=wide ci-level

# the statistics counts across their 48-bit wrap, and the proofs that survivors change no port
step stats-wrap make stats-wrap
step mutant-proofs make -j 4 mutant-proofs

if [ $failed -ne 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
