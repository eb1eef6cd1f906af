#!/usr/bin/env bash
# four-state check: no control output of qre_top is unknown after reset
set -euo pipefail
out=${1:-build/xcheck}
mkdir -p "$out"
rtl=$(ls rtl/*.sv | grep -v qre_pkg)
iverilog -g2012 -o "$out/xcheck.vvp" rtl/qre_pkg.sv $rtl tb/models/*.sv tests/xcheck/qre_xcheck_tb.sv -s qre_xcheck_tb 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
