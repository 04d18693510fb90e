# Willet-CDE tap cells

source flow/settings.tcl
read_views
read_db $out/scan_replace.odb

# Place taps and end caps
# The end caps are tap cells too, so the short rows in the bank channels get a tap at each end.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
global_connect

save_stage tapcell
