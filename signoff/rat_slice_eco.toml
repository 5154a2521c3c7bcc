# rat_slice_eco: sign-off configuration of the slice with the late change

include = "signoff/rat_slice.limits.toml"
design  = "designs/rat_slice_eco.json"

# The ECO database and GDS come from the slice's ECO layout
[files]
synth = "build/eco/synth/rat_slice/netlist.v"
def   = "build/eco/rat_slice/final.def"
gds   = "build/eco/rat_slice/rat_slice.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rat_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rat_slice.shift.sdc"]

# Port budgets of the slice, derived from the top's stage budgets
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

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

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The ECO starts from the base revision's final layout
[frozen]
start  = "build/rat_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Cells that the ECO adds, resizes or moves, against 150 a slice
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
max    = 150
