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
