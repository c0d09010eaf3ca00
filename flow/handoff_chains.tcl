# scan chains as the final database connects them, traced from each scan input port
source [file join [file dirname [info script]] scan_common.tcl]
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set chains 16

proc passes {master} {
  regexp {^(BUF|HB|INV)} $master
}

# scan pins on a net and on the nets behind its buffers and inverters, each with the inversions on its way
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match *.scan_mux $name] && $pin eq "A2"} {
        lappend found [list mux $inst $inverted]
      } elseif {[string match scan_lockup_* $name] && $pin eq "D"} {
        lappend found [list lockup $inst $inverted]
      } elseif {[passes $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# nets that lead to a pin through buffers and inverters, each with the inversions on the way, and the port
# at their head if there is one
proc source_nets {iterm} {
  set inverted 0
  set net [$iterm getNet]
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net $inverted
    foreach bterm [$net getBTerms] {
      return [list $nets [list [$bterm getName] $inverted]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![passes [[$driver getMaster] getName]]} {
      break
    }
    set inverted [expr {$inverted ^ [string match INV* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
  }
  return [list $nets {}]
}

set out [open $::env(HANDOFF_TRACE) w]
set traced 0
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_out "scan_out\[$chain\]"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "chains: scan_in\[$chain\] has no net"
  }
  puts $out "chain $chain scan_in\[$chain\] $scan_out"
  set net [$bterm getNet]
  set parity 0
  set position 0
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "chains: chain $chain after position $position reaches [llength $sinks] scan pins: $sinks"
    }
    lassign [lindex $sinks 0] kind object inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      if {$object ne $scan_out} {
        error "chains: chain $chain ends on $object"
      }
      puts $out "end $object $parity"
      break
    }
    set name [$object getName]
    if {$kind eq "lockup"} {
      lassign [scan_clock_of [$object findITerm CLK]] clock falling
      puts $out "lockup $name [[$object getMaster] getName] D Q $clock"
      set net [[$object findITerm Q] getNet]
      continue
    }

    # a flop behind a scan mux takes the mux output on D
    set enable_pin SE
    if {$kind eq "mux"} {
      set mux $object
      set object [$block findInst [string range $name 0 end-9]]
      if {$object eq "NULL"} {
        error "chains: $name has no flop of its name"
      }
      set path [lindex [source_nets [$object findITerm D]] 0]
      set mux_net [[$mux findITerm Y] getNet]
      if {![dict exists $path $mux_net]} {
        error "chains: $name does not drive D of its flop"
      }
      set parity [expr {$parity ^ [dict get $path $mux_net]}]
      set name [$object getName]
      puts $out "mux [$mux getName] [[$mux getMaster] getName] A2 Y"
      set enable [lindex [source_nets [$mux findITerm A1]] 1]
    } else {
      set enable [lindex [source_nets [$object findITerm SE]] 1]
    }
    if {$enable ne {scan_en 0}} {
      puts "chains: enable of $name comes from {$enable}"
      incr failures
    }
    lassign [scan_clock_of [$object findITerm CLK]] clock falling
    set edge [expr {$falling ? "fall" : "rise"}]
    set input [expr {$kind eq "mux" ? "D" : "SI"}]
    puts $out "flop $position $name [[$object getMaster] getName] $input QN $clock $edge $parity"
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chains: $name has no output net"
    }
    set parity [expr {1 - $parity}]
    incr position
    incr traced
  }
}
close $out

# every scan flop in a chain
set scan_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || ([string match DFFASRHQN* $master] && [$block findInst "$name.scan_mux"] ne "NULL")} {
    incr scan_flops
  }
}
puts "chains: $traced flops traced in $chains chains, $scan_flops scan flops in the design, $failures enables off scan_en"
if {$traced != $scan_flops || $failures} {
  error "chains: the traced chains do not hold every scan flop on scan_en"
}
