# ----------------------------------------------------------------------------
# scan.tcl  Swap DFFHQN flops for SDFH scan flops
# ----------------------------------------------------------------------------
source flow/config.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design kva

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Swap
# ============================================================================
# SDFHx1 has no Q output and inverts its D like DFFHQNx1, so QN keeps its
# function. Reset synchronizer and handshake flops are DFFASRHQNx1 and stay
# out of scan.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set name      [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set out_net   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D]   connect $data_net
  [$flop findITerm SE]  connect $scan_enable
  if {$out_net ne "NULL"} {
    [$flop findITerm QN] connect $out_net
  }
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_cell"

write_db $build/2_scan.odb
