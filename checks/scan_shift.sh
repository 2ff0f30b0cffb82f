#!/bin/bash
# shift-mode simulation of every scan chain: usage scan_shift.sh DATABASE WORKDIR [BROKEN_CHAIN]
set -uo pipefail

database=$1
work=$2
broken=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-2}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit -threads $threads}
python=${PYTHON_EXE:-python3}
export BLOCK=${BLOCK:-rescaler}

fail() {
  echo "scan_shift: $1"
  echo "SCAN FAIL"
  exit 1
}

tools="${openroad%% *} yosys verilator timeout"
if [ -n "$broken" ]; then
  tools="$tools $python"
fi
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "no database $database"
mkdir -p "$work"
rm -rf "$work/obj" "$work"/*.v "$work"/*.txt "$work"/*.log
work=$(cd "$work" && pwd)
start=$(date +%s)

# netlist and chains from the database
CHECK_DATABASE=$database SCAN_WORK=$work timeout 600 $openroad "$here/scan_shift.tcl" > "$work/database.log" 2>&1 \
  || { tail -20 "$work/database.log"; fail "reading $database failed or timed out"; }
grep -E "^(chain|database)" "$work/database.log"
netlist=$work/netlist.v
if [ -n "$broken" ]; then
  "$python" "$here/scan_shift_break.py" "$netlist" "$work/members.txt" "$broken" "$work/broken.v" \
    || fail "the broken netlist was not written"
  netlist=$work/broken.v
fi

# cell models from the kit's Liberty
SCAN_WORK=$work timeout 300 yosys -q -l "$work/cells.log" -c "$here/scan_shift_cells.tcl" > /dev/null 2>&1 \
  || { tail -20 "$work/cells.log"; fail "cell models were not written"; }

# the bench: functional inputs stay open, and the SRAM outputs are undriven
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j "$threads" -CFLAGS -O1 --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --Mdir "$work/obj" -o scan_shift_sim \
  "$work/cells.v" "$work/macros.v" "$here/scan_shift_gate.v" "$netlist" "$here/scan_shift_tb.sv" \
  > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "the bench did not compile, or its build timed out"; }
compiled=$(date +%s)

arguments=()
while read -r chain length; do
  if [ "$chain" = unchained ]; then
    arguments+=("+unchained=$length")
  else
    arguments+=("+database$chain=$length")
  fi
done < "$work/chains.txt"
timeout "${SCAN_SIM_SECONDS:-900}" "$work/obj/scan_shift_sim" "${arguments[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E "^(chain|[0-9]+ scan flops)" "$work/sim.log"
echo "scan_shift: $((compiled - start)) s to build, $(( $(date +%s) - compiled )) s to simulate"
[ $status -eq 124 ] && fail "the simulation timed out"
[ $status -eq 0 ] || { tail -20 "$work/sim.log"; fail "the simulation stopped with status $status"; }
verdict=$(grep -E "^SCAN (PASS|FAIL)$" "$work/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation gave no verdict"
echo "$verdict"
[ "$verdict" = "SCAN PASS" ]
