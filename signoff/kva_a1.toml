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
# A0's final database. The M1 item also counts the V1 vias that land on the
# cells' M1 pins, so it fails once for every spare input that is connected
# or released (65 vias in the first A1 build).
[frozen]
start  = "$base/8_final.odb"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
reason = "revision A1 is a metal-only respin of the routed A0 database"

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
# The block is fed from bump pads over its M9 straps, 40 um apart on each
# rail, VSS pads half a pitch north of the VDD pads. Each 16 um pad is three
# feed points along the strap under it.
[power]
sources.VDD = [
  ["M9", 32.16, 14.0], ["M9", 32.16, 20.0], ["M9", 32.16, 26.0],
  ["M9", 32.16, 54.0], ["M9", 32.16, 60.0], ["M9", 32.16, 66.0],
  ["M9", 32.16, 94.0], ["M9", 32.16, 100.0], ["M9", 32.16, 106.0],
  ["M9", 32.16, 134.0], ["M9", 32.16, 140.0], ["M9", 32.16, 146.0],
  ["M9", 72.16, 14.0], ["M9", 72.16, 20.0], ["M9", 72.16, 26.0],
  ["M9", 72.16, 54.0], ["M9", 72.16, 60.0], ["M9", 72.16, 66.0],
  ["M9", 72.16, 94.0], ["M9", 72.16, 100.0], ["M9", 72.16, 106.0],
  ["M9", 72.16, 134.0], ["M9", 72.16, 140.0], ["M9", 72.16, 146.0],
  ["M9", 112.16, 14.0], ["M9", 112.16, 20.0], ["M9", 112.16, 26.0],
  ["M9", 112.16, 54.0], ["M9", 112.16, 60.0], ["M9", 112.16, 66.0],
  ["M9", 112.16, 94.0], ["M9", 112.16, 100.0], ["M9", 112.16, 106.0],
  ["M9", 112.16, 134.0], ["M9", 112.16, 140.0], ["M9", 112.16, 146.0],
  ["M9", 152.16, 14.0], ["M9", 152.16, 20.0], ["M9", 152.16, 26.0],
  ["M9", 152.16, 54.0], ["M9", 152.16, 60.0], ["M9", 152.16, 66.0],
  ["M9", 152.16, 94.0], ["M9", 152.16, 100.0], ["M9", 152.16, 106.0],
  ["M9", 152.16, 134.0], ["M9", 152.16, 140.0], ["M9", 152.16, 146.0],
  ["M9", 192.16, 14.0], ["M9", 192.16, 20.0], ["M9", 192.16, 26.0],
  ["M9", 192.16, 54.0], ["M9", 192.16, 60.0], ["M9", 192.16, 66.0],
  ["M9", 192.16, 94.0], ["M9", 192.16, 100.0], ["M9", 192.16, 106.0],
  ["M9", 192.16, 134.0], ["M9", 192.16, 140.0], ["M9", 192.16, 146.0],
  ["M9", 232.16, 14.0], ["M9", 232.16, 20.0], ["M9", 232.16, 26.0],
  ["M9", 232.16, 54.0], ["M9", 232.16, 60.0], ["M9", 232.16, 66.0],
  ["M9", 232.16, 94.0], ["M9", 232.16, 100.0], ["M9", 232.16, 106.0],
  ["M9", 232.16, 134.0], ["M9", 232.16, 140.0], ["M9", 232.16, 146.0],
]
sources.VSS = [
  ["M9", 12.16, 34.0], ["M9", 12.16, 40.0], ["M9", 12.16, 46.0],
  ["M9", 12.16, 74.0], ["M9", 12.16, 80.0], ["M9", 12.16, 86.0],
  ["M9", 12.16, 114.0], ["M9", 12.16, 120.0], ["M9", 12.16, 126.0],
  ["M9", 12.16, 154.0], ["M9", 12.16, 160.0], ["M9", 12.16, 166.0],
  ["M9", 52.16, 34.0], ["M9", 52.16, 40.0], ["M9", 52.16, 46.0],
  ["M9", 52.16, 74.0], ["M9", 52.16, 80.0], ["M9", 52.16, 86.0],
  ["M9", 52.16, 114.0], ["M9", 52.16, 120.0], ["M9", 52.16, 126.0],
  ["M9", 52.16, 154.0], ["M9", 52.16, 160.0], ["M9", 52.16, 166.0],
  ["M9", 92.16, 34.0], ["M9", 92.16, 40.0], ["M9", 92.16, 46.0],
  ["M9", 92.16, 74.0], ["M9", 92.16, 80.0], ["M9", 92.16, 86.0],
  ["M9", 92.16, 114.0], ["M9", 92.16, 120.0], ["M9", 92.16, 126.0],
  ["M9", 92.16, 154.0], ["M9", 92.16, 160.0], ["M9", 92.16, 166.0],
  ["M9", 132.16, 34.0], ["M9", 132.16, 40.0], ["M9", 132.16, 46.0],
  ["M9", 132.16, 74.0], ["M9", 132.16, 80.0], ["M9", 132.16, 86.0],
  ["M9", 132.16, 114.0], ["M9", 132.16, 120.0], ["M9", 132.16, 126.0],
  ["M9", 132.16, 154.0], ["M9", 132.16, 160.0], ["M9", 132.16, 166.0],
  ["M9", 172.16, 34.0], ["M9", 172.16, 40.0], ["M9", 172.16, 46.0],
  ["M9", 172.16, 74.0], ["M9", 172.16, 80.0], ["M9", 172.16, 86.0],
  ["M9", 172.16, 114.0], ["M9", 172.16, 120.0], ["M9", 172.16, 126.0],
  ["M9", 172.16, 154.0], ["M9", 172.16, 160.0], ["M9", 172.16, 166.0],
  ["M9", 212.16, 34.0], ["M9", 212.16, 40.0], ["M9", 212.16, 46.0],
  ["M9", 212.16, 74.0], ["M9", 212.16, 80.0], ["M9", 212.16, 86.0],
  ["M9", 212.16, 114.0], ["M9", 212.16, 120.0], ["M9", 212.16, 126.0],
  ["M9", 212.16, 154.0], ["M9", 212.16, 160.0], ["M9", 212.16, 166.0],
]
