#!/bin/bash
# ==============================================================================
# mutate.sh  -  bad netlists for the unit cell count
# ==============================================================================

set -euo pipefail

good=${1:?usage: mutate.sh netlist bad_dir}
bad=${2:?usage: mutate.sh netlist bad_dir}

rm -rf "$bad"
mkdir -p "$bad"

# Each copy must differ from the good netlist in exactly the lines given
changed() {
    local lines
    lines=$(diff "$good" "$bad/$1.v" | grep -c '^>' || true)
    [ "$lines" = "$2" ] || { echo "mutate: $1.v differs in $lines lines, not $2" >&2; exit 1; }
}

# A pin connection of the first nand2 without its dot
awk '/^  sg13g2_nand2_1 / { inside = !done }
     inside && /^    \.A\(/ { sub(/\.A\(/, "A("); inside = 0; done = 1 }
     { print }' "$good" > "$bad/unparsed.v"
changed unparsed 1

# The first nor2 on a master the kit does not have
awk '!done && /^  sg13g2_nor2_1 / { sub(/sg13g2_nor2_1/, "sg13g2_nor2_7"); done = 1 }
     { print }' "$good" > "$bad/master.v"
changed master 1

# The first register of the window control under a unit that does not exist
awk '!done && /^  sg13g2_dfrbpq_1 \\u_core\.u_window_ctrl\./ { sub(/u_window_ctrl/, "u_window_timer"); done = 1 }
     { print }' "$good" > "$bad/unit.v"
changed unit 1

# An inverter on two nets that nothing else touches
awk '!done && /^endmodule/ {
         print "  sg13g2_inv_1 _999999_ ("
         print "    .A(unit_cells_bad_in),"
         print "    .Y(unit_cells_bad_out)"
         print "  );"
         done = 1
     }
     { print }' "$good" > "$bad/floating.v"
changed floating 4

# No file at all
rm -f "$bad/missing.v"
