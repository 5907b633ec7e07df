#!/bin/bash
# Four-state simulation of the RTL through reset, tag init and one transfer
# on each interface, run from the repository root:
#   tests/xcheck/run.sh WORK [CASE]
# CASE is a Verilog file compiled in beside the bench (a case from
# tests/cases/) that spoils the design; the run must then fail.

set -u
work=${1:?build folder}
case=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
kit=${FLOW_HOME:?}/platforms/asap7/verilog
label=${case:+$(basename "$case" .v)}
label=${label:-good}

fail() {
    echo "FAIL  $*"
    exit 1
}

mkdir -p "$work/$label"
for input in rtl/lira_imc.v rtl/models/fakeregfile_64x64.v tests/scan_shift/icg.v $kit/fakeram_256x128.v $kit/fakeram_256x64.v ${case:+"$case"}; do
    [ -s "$input" ] || fail "missing input $input"
done

# Every output port of the top must have a row in the bench's table
ports=$(sed -n 's/^\s*output\s\+wire\s*\(\[[^]]*\]\)\?\s*\(\w\+\).*/\2/p' rtl/lira_imc.v | sort)
listed=$(sed -n 's/^\s*define_port([0-9]\+, "\(\w\+\)".*/\1/p' "$here/xcheck_tb.sv" | sort)
[ -n "$ports" ] || fail "no output ports read from rtl/lira_imc.v"
if [ "$ports" != "$listed" ]; then
    diff <(echo "$ports") <(echo "$listed") | sed 's/^/    /'
    fail "the bench's port table differs from the outputs of rtl/lira_imc.v (< top only, > bench only)"
fi
echo "pass  port table ($(echo "$ports" | wc -l) outputs of lira_imc, each judged)"

# The kit's fakeram models OR a write into the old word, which never clears
# an unknown, so they are rebuilt here with a plain write. Their specify
# blocks, which Icarus can't parse, are dropped.
for macro in fakeram_256x128 fakeram_256x64; do
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^\s*specify/,/endspecify/d' \
        $kit/$macro.v > "$work/$label/$macro.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/$label/$macro.v" || fail "write of $kit/$macro.v not recognised"
done

start=$SECONDS
timeout 600 iverilog -g2012 -o "$work/$label/xcheck.vvp" -s xcheck_tb ${case:+-s $(basename "$case" .v)} \
    "$here/xcheck_tb.sv" rtl/*.v rtl/models/fakeregfile_64x64.v tests/scan_shift/icg.v \
    "$work/$label/fakeram_256x128.v" "$work/$label/fakeram_256x64.v" ${case:+"$case"} > "$work/$label/compile.log" 2>&1
status=$?
echo "compile: exit $status after $((SECONDS - start)) s (log $work/$label/compile.log)"
[ $status -eq 0 ] || { tail -20 "$work/$label/compile.log"; fail "bench not compiled"; }

start=$SECONDS
timeout 1200 vvp -n "$work/$label/xcheck.vvp" > "$work/$label/simulate.log" 2>&1
status=$?
echo "simulate: exit $status after $((SECONDS - start)) s (log $work/$label/simulate.log)"
[ $status -ne 124 ] || fail "simulation timed out"
grep -E '^(pass|FAIL)|^resets|^AHB|xcheck' "$work/$label/simulate.log"
if [ $status -ne 0 ] || ! grep -q '^xcheck: 0 checks failed' "$work/$label/simulate.log"; then
    echo "xcheck ($label): FAIL"
    exit 1
fi
echo "xcheck ($label): pass"
