#!/bin/bash
# usage: model_agreement.sh good|bad-write-through|bad-bit-mask WORKDIR
set -uo pipefail

case_name=${1:-}
work=${2:-}
seed=${MODELS_SEED:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

undecided() {
  echo "model_agreement: $1"
  echo "MODELS UNDECIDED"
  exit 1
}

case $case_name in
  good|bad-write-through|bad-bit-mask) ;;
  *) undecided "unknown case '$case_name', not good, bad-write-through or bad-bit-mask" ;;
esac
[ -n "$work" ] || undecided "no work folder given"
[ -n "${PDK_ROOT:-}" ] || undecided "PDK_ROOT is not set"
for tool in verilator make timeout sed grep perl; do
  command -v "$tool" > /dev/null || undecided "$tool is not installed"
done
kit_sram=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
kit_sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
kit_cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
kit_udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
for file in "$kit_sram" "$kit_sram_core" "$kit_cells" "$kit_udp" "$root/eco/sram_model.sv" \
  "$root/eco/clock_gate_model.sv" "$root/checks/model_agreement_tb.sv"; do
  [ -f "$file" ] || undecided "no file $file"
done

rm -rf "$work"
mkdir -p "$work/models"
work=$(cd "$work" && pwd)

# a copy of a file with the module NAME renamed to kit_NAME, which must define it once and the old name no more
renamed() {
  local source=$1 name=$2 copy=$3
  sed "s/^\([[:space:]]*\)module[[:space:]]\+$name\b/\1module kit_$name/" "$source" > "$copy"
  [ "$(grep -c "^[[:space:]]*module[[:space:]]\+kit_$name\b" "$copy")" = 1 ] \
    || undecided "module $name is not defined once in $source"
  ! grep -q "^[[:space:]]*module[[:space:]]\+$name\b" "$copy" || undecided "module $name is left in $copy"
}
renamed "$kit_sram" RM_IHPSG13_1P_512x64_c2_bm_bist "$work/models/kit_sram.v"
renamed "$kit_cells" sg13g2_slgcp_1 "$work/models/kit_cells.v"

# the project's models, or their faulty copies: each fault replaces one line that must occur once
cp "$root/eco/sram_model.sv" "$work/models/sram_model.sv"
cp "$root/eco/clock_gate_model.sv" "$work/models/clock_gate_model.sv"
fault() {
  local file=$1 before=$2 after=$3 count
  count=$(grep -cF -- "$before" "$file")
  [ "$count" = 1 ] || undecided "'$before' occurs $count times in $(basename "$file"), not once"
  BEFORE="$before" AFTER="$after" perl -0pi -e 's/\Q$ENV{BEFORE}\E/$ENV{AFTER}/' "$file"
  grep -qF -- "$after" "$file" || undecided "the fault was not written into $(basename "$file")"
  echo "fault in $(basename "$file"): '$before' made '$after'"
}
case $case_name in
  bad-write-through)
    fault "$work/models/sram_model.sv" "if (read) read_word <= written;" "if (read) read_word <= memory[address];"
    fault "$work/models/clock_gate_model.sv" "if (!CLK) enable_latched <= GATE || SCE;" \
      "if (CLK) enable_latched <= GATE || SCE;"
    ;;
  bad-bit-mask)
    fault "$work/models/sram_model.sv" "assign written = (memory[address] & ~mask) | (data & mask);" \
      "assign written = data;"
    fault "$work/models/clock_gate_model.sv" "if (!CLK) enable_latched <= GATE || SCE;" \
      "if (!CLK) enable_latched <= GATE;"
    ;;
esac

# the bench: the monitors' package comes first with the SRAM model; a second module of one name stops the build
start=$(date +%s)
timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 4 -CFLAGS -O0 --top-module model_agreement_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Werror-MODDUP -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --Mdir "$work/obj" -o model_agreement \
  "$work/models/sram_model.sv" "$work/models/clock_gate_model.sv" "$work/models/kit_sram.v" "$kit_sram_core" \
  "$kit_udp" "$work/models/kit_cells.v" "$root/checks/model_agreement_tb.sv" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; undecided "the bench did not compile, or its build timed out"; }
compiled=$(date +%s)

timeout 120 "$work/obj/model_agreement" +verilator+rand+reset+2 "+verilator+seed+$seed" > "$work/sim.log" 2>&1
status=$?
echo "model_agreement: seed $seed, $((compiled - start)) s to build, $(( $(date +%s) - compiled )) s to simulate"
[ $status -eq 124 ] && undecided "the simulation timed out"
[ $status -eq 0 ] || { tail -20 "$work/sim.log"; undecided "the simulation stopped with status $status"; }
grep -q "^access monitor off at model_agreement_tb.u_project_sram:" "$work/sim.log" \
  || { tail -20 "$work/sim.log"; undecided "the SRAM model's access monitor did not report itself off"; }
if grep -q "^%Error\|^%Warning\|^\[[0-9]*\] %Error" "$work/sim.log"; then
  grep "%Error\|%Warning" "$work/sim.log" | head -20
  undecided "the simulation reported an error or warning"
fi
grep -E "^(sram|clock gate|monitors):" "$work/sim.log"
result=$(grep -E "^MODELS (PASS|FAIL)$" "$work/sim.log" || true)
[ "$(echo "$result" | grep -c .)" = 1 ] || { tail -20 "$work/sim.log"; undecided "no single result line in the simulation's log"; }
echo "$result"
[ "$result" = "MODELS PASS" ]
