# rat_top: sign-off configuration of the top level

include = "signoff/rat_top.limits.toml"
design  = "designs/rat_top.json"

[files]
synth = "build/synth/rat_top/netlist.v"
def   = "build/rat_top/place.def"

[[mode]]
name = "func"
sdc  = ["constraints/rat_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rat_top.shift.sdc"]

[[macro]]
name = "rat_slice"
lef  = "build/rat_slice/rat_slice.lef"
gds  = "build/rat_slice/rat_slice.gds"
lib  = { slow = "build/rat_slice/rat_slice_slow.lib", typical = "build/rat_slice/rat_slice_typical.lib", fast = "build/rat_slice/rat_slice_fast.lib" }

[[macro]]
name  = "fakeram_32x46"
model = ["model/sram/fakeram_32x46.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# Scan ports carry no function in func mode, where the SDC gives them a
# 100 ps outside delay on the clock of their chain
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clocks and asynchronous resets, driven like every other input
[[timing.port]]
name   = "clk"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "hclk"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "hresetn"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"
