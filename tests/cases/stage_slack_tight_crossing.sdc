# Tightened hclk to clk crossing bound

# The command fields reach the clk side about 256 ps after their hclk edge at SS, so a 250 ps bound breaks the
# slowest of them while every other group keeps its slack.
set_max_delay 250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
