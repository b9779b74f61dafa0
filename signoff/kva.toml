# ----------------------------------------------------------------------------
# kva.toml  Sign-off configuration of revision A0
# ----------------------------------------------------------------------------
include = "signoff/kva.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/kva/1_synth.v"
odb   = "build/kva/6_final.odb"
gds   = "build/kva/6_final.gds"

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
# Faults
# ============================================================================

# ============================================================================
# Own checks seen to fail
# ============================================================================
[[fault]]
name    = "bank_turned"
build   = "openroad -no_init -exit tests/faults/mirror_bank.tcl"
command = "make check-floorplan"
says    = "FAIL macro_orientation"
needs   = ["build/kva/3_floorplan.odb", "build/kva/5_place.odb"]

[[fault]]
name    = "scan_enable_open"
build   = "openroad -no_init -exit tests/faults/scan_enable_open.tcl"
command = "make check-scan"
says    = "FAIL chain 3"
needs   = ["build/kva/5_place.odb"]

[[fault]]
name    = "handshake_no_reset"
build   = "openroad -no_init -exit tests/faults/handshake_no_reset.tcl"
command = "make check-xprop"
says    = "FAIL axi_awready"
needs   = ["build/kva/5_place.odb"]

[[fault]]
name    = "spare_channel_gap"
build   = "openroad -no_init -exit tests/faults/spare_channel_gap.tcl"
command = "make check-spares"
says    = "FAIL coverage"
needs   = ["build/kva/5_place.odb"]
