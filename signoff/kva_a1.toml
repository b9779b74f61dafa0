# ----------------------------------------------------------------------------
# kva_a1.toml  Sign-off configuration of revision A1
# ----------------------------------------------------------------------------
include  = "signoff/kva_a1.limits.toml"
design   = "$build/design.json"
patience = 4

# A1 is built in its own folder from A0's final database in base
[vars]
build = "build/kva_a1"
base  = "build/kva"

# The synthesized netlist is the patched RTL's, for the equivalence check
[files]
synth = "$build/1_synth.v"
odb   = "$build/8_final.odb"
gds   = "$build/8_final.gds"

# ============================================================================
# Metal-only change
# ============================================================================
# The ECO connects A0's spare cells on V1 and above. Every cell, its place
# and size, the pins, the outline, the clock tree and all of M1 stay as in
# A0's final database. The M1 item also counts the V1 vias that land on M1.
# Every pin that changes net keeps its A0 via, so the only new V1 vias are
# those on the outputs of spare gates that A0 left open, which drive the
# ECO's own nets (eco_a1_*). The requirements let V1 change, and the layout
# XOR holds M1 and every layer below it, those vias' M1 included.
[frozen]
start  = "$base/8_final.odb"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
except = ["eco_a1_*"]
reason = "revision A1 is a metal-only respin of the routed A0 database; V1 may change, and the only new V1 vias are on the ECO's own nets, from the spare gate outputs that A0 left open"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/kva_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/kva_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the configuration port answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words on word addresses, so the two byte-offset bits select nothing"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has a field above bit 11, so the upper write data and its two byte strobes are not stored"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through its own kva_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode holds both synchronized resets inactive while shifting"

# ============================================================================
# Ports the locked budgets leave open
# ============================================================================
# Links keep their functional budgets in shift, and the scan ports get the
# sequence-command budget in func, so that every port has a delay, a driver
# and a load in every mode.
[[timing.port]]
name = "gather_req_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "gather_rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "copy_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports carry no data in func and keep a core port budget there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 10

