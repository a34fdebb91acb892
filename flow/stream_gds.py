# DEF to GDS with the cells' layouts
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

# Replace each cell's and macro's abstract with its layout
def replace(paths):
    names = []
    for path in paths.split():
        library = pya.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(source)
            names.append(source.name)
    return names

cells = replace(cell_gds)
macros = replace(macro_gds)
print(f"stream: {len(cells)} cells and {len(macros)} macros replaced by their layouts")

missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if missing:
    raise SystemExit(f"stream: no layout for {', '.join(missing[:10])}")

# List where the macros lie, for the rule deck's summary
with open(out + ".macros", "w") as boxes:
    for instance in top.each_inst():
        if instance.cell.name in macros:
            box = instance.bbox()
            boxes.write(f"{instance.cell.name} {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                        f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")

layout.write(out)
print(f"stream: wrote {out}")
