# laypnr's own settings, which the layout stages read
#
# The tree is held to 50 ps of skew (the sign-off bar on port registers is 5% of the period) and
# 60 ps of slew at the slow corner (the bar is 60 ps at typical).
export CTS_ARGS = -max_skew 50 -max_slew 60

# Margins of the ECO on the routed database, in ps
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

# Hold repair aims at the margin and keeps nothing more in hand. Without this option the repair
# pads ends that meet the margin narrowly (RSZ-9495: 6,865 ends and 3,982 buffers in the shift
# repair after global routing of layout 7), while the margin already comes from measurement and
# the ECO on extracted parasitics repairs what is left.
export HOLD_REPAIR_ARGS = -hold_missed_only