# Clocks, resets and test controls: driver only
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Supply bumps
# ============================================================================
# The same bump pads as A0 over the same grid. The list is written by
# flow/bumps.py.
[power]
sources.VDD = [
  ["M9", 16.904, 5.935], ["M9", 16.904, 11.935], ["M9", 16.904, 17.935],
  ["M9", 16.904, 45.935], ["M9", 16.904, 51.935], ["M9", 16.904, 57.935],
  ["M9", 16.904, 85.935], ["M9", 16.904, 91.935], ["M9", 16.904, 97.935],
  ["M9", 16.904, 125.935], ["M9", 16.904, 131.935], ["M9", 16.904, 137.935],
  ["M9", 16.904, 165.935], ["M9", 16.904, 171.935], ["M9", 16.904, 177.935],
  ["M9", 56.904, 5.935], ["M9", 56.904, 11.935], ["M9", 56.904, 17.935],
  ["M9", 56.904, 45.935], ["M9", 56.904, 51.935], ["M9", 56.904, 57.935],
  ["M9", 56.904, 85.935], ["M9", 56.904, 91.935], ["M9", 56.904, 97.935],
  ["M9", 56.904, 125.935], ["M9", 56.904, 131.935], ["M9", 56.904, 137.935],
  ["M9", 56.904, 165.935], ["M9", 56.904, 171.935], ["M9", 56.904, 177.935],
  ["M9", 96.904, 5.935], ["M9", 96.904, 11.935], ["M9", 96.904, 17.935],
  ["M9", 96.904, 45.935], ["M9", 96.904, 51.935], ["M9", 96.904, 57.935],
  ["M9", 96.904, 85.935], ["M9", 96.904, 91.935], ["M9", 96.904, 97.935],
  ["M9", 96.904, 125.935], ["M9", 96.904, 131.935], ["M9", 96.904, 137.935],
  ["M9", 96.904, 165.935], ["M9", 96.904, 171.935], ["M9", 96.904, 177.935],
  ["M9", 136.904, 5.935], ["M9", 136.904, 11.935], ["M9", 136.904, 17.935],
  ["M9", 136.904, 45.935], ["M9", 136.904, 51.935], ["M9", 136.904, 57.935],
  ["M9", 136.904, 85.935], ["M9", 136.904, 91.935], ["M9", 136.904, 97.935],
  ["M9", 136.904, 125.935], ["M9", 136.904, 131.935], ["M9", 136.904, 137.935],
  ["M9", 136.904, 165.935], ["M9", 136.904, 171.935], ["M9", 136.904, 177.935],
  ["M9", 176.904, 5.935], ["M9", 176.904, 11.935], ["M9", 176.904, 17.935],
  ["M9", 176.904, 45.935], ["M9", 176.904, 51.935], ["M9", 176.904, 57.935],
  ["M9", 176.904, 85.935], ["M9", 176.904, 91.935], ["M9", 176.904, 97.935],
  ["M9", 176.904, 125.935], ["M9", 176.904, 131.935], ["M9", 176.904, 137.935],
  ["M9", 176.904, 165.935], ["M9", 176.904, 171.935], ["M9", 176.904, 177.935],
  ["M9", 216.904, 5.935], ["M9", 216.904, 11.935], ["M9", 216.904, 17.935],
  ["M9", 216.904, 45.935], ["M9", 216.904, 51.935], ["M9", 216.904, 57.935],
  ["M9", 216.904, 85.935], ["M9", 216.904, 91.935], ["M9", 216.904, 97.935],
  ["M9", 216.904, 125.935], ["M9", 216.904, 131.935], ["M9", 216.904, 137.935],
  ["M9", 216.904, 165.935], ["M9", 216.904, 171.935], ["M9", 216.904, 177.935],
]
sources.VSS = [
  ["M9", 36.904, 25.935], ["M9", 36.904, 31.935], ["M9", 36.904, 37.935],
  ["M9", 36.904, 65.935], ["M9", 36.904, 71.935], ["M9", 36.904, 77.935],
  ["M9", 36.904, 105.935], ["M9", 36.904, 111.935], ["M9", 36.904, 117.935],
  ["M9", 36.904, 145.935], ["M9", 36.904, 151.935], ["M9", 36.904, 157.935],
  ["M9", 76.904, 25.935], ["M9", 76.904, 31.935], ["M9", 76.904, 37.935],
  ["M9", 76.904, 65.935], ["M9", 76.904, 71.935], ["M9", 76.904, 77.935],
  ["M9", 76.904, 105.935], ["M9", 76.904, 111.935], ["M9", 76.904, 117.935],
  ["M9", 76.904, 145.935], ["M9", 76.904, 151.935], ["M9", 76.904, 157.935],
  ["M9", 116.904, 25.935], ["M9", 116.904, 31.935], ["M9", 116.904, 37.935],
  ["M9", 116.904, 65.935], ["M9", 116.904, 71.935], ["M9", 116.904, 77.935],
  ["M9", 116.904, 105.935], ["M9", 116.904, 111.935], ["M9", 116.904, 117.935],
  ["M9", 116.904, 145.935], ["M9", 116.904, 151.935], ["M9", 116.904, 157.935],
  ["M9", 156.904, 25.935], ["M9", 156.904, 31.935], ["M9", 156.904, 37.935],
  ["M9", 156.904, 65.935], ["M9", 156.904, 71.935], ["M9", 156.904, 77.935],
  ["M9", 156.904, 105.935], ["M9", 156.904, 111.935], ["M9", 156.904, 117.935],
  ["M9", 156.904, 145.935], ["M9", 156.904, 151.935], ["M9", 156.904, 157.935],
  ["M9", 196.904, 25.935], ["M9", 196.904, 31.935], ["M9", 196.904, 37.935],
  ["M9", 196.904, 65.935], ["M9", 196.904, 71.935], ["M9", 196.904, 77.935],
  ["M9", 196.904, 105.935], ["M9", 196.904, 111.935], ["M9", 196.904, 117.935],
  ["M9", 196.904, 145.935], ["M9", 196.904, 151.935], ["M9", 196.904, 157.935],
  ["M9", 236.904, 25.935], ["M9", 236.904, 31.935], ["M9", 236.904, 37.935],
  ["M9", 236.904, 65.935], ["M9", 236.904, 71.935], ["M9", 236.904, 77.935],
  ["M9", 236.904, 105.935], ["M9", 236.904, 111.935], ["M9", 236.904, 117.935],
  ["M9", 236.904, 145.935], ["M9", 236.904, 151.935], ["M9", 236.904, 157.935],
]

# ============================================================================
# Own checks seen to fail
# ============================================================================
[[fault]]
name    = "a1_cell_moved"
build   = "openroad -no_init -exit tests/faults/a1_cell_moved.tcl"
command = "make check-xor"
says    = "FAIL M1"
needs   = ["build/kva/8_final.gds", "build/kva_a1/8_final.odb", "build/kva_a1/8_final.gds"]
