#!/usr/bin/env bash
# Strip mutant proof
set -euo pipefail
cd "$(dirname "$0")/../.."

patch_file=${1:-tests/mutants/cde_strip_110.patch}
rtl_dir=${RTL_DIR:-rtl}
work=${PROOF_WORK:-build/mutants}/$(basename "$patch_file" .patch)
pair_seconds=${PAIR_SECONDS:-1500}
export TMPDIR=/tmp

for tool in yosys sby yosys-smtbmc yices-smt2 timeout; do
    command -v $tool > /dev/null || { echo "prove_strip: FAIL ($tool not found)"; exit 1; }
done

# Apply the patch to a copy of the strip, renamed so that both copies can be read together
rm -rf "$work" && mkdir -p "$work"
patch -s -o - "$rtl_dir/cde_strip.sv" "$patch_file" | sed 's/^module cde_strip (/module cde_strip_patched (/' \
    > "$work/cde_strip_patched.sv"
grep -q '^module cde_strip_patched (' "$work/cde_strip_patched.sv" \
    || { echo "prove_strip: FAIL (the patched strip has no module header)"; exit 1; }
echo "== $patch_file applied to a copy in $work"

# Prove by induction that the pair's outputs stay equal, with the strengthening assertions
echo "== every output of the patched strip that the block reads equals the original's"
sources="$PWD/$rtl_dir/cde_pkg.sv $PWD/tests/mutants/cde_clock_gate_open.sv $PWD/$rtl_dir/cde_strip.sv"
sources="$sources $PWD/$work/cde_strip_patched.sv $PWD/tests/mutants/cde_strip_pair.sv"
sby_script="read_slang $sources --top cde_strip_pair
hierarchy -top cde_strip_pair; proc; flatten; memory -nomap; memory_map; opt_clean
setundef -undriven -anyseq; setundef -init -zero"
printf '%s\n' "[options]" "mode prove" "depth 1" "" "[engines]" "smtbmc yices" "" "[script]" "$sby_script" \
    > "$work/pair.sby"
pair=FAIL
timeout "$pair_seconds" sby -f "$work/pair.sby" 2>&1 | tee "$work/pair.log" || true
grep -q "DONE (PASS, rc=0)" "$work/pair.log" && pair=PASS

# Look for a difference over a few runs of the strip's pipeline when the induction does not close
if [ $pair = FAIL ]; then
    echo "== the induction did not close, so look for a failing assertion over 16 edges"
    sed -e 's/^mode prove/mode bmc/' -e 's/^depth 1/depth 16/' "$work/pair.sby" > "$work/search.sby"
    timeout "$pair_seconds" sby -f "$work/search.sby" 2>&1 | tee "$work/search.log" || true
    grep -E "summary: +failed assertion" "$work/search.log" || echo "no assertion failed in 16 edges"
fi

if [ $pair = PASS ]; then
    echo "prove_strip: PASS ($patch_file changes no output of the strip that the block reads, given a new lag code only while the strip is idle)"
else
    echo "prove_strip: FAIL (equal outputs $pair)"
    exit 1
fi
