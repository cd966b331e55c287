# ==============================================================================
# stream_gds.py  -  DEF and cell layouts merged into one GDS
# ==============================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True, help="file with one LEF path a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
start = time.time()


def report(text):
    print(f"stream: {text} ({time.time() - start:.0f} s)", flush=True)


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

with open(args.lefs) as listing:
    lefs = [line.strip() for line in listing if line.strip()]

# Each library's layout comes from the kit, whose folder of the LEF's name
# holds it, or else from gds/ beside the LEF's own folder. The platform's
# standard cells and pads are the kit's files, its bond pad has no copy in
# the kit, and the technology LEF has no layout.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
libraries = []
for lef in lefs:
    name = os.path.splitext(os.path.basename(lef))[0]
    for gds in (os.path.join(kit, name, "gds", name + ".gds"),
                os.path.join(os.path.dirname(os.path.dirname(lef)), "gds", name + ".gds")):
        if os.path.exists(gds):
            libraries.append(gds)
            break

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# The LEFs are given with absolute paths. The technology file would look for
# them beside the DEF, and a DEF read from elsewhere then loses its vias with
# no more than a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files                   = lefs
config.read_lef_with_def           = False
config.map_file                    = os.path.join(platform, "sg13g2.map")
config.produce_blockages           = False
config.produce_placement_blockages = False
config.produce_regions             = False
config.produce_cell_outlines       = False
options.lefdef_config = config
options.warn_level    = 1

layout = db.Layout()
layout.read(args.def_file, options)

with open(args.def_file) as text:
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text.read(4096), re.M)[1]
top = layout.cell(design)
report(f"read {args.def_file}: top cell {design}, {top.child_instances()} instances")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The DEF reader drew each master from its LEF. Those shapes make way for the
# library layout, whose own child cells are copied once per library, so that
# like-named children of different SRAMs stay apart.
masters = {layout.cell(index).name: layout.cell(index)
           for index in top.each_child_cell()
           if not layout.cell(index).name.startswith("VIA_")}
for cell in masters.values():
    cell.clear()

for path in libraries:
    library = db.Layout()
    library.read(path)
    found = [name for name in masters if library.has_cell(name)]
    if not found:
        continue
    mapping = db.CellMapping()
    mapping.for_multi_cells_full(layout, [masters[name].cell_index() for name in found],
                                 library, [library.cell(name).cell_index() for name in found])
    layout.copy_tree_shapes(library, mapping)
    report(f"{len(found):5d} cells from {path}")

empty = sorted(name for name, cell in masters.items() if cell.is_empty())
if empty:
    print(f"stream: no layout for {', '.join(empty)}", file=sys.stderr)
    sys.exit(1)

# ------------------------------------------------------------------------------
# Via check
# ------------------------------------------------------------------------------

# Every via placement of the DEF must come out as one via cell instance. In
# the routing of NETS and SPECIALNETS, each name after a point is a via,
# unless it is one of the keywords below. A stack of vias follows one point
# as a run of names. The count does not rest on the LEFs, so a via that they
# fail to define shows as missing.
keywords = {"RECT", "MASK", "VIRTUAL"}
ends     = {"(", ";", "NEW", "+", "-"}
with open(args.def_file) as text:
    content = text.read()
expected = 0
for section in ("SPECIALNETS", "NETS"):
    body = content.partition(f"\n{section} ")[2].partition(f"\nEND {section}")[0]
    after_point = False
    for token in body.split():
        if token == ")":
            after_point = True
        elif token in ends:
            after_point = False
        elif after_point and re.match(r"[A-Za-z_]", token) and token not in keywords:
            expected += 1
del content

placed = [instance for instance in top.each_inst() if instance.cell.name.startswith("VIA_")]
streamed = sum(instance.size() for instance in placed)
report(f"vias: {expected} in the DEF, {streamed} in the GDS")
if streamed != expected:
    print(f"stream: the GDS holds {streamed} vias where the DEF places {expected}", file=sys.stderr)
    sys.exit(1)
hollow = sorted({instance.cell.name for instance in placed if instance.cell.is_empty()})
if hollow:
    print(f"stream: vias without shapes: {', '.join(hollow)}", file=sys.stderr)
    sys.exit(1)

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

save = db.SaveLayoutOptions()
save.format             = "GDS2"
save.write_context_info = False
layout.write(args.out, save)
report(f"wrote {args.out}")
