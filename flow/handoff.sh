#!/usr/bin/env bash
# ==============================================================================
# handoff.sh  -  hand-off views of the finished chip
# ==============================================================================

set -euo pipefail

project=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=${BUILD:-$project/build/flow}
db=${HANDOFF_DB:-$build/final/cpmd_chip.odb}
netlist=${HANDOFF_NETLIST:-$(dirname "$db")/cpmd_chip.v}
gds=${HANDOFF_GDS:-$(dirname "$db")/cpmd_chip.gds}
chain_map=${HANDOFF_CHAIN_MAP:-$build/scan_chains.map}
out=${HANDOFF_DIR:-$build/handoff}
threads=${HANDOFF_THREADS:-2}
logs=$build/logs

design=cpmd_chip
corners="slow typ fast"
modes="func shift capture bist"

mkdir -p "$out" "$logs"
rm -f "$out/$design"* "$out/scan_chains."* "$out/test_procedure.rst" "$out/manifest.txt" "$out/readback.rpt"

for file in "$db" "$netlist" "$gds" "$chain_map" "$project/doc/test_procedure.rst"; do
    [ -s "$file" ] || { echo "handoff: missing input $file"; exit 1; }
done

# Each session logs to the build folder and reports its time
session() {
    local name=$1 log=$logs/handoff_$1.log
    shift
    if ! /usr/bin/time -f "%e" -o "$log.time" env BUILD="$build" HANDOFF_DB="$db" HANDOFF_DIR="$out" "$@" \
        openroad -no_init -exit -threads "$threads" "$project/flow/handoff.tcl" > "$log" 2>&1; then
        tail -20 "$log"
        echo "handoff: $name failed, see $log"
        exit 1
    fi
    printf "handoff: %-16s %7.1f s\n" "$name" "$(cat "$log.time")"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

session abstract VIEW=abstract

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

session parasitics VIEW=parasitics

# write_spef dates its header with the time of the run. The date is set to
# SOURCE_DATE_EPOCH where it is given, else to the database's modification
# time, so that the same database gives the same files.
epoch=${SOURCE_DATE_EPOCH:-$(stat -c %Y "$db")}
spef_date=$(LC_ALL=C date -u -d "@$epoch" "+%H:%M:%S %A %B %d, %Y")
for corner in $corners; do
    spef=$out/${design}_$corner.spef
    grep -q '^\*DATE ' <(head -20 "$spef") || { echo "handoff: no *DATE line in the header of $spef"; exit 1; }
    sed -i "0,/^\*DATE / s/^\*DATE .*/*DATE \"$spef_date\"/" "$spef"
done

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

for corner in $corners; do
    session "timing_$corner" VIEW=timing CORNER="$corner"
done

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

for mode in $modes; do
    session "sdc_$mode" VIEW=constraints MODE="$mode"
done

# ------------------------------------------------------------------------------
# Layout, netlist, chain map and test procedure
# ------------------------------------------------------------------------------

# A hard link where the build and the hand-off share a file system, so the
# 160 MB layout is not stored twice
ln -f "$gds" "$out/$design.gds" 2>/dev/null || cp "$gds" "$out/$design.gds"
cp "$netlist" "$out/$design.v"
cp "$chain_map" "$out/scan_chains.map"
cp "$project/doc/test_procedure.rst" "$out/test_procedure.rst"
"$project/scripts/chain_table.sh" "$out/scan_chains.map" > "$out/scan_chains.rst"

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

# A database that is not routed gives placement estimates, which are not
# scaled by corner
parasitics="extracted with the platform's rules"
declare -A scale=([slow]=", wire capacitance times 1.12" [typ]=", nominal" [fast]=", wire capacitance times 0.88")
if grep -q "^handoff: parasitics estimated" "$logs/handoff_parasitics.log"; then
    parasitics="estimated from placement, not routed"
    scale=([slow]="" [typ]="" [fast]="")
fi

declare -A content=(
    [$design.gds]="Layout with pad ring, seal ring and fill, kit cells merged"
    [$design.lef]="Abstract: die outline, bond pad pins and obstructions"
    [${design}_slow.lib]="Timing model at the pins, func mode, slow 1.08 V 125 C"
    [${design}_typ.lib]="Timing model at the pins, func mode, typical 1.20 V 25 C"
    [${design}_fast.lib]="Timing model at the pins, func mode, fast 1.32 V -40 C"
    [$design.v]="Netlist with pads, SRAMs and scan, physical-only cells left out"
    [${design}_slow.spef]="Parasitics of the slow corner${scale[slow]}"
    [${design}_typ.spef]="Parasitics of the typical corner${scale[typ]}"
    [${design}_fast.spef]="Parasitics of the fast corner${scale[fast]}"
    [${design}_func.sdc]="Constraints of the func mode"
    [${design}_shift.sdc]="Constraints of the shift mode"
    [${design}_capture.sdc]="Constraints of the capture mode"
    [${design}_bist.sdc]="Constraints of the bist mode"
    [scan_chains.map]="Chain map: chain, position, instance, clock, edge"
    [scan_chains.rst]="Chain table of this build, generated from the chain map"
    [test_procedure.rst]="Test procedure: modes, reset order, scan, TAP and BIST"
)

files="$design.gds $design.lef"
for corner in $corners; do files="$files ${design}_$corner.lib"; done
files="$files $design.v"
for corner in $corners; do files="$files ${design}_$corner.spef"; done
for mode in $modes; do files="$files ${design}_$mode.sdc"; done
files="$files scan_chains.map scan_chains.rst test_procedure.rst"

{
    echo "$design hand-off views"
    echo "Database    $db"
    echo "Parasitics  $parasitics"
    echo "SPEF date   $spef_date UTC, $([ -n "${SOURCE_DATE_EPOCH:-}" ] && echo "from SOURCE_DATE_EPOCH" || echo "the database's modification time")"
    echo
    printf "%-22s %10s  %-64s  %s\n" File Bytes SHA-256 Content
    for file in $files; do
        printf "%-22s %10d  %-64s  %s\n" "$file" "$(stat -c %s "$out/$file")" \
            "$(sha256sum "$out/$file" | cut -d' ' -f1)" "${content[$file]}"
    done
} > "$out/manifest.txt"

echo "handoff: wrote $out/manifest.txt"
