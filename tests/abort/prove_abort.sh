#!/usr/bin/env bash
# Ring node ABORT proof
set -euo pipefail
cd "$(dirname "$0")/../.."

ring=${1:-build/rev1/src/rtl/cde_ring.sv}
rtl_dir=$(dirname "$ring")
work=${PROOF_WORK:-build/abort}/$(echo "$rtl_dir" | tr / _)
prove_seconds=${PROVE_SECONDS:-600}
cover_seconds=${COVER_SECONDS:-300}
cover_depth=${COVER_DEPTH:-12}
export TMPDIR=/tmp

for tool in yosys yosys-abc sby yosys-smtbmc yices-smt2 timeout python3; do
    command -v $tool > /dev/null || { echo "prove_abort: FAIL ($tool not found)"; exit 1; }
done
for file in cde_pkg.sv cde_sync.sv cde_rst_sync.sv cde_revision.sv cde_ring.sv; do
    [ -f "$rtl_dir/$file" ] || { echo "prove_abort: FAIL (no $rtl_dir/$file)"; exit 1; }
done
rm -rf "$work" && mkdir -p "$work"

# Check the register of the last copy as well, where the node has one
# ABORT_RULE_ONLY=1 leaves the register's assertions out, to judge whether a changed register still
# gives ABORT's rule.
defines=
if [ -n "${ABORT_RULE_ONLY:-}" ]; then
    echo "== $ring: ABORT's rule alone"
elif grep -q '\blast_copied\b' "$ring"; then
    defines="-D CDE_LAST_COPIED"
    echo "== $ring: ABORT's rule and the register last_copied"
else
    echo "== $ring: ABORT's rule (the node has no register last_copied)"
fi

# Cut the three synchronisers' outputs into free inputs
sources=""
for file in cde_pkg.sv cde_sync.sv cde_rst_sync.sv cde_revision.sv; do
    sources="$sources $(realpath "$rtl_dir/$file")"
done
sources="$sources $(realpath "$ring") $PWD/tests/abort/cde_ring_abort.sv"
cuts="w:u_ring.u_request_sync.q w:u_ring.u_final_sync.q w:u_ring.u_busy_sync.q"
script="read_slang --threads 1 $defines $sources --top cde_ring_abort
hierarchy -top cde_ring_abort
proc"
for cut in $cuts; do
    script="$script
select -assert-count 1 $cut"
done
script="$script
cutpoint -noscopeinfo $cuts"

printf '%s\n' "[options]" "mode prove" "" "[engines]" "abc pdr" "" "[script]" "$script" > "$work/prove.sby"
printf '%s\n' "[options]" "mode cover" "depth $cover_depth" "" "[engines]" "smtbmc yices" "" "[script]" "$script" \
    > "$work/cover.sby"

# Prove the rule by PDR
echo "== ABORT follows the final note and the copies made while the final level was high"
prove=FAIL
start=$(date +%s)
(cd "$work" && timeout "$prove_seconds" sby -j 1 -f prove.sby) 2>&1 | tee "$work/prove.log" \
    | grep -v "engine_0: [0-9]* : " || true
seconds=$(( $(date +%s) - start ))
grep -q "DONE (PASS, rc=0)" "$work/prove.log" && prove=PASS
grep -q "engine_0 (abc pdr) returned PASS" "$work/prove.log" || prove=FAIL

# Reach each way of judging a fall of busy, so that the constraints are seen to leave them open
echo "== each way of judging the fall of busy is reached within $cover_depth cycles"
cover=FAIL
(cd "$work" && timeout "$cover_seconds" sby -j 1 -f cover.sby) 2>&1 | tee "$work/cover.log" || true
grep -q "DONE (PASS, rc=0)" "$work/cover.log" && cover=PASS
grep -E "summary: +reached cover" "$work/cover.log" \
    | sed -E 's/.*cde_ring_abort\.([a-z_]+) .* step ([0-9]+)$/   reached \1 in cycle \2/' || true
unreached=$(grep -E "summary: +cde_ring_abort\.[a-z_]+ at " "$work/cover.log" \
    | sed -E 's/.*cde_ring_abort\.([a-z_]+) at .*/\1/' | tr '\n' ' ' || true)
[ -z "$unreached" ] || echo "   not reached: $unreached"

if [ $prove = PASS ] && [ $cover = PASS ]; then
    echo "prove_abort: PASS ($ring: ABORT's rule proved by PDR in $seconds s, every cover reached)"
    exit 0
fi

# Show the counterexample
failed=$(grep -oE "failed assertion cde_ring_abort\.[a-z_]+ .* step [0-9]+" "$work/prove.log" | head -1 || true)
if [ -n "$failed" ]; then
    name=$(echo "$failed" | sed -E 's/failed assertion cde_ring_abort\.([a-z_]+) .*/\1/')
    step=$(echo "$failed" | grep -oE "[0-9]+$")
    python3 tests/abort/show_trace.py "$work/prove/engine_0/trace.vcd" || true
    echo "prove_abort: FAIL ($ring: $name fails in cycle $step)"
elif grep -q "DONE (ERROR" "$work/prove.log"; then
    echo "prove_abort: FAIL ($ring: the proof run stopped on an error, see $work/prove.log)"
elif [ $prove = FAIL ]; then
    echo "prove_abort: FAIL ($ring: no verdict in $seconds s)"
elif [ -n "$unreached" ]; then
    echo "prove_abort: FAIL ($ring: not reached within $cover_depth cycles: ${unreached% })"
else
    echo "prove_abort: FAIL ($ring: the cover run gave no verdict in $cover_seconds s)"
fi
exit 1
