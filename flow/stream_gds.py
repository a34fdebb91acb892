# DEF to GDS with the cells' layouts
import os

import pya

def_path = globals()["def"]

# Read the DEF with the LEF views, mapping layers as the kit's stream map does
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = map
config.read_lef_with_def = False
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"stream: {def_path}, top cell {top.name}, {layout.cells()} cells")


def content(cell):
    """Shapes by layer, and instances by cell name and placement, of one cell alone"""
    owner = cell.layout()
    shapes = []
    for index in owner.layer_indexes():
        found = cell.shapes(index)
        if found.size():
            info = owner.get_info(index)
            shapes.append((info.layer, info.datatype, found.size(), str(cell.bbox_per_layer(index))))
    instances = sorted(f"{owner.cell(inst.cell_index).name} {inst.dcplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
                       for inst in cell.each_inst())
    return sorted(shapes), instances


# Fill each abstract of a cell, SRAM or lane with the layout of that name, together with the cells
# below it. Each name is laid once: a cell that a later file holds again under the same name (the
# kit's cells inside the lane, the SRAMs' shared leaf cells, the lane's vias) serves both where the
# two match, and the later one takes its file's top cell as a prefix where they differ.
laid = {}
prefixed = []


def replace(paths):
    names = []
    for path in paths.split():
        library = pya.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            raise SystemExit(f"stream: {path} has a database unit of {library.dbu} um, the DEF {layout.dbu} um")
        tops = library.top_cells()
        prefix = tops[0].name if len(tops) == 1 else os.path.splitext(os.path.basename(path))[0]
        wanted = set()
        abstracts = set()
        for source in tops:
            target = layout.cell(source.name)
            if target is not None and target.cell_index() != top.cell_index() and source.name not in laid:
                abstracts.add(source.name)
                wanted.add(source.cell_index())
                wanted.update(source.called_cells())

        # Copy the cells from the leaves up, so that each instance finds its cell laid
        placed = {}
        for index in library.each_cell_bottom_up():
            if index not in wanted:
                continue
            source = library.cell(index)
            name = source.name
            target = layout.cell(name)
            if name in laid or (target is not None and name not in abstracts):
                if content(target) == content(source):
                    laid[name] = target.cell_index()
                    placed[name] = target.cell_index()
                    continue
                name = f"{prefix}_{name}"
                prefixed.append(name)
                target = layout.cell(name)
            if target is None:
                target = layout.create_cell(name)
            elif target.cell_index() == top.cell_index():
                raise SystemExit(f"stream: {path} holds a cell named as the top")
            target.clear()
            for layer in library.layer_indexes():
                target.shapes(layout.layer(library.get_info(layer))).insert(source.shapes(layer))
            for inst in source.each_inst():
                array = inst.cell_inst.dup()
                array.cell_index = placed[library.cell(inst.cell_index).name]
                target.insert(array)
            laid[name] = target.cell_index()
            placed[source.name] = target.cell_index()
            if source.name in abstracts:
                names.append(name)
    return names


cells = replace(cell_gds)
macros = replace(macro_gds)
print(f"stream: {len(cells)} cells and {len(macros)} macros replaced by their layouts, {len(laid)} cells laid")
if prefixed:
    print(f"stream: {len(prefixed)} cells differ from a cell of the same name and were given a prefix, {', '.join(prefixed[:5])}")

missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if missing:
    raise SystemExit(f"stream: no layout for {', '.join(missing[:10])}")

# Check for one top cell and one cell a name, as the rule decks need
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    raise SystemExit(f"stream: top cells {', '.join(tops)}")
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    raise SystemExit(f"stream: {len(renamed)} cells renamed on a clash, {', '.join(renamed[:5])}")

# List where the macros lie, for the rule deck's summary
with open(out + ".macros", "w") as boxes:
    for instance in top.each_inst():
        if instance.cell.name in macros:
            box = instance.bbox()
            boxes.write(f"{instance.cell.name} {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                        f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")

layout.write(out)
print(f"stream: wrote {out}, {layout.cells()} cells under the single top cell {top.name}")
