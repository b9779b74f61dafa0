# ----------------------------------------------------------------------------
# netlist.tcl  Flat gate-level RTL netlist for the reset path check
# ----------------------------------------------------------------------------
yosys -import
package require json

set channel [open $::env(DESIGN_JSON)]
set design  [json::json2dict [read $channel]]
close $channel
set top     [dict get $design top]

# ============================================================================
# Read
# ============================================================================
# Kit cells and macros stay blackboxes, so that their pins keep their roles
read_verilog -sv -lib {*}$::env(CELL_MODELS)

# Hierarchy is kept until the synchronizer flops are marked, since they are
# known by the module that holds them
set includes [lmap dir [dict get $design inc] { string cat -I $dir }]
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$includes {*}[dict get $design files]
hierarchy -check -top $top
yosys proc

# ============================================================================
# Reset sources
# ============================================================================
set synchronizer_flops {kva_sync$*/t:DFFASRHQNx1_ASAP7_75t_R kva_sync$*/t:$adff kva_sync$*/t:$adffe
  kva_sync$*/t:$aldff kva_sync$*/t:$aldffe kva_sync$*/t:$dffsr kva_sync$*/t:$dffsre}
setattr -set reset_source 1 {*}$synchronizer_flops

# ============================================================================
# Gates and flat netlist
# ============================================================================
# Single-bit gates keep the cone of each register bit exact. Registers are
# named after the nets they drive before the instance path is prefixed.
memory
techmap
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}
flatten
opt_clean

tee -o $::env(NETLIST_DIR)/stat.txt stat
write_json $::env(NETLIST_DIR)/netlist.json
