# Scan chains of a layout whose pins are placed before the cells (the speed grade). The flow then
# skips its placement without pins, so the cells get a first global placement here, and each chain
# is stitched by location and started at the end nearer its fixed scan_in pin.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
set ::scan_fixed_pins 1
source [file join [file dirname [info script]] scan_stitch.tcl]
