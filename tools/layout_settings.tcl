# repair settings of the place-and-route tool, sourced by every layout stage after the design is loaded
# The core keeps about 40% of its area free, so area is cheap against period here. At the tool's default
# price setup repair stopped on misses over 4% of the period (-0.75 ns at global route, run m7); at 20 it
# spends area until the clock is met (-0.07 ns at global route, +0.12 ns routed, run m8), and it goes on
# with the ends within reach where the worst cannot meet.
set_opt_config -area_per_period 20 -close_reachable 1
