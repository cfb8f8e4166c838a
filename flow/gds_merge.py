#!/usr/bin/env python3
# ============================================================================
# gds_merge.py
# Merge of a routed DEF with its cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Stream a routed DEF into GDS with its cell layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# LEF paths are given in full, because the technology file counts its own
# from the DEF's folder and a DEF read from elsewhere would lose its vias
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
# Other LEFs beside the DEF (a partition's placement abstract) would name the
# block twice
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"{args.def_file} gives {len(top_cells)} top cells")
top = top_cells[0]

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF reader fills each placed cell from its LEF view. That content is
# cleared and the cell left undefined, so the GDS reader fills it with the
# cell's own layout. Vias stay.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    placed.add(cell.name)
    cell.clear()
    cell.ghost_cell = True

# Cells that already hold a layout are skipped in every later file, so the
# cells of a block are not drawn twice
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
filled = set()
for path in args.gds:
    source = db.Layout()
    source.read(path)
    filled.update(cell.name for cell in source.each_cell())
    layout.read(path, gds_options)

# ----------------------------------------------------------------------------
# Missing layouts
# ----------------------------------------------------------------------------

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = sorted(name for name in placed - filled if not (allowed and allowed.fullmatch(name)))
if missing:
    sys.exit("no layout for: " + " ".join(missing))

# Allowed cells stay as empty structures, since a reference to an undefined
# one is not valid GDS
for name in placed - filled:
    layout.cell(name).ghost_cell = False

extra_tops = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for name in extra_tops:
    layout.delete_cell_rec(layout.cell(name).cell_index())

layout.write(args.output)
print(f"wrote {args.output}: top {top.name}, {len(placed)} cells, empty: "
      + (" ".join(sorted(placed - filled)) or "none"))
