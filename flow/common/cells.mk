# Cell choices shared by both levels

# The kit bars its probe and multi-supply cells, a clock gate without test enable and the
# double-drive flop with both outputs. Tri-state drivers and latches are barred too, because
# the design has neither.
COMMON_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# Synthesis maps to plain flops; their scan twins come in only through the scan swap
COMMON_SYNTH_DONT_USE = $(COMMON_DONT_USE) sg13g2_sdf*
