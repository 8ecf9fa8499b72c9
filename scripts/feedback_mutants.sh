#!/bin/bash
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD_DIR MUTANT.patch..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
shift
runs="counts feedback"

# Builds the bench from a copy of the checkout's rtl, model and tb with one patch applied, runs it and sets
# verdicts. A step that cannot run returns 1, and so does a run that ends without a verdict.
check() {
  local work=$build/$1
  local patch_file=$2
  local run
  local verdict
  verdicts=""
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$root/model" "$root/tb" "$work/" || return 1
  if [ -n "$patch_file" ]; then
    patch -d "$work" -p1 < "$(realpath "$patch_file")" > "$work/patch.log" 2>&1 || return 1
  fi

  (
    cd "$work" &&
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module bosten_mf_tb -j 4 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir obj -o bench \
      model/bosten_mf_model_pkg.sv $(ls rtl/*.sv | sort) tb/models/fakeregfile_128x64.sv \
      tb/models/ICGx1_ASAP7_75t_R.sv tb/bosten_mf_tb.sv
  ) > "$work/build.log" 2>&1 || return 1

  for run in $runs; do
    timeout 600 "$work/obj/bench" +test=$run +seed=1 +period_ns=1 > "$work/$run.log" 2>&1
    verdict=$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$' "$work/$run.log" | tail -n 1)
    case $verdict in
      "BENCH PASS") verdicts="$verdicts $run:pass" ;;
      "BENCH FAIL "*) verdicts="$verdicts $run:FAIL" ;;
      *) return 1 ;;
    esac
  done
}

# UNCHANGED DESIGN
if ! check unchanged ""; then
  echo "unchanged design: cannot build or run, see $build/unchanged"
  exit 1
fi
if [ "$verdicts" != " counts:pass feedback:pass" ]; then
  echo "unchanged design fails:$verdicts"
  exit 1
fi

# MUTANTS
status=0
for patch_file in "$@"; do
  name=$(basename "$patch_file" .patch)
  if ! check "$name" "$patch_file"; then
    printf '%-12s CANNOT RUN, see %s\n' "$name" "$build/$name"
    status=1
  elif [[ $verdicts == *FAIL* ]]; then
    printf '%-12s CAUGHT  %s\n' "$name" "$verdicts"
  else
    printf '%-12s SURVIVED%s\n' "$name" "$verdicts"
    status=1
  fi
done
exit $status
