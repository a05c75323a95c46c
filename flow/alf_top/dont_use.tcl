# the floorplan and post-placement repairs size cells without reading the
# flow's list of barred cells, so it is set here first
set_dont_use $::env(DONT_USE_CELLS)
