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
