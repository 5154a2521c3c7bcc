# rat_top: limits of the specification for the top level

kind  = "block"
kit   = "asap7"
cells = 50000

# Core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.025]

# Fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Decode, adjacent
[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Dispatch
[[timing.port]]
name      = "dsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ROB flush, retire and release
[[timing.port]]
name      = "rob_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# AHB-Lite on hclk
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Static drop, the top's share of 3% per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Ten operations a cycle, sustained
[[goal]]
figure = "bench_ops_per_kcycle"
min    = 10000

# Outline of eight slices, channels, spine and strips, frozen at RTL freeze
# (190.512 x 477.36 um)
[[goal]]
figure = "die_area_um2"
max    = 90943
