# =============================================================================
# crossings.sdc
# Bounds between clk and pclk, and on the resets
# =============================================================================

# -----------------------------------------------------------------------------
# pclk to clk
# -----------------------------------------------------------------------------

# Configuration words and the write request cross into clk, where a two-flop
# synchronizer takes the request and the words are held until the
# acknowledge returns. One clk period bounds their skew against the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# clk to pclk
# -----------------------------------------------------------------------------

# Event requests and their data cross into pclk through a two-flop
# synchronizer, with the data held until the acknowledge returns. One clk
# period keeps the bits together well inside a pclk cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and presetn are asynchronous and reach only the clear pins of the
# reset synchronizers. Two plain flops behind each synchronizer take both
# edges at a clock edge, so no other register sees the raw reset. One clk
# period bounds the assertion so that it reaches every synchronizer flop
# together.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# An asynchronous reset has no clock of its own, so no hold relation exists.
set_false_path -hold -from [get_ports {rst_n presetn}]
