# ECO settings of shortcut_engine

# Cells of the base that the ECO may move or resize, the specification's limit
set eco_change_limit 300

# Delay charged per micron between a new flip-flop's place and the clock leaf that takes it, in ns
set eco_wire_delay 0.001

# Untouched cells on failing paths that a routed repair round may free
set eco_freed_cells 120

# Half width of the window round a new flip-flop in which base gates may shift to make room for it, in um
set eco_room_window 12.0
