# laypnr's own settings for ECO 1, apart from the flow's so that the frozen stages keep their inputs

# The timing ECO on the routed ECO layout aims at 50 ps of setup slack at SS. Layout 10's ends all
# lie above that in the layout tool's timing (52.7 ps), so only paths that the patch changed are
# repaired, mostly by sizing. With the flow's 5 ps margin the first ECO layout lost 20 ps at
# sign-off on two of them. The netlist update keeps the flow's 5 ps, since at 50 ps its repair
# added 177 cells more and passed the 1,150 cells that the ECO may add (run eco-1).
export ECO1_SETUP_MARGIN = 50
