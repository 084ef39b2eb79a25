# Speed grade 1150 settings, on top of revision A's

# Libraries
set cell_flavours {L SL}

# Fast cells
# SLVT goes only on the paths that still fail after each repair in LVT. The
# clock gates stay LVT, since the tree is balanced before those swaps.
set fast_cells {*_ASAP7_75t_SL}
set fast_cells_barred {ICG*_ASAP7_75t_SL}

# Fill
# The placer fills the gaps beside SLVT cells with SLVT fill, so that the
# implant runs on unbroken.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
