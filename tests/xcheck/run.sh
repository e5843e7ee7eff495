#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
cd "$root" || exit 1

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL $tool not found"
    exit 1
  fi
done

# rtl list from design.json, in its order
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "XCHECK FAIL cannot read design.json"
  exit 1
}

# XCHECK_REPLACE="rtl/a.sv=other/a.sv ..." compiles another copy of a file in its place
files=""
for file in $rtl_files; do
  for pair in ${XCHECK_REPLACE:-}; do
    if [ "${pair%%=*}" = "$file" ]; then
      file=${pair#*=}
    fi
  done
  files="$files $file"
done

# icarus cannot evaluate the rtl concurrent assertions, so they are left out
start=$(date +%s%N)
if ! iverilog -g2012 -gsupported-assertions -s fpe_xcheck_tb -o "$build/xcheck.vvp" \
    tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
    $files tests/xcheck/fpe_xcheck_tb.sv > "$build/compile.log" 2>&1; then
  grep -v 'constant selects in always_' "$build/compile.log"
  echo "XCHECK FAIL iverilog did not compile the design"
  exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/sim.log" 2>&1
status=$?
end=$(date +%s%N)
cat "$build/sim.log"
echo "xcheck: compile and run took $(( (end - start) / 1000000 )) ms"

if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL vvp exited with status $status"
  exit 1
fi
if ! grep -q '^XCHECK PASS$' "$build/sim.log"; then
  grep -q '^XCHECK FAIL' "$build/sim.log" || echo "XCHECK FAIL no result printed"
  exit 1
fi
exit 0
