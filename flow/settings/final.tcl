# filler cells of both thresholds, widest first, since rows next to SLVT
# cells need SLVT fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
