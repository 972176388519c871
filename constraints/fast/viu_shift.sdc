# viu scan shift mode of the 1.1 GHz grade

# Crossing bound
# Shift keeps its 10 ns clocks. The crossing bound follows the functional
# core period, as in the block.
set crossing_bound 909
source [file join [file dirname [info script]] .. viu_shift.sdc]
