# rat_top_eco: sign-off configuration of the top with the late change

include = ["signoff/rat_top.limits.toml", "signoff/rat_top.power.toml", "signoff/rat_top_eco.slices.toml"]
design  = "designs/rat_top_eco.json"

# The ECO database and GDS come from the top's ECO layout, on the views of
# the slice's ECO layout
[files]
synth = "build/eco/synth/rat_top/netlist.v"
def   = "build/eco/rat_top/final.def"
gds   = "build/eco/rat_top/rat_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rat_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rat_top.shift.sdc"]

[[macro]]
name = "rat_slice"
lef  = "build/eco/rat_slice/rat_slice.lef"
gds  = "build/eco/rat_slice/rat_slice.gds"
lib  = { slow = "build/eco/rat_slice/rat_slice_slow.lib", typical = "build/eco/rat_slice/rat_slice_typical.lib", fast = "build/eco/rat_slice/rat_slice_fast.lib" }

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

# The writable fields of the registers are bits 1 and 0 (CONTROL and
# STATUS_CLEAR, interface specification section 4), so the other write
# data bits are ignored. HTRANS[0] tells SEQ from NONSEQ, which the slave
# serves alike.
[[allow]]
what   = "unread_input"
names  = [
    "ahb_trans[0]", "ahb_wdata[2]", "ahb_wdata[3]", "ahb_wdata[4]", "ahb_wdata[5]", "ahb_wdata[6]",
    "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]",
    "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]",
    "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]",
    "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]",
    "ahb_wdata[31]",
]
reason = "write data above bit 1 and HTRANS[0] carry nothing that a register keeps"

# Crossings between clk and hclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_counters.request_seen", "u_csr.count_enable_bit", "u_csr.request_phase", "core_reset_flag_q"]
reason = "request and acknowledge toggles of the register access, the count enable and the core's reset flag, each a level into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset_sync.release_done_n", "u_fabric_reset_sync.release_stage"]
reason = "outside pin, asserted asynchronously and released through the fabric reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.release_done_n", "u_core_reset_sync.release_stage",
          "u_north_reset_sync.release_done_n", "u_north_reset_sync.release_stage",
          "u_south_reset_sync.release_done_n", "u_south_reset_sync.release_stage"]
reason = "outside pin, asserted asynchronously and released through the core reset synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.request_data", "u_csr.request_write_bit", "u_csr.request_address"]
to     = ["u_counters.answer", "u_counters.branch_error", "u_counters.retire_error"]
reason = "held by the fabric side from the request toggle until the acknowledge returns; the core side takes them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.answer"]
to     = ["u_csr.read_data"]
reason = "held by the core side from its acknowledge toggle until the next request; the fabric side takes it on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The ECO starts from the base revision's final layout, on the views of the
# slice's ECO layout. The flush bound flops are new sinks on the slot
# register's clock leaf. The ECO removes no cell.
[frozen]
start  = "build/rat_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_flush_ctl.flush_bound_q*"]
reason = "the flush bound flops of the late change join the slot register's clock leaf"

# Cells that the ECO adds, resizes or moves, against 40 at the top
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
max    = 40
