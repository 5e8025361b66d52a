# Coatimundi-TPD, flat block on IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 230000                 # ceiling: twice the 115,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# core clock, functional mode: 168.96 MHz, a quarter of a 675.84 MS/s ADC clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.918
uncertainty_ns = [0.05, 0.2]

# scan clock on the same pin, shift mode only: 25 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# input stream from the demodulator; the chip's port budgets keep their share of the period
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.37]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

# output stream to the framer
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 2.37]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

# sustained throughput: one frame every 675 cycles, four iterations, early stop off
[[goal]]
figure = "bench_frame_cycles"
max = 675

# outline at 62% starting utilization, frozen with the RTL: die 3572.16 x 2381.40 um
[[goal]]
figure = "die_area_um2"
max = 8506742
