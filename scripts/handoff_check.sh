#!/bin/bash
# ==============================================================================
# handoff_check.sh  -  read-back of the hand-off views
# ==============================================================================

set -u
export LC_ALL=C
cd "$(dirname "$0")/.."

handoff=${HANDOFF_DIR:-build/flow/handoff}
signoff=${SIGNOFF_DIR:-build/flow/signoff}
work=${WORK:-build/flow/readback}
report=${REPORT:-$handoff/readback.rpt}
corners=${CORNERS:-slow typ fast}
modes=${MODES:-func shift capture bist}
jobs=${JOBS:-3}

design=cpmd_chip
tolerance_percent=2
layer_map=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map

# Sign-off names its corners by voltage and temperature
declare -A signoff_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"
: > "$report"
failures=""

# ------------------------------------------------------------------------------
# Common functions
# ------------------------------------------------------------------------------

# A verdict line goes to the report and the terminal
verdict() {
    local status=$1 name=$2
    shift 2
    printf "%s  %-10s  %s\n" "$status" "$name" "$*" | tee -a "$report"
    if [ "$status" = FAIL ]; then
        case " $failures " in *" $name "*) ;; *) failures="$failures $name" ;; esac
    fi
}

note() {
    printf "      %s\n" "$*" | tee -a "$report"
}

# Expand "input [15:0] name;" declarations into one line per bit: name direction
expand_ports() {
    awk '
    $1 ~ /^(input|output|inout)$/ {
        gsub(/;/, "")
        if ($2 ~ /^\[/) {
            split(substr($2, 2, length($2) - 2), range, ":")
            step = range[1] > range[2] ? -1 : 1
            for (bit = range[1]; bit != range[2] + step; bit += step) print $3 "[" bit "] " $1
        } else
            print $2 " " $1
    }' "$@" | sort
}

# Lowest slack of a sign-off timing report, or nothing
report_slack() {
    [ -s "$1" ] && awk '
        $2 == "slack" && $3 ~ /^\((MET|VIOLATED)\)$/ && $1 ~ /^-?[0-9]+\.[0-9]+$/ {
            if (!found || $1 + 0 < lowest) lowest = $1 + 0
            found = 1
        }
        END { if (found) printf "%.4f\n", lowest }' "$1"
}

{
    echo "$design hand-off read-back"
    echo "Hand-off    $handoff"
    echo "Sign-off    $signoff"
    echo "Tools       OpenROAD $(openroad -version 2>/dev/null | tr -d ' '), OpenSTA $(sta -version 2>/dev/null)," \
         "KLayout $($PYTHON_EXE -c 'import klayout.db as db; print(db.__version__)' 2>/dev/null)," \
         "$(yosys -V 2>/dev/null | cut -d' ' -f1-2)"
    echo
} >> "$report"

# ==============================================================================
# Manifest
# ==============================================================================

manifest=$handoff/manifest.txt
if [ ! -s "$manifest" ]; then
    verdict FAIL manifest "no manifest at $manifest"
else
    listed=0
    wrong=0
    while read -r file bytes checksum content; do
        listed=$((listed + 1))
        if [ ! -f "$handoff/$file" ]; then
            verdict FAIL manifest "$file is listed but missing"
            wrong=$((wrong + 1))
        elif [ "$(stat -L -c %s "$handoff/$file")" != "$bytes" ] \
             || [ "$(sha256sum "$handoff/$file" | cut -d' ' -f1)" != "$checksum" ]; then
            verdict FAIL manifest "$file differs from its size or SHA-256 in the manifest"
            wrong=$((wrong + 1))
        fi
    done < <(awk 'found && NF >= 4; $1 == "File" && $3 == "SHA-256" { found = 1 }' "$manifest")
    required="$design.gds $design.lef $design.v scan_chains.map scan_chains.rst test_procedure.rst"
    for corner in slow typ fast; do required="$required ${design}_$corner.lib ${design}_$corner.spef"; done
    for mode in func shift capture bist; do required="$required ${design}_$mode.sdc"; done
    for file in $required; do
        if ! awk -v file="$file" 'found && $1 == file { listed = 1 } $1 == "File" && $3 == "SHA-256" { found = 1 }
                                   END { exit !listed }' "$manifest"; then
            verdict FAIL manifest "$file is not in the manifest"
            wrong=$((wrong + 1))
        fi
    done
    if [ $listed -eq 0 ]; then
        verdict FAIL manifest "no file rows in $manifest"
    elif [ $wrong -eq 0 ]; then
        verdict PASS manifest "$listed files, each with the size and SHA-256 listed"
    fi
fi

# ==============================================================================
# Abstract and layout
# ==============================================================================

# OpenROAD reads the LEF, and KLayout reads the GDS and compares the two
lef_dump=$work/lef.dump
if BUILD=$work LEF=$handoff/$design.lef DUMP=$lef_dump \
       openroad -no_init -exit -threads 1 scripts/readback_lef.tcl > "$work/lef.log" 2>&1 \
   && ! grep -q "^\[ERROR" "$work/lef.log" && [ -s "$lef_dump" ]; then
    verdict PASS lef_read "OpenROAD read $design.lef: $(grep -c '^pin ' "$lef_dump") pins," \
        "$(awk '$1 == "shape" { ports[$2 " " $3] = 1 } END { print length(ports) }' "$lef_dump") ports"
    $PYTHON_EXE scripts/readback_gds.py --gds "$handoff/$design.gds" --map "$layer_map" \
        --abstract "$lef_dump" --design $design > "$work/gds.log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL)  " "$work/gds.log" | tee -a "$report"
    for name in $(awk '$1 == "FAIL" { print $2 }' "$work/gds.log" | sort -u); do
        case " $failures " in *" $name "*) ;; *) failures="$failures $name" ;; esac
    done
    if [ $status -ne 0 ] && ! grep -q "^FAIL  " "$work/gds.log"; then
        verdict FAIL gds_read "KLayout stopped, see $work/gds.log"
    fi
