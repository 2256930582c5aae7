#!/usr/bin/env bash
set -euo pipefail
netlist=${1:?netlist}
work=${2:?work folder}
spare_prefix=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# CELL MODELS
# The cells' functions come from Liberty. The reader leaves the clock gate out, so its model is the bench's own, and
# the SRAMs are bare port lists: with scan_en high no macro output reaches a register.
yosys -q -l "$work/cells.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    write_verilog -noattr $work/cells.v"
yosys -q -l "$work/macros.log" -p "
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    write_verilog -noattr -blackboxes $work/macros.v"

# BUILD
verilator --binary --timing -j 4 -O1 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
    tests/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/macros.v" tb/cells/sg13g2_slgcp_1.v > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }

# SHIFT
"$work/obj/scan_shift" +verilator+rand+reset+2 | tee "$work/shift.log"
grep -q "^BENCH PASS" "$work/shift.log"

# Every scan register of the netlist must lie on a chain. Spare flops with their clock on a tie net stay off the
# chains, and the ECO check holds their pins tied; a joined spare, clocked from a leaf, counts as a register.
counts=$(awk -v prefix="$spare_prefix" '
    BEGIN { RS = ";" }
    {
        statement = $0
        gsub(/[ \t\r\n]+/, " ", statement)
        sub(/^ /, "", statement)
        split(statement, word, " ")
    }
    word[1] ~ /^sg13g2_tie(lo|hi)$/ && match(statement, /[.]L_(LO|HI) ?[(][^)]*[)]/) {
        net = substr(statement, RSTART, RLENGTH)
        sub(/^[^(]*[(] */, "", net)
        sub(/ *[)]$/, "", net)
        tied[net] = 1
    }
    word[1] ~ /^sg13g2_sdfrbpq_[0-9]+$/ {
        registers++
        if (prefix != "" && index(word[2], prefix) == 1) {
            clock = ""
            if (match(statement, /[.]CLK ?[(][^)]*[)]/)) {
                clock = substr(statement, RSTART, RLENGTH)
                sub(/^[^(]*[(] */, "", clock)
                sub(/ *[)]$/, "", clock)
            }
            spare_clock[word[2]] = clock
        }
    }
    END {
        for (name in spare_clock) {
            spares++
            if (spare_clock[name] == "" || !((spare_clock[name] in tied) || spare_clock[name] ~ /^1\047b[01]$/))
                joined++
        }
        print registers + 0, spares + 0, joined + 0
    }' "$netlist")
read -r registers spares joined <<< "$counts"
if ! [[ "$registers $spares $joined" =~ ^[0-9]+\ [0-9]+\ [0-9]+$ ]]; then
    echo "scan shift: cannot count the flops of $netlist"
    exit 1
fi
tied=$((spares - joined))
registers=$((registers - tied))
chained=$(awk '/returns its pattern after/ { sum += $(NF - 1) } END { print sum + 0 }' "$work/shift.log")
if [ "$chained" -ne "$registers" ]; then
    echo "scan shift: $chained registers on the chains, $registers in the netlist ($joined of them joined spare" \
        "flops) besides $tied tied spare flops"
    exit 1
fi
echo "scan shift: all $registers scan registers on 9 chains ($joined of them joined spare flops), $tied tied spare" \
    "flops off them"
