# Barred cells, before each step that repairs timing

# The flow's floorplan and post-placement repair steps read no dont-use list, and swapped in
# thousands of xp33 cells. The list is set here, ahead of each repair.
set_dont_use $::env(DONT_USE_CELLS)
