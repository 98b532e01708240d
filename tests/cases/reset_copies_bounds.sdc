# Settling bounds of the reset copy case, without bus_reset_seen

settle_bound hclk {*u_hclk_engine_reset.stage\[0\]*} 550
settle_bound hclk {*u_hclk_bus_reset.stage\[0\]*} 550
