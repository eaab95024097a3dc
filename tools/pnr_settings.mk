# laypnr's own settings, which the layout stages read
#
# The tree is held to 50 ps of skew (the sign-off bar on port registers is 5% of the period) and
# 60 ps of slew at the slow corner (the bar is 60 ps at typical).
export CTS_ARGS = -max_skew 50 -max_slew 60

# Margins of the ECO on the routed database, in ps
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
