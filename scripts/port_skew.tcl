# clock arrival at the registers on port paths against the mean arrival of their clock, at one corner

foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# the timer sees extracted wires only once they are read back as SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SKEW_RULES)
set spef [file rootname $::env(SKEW_REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef

set corner $::env(SKEW_CORNER)
set report [open $::env(SKEW_REPORT) w]
set faults 0

proc fault {text} {
  global report faults
  puts $report "FAIL $text"
  puts "port skew FAIL $text"
  incr faults
}

# window of the sign-off at ASAP7: 5% of the period or 30 ps, whichever is tighter
proc window {clock} {
  set period [get_property [get_clocks $clock] period]
  expr {min(0.05 * $period, 30.0)}
}

# arrival of a register's active edge, midway between early and late, with the edge's own time taken off
proc arrival {pin edge clock} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set offset [expr {$edge eq "rise" ? [lindex $waveform 0] : [lindex $waveform 1]}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2.0 - $offset}
}

# registers of the tree: flops and latches, macros and clock gates aside
proc sinks {clock} {
  set found {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      if {[regexp {^ICG} [get_property $cell ref_name]]} continue
      dict set found [get_full_name $pin] [list $pin $edge]
    }
  }
  return $found
}

# the resets are bounded by a maximum delay without clock latency, so their registers have no budget to skew
set resets {rst_core_n rst_fabric_n trst_n}
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $resets || $name in $clock_ports} continue
  lappend inputs $port
}

# clock pins of the registers that a constrained port path starts or ends at
set on_ports {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint_clock_pin]
  if {$pin ne ""} {
    dict set on_ports [get_full_name $pin] [get_full_name [get_property $path startpoint]]
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {[get_full_name $pin] ni [lmap port [all_inputs] { get_full_name $port }]} {
    dict set on_ports [get_full_name $pin] [get_full_name [get_property $path endpoint]]
  }
}
if {![dict size $on_ports]} {
  fault "no register on a port path"
}

puts $report [format "%-11s %-6s %9s %9s %9s %7s  %-8s %s" clock corner mean_ps worst_ps window_ps ports verdict register]
foreach clock {clk_core clk_fabric tck} {
  set sinks [sinks $clock]
  if {![dict size $sinks]} {
    fault "$clock reaches no register"
    continue
  }
  set total 0.0
  set counted 0
  dict for {name entry} $sinks {
    set time [arrival {*}$entry $clock]
    if {$time eq ""} {
      fault "$clock has no arrival at $name"
      continue
    }
    dict set sinks $name [list {*}$entry $time]
    set total [expr {$total + $time}]
    incr counted
  }
  if {!$counted} continue
  set mean [expr {$total / $counted}]

  set worst 0.0
  set worst_name ""
  set count 0
  foreach name [dict keys $on_ports] {
    if {![dict exists $sinks $name]} continue
    incr count
    set gap [expr {[lindex [dict get $sinks $name] 2] - $mean}]
    if {abs($gap) >= abs($worst)} {
      set worst $gap
      set worst_name $name
    }
  }
  set limit [window $clock]
  set verdict [expr {$count && abs($worst) <= $limit ? "pass" : "FAIL"}]
  puts $report [format "%-11s %-6s %9.1f %+9.1f %9.1f %7d  %-8s %s" $clock $corner $mean $worst $limit $count \
                  $verdict $worst_name]
  if {!$count} {
    fault "$clock has no register on a port path"
  } elseif {$verdict ne "pass"} {
    fault [format "%s at %s: %s is %+.1f ps from the mean, outside %.1f ps" $clock $corner $worst_name $worst $limit]
  }
}

close $report
if {$faults} {
  puts "port skew FAIL at $corner"
  exit 1
}
puts "port skew PASS at $corner"
