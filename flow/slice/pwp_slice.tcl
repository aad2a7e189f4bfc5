# Northern slice layout

# Outline
set core_sites 2840
set core_rows 224

# Macros
set macro_placement macros_north.tcl
set macro_corridor 8.64
set macro_pair_gap 1.08

# Pins
set pin_placement pins.py
set pin_edge_tbuf east
set pin_edge_top south
