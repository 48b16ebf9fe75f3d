# Picture of the ECO's top with its new cells marked:
# klayout -zz -rd gds=GDS -rd png=PNG -rd cells=CELL_BOXES -r eco1_image.py
import os

# The top's script below uses the name 'cells' for a region of its own
cell_boxes = cells

# The routed picture first, as the top's own script draws it
base = os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_routed_image.py")
with open(base) as script:
    exec(compile(script.read(), base, "exec"))

# New cells
# Each is a fraction of a micron wide, so it is marked by a ring 2 um around it.
marked = 1010
rings = pya.Region()
count = 0
with open(cell_boxes) as boxes:
    for line in boxes:
        if not line.strip() or line.startswith("#"):
            continue
        name, master, *corners = line.split()
        box = pya.DBox(*[float(value) for value in corners])
        outer = pya.Region(box.enlarged(2.0, 2.0).to_itype(dbu))
        inner = pya.Region(box.enlarged(1.4, 1.4).to_itype(dbu))
        rings += outer - inner
        count += 1
if count == 0:
    raise RuntimeError(f"no cells in {cell_boxes}")
top.shapes(drawing(marked)).insert(rings.merged())
put_label(f"ECO: {count} new cells, ringed", pya.DPoint(die.left + 4.0, die.bottom - 26.0), 5.0, centred=False)
show(marked, 0xFF2020)
show(label_halo, 0x000000)
show(label, 0xFFFFFF)
view.save_image(png, width, round(width * picture.height() / picture.width()))
