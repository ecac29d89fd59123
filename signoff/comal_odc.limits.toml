# Comal-ODC, the specification's limits for the chip level (flat, with its pad ring).
kind = "block"
kit = "ihp-sg13g2"

# The planned size was about 31,000 cells; the ceiling is twice that. The
# first synthesis at NUM_WIDTHS = 3 gave about 51,500 logic cells, which the
# ceiling still covers.
cells = 62000

[limits]
# Static drop is linear in current: under 2% at 1.25 times the workload's power is under 1.6% at its power.
ir_drop_pct = 1.6

[timing]
# Every crossing touches core_clk, so a Gray pointer bus is bounded by that period.
max_delay_ns = 8.333

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Slow corner for setup, fast corner for hold, typical for power and drop.
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# Clocks: every mode holds 50 ps hold and 250 ps setup uncertainty.
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.333

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 13.468

[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 10.0

# Scan shift at 20 MHz.
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 50.0

# Every output drives a 10 pF board load, in every mode.
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# Pixel input, against the forwarded pixel clock at its pad.
[[timing.port]]
name = ["pix_data*", "pix_de", "pix_vsync"]
modes = ["func"]
input_ns = [1.0, 6.0]

# Output bus, against the forwarded output clock at its pad: 4.5 ns setup, 1.0 ns hold.
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [-1.0, 4.5]

# Core throughput: one pixel per core cycle in every lane (120 Mpixel/s at 8.333 ns).
[[goal]]
figure = "bench_pixels_per_core_cycle"
min = 1.0

# Input pin to output beat, in core cycles, worst over every bench run.
[[goal]]
figure = "bench_max_latency_core_cycles"
max = 24.0

# Outline at RTL freeze: the 96-pad ring needs a 2580 um square die, larger
# than 53% starting core utilization needs, so the ring sets it.
[[goal]]
figure = "die_area_um2"
max = 6656400.0
