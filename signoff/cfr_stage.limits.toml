# cfr_stage limits from the specification: the cancellation stage of irbis_cfr_g4, hardened once
# at four generators and placed four times
kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 30,000 cells of one stage at GENERATORS = 4
cells = 60000

# The stage's share of the 2% static drop, the top's grid holding the other 1%
[limits]
ir_drop_pct = 1.0

# Core clock, 1474.56 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Estimated SRAM power for the static drop
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x64 = 3.0

# Signals on M1 to M7
[routing]
top_layer = "M7"
