#!/bin/bash
# Scan shift of a stitched database in gate simulation
#   tests/scan_shift/run.sh ODB WORK [broken]
# The chains are traced in the database's own netlist. With "broken" the
# bench runs on that netlist with one chain cut, and must fail. THREADS caps
# the build jobs (default 3).

set -u
odb=${1:?database}
work=${2:?build folder}
case=${3:-good}
threads=${THREADS:-3}
here=$(cd "$(dirname "$0")" && pwd)
libs=${FLOW_HOME:?}/platforms/asap7/lib/NLDM

fail() {
    echo "FAIL  $*"
    exit 1
}

step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    timeout "$limit" "$@" > "$work/$case/$name.log" 2>&1
    local status=$?
    echo "$name: exit $status after $((SECONDS - start)) s (log $work/$case/$name.log)"
    if [ $status -eq 124 ]; then
        fail "$name timed out after $limit s"
    fi
    return $status
}

[ -s "$odb" ] || fail "missing input $odb"
mkdir -p "$work/$case"

# Netlist, and the chains traced in it; the bench needs the expected lengths even when a chain fails
step netlist 600 env ODB="$odb" NETLIST="$work/$case/intact.v" \
    openroad -exit -no_init -threads 1 "$here/write_netlist.tcl" || fail "netlist not written"
step chains 300 python3 "$here/chains.py" "$work/$case/intact.v" --expect "$work/$case/expect.txt"
traced=$?
grep -E '^(pass|FAIL)' "$work/$case/chains.log"
[ -s "$work/$case/expect.txt" ] || fail "no chain expectations written"

# The broken case cuts one chain, which the trace must then find, and keeps the intact lengths for the bench
if [ "$case" = broken ]; then
    [ $traced -eq 0 ] || fail "the intact netlist must trace before a chain is cut"
    step cut 300 python3 "$here/chains.py" "$work/$case/intact.v" \
        --break-chain 7 --output "$work/$case/netlist.v" || fail "cannot cut a chain"
    tail -1 "$work/$case/cut.log"
    step chains_cut 300 python3 "$here/chains.py" "$work/$case/netlist.v"
    traced=$?
    grep -E '^FAIL' "$work/$case/chains_cut.log"
else
    mv "$work/$case/intact.v" "$work/$case/netlist.v"
fi

# Cell models from the kit's Liberty at the typical corner (RVT for the vt
# layout's swapped cells), macros as black boxes
cells=""
for vt in LVT SLVT RVT; do
    for group in AO OA SIMPLE INVBUF; do
        cells="$cells $(ls $libs/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz | head -1)"
    done
    cells="$cells $(ls $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib | head -1)"
done
macros=""
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_64x64; do
    macros="$macros $libs/$macro.lib"
done
for lib in $cells $macros; do
    [ -s "$lib" ] || fail "missing Liberty $lib"
done
step models 300 env TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $work/$case/cells.v; \
    design -reset; read_liberty -lib $macros; write_verilog -noattr -blackboxes $work/$case/macros.v" || fail "cell models not written"

# Bench
# The C++ is compiled without optimization: at this size that takes almost
# half off the build, and the shift itself runs in about a second.
step build 2400 verilator --binary --timing -O1 --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --Mdir "$work/$case/obj" -o scan_shift \
    "$here/scan_shift_tb.sv" "$here/icg.v" "$work/$case/cells.v" "$work/$case/macros.v" "$work/$case/netlist.v" || fail "bench not built"
step simulate 1800 "$work/$case/obj/scan_shift" +expect="$work/$case/expect.txt"
simulated=$?
grep -E '^(pass|FAIL)|scan shift' "$work/$case/simulate.log"
grep -q '^scan shift: 0 checks failed' "$work/$case/simulate.log" || simulated=1

if [ $traced -ne 0 ] || [ $simulated -ne 0 ]; then
    echo "scan shift ($case): FAIL"
    exit 1
fi
echo "scan shift ($case): pass"