else
    verdict FAIL lef_read "OpenROAD cannot read $handoff/$design.lef, see $work/lef.log"
    verdict FAIL pins "the LEF did not read, so the GDS pins were not compared"
fi

# ==============================================================================
# Timing models
# ==============================================================================

# Every Liberty pin is a port of the netlist or a supply pin of the LEF
head -c 100000 "$handoff/$design.v" | awk '/^ *wire / { exit } { print }' | expand_ports > "$work/netlist_ports.txt"
awk '$1 == "pin" && ($3 == "POWER" || $3 == "GROUND") { print $2 " input" }' "$lef_dump" 2>/dev/null \
    | cat - "$work/netlist_ports.txt" | sort > "$work/expected_pins.txt"

# Inputs that need no check: the supply pins and the pins held constant in func
supply_pins=$(awk '$1 == "pin" && ($3 == "POWER" || $3 == "GROUND") { print $2 }' "$lef_dump" 2>/dev/null | paste -sd ' ')
constant_pins=$(sed -n 's/^set_case_analysis .*\[get_ports {\([^}]*\)}\].*/\1/p' "$handoff/${design}_func.sdc" 2>/dev/null | paste -sd ' ')

for corner in $corners; do
    liberty=$handoff/${design}_$corner.lib
    name=liberty
    dump=$work/liberty_$corner.dump

    read_by_opensta=0
    if LIBERTY=$liberty DUMP=$dump sta -no_init -no_splash -exit scripts/readback_liberty.tcl \
           > "$work/liberty_$corner.log" 2>&1; then
        read_by_opensta=1
        awk '$1 == "pin" { print $2 " " $3 }' "$dump" | sort > "$work/liberty_${corner}_opensta.txt"
        arcs=$(grep -c '^arc ' "$dump")
        checks=$(awk '$1 == "arc" && ($4 == "setup" || $4 == "hold")' "$dump" | wc -l)
        outputs=$(awk '$1 == "arc" && $4 == "Reg_Clk_to_Q"' "$dump" | wc -l)
        verdict PASS $name "$corner: OpenSTA read $(basename "$liberty"): $(wc -l < "$work/liberty_${corner}_opensta.txt") pins," \
            "$arcs arc sets ($checks setup and hold checks, $outputs clock-to-output)"
    else
        verdict FAIL $name "$corner: OpenSTA cannot read $(basename "$liberty"): $(grep -m1 -i error "$work/liberty_$corner.log")"
    fi

    read_by_yosys=0
    if yosys -q -p "read_liberty -lib $liberty; write_verilog -blackboxes $work/liberty_$corner.v" \
           > "$work/liberty_${corner}_yosys.log" 2>&1; then
        read_by_yosys=1
        expand_ports "$work/liberty_$corner.v" > "$work/liberty_${corner}_yosys.txt"
        verdict PASS $name "$corner: Yosys read $(basename "$liberty"): $(wc -l < "$work/liberty_${corner}_yosys.txt") pins of blackbox $design"
    else
        verdict FAIL $name "$corner: Yosys cannot read $(basename "$liberty"): $(grep -m1 ERROR "$work/liberty_${corner}_yosys.log")"
    fi
    [ $read_by_opensta = 1 ] && [ $read_by_yosys = 1 ] || continue

    if ! cmp -s "$work/liberty_${corner}_opensta.txt" "$work/liberty_${corner}_yosys.txt"; then
        verdict FAIL $name "$corner: OpenSTA and Yosys read different pins or directions"
    elif ! cmp -s "$work/liberty_${corner}_opensta.txt" "$work/expected_pins.txt"; then
        verdict FAIL $name "$corner: the pins differ from the netlist ports and LEF supply pins:" \
            "$(diff "$work/expected_pins.txt" "$work/liberty_${corner}_opensta.txt" | grep '^[<>]' | head -4 | paste -sd ' ')"
    else
        verdict PASS $name "$corner: both readers agree with the netlist ports and the LEF supply pins"
    fi

    silent=$(awk '$1 == "pin" && $3 == "output" { out[$2] = 1 } $1 == "arc" { timed[$3] = 1 }
                  END { for (pin in out) if (!(pin in timed)) print pin }' "$dump" | sort | tr '\n' ' ')
    if [ -n "$silent" ]; then
        verdict FAIL $name "$corner: outputs without a timing arc: $silent"
    fi

    # Every other input is checked against a clock pin
    unchecked=$(awk -v static="$supply_pins $constant_pins" '
        BEGIN { count = split(static, names, " "); for (i = 1; i <= count; i++) skip[names[i]] = 1 }
        $1 == "pin" && $3 == "input" { inputs[$2] = 1 }
        $1 == "arc" && $4 ~ /clock_tree_path$/ { skip[$3] = 1 }
        $1 == "arc" && ($4 == "setup" || $4 == "hold") { checked[$3] = 1 }
        END { for (pin in inputs) if (!(pin in skip) && !(pin in checked)) print pin }' "$dump" | sort | paste -sd ' ')
    if [ -n "$unchecked" ]; then
        verdict FAIL $name "$corner: inputs without a setup or hold check: $unchecked"
    else
        verdict PASS $name "$corner: every input has a check but the clocks, the supplies and the constant pins ($constant_pins)"
    fi
done

# ==============================================================================
# Netlist, parasitics and constraints
# ==============================================================================

# Sign-off's figures count only when its run timed the hand-off's database
database=$(awk '$1 == "Database" { print $2 }' "$manifest" 2>/dev/null)
timed=$(python3 -c '
import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
print(*[value for key, value in inputs.items() if key.endswith(".odb")])' "$signoff/report.json" 2>/dev/null)
if [ -z "$database" ] || [ ! -f "$database" ]; then
    verdict FAIL signoff "the manifest names no readable database"
elif [ -z "$timed" ]; then
    verdict FAIL signoff "no database checksum in $signoff/report.json"
elif [ "$(sha256sum "$database" | cut -d' ' -f1)" != "$timed" ]; then
    verdict FAIL signoff "sign-off in $signoff timed another database than $database"
else
    verdict PASS signoff "sign-off in $signoff timed $database (SHA-256 ${timed:0:16}...)"
fi

# One corner and one mode a session, a few sessions at a time
for corner in $corners; do
    for mode in $modes; do
        echo "$corner $mode"
    done
done | xargs -P "$jobs" -L 1 bash -c '
    BUILD=$0/timing_$1_$2 HANDOFF_DIR='"$handoff"' CORNER=$1 MODE=$2 FIGURES=$0/timing_$1_$2.txt \
        sta -no_init -no_splash -threads 1 -exit scripts/readback_timing.tcl > $0/timing_$1_$2.log 2>&1 \
        || rm -f $0/timing_$1_$2.txt' "$work"

for mode in $modes; do
    for corner in $corners; do
        figures=$work/timing_${corner}_$mode.txt
        reports=$signoff/timing/$mode/${signoff_corner[$corner]}
        if [ ! -s "$figures" ]; then
            verdict FAIL timing "$mode $corner: OpenSTA did not time the hand-off views, see $work/timing_${corner}_$mode.log"
            continue
        fi
        period=$(awk '$1 == "period" { print $2 }' "$figures")
        limit=$(awk -v period="$period" -v percent=$tolerance_percent 'BEGIN { printf "%.4f", period * percent / 100 }')
        note "$mode $corner: $(awk '$1 == "unannotated" { u = $2 } $1 == "partial" { p = $2 }
              END { print u " unannotated and " p " partially annotated drivers" }' "$figures")"
        for side in setup hold; do
            ours=$(awk -v side=$side '$1 == side { print $2 }' "$figures")
            theirs=$(report_slack "$reports/$side.rpt")
            if [ -z "$ours" ]; then
                verdict FAIL timing "$mode $corner $side: no figure from the hand-off views"
            elif [ -z "$theirs" ]; then
                verdict FAIL timing "$mode $corner $side: no slack could be read from $reports/$side.rpt"
            else
                read -r difference within < <(awk -v a="$ours" -v b="$theirs" -v limit="$limit" 'BEGIN {
                    d = a - b; if (d < 0) d = -d; printf "%.4f %d\n", d, d <= limit }')
                verdict "$([ "$within" = 1 ] && echo PASS || echo FAIL)" timing \
                    "$mode $corner $side: hand-off $ours ns, sign-off $theirs ns, difference $difference ns," \
                    "limit $limit ns ($tolerance_percent% of $period ns)"
            fi
        done
    done
done

# ==============================================================================
# Sample bus
# ==============================================================================

# The model's sample checks refer to smp_clk at its pin. On a board of one
# cell, with the func budgets, they must give the slack that the netlist and
# parasitics give for the same paths, both without derates.
for corner in $corners; do
    figures=$work/model_$corner.txt
    flat=$work/timing_${corner}_func.txt
    if [ ! -s "$work/liberty_$corner.v" ]; then
        verdict FAIL sample "$corner: the model did not read, so no board was built"
        continue
    fi
    awk '$1 ~ /^(input|output|inout)$/ { gsub(/;/, ""); count++; declaration[count] = $0; name[count] = $NF }
         END {
             printf "module '"$design"'_harness (";
             for (i = 1; i <= count; i++) printf "%s%s", name[i], i < count ? ", " : ");\n";
             for (i = 1; i <= count; i++) print "  " declaration[i] ";";
             printf "  '"$design"' chip (";
             for (i = 1; i <= count; i++) printf ".%s(%s)%s", name[i], name[i], i < count ? ", " : ");\n";
             print "endmodule"
         }' "$work/liberty_$corner.v" > "$work/harness_$corner.v"
    if ! LIBERTY=$handoff/${design}_$corner.lib HARNESS=$work/harness_$corner.v SDC=$handoff/${design}_func.sdc \
             CORNER=$corner FIGURES=$figures \
             sta -no_init -no_splash -threads 1 -exit scripts/readback_model.tcl > "$work/model_$corner.log" 2>&1 \
       || [ ! -s "$figures" ]; then
        verdict FAIL sample "$corner: OpenSTA did not time the model on its board, see $work/model_$corner.log"
        continue
    fi
    limit=$(awk -v period="$(awk '$1 == "period" { print $2 }' "$flat" 2>/dev/null)" -v percent=$tolerance_percent \
        'BEGIN { printf "%.4f", period * percent / 100 }')
    for side in setup hold; do
        ours=$(awk -v side=$side '$1 == side { print $2 }' "$figures")
        theirs=$(awk -v side=sample_$side '$1 == side { print $2 }' "$flat" 2>/dev/null)
        if [ -z "$theirs" ]; then
            verdict FAIL sample "$corner $side: no figure of the func mode from the netlist, see $work/timing_${corner}_func.log"
            continue
        fi
        read -r difference within < <(awk -v a="$ours" -v b="$theirs" -v limit="$limit" 'BEGIN {
            d = a - b; if (d < 0) d = -d; printf "%.4f %d\n", d, (d <= limit && limit > 0) }')
        verdict "$([ "$within" = 1 ] && echo PASS || echo FAIL)" sample \
            "$corner $side: model $ours ns, netlist $theirs ns, difference $difference ns, limit $limit ns"
    done
done

# ==============================================================================
# Liberty pins and arcs
# ==============================================================================

{
    echo
    echo "Pins and arcs of the timing models as OpenSTA read them (from pin, role)"
    for corner in $corners; do
        dump=$work/liberty_$corner.dump
        [ -s "$dump" ] || continue
        echo
        echo "$corner"
        awk '$1 == "pin" { order[++count] = $2; direction[$2] = $3 }
             $1 == "arc" { arcs[$3] = arcs[$3] " " $4 "(" $2 ")" }
             END { for (i = 1; i <= count; i++)
                       printf "  %-14s %-7s%s\n", order[i], direction[order[i]], arcs[order[i]] }' "$dump" \
            | sed 's/ *$//'
    done
} >> "$report"

# ==============================================================================
# Verdict
# ==============================================================================

echo >> "$report"
if [ -z "$failures" ]; then
    echo "handoff_check: PASS on $handoff" | tee -a "$report"
    exit 0
fi
echo "handoff_check: FAIL in$failures on $handoff" | tee -a "$report"
exit 1
