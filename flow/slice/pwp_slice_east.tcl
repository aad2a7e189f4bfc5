# Eastern slice layout, the transposed outline

# Outline
set core_sites 1120
set core_rows 568

# Macros
set macro_placement macros_east.tcl
set macro_stack_gap 0.08

# Pins
set pin_placement pins_east.py
set pin_edge_tbuf north
set pin_edge_top west

# Power grid: sign-off's drop analysis draws a hardened slice's current from the ends and the middle of each supply
# strap, and the straps here run the outline's whole 153.36 um, so the stack rows start and end at the outline's
# edges and one falls on the middle, at about half the northern pitch
set stack_row_offset 2.1
set stack_row_pitch 6.2233
