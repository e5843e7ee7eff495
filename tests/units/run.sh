#!/usr/bin/env bash
set -u

bench=${1:?bench name}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNITS_BUILD:-$root/build/units}/$bench
rtl=${UNITS_RTL:-$root/rtl}
models=$root/tb/models
units=$root/tests/units
python=${PYTHON:-python3}

fail() {
  echo "UNIT $bench FAIL $*"
  exit 1
}

for tool in verilator "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" 2> /dev/null && pwd) || fail "no rtl folder ${UNITS_RTL:-}"

# sources and runs; a run that starts with ! must stop on the named rtl assertion
case $bench in
  fft128)
    files="$rtl/fpe_pkg.sv $rtl/clock_gate.sv $rtl/regfile_64x64.sv $rtl/fft_bf2i.sv $rtl/fft_bf2ii.sv
           $rtl/fft_delay_line.sv $rtl/fft_twiddle_mul.sv $rtl/fft_twiddle_rom_128.sv $rtl/fft_twiddle_rom_32.sv
           $rtl/fft_twiddle_w8.sv $rtl/fft128.sv $models/fakeregfile_64x64.sv $models/ICGx1_ASAP7_75t_L.sv"
    runs=("+vectors=$build/vectors.txt")
    "$python" "$units/fft_vectors.py" --package "$rtl/fpe_pkg.sv" "$build/vectors.txt" ||
      fail "the model did not write the vectors"
    ;;
  bank_write_queue)
    files="$rtl/fpe_pkg.sv $rtl/clock_gate.sv $rtl/bank_write_queue.sv $models/ICGx1_ASAP7_75t_L.sv"
    runs=("+seed=1" "+seed=2 +arrival=90" "+seed=3 +arrival=30 +reads=95" "!bank_write_queue.sv +seed=4 +test=overflow")
    ;;
  cdc_fifo)
    files="$rtl/fpe_pkg.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/regfile_64x64.sv $rtl/cdc_fifo.sv
           $models/fakeregfile_64x64.sv"
    runs=("+seed=1 +wclk_ps=1000 +rclk_ps=2500 +drift_ps=2" "+seed=2 +wclk_ps=2500 +rclk_ps=1000 +drift_ps=-3"
          "+seed=3 +wclk_ps=1000 +rclk_ps=2500 +drift_ps=-1 +resets=30")
    ;;
  *)
    fail "unknown bench"
    ;;
esac

start=$(date +%s)
# shellcheck disable=SC2086
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "${bench}_tb" --Mdir "$build/obj" --build-jobs 2 -CFLAGS -O1 -o "${bench}_tb" \
    $files "$units/${bench}_tb.sv" > "$build/compile.log" 2>&1; then
  grep -E '%Error' "$build/compile.log" | head -20
  fail "verilator did not build the bench (see $build/compile.log)"
fi
compiled=$(date +%s)

status=0
number=0
for run in "${runs[@]}"; do
  number=$((number + 1))
  expect_assertion=""
  if [ "${run:0:1}" = "!" ]; then
    expect_assertion=${run%% *}
    expect_assertion=${expect_assertion#!}
    run=${run#* }
  fi
  log=$build/run$number.log
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/${bench}_tb" $run > "$log" 2>&1
  code=$?

  if [ -n "$expect_assertion" ]; then
    if [ "$code" -ne 0 ] && grep -q "$expect_assertion.*Assertion failed\|Assertion failed.*$expect_assertion" "$log" \
        && grep -q "^UNIT $bench EXPECT" "$log"; then
      echo "$bench $run: PASS (the $expect_assertion assertion stopped the run)"
    else
      tail -5 "$log"
      echo "$bench $run: FAIL (the $expect_assertion assertion did not stop the run)"
      status=1
    fi
  elif [ "$code" -eq 0 ] && [ "$(grep '^UNIT ' "$log" | tail -1)" = "UNIT $bench PASS" ]; then
    grep -E '^(UNIT|summary)' "$log" | sed "s|^|$bench $run: |"
  else
    grep -v '^UNIT' "$log" | tail -15
    echo "$bench $run: FAIL (exit $code, log $log)"
    status=1
  fi
done
finished=$(date +%s)

echo "$bench: build $((compiled - start)) s, runs $((finished - compiled)) s"
if [ "$status" -ne 0 ]; then
  fail "in at least one run"
fi
echo "UNIT $bench PASS"
