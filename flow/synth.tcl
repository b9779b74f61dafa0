# ----------------------------------------------------------------------------
# synth.tcl  Flat synthesis to ASAP7 cells at SS
# ----------------------------------------------------------------------------
yosys -import
package require json
source flow/config.tcl

set build   $::env(BUILD_DIR)
set channel [open $::env(DESIGN_JSON)]
set design  [json::json2dict [read $channel]]
close $channel
set top     [dict get $design top]

# ============================================================================
# Read
# ============================================================================
foreach lib $slow_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

set includes [lmap dir [dict get $design inc] { string cat -I $dir }]
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# Clock gates and reset synchronizer flops are kit cells placed by the RTL
setattr -set keep 1 t:ICGx1_ASAP7_75t_* t:DFFASRHQNx1_ASAP7_75t_*

# ============================================================================
# Generic synthesis
# ============================================================================
# Adders go through a Kogge-Stone carry tree and ABC maps them with the rest
# of the logic, because the kit's full-adder cells make slow ripple chains.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Registers are named after the nets they drive, for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

# ============================================================================
# Mapping
# ============================================================================
set dont_use [concat {*}[lmap cell $dont_use_synth { list -dont_use $cell }]]
set seq_lib  [lsearch -inline $slow_libs *SEQ_LVT_SS*]

dfflibmap -liberty $seq_lib {*}$dont_use
opt

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $driver_cell 0]"
puts $channel "set_load 3.9"
close $channel

set cell_libs [lsearch -all -inline -not $slow_libs *fake*]
abc -D $clock_period_ps -constr $constraints \
  {*}[concat {*}[lmap lib $cell_libs { list -liberty $lib }]] {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf [lindex $driver_cell 0] A Y
opt_clean -purge

# ============================================================================
# Checks and netlist
# ============================================================================
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}[concat {*}[lmap lib $slow_libs { list -liberty $lib }]]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
