#!/bin/sh
# usage, from the project root: tests/formal/run.sh OUT_DIR
set -eu
out=$1
mkdir -p "$out"
root=$(pwd)
failed=0

# mutate FILE MODULE NAME LINES SED: a copy of MODULE renamed MODULE_mutant and changed by SED, in
# which diff must find exactly LINES lines removed or added besides the module line
mutate() {
  sed -e "s/^module $2\( \|$\)/module $2_mutant\1/" -e "$5" "$1" > "$out/$3.sv"
  changed=$(diff "$1" "$out/$3.sv" | grep -c '^[<>]' || true)
  if [ "$changed" -ne $((2 + $4)) ]; then
    echo "mutant $3: $changed lines differ from $1, expected $((2 + $4))"
    exit 1
  fi
}

# prove NAME EXPECT HARNESS FILES...: EXPECT is PASS, or FAIL for a change that the harness must
# tell apart. Every harness runs with multiclock on, for the two clocks and for the latch-based
# clock gates.
prove() {
  name=$1
  expect=$2
  harness=$3
  shift 3
  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    printf 'read_slang'
    for file in "$@"; do printf ' %s' "$(basename "$file")"; done
    echo
    echo "read_verilog -sv -formal $(basename "$harness")"
    echo "prep -top $(basename "$harness" .sv)"
    echo "setundef -zero -init"
    echo
    echo "[files]"
    for file in "$@" "$harness"; do echo "$file"; done
  } > "$out/$name.sby"
  sby -f -d "$out/$name" "$out/$name.sby" > "$out/$name.log" 2>&1 || true
  result=$(grep -o 'DONE (PASS\|DONE (FAIL' "$out/$name.log" | head -1 | cut -c7-)
  if [ "$result" = "$expect" ]; then
    echo "$name: $result as expected"
  else
    echo "$name: ${result:-no result} where $expect was expected, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

rtl=$root/rtl
cdc_files="$rtl/qre_pkg.sv $rtl/qre_reset_sync.sv $rtl/qre_sync.sv $rtl/qre_csr.sv $rtl/qre_csr_cdc.sv"

# the crossing's capture enable, inverted for all three request fields and for access_addr alone
mutate rtl/qre_csr_cdc.sv qre_csr_cdc cdc_capture_all 2 \
  '170s/if (~busy \& (req_at_core != served))/if (~busy \& ~(req_at_core != served))/'
prove cdc_capture_all PASS "$root/tests/formal/csr_cdc_capture.sv" $cdc_files "$out/cdc_capture_all.sv"
mutate rtl/qre_csr_cdc.sv qre_csr_cdc cdc_capture_addr 2 \
  '172d; 174a\    if (~busy \& ~(req_at_core != served)) access_addr <= held_addr;'
prove cdc_capture_addr PASS "$root/tests/formal/csr_cdc_capture.sv" $cdc_files "$out/cdc_capture_addr.sv"

# the harness must tell a real change apart: the address captured one request late
mutate rtl/qre_csr_cdc.sv qre_csr_cdc cdc_bad_input 2 \
  '172s/access_addr <= held_addr;/access_addr <= access_addr;/'
prove cdc_bad_input FAIL "$root/tests/formal/csr_cdc_capture.sv" $cdc_files "$out/cdc_bad_input.sv"

# the walker's start with init_busy stuck at 0, against the controller, which refuses every
# command and event until the reset-time invalidation has ended
walker_files="$rtl/qre_pkg.sv $rtl/qre_reset_sync.sv $rtl/qre_clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv $rtl/qre_slice_fifo.sv $rtl/qre_completion_timer.sv $rtl/qre_containment.sv $rtl/qre_set_walker.sv"
mutate rtl/qre_set_walker.sv qre_set_walker walker_start_init 2 \
  "66s/assign start = ~init_busy \& walk_state_on/assign start = ~1'b0 \& walk_state_on/"
prove walker_start_init PASS "$root/tests/formal/walker_start.sv" $walker_files "$out/walker_start_init.sv"

# the harness must tell a real change apart: the invalidation never writes
mutate rtl/qre_set_walker.sv qre_set_walker walker_bad_input 2 \
  "53s/assign init_write = init_busy;/assign init_write = 1'b0;/"
prove walker_bad_input FAIL "$root/tests/formal/walker_start.sv" $walker_files "$out/walker_bad_input.sv"

echo "$failed proofs failed"
test "$failed" -eq 0
