# The floorplan step repairs timing before it bars any cell, so bar them here.
set_dont_use $::env(DONT_USE_CELLS)
