#!/usr/bin/env bash
# Result queue mutant proof
set -euo pipefail
cd "$(dirname "$0")/../.."

patch_file=${1:-tests/mutants/cde_result_104.patch}
rtl_dir=${RTL_DIR:-rtl}
work=${PROOF_WORK:-build/mutants}/$(basename "$patch_file" .patch)
rtl="$rtl_dir/cde_pkg.sv $rtl_dir/cde_sync.sv $rtl_dir/cde_seq.sv tests/mutants/cde_clock_gate_open.sv"
wrapper=tests/mutants/cde_queue_control.sv
export TMPDIR=/tmp

# Apply the patch to a copy of the result queue
rm -rf "$work" && mkdir -p "$work"
patch -s -o - "$rtl_dir/cde_result.sv" "$patch_file" > "$work/cde_result.sv"
echo "== $patch_file applied to a copy in $work"

# Write the rule on the original and the miter of both designs as AIGER, from a start of zeros
lower="opt -fast -nosdff -nodffe; memory_map; opt -nosdff -nodffe; async2sync; dffunmap; techmap
opt -fast -nosdff -nodffe; dffunmap; setundef -undriven -zero; setundef -init -zero; aigmap; opt_clean"
cat > "$work/prove.ys" <<EOF
read_slang $rtl $rtl_dir/cde_result.sv $wrapper --top cde_queue_control
hierarchy -top cde_queue_control; proc; flatten; chformal -lower
rename cde_queue_control gold; design -stash gold
read_slang $rtl $work/cde_result.sv $wrapper --top cde_queue_control
hierarchy -top cde_queue_control; proc; flatten; chformal -lower
rename cde_queue_control gate; design -stash gate

design -copy-from gold -as gold gold
hierarchy -top gold; delete -port o:*
$lower
write_aiger -zinit $work/rule.aig
design -reset

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
chformal -assert2assume gold; chformal -remove gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter; delete -port o:*
$lower
write_aiger -zinit $work/miter.aig
EOF
yosys -q -l "$work/yosys.log" -s "$work/prove.ys" > /dev/null 2>&1 || { grep -m5 ERROR "$work/yosys.log"; exit 1; }
echo "== AIGER written: $(head -1 "$work/rule.aig") (rule), $(head -1 "$work/miter.aig") (miter)"

# Prove the rule on the original design, which the miter below may then assume
echo "== the sequencer tests for room only with no entries reserved"
(cd "$work" && yosys-abc -c "read_aiger rule.aig; print_stats; pdr") 2>&1 | tee "$work/rule.log"
rule=FAIL
grep -q "^Property proved" "$work/rule.log" && rule=PASS

# Prove the outputs equal where the rule holds: the induction must merge every register pair
echo "== every output of the patched design equals the original's"
(cd "$work" && yosys-abc -c "read_aiger miter.aig; print_stats; scorr -c; fold; print_stats; write_aiger reduced.aig") 2>&1 | tee "$work/miter.log"
miter=FAIL
if [ "$(head -1 "$work/reduced.aig" | cut -d' ' -f4)" = 0 ]; then
    (cd "$work" && yosys-abc -c "read_aiger reduced.aig; dprove") 2>&1 | tee -a "$work/miter.log"
    grep -q "^UNSATISFIABLE" "$work/miter.log" && miter=PASS
else
    echo "registers are left unmerged, so look for a difference"
    (cd "$work" && yosys-abc -c "read_aiger reduced.aig; bmc3 -F 200 -T 120") 2>&1 | tee -a "$work/miter.log"
fi

if [ $rule = PASS ] && [ $miter = PASS ]; then
    echo "prove_queue: PASS ($patch_file changes no output of the sequencer and result queue)"
else
    echo "prove_queue: FAIL (rule $rule, equal outputs $miter)"
    exit 1
fi
