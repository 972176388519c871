# viu spare base flow settings

# Spare clusters
# The floorplan document derives the reach, the content and the tie share.
set spare_clusters 1
set spare_reach 15.0
set spare_gates {
  NAND2x1_ASAP7_75t_L 3
  NOR2x1_ASAP7_75t_L 3
  INVx1_ASAP7_75t_L 4
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx4f_ASAP7_75t_L 1
}
set spare_flops {SDFHx1_ASAP7_75t_L 2}
set spare_tie TIELOx1_ASAP7_75t_L

# Macro hold
# The block's early macro clock fed the macros from the root net on this
# layout, and the write data still needed 1,331 hold buffers. The macros
# stay on their leaves, and the write data is clocked later, as for the
# four-lane derivative. The tree stage reads the write-data hold about
# 20 ps above the routed layout here, so its target allows for that.
set macro_hold_fix late_write_data
set macro_hold_target 35
