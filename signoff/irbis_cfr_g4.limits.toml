# irbis_cfr_g4 limits from the specification: the top of the derivative with four generators per
# lane and stage, which holds the shared units, the library SRAM and four hardened stages
kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 54,000 cells of the top's own (the shared units of the trial
# synthesis at GENERATORS = 4), the stages being hardened
cells = 108000

# The top's share of the 2% static drop, the stages holding the other 1%
[limits]
ir_drop_pct = 1.0

# Core clock, 1474.56 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

# Ring clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# DUC samples, west edge
[[timing.port]]
name = "duc_*"
modes = ["func"]
input_ns = [0.0, 0.270]

# DPD link, east edge: 65% of the period both ways
[[timing.port]]
name = "dpd_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Carrier symbol strobes, south edge
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.340]

# Register ring, south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# Estimated SRAM power for the static drop: the library SRAM is the one macro of the top's own
# layout; the 256x32 and 256x64 SRAMs stand inside the stages and count through each stage's own
# run, whose limits give their 2 and 3 mW
[power]
macro_mw.fakeram_256x128 = 5.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: both lanes return one sample per core cycle
[[goal]]
figure = "bench_samples_per_kcycle"
min = 2000

# Latency from input register to output register
[[goal]]
figure = "bench_latency_cycles"
max = 600

# Outline at the derivative's RTL freeze: the exact 2:1 die that 62% starting utilization gives,
# counted over the whole die (379.080 x 189.540 um, 71,850.8 um2)
[[goal]]
figure = "die_area_um2"
max = 71900
