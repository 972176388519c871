# viu compact outline derivative flow settings

# Spare clusters and macro hold
# The derivative takes the spare clusters and the late write-data clocking
# of the spare-cell base by the same stages and rules.
source flow/settings_spare.tcl

# Outline
# The die comes from the chip's slot, a 1.5:1 rectangle of at most
# 34,000 um2, and the starting utilization follows from it. The slot's rule
# replaces the block's 54% for this derivative alone, and the floorplan
# check holds the starting utilization to at most 61%.
set outline_slot_area 34000.0
set start_utilization_limit 61.0

# Spare cluster content
# The cluster rule gives 49 or 50 clusters on the smaller core, so the
# base's 19 cells a cluster would fall below the 1.5% share. The content is
# the derivative's own, 25 cells a cluster for a share of about 1.9%, and
# the extra cells are of the kinds that a functional change uses most.
set spare_gates {
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  INVx1_ASAP7_75t_L 5
  AOI22x1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx4f_ASAP7_75t_L 1
}
set spare_flops {SDFHx1_ASAP7_75t_L 3}

# Port register clock
# The sign-off timer read the first flop of scan chain 5, one of six
# synchronizer flops on a leaf of their own, 50.1 ps ahead of the port
# registers' mean at SS, over the limit of 50 ps. The clock delay stage
# gives it a buffer of its own ahead of its clock pin.
set port_clock_delay {right_fifo.write_crossing.first[0]$_DFF_P_}
