# laypnr's own settings, which the layout stages read
#
# The tree is held to 50 ps of skew (the sign-off bar on port registers is 5% of the period) and
# 60 ps of slew at the slow corner (the bar is 60 ps at typical).
export CTS_ARGS = -max_skew 50 -max_slew 60

# Margins of the ECO on the routed database, in ps. Sign-off read the FF hold of layout 14's scan
# links between entries of the drain's pair queue 6.7 ps below this ECO's own extraction (+5.05
# against -1.66 ps), on paths whose capture clock comes 40 ps after the launch through two gated
# subtrees. With a margin of 10, sign-off read layout 18's FF hold 11.2 ps below the ECO's on a
# scan link between entries of the drain's metadata queue (-1.15 against +10.09 ps), so the hold
# margin is 15 (runs rev2-2 and rev2-4).
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 15

# Hold repair aims at the margin and keeps nothing more in hand. Without this option the repair
# pads ends that meet the margin narrowly (RSZ-9495: 6,865 ends and 3,982 buffers in the shift
# repair after global routing of layout 7), while the margin already comes from measurement and
# the ECO on extracted parasitics repairs what is left.
export HOLD_REPAIR_ARGS = -hold_missed_only
