#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ASSERTIONS_BUILD:-$root/build/assertions}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mkdir -p "$out"
cd "$root" || exit 1

# sources and runs as design.json lists them
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
else
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# a lane count other than the package's takes a run-time copy of the package
lanes=${LANES:-}
if [ -n "$lanes" ]; then
  case "$lanes" in
    4|8) ;;
    *) echo "ASSERTIONS FAIL LANES=$lanes, the design takes 4 or 8"; exit 1 ;;
  esac
  sed -e "s/localparam int DEFAULT_LANES = [0-9]*;/localparam int DEFAULT_LANES = $lanes;/" \
    rtl/nakhodka_pkg.sv > "$out/nakhodka_pkg.sv"
  if ! grep -q "localparam int DEFAULT_LANES = $lanes;" "$out/nakhodka_pkg.sv"; then
    echo "ASSERTIONS FAIL no DEFAULT_LANES in rtl/nakhodka_pkg.sv"
    exit 1
  fi
  sources=$(echo "$sources" | sed -e "s|rtl/nakhodka_pkg.sv|$out/nakhodka_pkg.sv|")
fi

# run-time copies of the kit's SRAM models that do not print every access
models=""
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  if ! sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      "$kit/sky130_sram_macros/verilog/$macro.v" > "$out/$macro.v"; then
    echo "ASSERTIONS FAIL no model of $macro"
    exit 1
  fi
  models="$models $out/$macro.v"
done

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-MULTITOP -DFUNCTIONAL -DUNIT_DELAY= -j 4 --output-groups 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
    --top-module nakhodka_drm_tb $models checks/sky130_clock_gates.v $sources \
    tb/assertions/soft_buffer_order.sv tb/assertions/crossing_edges.sv tb/assertions/bind.sv \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "ASSERTIONS FAIL build"
  exit 1
fi

# every run must pass the bench and both checkers
failed=0
count=0
logs=""
echo "$runs" > "$out/runs.txt"
while IFS= read -r run; do
  count=$((count + 1))
  log="$out/run_$count.log"
  logs="$logs $log"
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/bench" $run +period_ns=12.5 > "$log" 2>&1
  status=$?
  verdict=PASS
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL\|^ASSERTIONS FAIL' "$log" \
      || [ "$(grep -c '^ASSERTIONS PASS' "$log")" -ne 2 ]; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "$verdict $run ($log)"
  grep '^ASSERTION' "$log" | head -6
done < "$out/runs.txt"

if [ $failed -ne 0 ]; then
  echo "ASSERTIONS FAIL $failed of $count runs"
  exit 1
fi
echo "ASSERTIONS PASS $count runs"

# the requirement's throughput and latency at the lane count asked for
if [ -n "$lanes" ]; then
  # shellcheck disable=SC2086
  python3 tb/assertions/lane_goals.py "$lanes" $logs || exit 1
fi
