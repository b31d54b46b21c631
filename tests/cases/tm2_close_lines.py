import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_lines")
metal = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(metal).insert(db.DBox(x, y, x + width, y + length))


# Two 10 um lines 3 um apart over 100 um: the only violation.
line(0, 0, 10, 100)
line(13, 0, 10, 100)

# Wide lines 6 um apart, and wide lines 3 um apart for only 40 um: both legal.
line(100, 0, 10, 100)
line(116, 0, 10, 100)
line(200, 0, 10, 100)
line(213, 60, 10, 100)

# Narrow lines 3 um apart over 100 um: legal, neither is wider than 5 um.
line(300, 0, 4, 100)
line(307, 0, 4, 100)

layout.write(sys.argv[1])
