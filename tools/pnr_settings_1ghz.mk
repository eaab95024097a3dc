# laypnr's own settings for the 1 GHz grade, which the layout stages read
#
# As tools/pnr_settings.mk, but the tree's buffers are named. Left to choose, the tree builder
# took the RVT buffer family for the grade, where it took LVT for layout 10: the tree came 80 ps
# later (361.8 to 401.2 ps at placement, against 292.9 to 319.7), its registers lay 98 ps apart
# against 75, and the routed layout needed 10,281 hold buffers, 7,544 of them on scan links,
# against 9,739 and 6,328 for layout 10 (run grade-1).
export CTS_ARGS = -max_skew 50 -max_slew 60 -buf_list {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The ECO's hold margin is that of tools/pnr_settings.mk: with 10, sign-off read layout 19's FF
# hold at +0.7 ps (run rev2-4).
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 15
export HOLD_REPAIR_ARGS = -hold_missed_only
