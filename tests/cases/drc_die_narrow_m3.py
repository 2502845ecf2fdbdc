# ====================================================================
# drc_die_narrow_m3.py   An M3 wire 10 nm wide, for the drc-die case
# ====================================================================

# Run as: klayout -zz -rd gds=OUT.gds -r tests/cases/drc_die_narrow_m3.py
# M3 is at least 18 nm wide, a rule that no stock block breaks.

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rxw")
top.shapes(layout.layer(30, 0)).insert(pya.Box(0, 0, 2000, 10))
layout.write(gds)
