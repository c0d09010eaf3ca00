# scan chains stitched in placement order, after global placement
source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set chains 16
set domain_order {tck clk_fabric clk_core}

# chain elements: scan flops, and flops behind a scan mux
set elements {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set scan_in [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master] && [$block findInst "$name.scan_mux"] ne "NULL"} {
    set scan_in [[$block findInst "$name.scan_mux"] findITerm A2]
  } else {
    continue
  }
  lassign [scan_clock_of [$inst findITerm CLK]] clock falling
  lassign [$inst getLocation] x y
  lappend elements [dict create inst $inst name $name scan_in $scan_in clock $clock falling $falling x $x y $y]
}
set total [llength $elements]
if {$total < $chains} {
  error "scan: only $total scan flops"
}

# order: domain by domain, falling-edge flops ahead of rising ones, then a serpentine over horizontal bands
# bands of ten rows keep the hops between flops short; a band for each chain, some 15 um tall, made the
# chains zigzag across it and took 13% of the routed wire
lassign [[$block getCoreArea] ll] core_x core_y
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keyed {}
foreach element $elements {
  set domain [lsearch $domain_order [dict get $element clock]]
  if {$domain < 0} {
    error "scan: [dict get $element name] is clocked by [dict get $element clock]"
  }
  set row [expr {int(([dict get $element y] - $core_y) / $band)}]
  set along [expr {$row % 2 ? -[dict get $element x] : [dict get $element x]}]
  lappend keyed [list $domain [expr {1 - [dict get $element falling]}] $row $along $element]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]] {lindex $item 4}]

# equal lengths, differing by one at most
set chain_list {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # a chain may not end on the first stage of a synchronizer, whose output then reaches a port, so the
  # chain's last other flop moves to its end
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.first* [dict get [lindex $members $index] name]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain holds synchronizer first stages alone"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  lappend chain_list $members
}

set lockup_master [scan_master DLLx1_ASAP7_75t_R]
set buffer_master [scan_master BUFx2_ASAP7_75t_R]
set lockups 0

proc place_beside {cell element} {
  $cell setLocation [dict get $element x] [dict get $element y]
  $cell setPlacementStatus PLACED
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $pin connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out length; then position instance clock edge parity"
puts $report "# parity 1: the flop holds the complement of the bit shifted in, because every scan flop drives QN"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_list $chain]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  set net [scan_port_net "scan_in\[$chain\]"]
  set previous ""
  set parity 0
  set position 0
  foreach element $members {
    # lockup latch where the chain changes clock or passes from a rising to a falling edge, open while the
    # launching clock is low; after a falling-edge flop that latch would be open at launch, and the order
    # never asks for one there
    set changes_clock [expr {$previous ne "" && [dict get $previous clock] ne [dict get $element clock]}]
    set changes_edge [expr {$previous ne "" && ![dict get $previous falling] && [dict get $element falling]}]
    if {$changes_clock || $changes_edge} {
      if {[dict get $previous falling]} {
        error "scan: chain $chain needs a lockup after the falling-edge flop [dict get $previous name]"
      }
      set source [dict get $previous inst]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      set latched [odb::dbNet_create $block "scan_latched_${chain}_$position"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      place_beside $latch $previous
      set net $latched
      incr lockups
      puts $report "  lockup [$latch getName] [dict get $previous clock]"
    }
    [dict get $element scan_in] connect $net
    set edge [expr {[dict get $element falling] ? "fall" : "rise"}]
    puts $report "  $position [dict get $element name] [dict get $element clock] $edge $parity"
    set net [output_net [dict get $element inst]]
    set parity [expr {1 - $parity}]
    set previous $element
    incr position
  }

  # the scan output port loses its tie cell and takes a buffer from the last flop
  set port_net [scan_port_net "scan_out\[$chain\]"]
  foreach pin [$port_net getITerms] {
    set driver [$pin getInst]
    $pin disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  place_beside $buffer $previous
}
close $report

set lengths [lmap members $chain_list {llength $members}]
puts "scan: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"

# lockup latches and scan-out buffers are created after the grid was connected
global_connect
