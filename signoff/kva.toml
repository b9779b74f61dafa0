# ----------------------------------------------------------------------------
# kva.toml  Sign-off configuration of revision A0
# ----------------------------------------------------------------------------
include = "signoff/kva.limits.toml"
design  = "design.json"
patience = 4

# The build folder can be named for a run on another build
[vars]
build = "build/kva"

[files]
synth = "$build/1_synth.v"
odb   = "$build/8_final.odb"
gds   = "$build/8_final.gds"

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
# Coverage
# ============================================================================
# Branches that no input reaches. The else arm of 'if (pop_request)' in
# RUN_COW_POP of kva_seq_cmd_grow is unreachable for the reason given for
# that module, but an exclusion by its text would also take out the same
# test in RUN_ALLOCATE, which is reached in both arms, so it stays counted
# as a miss.
[[coverage.exclude]]
module = "kva_bank"
text   = ["else if (age != 5'(AGE_LIMIT))"]
reason = "an age at AGE_LIMIT sets cmd_win, which gives the pending command cmd_slot in the same cycle and clears the age, so the age never stays at the limit while a command waits"

[[coverage.exclude]]
module = "kva_seq_cmd"
text   = ["if (count_free) begin"]
reason = "count_ready is the allocator's init_done, which rises before the ports open and falls only with the reset that clears count_valid, and count_valid is set only for commands taken through the open ports, so count_free is always high"

[[coverage.exclude]]
module = "kva_seq_cmd_grow"
text   = ["if (state_next == RUN_COW_POP) begin"]
reason = "RUN_COW_POP is entered only by a load, which also sets pop_request, and is left in its first cycle on a grant or with issue_done on a refusal, so pop_request is always high there and no next state is RUN_COW_POP"

[[coverage.exclude]]
module = "kva_seq_cmd_release"
text   = ["if (invalidate_grant) begin"]
reason = "the release engine comes first at the invalidate broadcast, and kva_seq_cmd grants its request in the cycle it is raised, so DRAIN_INVALIDATE always ends after one cycle"

# ============================================================================
# Mutants
# ============================================================================
# Two drawn mutants survive the bench and are held to be unobservable at the
# ports, for the reasons below. Each reason rests on a property inside the
# design: the page bits of an invalid table entry reach no gather response,
# lane cache, count update or fork copy, and a free-list word read at the
# edge of a push into it is replaced in the read-ahead entry by the forwarded
# page. The bench sees only the ports, because the sign-off does not let a
# bench reach inside the design, so both properties are asserted by the own
# check `make check-properties`, which binds them into the RTL and repeats
# every bench run. Neither property is proved, and each is seen to hold only
# on those runs.
#
# A bank's merge_write stuck at 1 for one bit of the write data makes a
# read-clear, and the clear after reset, write that bit of the word register
# instead of 0. The bit is a page bit of an entry whose valid bit is written
# 0, and the page of an invalid entry is never used. A lane forces it to 0 in
# the response and never caches it, the release walk decrements only entries
# with the valid bit set, a fork copies only parent blocks below the parent's
# length, which are valid, and every entry write replaces all 16 bits. With
# this mutant the coherence and order runs gather invalid entries that hold
# the bit, and every such response carries fault with page 0.
#
# A free-list macro whose write clock is inverted writes on the falling edge
# what it would write on the next rising edge, because its write inputs come
# from core_clk flops and do not change within the cycle. Only a read of the
# same word at that rising edge returns other data (the new word instead of
# the old). The allocator reads only the head word or the next one, and a
# push into either is forwarded into the read-ahead entry with the same page
# in the same slot, so the entry holds the same pages in both cases. The
# writes of the initialization end before the first refill read. The counts
# run reads two words of that macro at the edge of a push into them, where
# the mutant returns the pushed page, and passes.

# ============================================================================
# Supply bumps
# ============================================================================
# The block is fed from bump pads of 16 um over its M9 straps, 40 um apart on
# each rail and alternating between the rails every 20 um, in twelve columns
# that reach the east register-file column. Each pad is three feed points
# along the strap under it. The list is written by flow/bumps.py.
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
name    = "macro_off_track"
build   = "openroad -no_init -exit tests/faults/macro_off_track.tcl"
command = "make check-floorplan"
says    = "FAIL macro_legal"
needs   = ["build/kva/3_floorplan.odb", "build/kva/5_place.odb"]

[[fault]]
name    = "scan_enable_open"
build   = "openroad -no_init -exit tests/faults/scan_enable_open.tcl"
command = "make check-scan FINAL=build/kva/5_place.odb"
says    = "FAIL chain 3"
needs   = ["build/kva/5_place.odb"]

[[fault]]
name    = "handshake_no_reset"
build   = "openroad -no_init -exit tests/faults/handshake_no_reset.tcl"
command = "make check-xprop FINAL=build/kva/5_place.odb"
says    = "FAIL axi_awready"
needs   = ["build/kva/5_place.odb"]

[[fault]]
name    = "spare_channel_gap"
build   = "openroad -no_init -exit tests/faults/spare_channel_gap.tcl"
command = "make check-spares FINAL=build/kva/5_place.odb"
says    = "FAIL coverage"
needs   = ["build/kva/5_place.odb"]

[[fault]]
name    = "spare_clock_gated"
build   = "openroad -no_init -exit tests/faults/spare_clock_gated.tcl"
command = "make check-spares"
says    = "FAIL spare_clocks"
needs   = ["build/kva/8_final.odb"]

[[fault]]
name    = "clock_leaf_open"
build   = "openroad -no_init -exit tests/faults/clock_leaf_open.tcl"
command = "make check-scan"
says    = "FAIL chain 3"
needs   = ["build/kva/8_final.odb"]

[[fault]]
name    = "awready_reset_open"
build   = "openroad -no_init -exit tests/faults/awready_reset_open.tcl"
command = "make check-xprop"
says    = "FAIL axi_awready"
needs   = ["build/kva/8_final.odb"]

[[fault]]
name    = "signal_wire_m8"
build   = "openroad -no_init -exit tests/faults/signal_wire_m8.tcl"
command = "make check-final"
says    = "FAIL signal_layers"
needs   = ["build/kva/8_final.odb"]

[[fault]]
name    = "cfg_leaf_delay"
build   = "openroad -no_init -exit tests/faults/cfg_leaf_delay.tcl"
command = "make check-final"
says    = "FAIL cfg_clk_skew"
needs   = ["build/kva/8_final.odb"]

[[fault]]
name    = "macro_clock_open"
build   = "openroad -no_init -exit tests/faults/macro_clock_open.tcl"
command = "make check-final"
says    = "FAIL core_clk_macros"
needs   = ["build/kva/8_final.odb"]

[[fault]]
name    = "push_not_forwarded"
patch   = "tests/faults/alloc_push_not_forwarded.patch"
command = "make check-properties"
says    = "is not marked forwarded in entry"

[[fault]]
name    = "invalid_entry_cached"
patch   = "tests/faults/lane_caches_invalid_entry.patch"
command = "make check-properties"
says    = "invalid_entry_not_cached"
