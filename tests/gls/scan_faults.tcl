# Faulty copies of a bpu netlist, on which the scan shift check must fail

source flow/config.tcl
set netlist $::env(SCAN_NETLIST)
set order_file $::env(SCAN_ORDER)
set out $::env(SCAN_OUT)

read_lef $kit(dir)/lef/asap7_tech_1x_201209.lef
foreach vt $kit(vt) {
  read_lef $kit(dir)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $kit(macros) {
  read_lef $kit(dir)/lef/$macro.lef
}
suppress_message ORD 2011
read_verilog $netlist
link_design bpu
set block [ord::get_db_block]

# Flops of each chain in shift order, from the trace of the good netlist
set chain_flops [dict create]
set file [open $order_file]
while {[gets $file line] >= 0} {
  lassign [split $line " "] chain kind name
  if {$kind eq "flop"} {
    dict lappend chain_flops $chain $name
  }
}
close $file

proc flop {chain position} {
  global block chain_flops
  set inst [$block findInst [lindex [dict get $chain_flops $chain] $position]]
  if {$inst eq "NULL"} {
    error "flop $position of chain $chain is not in the netlist"
  }
  return $inst
}

# Chain 5 with the scan inputs of its flops 100 and 300 exchanged
set first [[flop 5 100] findITerm SI]
set second [[flop 5 300] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_verilog $out/swap.v
$first disconnect
$second disconnect
$first connect $first_net
$second connect $second_net

# Chain 9 with the scan enable of its flop 200 tied low
set enable [[flop 9 200] findITerm SE]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
$enable disconnect
$enable connect $low
write_verilog $out/enable.v
