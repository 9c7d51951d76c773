# ----------------------------------------------------------------
# tm2_wide_lines.py  Two TopMetal2 lines side by side
# ----------------------------------------------------------------
# Writes a GDS whose top cell tm2_case holds two TopMetal2 lines (layer
# 134/0) of the given widths, beside each other over the given length
# with the given gap, all in um. Rule TM2.bR of the kit asks 5.0 um
# beside a line wider than 5.0 um over a run of more than 50.0 um, so
# lines of 10 um 4.0 um apart over 100 um break it, and lines 5.0 um
# apart, lines of 5.0 um or a run of 50.0 um meet it.
#
#   klayout -b -r tests/cases/tm2_wide_lines.py -rd gap=4.0 -rd width_a=10 \
#           -rd width_b=10 -rd length=100 -rd output=FILE.gds

import klayout.db as db

gap, width_a, width_b, length = (float(value) for value in (gap, width_a, width_b, length))  # noqa: F821
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
tm2 = layout.layer(134, 0)
top.shapes(tm2).insert(db.DBox(0.0, 0.0, length, width_a))
top.shapes(tm2).insert(db.DBox(0.0, width_a + gap, length, width_a + gap + width_b))
layout.write(output)  # noqa: F821
