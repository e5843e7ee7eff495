#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SNR_BUILD:-$root/build/snr}
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
cd "$root" || exit 1

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "SNR FAIL $tool not found"
    exit 1
  fi
done

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "SNR FAIL cannot read design.json"
  exit 1
}

# the project's bench, built as sign-off builds it
rm -rf "$build/obj"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --build-jobs 4 --Mdir "$build/obj" --top-module fpe_tb -o fpe_tb \
    tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
    $rtl_files tb/fpe_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "SNR FAIL verilator did not build fpe_tb"
  exit 1
fi

status=0
for name in "$@"; do
  log="$build/case=$name.log"
  "$build/obj/fpe_tb" +case=$name +period_ns=1 > "$log" 2>&1
  code=$?
  grep -E 'ERROR|Assertion|%Error|SNR|BENCH|FIGURE' "$log"
  if [ "$code" -ne 0 ] || grep -qE 'BENCH FAIL|Assertion failed|%Error' "$log" \
      || [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
    echo "SNR FAIL case=$name"
    status=1
  else
    echo "SNR PASS case=$name"
  fi
done
exit $status
