#!/bin/bash
# ==============================================================================
# mutate.sh  -  bad hand-off views and sign-off reports for the read-back
# ==============================================================================

set -euo pipefail

good=${1:?usage: mutate.sh handoff_dir signoff_dir bad_dir}
signoff=${2:?usage: mutate.sh handoff_dir signoff_dir bad_dir}
bad=${3:?usage: mutate.sh handoff_dir signoff_dir bad_dir}

design=cpmd_chip

rm -rf "$bad"
mkdir -p "$bad/handoff" "$bad/signoff"
for file in "$good"/*; do
    ln -s "$(realpath "$file")" "$bad/handoff/$(basename "$file")"
done

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Abstract 2 um lower, with clk moved 10 um east
rm "$bad/handoff/$design.lef"
awk '$1 == "SIZE" && $3 == "BY" { $4 -= 2; $0 = "  " $0 }
     $1 == "PIN" && $2 == "clk" { inside = 1 }
     inside && $1 == "RECT" { $2 += 10; $4 += 10; $0 = "        " $0 }
     $1 == "END" && $2 == "clk" { inside = 0 }
     { print }' "$good/$design.lef" > "$bad/handoff/$design.lef"
[ "$(diff "$good/$design.lef" "$bad/handoff/$design.lef" | grep -c '^>')" = 2 ] \
    || { echo "mutate: the LEF has no single SIZE line or clk rectangle" >&2; exit 1; }

# slow timing model cut short in the middle of its pins
rm "$bad/handoff/${design}_slow.lib"
lines=$(wc -l < "$good/${design}_slow.lib")
head -n $((lines / 2)) "$good/${design}_slow.lib" > "$bad/handoff/${design}_slow.lib"

# fast timing model with tdi renamed, smp_valid without its checks and the
# setup of every smp_data bit 1 ns longer
rm "$bad/handoff/${design}_fast.lib"
sed 's/pin("tdi")/pin("tdx")/' "$good/${design}_fast.lib" | awk '
    /^    pin\(/ { pin = $0 }
    /^      timing\(\) \{$/ && pin ~ /"smp_valid"/ { dropped = 1 }
    dropped { if ($0 ~ /^      \}$/) dropped = 0; next }
    /timing_type : setup_falling/ && pin ~ /"smp_data\[/ { setup = 1 }
    setup && /values\("/ {
        match($0, /"[-0-9.]+"/)
        value = substr($0, RSTART + 1, RLENGTH - 2)
        sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value + 1.0) "\"")
    }
    setup && /^      \}$/ { setup = 0 }
    { print }' > "$bad/handoff/${design}_fast.lib"
grep -q 'pin("tdx")' "$bad/handoff/${design}_fast.lib" || { echo "mutate: no tdi pin in the Liberty" >&2; exit 1; }
[ $(( $(grep -c "timing_type : hold_falling" "$good/${design}_fast.lib") - 1 )) = \
  "$(grep -c "timing_type : hold_falling" "$bad/handoff/${design}_fast.lib")" ] \
    || { echo "mutate: smp_valid has no single hold check in the Liberty" >&2; exit 1; }

# slow parasitics with a capacitance unit of 4 pF instead of 1.12 pF
rm "$bad/handoff/${design}_slow.spef"
sed '0,/^\*C_UNIT/ s/^\*C_UNIT .*/*C_UNIT 4 PF/' "$good/${design}_slow.spef" > "$bad/handoff/${design}_slow.spef"

# ------------------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------------------

# Sign-off's run names another database, and the hold report of func at
# the slow corner loses its paths
python3 - "$signoff/report.json" "$bad/signoff/report.json" <<'SCRIPT'
import json, sys
report = json.load(open(sys.argv[1]))
for key in report["inputs"]:
    if key.endswith(".odb"):
        report["inputs"][key] = "0" * 64
json.dump(report, open(sys.argv[2], "w"), indent=1)
SCRIPT
for corner in slow_1p08V_125C fast_1p32V_m40C; do
    mkdir -p "$bad/signoff/timing/func/$corner"
    for side in setup hold; do
        ln -s "$(realpath "$signoff/timing/func/$corner/$side.rpt")" "$bad/signoff/timing/func/$corner/$side.rpt"
    done
done
hold=timing/func/slow_1p08V_125C/hold.rpt
rm "$bad/signoff/$hold"
head -n 8 "$signoff/$hold" > "$bad/signoff/$hold"
