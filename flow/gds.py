# GDS from the routed DEF
#
# Run as: klayout -zz -r flow/gds.py -rd def=IN.def -rd out=OUT.gds -rd tech=TECH.lyt
#         -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..."
import pya

# Read the technology's LEF and DEF settings
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()

# Take the cells' drawn layouts in place of their LEF views
# Macros without a drawn layout keep their LEF view, as black boxes.
drawn = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    drawn.append(library)
config.macro_layouts = drawn
config.macro_resolution_mode = 0
options.lefdef_config = config

# Read the design and write the stream
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells")
layout.write(out)
print(f"gds: wrote {out}")
