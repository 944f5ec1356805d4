#!/bin/sh
# xcheck.sh RTL_DIR OUT_DIR runs the units in four-state logic and looks for unknown control outputs
set -eu
rtl=$1
out=$2
here=$(dirname "$0")
mkdir -p "$out"
models=$here/../../ecp5
iverilog -g2012 -o "$out/xcheck_tb" -s xcheck_tb "$rtl/montero_pkg.sv" "$rtl/io/input_register.sv" "$rtl"/ctl/*.sv \
    "$models/DP16KD.v" "$models/IFS1P3BX.v" "$models/IFS1P3DX.v" "$here/ctl_tb_top.sv" "$here/xcheck_tb.v" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
vvp -n "$out/xcheck_tb" > "$out/xcheck_tb.log"
cat "$out/xcheck_tb.log"
grep -q 'xcheck_tb: PASS' "$out/xcheck_tb.log"
