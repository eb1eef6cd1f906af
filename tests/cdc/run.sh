#!/usr/bin/env bash
# the register crossing with a modelled wire delay, register and core reset alone
set -euo pipefail
out=${1:-build/cdc}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -j 2 -Itests/cdc --Mdir "$out/obj" \
  rtl/qre_pkg.sv rtl/qre_sync.sv rtl/qre_reset_sync.sv rtl/qre_csr_cdc.sv tests/cdc/qre_cdc_tb.sv \
  --top-module qre_cdc_tb -o qre_cdc_tb > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/qre_cdc_tb" > "$out/run.log" 2>&1 || true
grep -v "^- " "$out/run.log" | tail -4
last=$(grep -v '^- ' "$out/run.log" | tail -1)
[ "$last" = "CDC PASS" ] && ! grep -q "CDC FAIL\|%Error" "$out/run.log"
