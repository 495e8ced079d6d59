# the floorplan step repairs setup before any stage has read the list of
# cells not to use, and picked x1p5 gates without it
set_dont_use $::env(DONT_USE_CELLS)
