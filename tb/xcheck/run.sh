#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_BUILD:-$root/build/xcheck}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mkdir -p "$out"
cd "$root" || exit 1

# package first, then the rest of the RTL
sources="rtl/nakhodka_pkg.sv"
for file in rtl/*.sv; do
  if [ "$file" != rtl/nakhodka_pkg.sv ]; then
    sources="$sources $file"
  fi
done

# Icarus cannot bind the memory of the kit's SRAM models, which is declared
# after its first use, so run-time copies declare it at the top and stop
# printing every access.
models=""
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  if ! sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      "$kit/sky130_sram_macros/verilog/$macro.v" > "$out/$macro.v"; then
    echo "XCHECK FAIL no model of $macro"
    exit 1
  fi
  models="$models $out/$macro.v"
done

# cells from the kit in place
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o "$out/xcheck.vvp" \
    tb/xcheck/xcheck_tb.sv $sources $models \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
    "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1; then
  grep -v 'constant selects in always_' "$out/compile.log" | tail -20
  echo "XCHECK FAIL compile"
  exit 1
fi

timeout 600 vvp -n "$out/xcheck.vvp" "$@" > "$out/xcheck.log" 2>&1
status=$?
grep '^XCHECK' "$out/xcheck.log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL simulator exit $status"
  exit 1
fi
grep -q '^XCHECK PASS' "$out/xcheck.log" || exit 1
