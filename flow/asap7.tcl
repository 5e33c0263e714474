set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set physical_cells {}
foreach vt {R L SL} {
    foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend physical_cells ${cell}_ASAP7_75t_$vt
    }
}

# weak drives as the platform bars them; flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# scan twins of the plain flops, all with QN alone
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
