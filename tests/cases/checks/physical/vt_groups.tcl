# Vt groups of the cells in slvt_heavy.def, in the set-up's format
set vt_cells(LVT) {TAPCELL_ASAP7_75t_L}
set vt_cells(RVT) {BUFx2_ASAP7_75t_R}
set vt_cells(SLVT) {BUFx2_ASAP7_75t_SL}
