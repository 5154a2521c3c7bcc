# rat_slice: limits of the specification for one slice

kind  = "block"
kit   = "asap7"
cells = 70000

# Core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Static drop, the slice's share of 3% per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# SRAM currents for the drop analysis
[power]
macro_mw.fakeram_32x46   = 1.5
macro_mw.fakeram7_64x256 = 5.0

# Outline at 56% starting utilization, frozen at RTL freeze (85.104 x 99.36 um)
[[goal]]
figure = "die_area_um2"
max    = 8456
