# Cells that repair and sizing must not add
# Clock gates and latches only come from the RTL, the tie and antenna cells from their own steps.
set_dont_use {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dlhq_1
  sg13g2_dlhr_1
  sg13g2_dlhrq_1
  sg13g2_dllr_1
  sg13g2_dllrq_1
  sg13g2_tiehi
  sg13g2_tielo
  sg13g2_antennanp
}
