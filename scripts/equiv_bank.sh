#!/bin/bash
# ---------------------------------------------------------------------------
# equiv_bank.sh : bank RTL against an earlier commit's, in Yosys
# ---------------------------------------------------------------------------

# usage: scripts/equiv_bank.sh GOLD_COMMIT [GATE_RTL_DIR]
#
# Proves that every register, output and SRAM input of tcu_bank has the same
# next-state function in both RTL versions. The SRAMs are cut out (their
# read data become shared inputs), and the clock gate is read as an AND, so
# that every cell has a SAT model. Wires that the set-state write change
# restructures on purpose are not matched, so their loads are proven from
# the registers and inputs instead.

set -euo pipefail

gold_commit=$1
gate_dir=$(realpath "${2:-rtl}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

blacklist=$work/blacklist.txt
printf '%s\n' set_write new_pinned new_slot \
    u_set_state.write_enable u_set_state.write_pinned u_set_state.write_slot >"$blacklist"
for set in $(seq 0 63); do
    echo "u_set_state.g_set[$set].selected" >>"$blacklist"
done

mkdir -p "$work/gold"
for file in $(git ls-tree --name-only "$gold_commit" rtl/ | grep -E "^rtl/[^/]+\.(v|vh)$"); do
    git show "$gold_commit:$file" >"$work/gold/$(basename "$file")"
done

cat >"$work/clock_gate.v" <<'EOF'
module tcu_clock_gate (input wire clk, input wire enable, input wire test_enable, output wire gated_clk);
    assign gated_clk = clk & (enable | test_enable);
endmodule
EOF

# $1 RTL folder, $2 design name
read_level() {
    echo "read_verilog -sv -I$1 -lib $1/tcu_sram_256x128.v $1/tcu_sram_64x28.v"
    echo "read_verilog -sv -I$1 $work/clock_gate.v $(ls "$1"/tcu_bank*.v | tr '\n' ' ')"
    echo "hierarchy -top tcu_bank; proc; chformal -remove; delete t:\$check t:\$print"
    echo "memory -nomap; flatten; expose -evert t:tcu_sram_256x128 t:tcu_sram_64x28; opt_clean"
    echo "rename tcu_bank $2; design -stash $2"
}

{
    read_level "$work/gold" gold
    read_level "$gate_dir" gate
    echo "design -copy-from gold -as gold gold; design -copy-from gate -as gate gate"
    echo "equiv_make -blacklist $blacklist gold gate equiv; hierarchy -top equiv"
    echo "equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert"
} >"$work/equiv.ys"

yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" >/dev/null 2>&1 || {
    grep -E "ERROR|Unproven" "$work/equiv.log" | sed -n 1,20p
    echo "EQUIV FAIL: tcu_bank against $gold_commit"
    exit 1
}
grep -E "proven and|successfully" "$work/equiv.log"
echo "EQUIV PASS: tcu_bank against $gold_commit"
