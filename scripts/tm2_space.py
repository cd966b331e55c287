#!/usr/bin/env python3
# ==============================================================================
# tm2_space.py  -  the kit's rule TM2.bR on a GDS
# ==============================================================================
#
# TM2.bR asks for space beside a TopMetal2 line wider than a width over a
# parallel run longer than a length; its three values are read from the
# kit's rule table. scripts/tm2_space.drc finds the markers with KLayout.
#
# It passes only when the run ends, its log closes, the GDS holds a wide
# TopMetal2 line, and the result database holds the rule and no marker. A
# missing tool, kit table, GDS, log line or result database, an unread marker
# or a failed run fails.
#
#   tm2_space.py GDS TOPCELL WORKDIR REPORT

import json
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET

RULE = "TM2.bR"
HERE = os.path.dirname(os.path.abspath(__file__))


def write(report, line):
    with open(report, "a") as out:
        out.write(line + "\n")
    print(line)


def fail(report, message):
    write(report, f"FAIL  tm2_space  {message}")
    sys.exit(1)


def centre(value):
    """Centre of a marker's polygon, box, edge or edge pair, in um."""
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 4 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: tm2_space.py GDS TOPCELL WORKDIR REPORT")
    gds, top, work, report = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    open(report, "w").close()

    if not os.path.isfile(gds):
        fail(report, f"cannot read {gds}")
    klayout = shutil.which("klayout")
    if klayout is None:
        fail(report, "klayout is not on PATH")
    table = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    try:
        rules = json.load(open(table))["drc_rules"]
        space, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(report, f"cannot read TM2_bR, TM2_bR_w and TM2_bR_cr from {table}: {error!r}")

    database = os.path.abspath(os.path.join(work, "tm2_space.lyrdb"))
    log = os.path.join(work, "tm2_space.log")
    for old in (database, log):
        if os.path.exists(old):
            os.remove(old)
    command = [klayout, "-b", "-r", os.path.join(HERE, "tm2_space.drc"),
               "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={database}", "-rd", f"space={space}",
               "-rd", f"width={width}", "-rd", f"run={run}"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log, errors="replace").read()
    if status != 0 or "tm2_space: done" not in text:
        fail(report, f"the KLayout run did not end (exit {status}), see {log}")
    counts = re.search(r"tm2_space: wide lines (\d+), spaces (\d+), markers (\d+)", text)
    if counts is None:
        fail(report, f"the KLayout log {log} gives no counts")
    if int(counts.group(1)) == 0:
        fail(report, f"{gds} holds no TopMetal2 line wider than {width} um to judge")
    try:
        root = ET.parse(database).getroot()
    except (OSError, ET.ParseError) as error:
        fail(report, f"cannot read {database}: {error}")
    names = {(c.findtext("name") or "").strip() for c in root.iter("category")}
    if RULE not in names:
        fail(report, f"{database} holds no category {RULE}")

    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category != RULE:
            fail(report, f"a marker of unknown category {category!r} in {database}")
        values = [v.text or "" for v in item.iter("value")]
        place = centre(values[0]) if values else None
        if place is None:
            fail(report, f"cannot read the place of a {RULE} marker: {values}")
        markers.append(place)

    write(report, f"tm2_space: {RULE} on {gds}, top cell {top}: space {space} um beside a "
                  f"TopMetal2 line wider than {width} um over a run of more than {run} um; "
                  f"{len(markers)} markers")
    for x, y in sorted(markers):
        write(report, f"  marker at ({x:.2f}, {y:.2f})")
    if markers:
        fail(report, f"{len(markers)} markers of {RULE}")
    write(report, "PASS  tm2_space")


if __name__ == "__main__":
    main()
