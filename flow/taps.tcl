# viu tap cells

source flow/settings.tcl
source flow/setup.tcl
read_corners
read_layout 1_floorplan

# Place the well taps
# The kit asks for a tap within 30 um of every cell along each well, so a
# 25 um step leaves room at the row ends beside the macros.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

write_layout 2_taps
