# Speed grade 1150 settings, on top of revision A's

# Libraries
# SLVT cells stand only where a path misses the period in LVT.
set cell_flavours {L SL}

# Fill
# The placer fills the gaps beside SLVT cells with SLVT fill, so that the
# implant runs on unbroken.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
