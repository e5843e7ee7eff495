#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${GAPS_BUILD:-$root/build/gaps}
unit=${1:-}
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
cd "$root" || exit 1

for tool in verilator python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "GAPS FAIL $tool not found"
    exit 1
  fi
done

verilate() {
  local top=$1 folder=$2
  shift 2
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      --build-jobs 2 --Mdir "$folder/obj" --top-module "$top" -o "$top" "$@" > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "GAPS FAIL verilator did not build $top"
    exit 1
  fi
}

# one run passes when its last line is BENCH PASS and nothing failed before it
run() {
  local binary=$1 log=$2
  shift 2
  "$binary" "$@" > "$log" 2>&1
  local status=$?
  grep -E 'ERROR|Assertion|%Error' "$log" | head -8
  grep -E 'BENCH|FIGURE|^case|^output packet|beats written' "$log"
  if [ "$status" -ne 0 ] || grep -qE 'BENCH FAIL|Assertion failed|%Error' "$log" \
      || [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
    echo "GAPS FAIL $(basename "$log" .log)"
    return 1
  fi
  echo "GAPS PASS $(basename "$log" .log)"
}

status=0
case "$unit" in
  fifo)
    verilate fifo_flush_tb "$build/fifo" rtl/fpe_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
      tb/models/fakeregfile_64x64.sv rtl/regfile_64x64.sv rtl/cdc_fifo.sv tests/gaps/fifo_flush_tb.sv
    for seed in 1 2 3; do
      run "$build/fifo/obj/fifo_flush_tb" "$build/fifo/seed=$seed.log" +seed=$seed || status=1
    done
    ;;
  bench)
    rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
      echo "GAPS FAIL cannot read design.json"
      exit 1
    }
    verilate fpe_tb "$build/bench" tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv \
      tb/models/ICGx1_ASAP7_75t_L.sv $rtl_files tb/fpe_tb.sv
    names=$(ls tests/gaps/cases 2> /dev/null)
    if [ -z "$names" ]; then
      echo "GAPS FAIL no case in tests/gaps/cases"
      exit 1
    fi
    for name in $names; do
      run "$build/bench/obj/fpe_tb" "$build/bench/case=$name.log" +case=$name +cases=tests/gaps/cases +exact_flags +period_ns=1 \
        || status=1
    done
    ;;
  *)
    echo "GAPS FAIL unknown unit '$unit', use fifo or bench"
    exit 1
    ;;
esac
exit $status
