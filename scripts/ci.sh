#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Each step runs in the background with its own log, and its exit code decides.
declare -A started
step() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
  started[$name]=$!
}

finish() {
  local name=$1
  wait "${started[$name]}"
  if [ "$(cat "$out/$name.rc" 2>/dev/null)" = 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# RUN-TIME VIEWS
if ! make --no-print-directory macro-power-view > "$out/macro_power_view.log" 2>&1; then
  echo "FAIL macro_power_view"
  cat "$out/macro_power_view.log"
  exit 1
fi

# SIGN-OFF OF THE SOURCES
step signoff_top signoff run signoff/bosten_mf.toml --only lock,design,bench,mutants,coverage --out "$out/signoff/bosten_mf" -j 6
step signoff_partition signoff run signoff/mf_partition.toml --only lock,design,bench,faults --out "$out/signoff/mf_partition" -j 3

# PARTITION THROUGH GLOBAL PLACEMENT, THEN ITS CONSTRAINTS AND TAPS
# The top synthesizes against the committed partition views, so the partition is not routed here.
step flow sh -c 'make ci-flow BLOCK=mf_partition &&
  signoff run signoff/mf_partition.toml --early build/flow/mf_partition/results/asap7/mf_partition/base/3_3_place_gp.odb --out build/ci/signoff/mf_partition.early -j 2 &&
  make check-floorplan-fails BLOCK=mf_partition &&
  make synth BLOCK=bosten_mf PARTITION_VIEWS=$PWD/views &&
  signoff run signoff/bosten_mf.toml -D partition_views=views --early build/flow/bosten_mf/results/asap7/bosten_mf/base/1_2_yosys.v --out build/ci/signoff/bosten_mf.early -j 2'

# FOUR-STATE RESET CHECK
step reset_xcheck make reset-xcheck

for name in signoff_top signoff_partition reset_xcheck flow; do
  finish "$name"
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
