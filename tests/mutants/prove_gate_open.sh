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
cat > "$work/prove.ys" <<YS
read_slang $rtl_dir/cde_pkg.sv tests/mutants/cde_clock_gate_latch.sv $work/cde_$unit.sv --top cde_$unit
hierarchy -top cde_$unit; proc; flatten; rename cde_$unit gated; design -stash gated
read_slang $rtl_dir/cde_pkg.sv tests/mutants/cde_clock_gate_open.sv $work/cde_$unit.sv --top cde_$unit
hierarchy -top cde_$unit; proc; flatten; rename cde_$unit open; design -stash open
design -copy-from gated -as gated gated
design -copy-from open -as open open
miter -equiv -flatten -make_assert open gated miter
hierarchy -top miter
clk2fflogic
opt -fast; memory_map; opt; techmap; opt -fast; setundef -undriven -zero; setundef -init -zero; aigmap; opt_clean
write_aiger -zinit $work/miter.aig
YS
yosys -q -l "$work/yosys.log" -s "$work/prove.ys" > /dev/null 2>&1 || { grep -m5 ERROR "$work/yosys.log"; exit 1; }
echo "== AIGER written: $(head -1 "$work/miter.aig")"

# Merge equal registers by induction, then prove what is left, or look for a difference
echo "== every output of cde_$unit with its gate equals the output with the gate held open"
(cd "$work" && yosys-abc -c "read_aiger miter.aig; print_stats; scorr -c; fold; print_stats; write_aiger reduced.aig") 2>&1 | tee "$work/miter.log"
result=FAIL
if [ "$(head -1 "$work/reduced.aig" | cut -d' ' -f4)" = 0 ]; then
    (cd "$work" && yosys-abc -c "read_aiger reduced.aig; dprove") 2>&1 | tee -a "$work/miter.log"
    grep -q "^UNSATISFIABLE" "$work/miter.log" && result=PASS
else
    echo "registers are left unmerged, so try PDR, then look for a difference"
    (cd "$work" && yosys-abc -c "read_aiger reduced.aig; pdr -T 300") 2>&1 | tee -a "$work/miter.log"
    if grep -q "^Property proved" "$work/miter.log"; then
        result=PASS
    else
        (cd "$work" && yosys-abc -c "read_aiger reduced.aig; bmc3 -F 100 -T 120") 2>&1 | tee -a "$work/miter.log"
    fi
fi

if [ $result = PASS ]; then
    echo "prove_gate_open: PASS (cde_$unit's clock gate changes no output)"
else
    echo "prove_gate_open: FAIL (cde_$unit${patch_file:+ with $patch_file}: outputs differ or the proof did not close)"
    exit 1
fi
