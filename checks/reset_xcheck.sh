#!/bin/bash
# four-state reset simulation of a netlist in Icarus: usage reset_xcheck.sh NETLIST WORKDIR [PLUSARGS...]
set -euo pipefail

netlist=$1
work=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

iverilog -g2012 -gspecify -DFUNCTIONAL -o "$work/xcheck.vvp" -s reset_xcheck_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$netlist" \
  "$(dirname "$0")/reset_xcheck_tb.v" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  echo "reset_xcheck: compile failed"
  exit 1
}

vvp -n "$work/xcheck.vvp" "$@" > "$work/sim.log" 2>&1 || true
tail -5 "$work/sim.log"
grep -q '^XCHECK PASS' "$work/sim.log"
