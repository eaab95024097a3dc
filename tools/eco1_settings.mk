# laypnr's own settings for ECO 1, apart from the flow's so that the frozen stages keep their inputs

# The timing ECO on the routed ECO layout keeps the flow's 5 ps setup aim. An aim of 50 ps, which
# only the patch's paths lie below, met +58.1 ps at sign-off but resized 25 start cells and moved 7
# by up to 0.16 um with the start cells free, and added 982 buffers more than the 1,150 cells that
# the ECO may add with them locked (run eco-1).
export ECO1_SETUP_MARGIN = 5
