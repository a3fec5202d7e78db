#!/usr/bin/env bash
# Gate-open proof of a gated unit
set -euo pipefail
cd "$(dirname "$0")/../.."

unit=${1:?name a unit, such as result}
patch_file=${2:-}
rtl_dir=${RTL_DIR:-rtl}
work=${PROOF_WORK:-build/mutants}/gate_open_$unit${patch_file:+_$(basename "$patch_file" .patch)}
source_file=$rtl_dir/cde_$unit.sv
export TMPDIR=/tmp

# Seconds for each engine run
BUILD_LIMIT=${BUILD_LIMIT:-600}
SCORR_LIMIT=${SCORR_LIMIT:-600}
DPROVE_LIMIT=${DPROVE_LIMIT:-300}
PDR_LIMIT=${PDR_LIMIT:-900}
BMC_LIMIT=${BMC_LIMIT:-120}

# Take the unit's source, patched if asked
rm -rf "$work" && mkdir -p "$work"
if [ -n "$patch_file" ]; then
    patch -s -o - "$source_file" "$patch_file" > "$work/cde_$unit.sv"
    echo "== $patch_file applied to a copy in $work"
else
    cp "$source_file" "$work/cde_$unit.sv"
fi

# Build the miter of the unit with its gate as a latch and an AND, against the unit with its gate
# held open, with the clock turned into an input so that both phases are seen
# Memories are mapped to flops first, because clk2fflogic leaves them in a form that memory_map
# rejects (the lane's unpacked pipeline arrays). Units without memories get the same AIGER.
cat > "$work/prove.ys" <<YS
read_slang $rtl_dir/cde_pkg.sv tests/mutants/cde_clock_gate_latch.sv $work/cde_$unit.sv --top cde_$unit
hierarchy -top cde_$unit; proc; flatten; rename cde_$unit gated; design -stash gated
read_slang $rtl_dir/cde_pkg.sv tests/mutants/cde_clock_gate_open.sv $work/cde_$unit.sv --top cde_$unit
hierarchy -top cde_$unit; proc; flatten; rename cde_$unit open; design -stash open
design -copy-from gated -as gated gated
design -copy-from open -as open open
miter -equiv -flatten -make_assert open gated miter
hierarchy -top miter
memory_map
clk2fflogic
opt -fast; memory_map; opt; techmap; opt -fast; setundef -undriven -zero; setundef -init -zero; aigmap; opt_clean
write_aiger -zinit $work/miter.aig
YS
status=0
timeout $BUILD_LIMIT yosys -q -l "$work/yosys.log" -s "$work/prove.ys" > /dev/null 2>&1 || status=$?
if [ $status != 0 ]; then
    grep -m5 ERROR "$work/yosys.log" || true
    [ $status = 124 ] && echo "the miter build ran out of its $BUILD_LIMIT s"
    echo "prove_gate_open: FAIL (cde_$unit${patch_file:+ with $patch_file}: no miter)"
    exit 1
fi
echo "== AIGER written: $(head -1 "$work/miter.aig")"

# Run ABC within a time limit, logging to miter.log; a time-out leaves no verdict line
abc() {
    local limit=$1 commands=$2 code=0
    (cd "$work" && timeout "$limit" yosys-abc -c "$commands") 2>&1 | tee -a "$work/miter.log" || code=$?
    [ $code = 124 ] && echo "== ABC ran out of its $limit s" | tee -a "$work/miter.log"
    return 0
}

# Merge equal registers by induction, then prove what is left, or look for a difference
echo "== every output of cde_$unit with its gate equals the output with the gate held open"
: > "$work/miter.log"
abc $SCORR_LIMIT "read_aiger miter.aig; print_stats; scorr -c; fold; print_stats; write_aiger reduced.aig"
result=FAIL
reason="the proof did not close"
if [ ! -s "$work/reduced.aig" ]; then
    reason="register merging gave no result"
elif [ "$(head -1 "$work/reduced.aig" | cut -d' ' -f4)" = 0 ]; then
    abc $DPROVE_LIMIT "read_aiger reduced.aig; dprove"
    grep -q "^UNSATISFIABLE" "$work/miter.log" && result=PASS
else
    echo "registers are left unmerged, so try PDR, then look for a difference"
    abc $((PDR_LIMIT + 30)) "read_aiger reduced.aig; pdr -T $PDR_LIMIT"
    if grep -q "^Property proved" "$work/miter.log"; then
        result=PASS
    else
        abc $((BMC_LIMIT + 30)) "read_aiger reduced.aig; bmc3 -F 100 -T $BMC_LIMIT"
        frame=$(grep -oE "was asserted in frame [0-9]+" "$work/miter.log" | head -1 | grep -oE "[0-9]+$" || true)
        [ -n "$frame" ] && reason="outputs differ in frame $frame"
    fi
fi

if [ $result = PASS ]; then
    echo "prove_gate_open: PASS (cde_$unit's clock gate changes no output)"
else
    echo "prove_gate_open: FAIL (cde_$unit${patch_file:+ with $patch_file}: $reason)"
    exit 1
fi
