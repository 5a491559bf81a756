import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("technology")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="+", default=[])
arguments = parser.parse_args()

# A partition named by --empty stays an empty cell, for a layout that chip
# assembly merges with the partition's own GDS. Its GDS is left unread.
gds_files = []
drawn = set()
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    tops = {cell.name for cell in library.top_cells()}
    if tops <= set(arguments.empty):
        continue
    gds_files.append(path)
    drawn |= {cell.name for cell in library.each_cell()}

# The platform's layer map, with every path given in full, since the
# technology file counts its own LEF paths from the DEF's folder.
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
reader = options.lefdef_config
reader.lef_files = arguments.lef
reader.read_lef_with_def = False
reader.macro_layout_files = gds_files
reader.macro_resolution_mode = 0
pin_datatype = reader.pins_datatype
options.lefdef_config = reader

layout = db.Layout()
layout.read(arguments.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {len(tops)} top cells in {arguments.def_file}")
top = tops[0]

# Cells take their layout from the GDS files. A macro that has none, such as
# the SRAM abstract, stays an empty cell, a black box known by its LEF.
macros = set()
for path in arguments.lef:
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
placed = {layout.cell(index).name for index in top.called_cells()} & macros
undrawn = sorted(placed - drawn)
unplaced = sorted(set(arguments.empty) - placed)
if unplaced:
    sys.exit(f"gds: no macro {', '.join(unplaced)} under {top.name}")
print(f"gds: {len(placed)} masters under {top.name}, without a layout: {', '.join(undrawn) or 'none'}")

# Pins are drawn on the pin datatype. Their shapes are copied to the drawn
# datatype too, so that the metal under every pin is complete for the
# checks that read drawn layers only.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        metal = layout.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(index))

layout.write(arguments.output)
print(f"gds: wrote {arguments.output}")
