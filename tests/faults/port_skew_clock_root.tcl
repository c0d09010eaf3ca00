# the register behind echo_ready clocked from the clk_core port, ahead of the tree, so that it leads the mean
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set register [$block findInst {u_front.u_ingest.echo_ready$_SDFF_PP0_}]
set root [[$block findBTerm clk_core] getNet]
if {$register eq "NULL" || $root eq "NULL"} {
  puts "no echo_ready register or clk_core net"
  exit 1
}
set pin [$register findITerm CLK]
$pin disconnect
$pin connect $root
puts "moved [$register getName] to [$root getName]"
write_db $::env(FAULT_DB)
