# the four clock buffers nearest the echo_ready register swapped to RVT; the cells and pins keep their shapes,
# so the routed wires still fit and extraction runs, and the branch arrives late against the mean
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set register [$block findInst {u_front.u_ingest.echo_ready$_SDFF_PP0_}]
if {$register eq "NULL"} {
  puts "no echo_ready register"
  exit 1
}

set net [[$register findITerm CLK] getNet]
set swapped 0
while {$swapped < 4 && $net ne "NULL"} {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq ""} break
  set master [[$driver getMaster] getName]
  set slower [[ord::get_db] findMaster [regsub {_(L|SL)$} $master _R]]
  if {$slower eq "NULL" || [$slower getName] eq $master} {
    puts "no slower twin of $master at [$driver getName]"
    exit 1
  }
  $driver swapMaster $slower
  puts "swapped [$driver getName] to [$slower getName]"
  incr swapped

  set net NULL
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set net [$pin getNet]
    }
  }
}
if {$swapped < 4} {
  puts "only $swapped buffers ahead of the register"
  exit 1
}
write_db $::env(FAULT_DB)
