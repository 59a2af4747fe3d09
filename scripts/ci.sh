#!/bin/sh
# every step runs, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
logs=build/ci
mkdir -p $logs

record() {
  name=$1
  status=$2
  seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($seconds s)"
  fi
}

step() {
  name=$1
  shift
  echo "=== $name"
  start=$(date +%s)
  "$@"
  record "$name" $? $(($(date +%s) - start))
}

# Steps that share no build folder run side by side, each with its own log, which is printed
# when the group ends.
group=""

background() {
  name=$1
  shift
  group="$group $name"
  (
    start=$(date +%s)
    "$@" > $logs/$name.log 2>&1
    echo "$? $(($(date +%s) - start))" > $logs/$name.status
  ) &
}

collect() {
  wait
  for name in $group; do
    echo "=== $name"
    cat $logs/$name.log
    if [ -s $logs/$name.status ]; then
      read status seconds < $logs/$name.status
    else
      status=1
      seconds=0
    fi
    record "$name" "$status" "$seconds"
  done
  group=""
}

# reference model and its generated cases
step model python3 model/test_model.py
step cases sh -c 'python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases'

# Specification checks of the RTL and its testbench, both slices side by side, with the four-state
# check, the derivative's two bucket memories compared, the derivative's partition through placement
# with its checks (the one step here that builds the kit), the statistics wrap and the proofs that
# survivors change no port. The top's mutants take longest, so that run gets most of the cores.
background function signoff run signoff/alpm_top_1200.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci_function
background partition-function signoff run signoff/alpm_partition_1200.toml --only design,bench,coverage,mutants -j 2 \
  --out build/signoff/ci_partition_function
background wide-function signoff run signoff/alpm_top_wide.toml --only design,bench -j 2 --out build/signoff/ci_wide_function
background wide-partition-function signoff run signoff/alpm_partition_wide.toml --only design,bench,coverage,mutants -j 2 \
  --out build/signoff/ci_wide_partition_function
background xcheck sh tools/xcheck.sh
background bucket-compare make bucket-compare
background wide-partition make LEVEL=alpm_partition VARIANT=wide ci-level
background stats-wrap make stats-wrap
background mutant-proofs make mutant-proofs
collect

# The standard partition goes through placement and its spares, its checks, equivalence and the
# early sign-off, then its abstract, and the top's netlist is held to its constraints with the
# partition read through that abstract, then its placement with spares against the floorplan, SLVT
# and spare plans.
step partition make LEVEL=alpm_partition ci-level
step partition-views make LEVEL=alpm_partition abstract
step top-synthesis make LEVEL=alpm_top synth
step top-early signoff run signoff/alpm_top_1200.toml --early build/alpm_top/synth.v --out build/signoff/ci_top_early
step top-placement make LEVEL=alpm_top check-floorplan check-slvt check-spares

if [ $failed -ne 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
