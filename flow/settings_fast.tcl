# viu 1.1 GHz speed grade flow settings

# Spare clusters and macro hold
# The speed grade takes the spare clusters of the spare-cell base by the
# same stage and rule, so that it can take a metal-only change as well.
source flow/settings_spare.tcl

# Cell libraries
# SLVT cells may serve the critical cones, within the share that the
# specification allows.
set cell_vt {LVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1* *_ASAP7_75t_R}

# Placement
# Repair at placement keeps 100 ps in hand for the tree and the routes,
# which took 40 to 60 ps from the worst paths at 1.0 GHz.
set place_setup_margin 100

# Drop estimate
set macro_power 0.0066

# Finishing
# Filler placement wants fillers of each implant that the rows hold, so the
# SLVT fillers join the LVT ones.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
