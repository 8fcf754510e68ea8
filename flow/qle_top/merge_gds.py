# GDS of the top, merged with the cell libraries and the partitions' GDS
# klayout -zz -rd tech_file=... -rd in_def=... -rd design_name=... -rd in_files=... -rd allow_empty=...
#   -rd work_dir=... -rd out_file=... -r merge_gds.py
import os
import re
import sys

import pya


def same_geometry(cell, other):
    """Whether two cells draw the same shapes on every layer, their subcells included."""
    layers = {(info.layer, info.datatype) for each in (cell, other) for info in each.layout().layer_infos()}
    for layer, datatype in layers:
        here, there = (pya.Region(each.begin_shapes_rec(each.layout().layer(layer, datatype))) for each in (cell, other))
        if not (here ^ there).is_empty():
            return False
    return True


technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# The DEF reader makes a cell for each LEF macro and standard cell from its abstract; those are emptied
# for the libraries to fill. Vias and fill of the DEF itself stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# The standard cells and the via cells are in every partition's GDS as well as in the platform's, under
# the same names. A plain read adds each copy's shapes to the cell that is already there, so a partition
# could end up drawn with another's via (the lane's and the statistics partition's VIA_VIA56_3_2_66_58
# differ in their M6 enclosure). Each copy is held to the one read before: the same geometry replaces
# it, and a different one comes in under a name of its own.
errors = 0
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in in_files.split():
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        print(f"[ERROR] {path}: database unit {library.dbu} against {layout.dbu}")
        errors += 1
        continue
    tag = os.path.splitext(os.path.basename(path))[0]
    same = 0
    renamed = []
    for cell in list(library.each_cell()):
        existing = layout.cell(cell.name)
        if existing is None or existing.is_empty():
            continue
        if same_geometry(existing, cell):
            same += 1
        else:
            renamed.append(cell.name)
            cell.name = f"{cell.name}_{tag}"
            if layout.cell(cell.name) is not None:
                print(f"[ERROR] {path}: {cell.name} is taken")
                errors += 1
    print(f"[INFO] {path}: {library.cells()} cells, {same} the same as an earlier copy, {len(renamed)} renamed")
    for name in renamed:
        print(f"[INFO]   {name} differs from an earlier copy and comes in as {name}_{tag}")
    if renamed:
        path = os.path.join(work_dir, f"{tag}.renamed.gds")
        library.write(path)
    layout.read(path, replace)

# Only the top's tree goes out.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design_name).copy_tree(layout.cell(design_name))

allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"[WARNING] cell {cell.name} has no layout; allowed")
        else:
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1

if errors:
    print(f"[ERROR] {errors} errors; no GDS written")
    sys.exit(1)
merged.write(out_file)
print(f"[INFO] wrote {out_file} with {merged.cells()} cells")
