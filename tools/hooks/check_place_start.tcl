# The checks that end the placement check run: legal placement, a connected grid, every register
# clocked and every endpoint timed. Slack is judged later, after the clock tree.
check_run {placement power_grid clocked timed}
