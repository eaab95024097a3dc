# Barred cells, before the floorplan step's timing repair

# The flow's floorplan step repairs timing without reading the dont-use list, and swapped in
# thousands of xp33 cells. The list is set here, ahead of that repair.
set_dont_use $::env(DONT_USE_CELLS)
