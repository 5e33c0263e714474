# the 1.0 GHz grade of the top, over the settings of the 0.9 GHz grade

# the flops that synthesis left in RVT are placed in LVT, about 18 ps faster from clock to
# output and 10 ps shorter in setup at SS; LVT is not limited
set flop_vt_map {R L}

# no DC clock gates: their enable setup is about 25 ps longer than that of ICGx1 to ICGx5,
# and the park's row gates' enables are the longest paths of the grade
lappend dont_use ICGx*DC_ASAP7_75t_*

# SLVT cells with 40 ps of slack go back to LVT after the tree's and the global route's
# repairs too, which took the share to 24.6% in the first run
set slvt_late_recovery 1
