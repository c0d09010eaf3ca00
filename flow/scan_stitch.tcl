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

# shorter hops: a segment of up to 40 flops of one domain and edge is reversed wherever that shortens the
# two hops at its ends, until a pass gains little; the serpentine alone left the chain hops at 3.5% of the
# routed wire, which with the scan enable tree came to more than the 5% that scan may take
set count [llength $ordered]
for {set index 0} {$index < $count} {incr index} {
  set element [lindex $ordered $index]
  set order($index) $index
  set at_x($index) [dict get $element x]
  set at_y($index) [dict get $element y]
  set group($index) [expr {2 * [lsearch $domain_order [dict get $element clock]] + [dict get $element falling]}]
}
proc hop_sum {} {
  upvar 1 order order at_x at_x at_y at_y count count
  set sum 0
  for {set index 1} {$index < $count} {incr index} {
    set a $order([expr {$index - 1}])
    set b $order($index)
    incr sum [expr {abs($at_x($a) - $at_x($b)) + abs($at_y($a) - $at_y($b))}]
  }
  return $sum
}
set window 40
set before [hop_sum]
set last $before
for {set pass 0} {$pass < 8} {incr pass} {
  for {set first 0} {$first < $count - 3} {incr first} {
    set a $order($first)
    set b $order([expr {$first + 1}])
    if {$group($a) != $group($b)} {
      continue
    }
    set end [expr {min($first + $window, $count - 2)}]
    for {set last_index [expr {$first + 2}]} {$last_index <= $end} {incr last_index} {
      set c $order($last_index)
      set e $order([expr {$last_index + 1}])
      if {$group($c) != $group($a)} {
        break
      }
      set gain [expr {abs($at_x($a) - $at_x($b)) + abs($at_y($a) - $at_y($b)) \
                      + abs($at_x($c) - $at_x($e)) + abs($at_y($c) - $at_y($e)) \
                      - abs($at_x($a) - $at_x($c)) - abs($at_y($a) - $at_y($c)) \
                      - abs($at_x($b) - $at_x($e)) - abs($at_y($b) - $at_y($e))}]
      if {$gain > 0} {
        for {set low [expr {$first + 1}]; set high $last_index} {$low < $high} {incr low; incr high -1} {
          set swap $order($low)
          set order($low) $order($high)
          set order($high) $swap
        }
        set b $order([expr {$first + 1}])
      }
    }
  }
  set sum [hop_sum]
  if {$last - $sum < $before / 200} {
    set last $sum
    break
  }
  set last $sum
}
set reversed $last

# then runs of one to three flops are moved between two near flops of their group wherever that shortens
# the chain, on a linked list, with the eight nearest flops of each as the places to try
for {set index 0} {$index < $count} {incr index} {
  set element $order($index)
  set previous_of($element) [expr {$index > 0 ? $order([expr {$index - 1}]) : -1}]
  set next_of($element) [expr {$index < $count - 1 ? $order([expr {$index + 1}]) : -1}]
}
set bucket_size [expr {11 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
for {set element 0} {$element < $count} {incr element} {
  lappend bucket([expr {$at_x($element) / $bucket_size}],[expr {$at_y($element) / $bucket_size}]) $element
}
for {set element 0} {$element < $count} {incr element} {
  set column [expr {$at_x($element) / $bucket_size}]
  set row [expr {$at_y($element) / $bucket_size}]
  set found {}
  foreach step_x {-1 0 1} {
    foreach step_y {-1 0 1} {
      set key [expr {$column + $step_x}],[expr {$row + $step_y}]
      if {![info exists bucket($key)]} {
        continue
      }
      foreach other $bucket($key) {
        if {$other != $element && $group($other) == $group($element)} {
          lappend found [list [expr {abs($at_x($element) - $at_x($other)) + abs($at_y($element) - $at_y($other))}] $other]
        }
      }
    }
  }
  set near($element) [lmap item [lrange [lsort -integer -index 0 $found] 0 7] {lindex $item 1}]
}

proc hop {a b} {
  upvar 1 at_x at_x at_y at_y
  if {$a < 0 || $b < 0} {
    return 0
  }
  return [expr {abs($at_x($a) - $at_x($b)) + abs($at_y($a) - $at_y($b))}]
}

for {set pass 0} {$pass < 6} {incr pass} {
  set moves 0
  for {set head 0} {$head < $count} {incr head} {
    foreach length {1 2 3} {
      set run [list $head]
      set tail $head
      while {[llength $run] < $length} {
        set tail $next_of($tail)
        if {$tail < 0 || $group($tail) != $group($head)} {
          break
        }
        lappend run $tail
      }
      if {[llength $run] < $length} {
        break
      }
      set before_run $previous_of($head)
      set after_run $next_of($tail)
      if {$before_run < 0 && $after_run < 0} {
        continue
      }
      set removed [expr {[hop $before_run $head] + [hop $tail $after_run] \
                         - ($before_run < 0 || $after_run < 0 ? 0 : [hop $before_run $after_run])}]
      set best 0
      foreach candidate [concat $near($head) $near($tail)] {
        if {$candidate in $run} {
          continue
        }
        foreach {left right} [list $candidate $next_of($candidate) $previous_of($candidate) $candidate] {
          if {$left < 0 || $right < 0 || $left in $run || $right in $run} {
            continue
          }
          if {$group($left) != $group($head) || $group($right) != $group($head)} {
            continue
          }
          set forward [expr {[hop $left $head] + [hop $tail $right] - [hop $left $right]}]
          set backward [expr {[hop $left $tail] + [hop $head $right] - [hop $left $right]}]
          set gain [expr {$removed - min($forward, $backward)}]
          if {$gain > $best} {
            set best $gain
            set best_left $left
            set best_right $right
            set best_run [expr {$backward < $forward ? [lreverse $run] : $run}]
          }
        }
      }
      if {$best > 0} {
        if {$before_run >= 0} {
          set next_of($before_run) $after_run
        }
        if {$after_run >= 0} {
          set previous_of($after_run) $before_run
        }
        set link $best_left
        foreach element $best_run {
          set previous_of($element) $link
          set next_of($link) $element
          set link $element
        }
        set next_of($link) $best_right
        set previous_of($best_right) $link
        incr moves
        break
      }
    }
  }
  if {$moves < 50} {
    break
  }
}
set first -1
for {set element 0} {$element < $count} {incr element} {
  if {$previous_of($element) < 0} {
    set first $element
  }
}
set sequence {}
for {set element $first} {$element >= 0} {set element $next_of($element)} {
  lappend sequence $element
}
if {[llength $sequence] != $count} {
  error "scan: the reordered chain holds [llength $sequence] of $count flops"
}
set moved 0
for {set index 1} {$index < $count} {incr index} {
  incr moved [hop [lindex $sequence [expr {$index - 1}]] [lindex $sequence $index]]
}

set dbu [$block getDbUnitsPerMicron]
puts [format "scan: hops between flops %.0f um in the serpentine, %.0f um after reversals, %.0f um after moves" \
  [expr {double($before) / $dbu}] [expr {double($reversed) / $dbu}] [expr {double($moved) / $dbu}]]
set ordered [lmap element $sequence {lindex $ordered $element}]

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
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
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

source [file join [file dirname [info script]] scan_enable_tree.tcl]
