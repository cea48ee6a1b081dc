# ----------------------------------------------------------------------
# make_gds.py
# Two antenna cases for the strict antenna check (run with klayout -b -r)
# ----------------------------------------------------------------------
#
# Cell "bare": a gate whose Metal2 plate has no diode anywhere on its net.
# Both decks must flag it.
# Cell "joined_above": the same gate and plate, with a diffusion diode that
# joins the net only through Metal3. The kit's deck sees the diode; the
# stricter deck must flag the Metal2 plate, since it was etched before
# Metal3 joined the diode.
# Cell "top" holds one of each. Written to $output (-rd output=FILE).

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Metal2": (10, 0), "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0)}

layout = db.Layout()
layout.dbu = 0.001


def box(cell, name, x1, y1, x2, y2):
    cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x1, y1, x2, y2))


def gate_and_plate(cell):
    # Gate of 0.13 x 1.0 um: GatPoly across Activ
    box(cell, "Activ", 0.0, 0.0, 1.0, 1.0)
    box(cell, "GatPoly", 0.435, -0.5, 0.565, 2.0)
    # Poly pad with a contact, Metal1, Via1 and a Metal2 plate of 60 um2
    box(cell, "GatPoly", 0.3, 2.0, 0.7, 2.4)
    box(cell, "Cont", 0.42, 2.12, 0.58, 2.28)
    box(cell, "Metal1", 0.3, 2.0, 0.7, 2.4)
    box(cell, "Via1", 0.405, 2.105, 0.595, 2.295)
    box(cell, "Metal2", 0.0, 2.0, 60.0, 3.0)


bare = layout.create_cell("bare")
gate_and_plate(bare)

joined = layout.create_cell("joined_above")
gate_and_plate(joined)
# Via2 from the plate's end up to a Metal3 strap, down again to a small
# Metal2 pad, Via1, Metal1, a contact and a 1 um2 N diffusion
box(joined, "Via2", 59.5, 2.4, 59.69, 2.59)
box(joined, "Metal3", 59.3, 2.2, 70.0, 2.8)
box(joined, "Via2", 69.5, 2.4, 69.69, 2.59)
box(joined, "Metal2", 69.3, 2.2, 70.0, 2.8)
box(joined, "Via1", 69.5, 2.4, 69.69, 2.59)
box(joined, "Metal1", 69.3, 2.2, 70.0, 2.8)
box(joined, "Cont", 69.52, 2.42, 69.68, 2.58)
box(joined, "Activ", 69.1, 2.0, 70.1, 3.0)

top = layout.create_cell("top")
top.insert(db.DCellInstArray(bare.cell_index(), db.DTrans(0, 0)))
top.insert(db.DCellInstArray(joined.cell_index(), db.DTrans(0, 20.0)))
layout.write(output)
