#!/bin/bash
# Sequential equivalence proof of the RTL against one mutant of it: usage mutant_proof.sh CASE WORKDIR
#   CASE mutant3: the vertical accumulator's busy term with product_valid_q inverted (an enable of the render
#                 clock gate), which must be proved equivalent
#   CASE bad:     the AXI read response's error bit inverted, which must be found not equivalent
# Model: every register starts at zero; the SRAMs are cut out, their outputs shared inputs of the two copies and
# their inputs compared as outputs; each clock gate becomes an enable of the registers behind it; all clocks are
# one clock. ABC's signal correspondence and dprove decide the miter within PROOF_SECONDS of CPU time.
# Prints PROOF PASS (equivalent), PROOF FAIL (not equivalent) or PROOF UNDECIDED, and exits 0 only on PASS.
set -euo pipefail

case_name=$1
work=$2
seconds=${PROOF_SECONDS:-1800}
python=${PYTHON:-python3}
root=$(cd "$(dirname "$0")/.." && pwd)

case $case_name in
  mutant3)
    file=vertical_accumulator.sv
    before='assign busy = product_valid_q || valid;'
    after='assign busy = !product_valid_q || valid;'
    ;;
  bad)
    file=axi_regfile.sv
    before="assign s_axi_rresp = {read_error_q, 1'b0};"
    after="assign s_axi_rresp = {!read_error_q, 1'b0};"
    ;;
  *)
    echo "mutant_proof: unknown case $case_name"; echo "PROOF UNDECIDED"; exit 1
    ;;
esac

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
files=$(cd "$root" && $python -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for path in $files; do
  cp "$root/$path" "$work/gold/"
  cp "$root/$path" "$work/gate/"
done
count=$(grep -cF -- "$before" "$work/gate/$file" || true)
if [ "$count" != 1 ]; then
  echo "mutant_proof: '$before' occurs $count times in rtl/$file, not once"; echo "PROOF UNDECIDED"; exit 1
fi
BEFORE="$before" AFTER="$after" $python -c '
import os, sys
path = sys.argv[1]
text = open(path).read().replace(os.environ["BEFORE"], os.environ["AFTER"])
open(path, "w").write(text)' "$work/gate/$file"
cp "$root/checks/mutant_proof_cells.sv" "$work/cells.sv"

load() {
  local copy=$1
  echo "read_slang cells.sv $(for path in $files; do echo -n "$copy/$(basename $path) "; done) --top rescaler"
  cat <<YS
hierarchy -top rescaler
proc
flatten
expose -evert t:RM_IHPSG13_1P_512x64_c2_bm_bist
opt_clean
formalff -declockgate
opt_expr -mux_undef
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
rename rescaler $copy
design -stash $copy
YS
}
{
  load gold
  load gate
  cat <<YS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map
opt_clean
async2sync
formalff -clk2ff
setundef -zero -init
opt -fast
techmap
opt -fast
abc -g AND
opt_clean
stat
write_aiger -zinit miter.aig
YS
} > "$work/miter.ys"

cd "$work"
if ! yosys -q -l miter.log miter.ys > /dev/null 2>&1; then
  tail -n 20 miter.log; echo "mutant_proof: the miter was not built"; echo "PROOF UNDECIDED"; exit 1
fi
set +e
prlimit --cpu=$seconds yosys-abc -c 'read_aiger miter.aig; strash; print_stats; &get; &scl; &scorr; &put; print_stats; dprove' \
  > proof.log 2>&1
status=$?
set -e
cat proof.log
if grep -q "Networks are equivalent" proof.log; then
  echo "mutant_proof: $case_name is equivalent to the RTL"; echo "PROOF PASS"; exit 0
elif grep -q "Networks are not equivalent" proof.log; then
  echo "mutant_proof: $case_name is not equivalent to the RTL"; echo "PROOF FAIL"; exit 1
else
  echo "mutant_proof: no decision within $seconds s of CPU time (exit $status)"; echo "PROOF UNDECIDED"; exit 1
fi
