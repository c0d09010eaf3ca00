# timing of one mode at one corner, with that corner's libraries and parasitics alone in the session
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# the mode's constraints place the port budgets at the tree's mean arrival, which needs the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

proc clock_name {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

# worst, total and count of negative slack by capturing clock, one path to each endpoint
set summary [open $out.txt w]
puts $summary [format "%-8s %-6s %-11s %-6s %10s %12s %10s %10s  %s" mode corner clock check worst_ps total_ps violations endpoints \
  "worst path"]
foreach {delay check} {max setup min hold} {
  set worst {}
  set total {}
  set violations {}
  set count {}
  set headline {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [clock_name $path]
    set slack [get_property $path slack]
    if {![dict exists $count $clock]} {
      dict set count $clock 0
      dict set violations $clock 0
      dict set total $clock 0.0
      dict set worst $clock $slack
      dict set headline $clock ""
    }
    dict incr count $clock
    if {$slack <= [dict get $worst $clock]} {
      dict set worst $clock $slack
      dict set headline $clock "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    if {$slack < 0} {
      dict incr violations $clock
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
  }
  foreach clock [lsort [dict keys $count]] {
    puts $summary [format "%-8s %-6s %-11s %-6s %10.1f %12.1f %10d %10d  %s" $mode $corner $clock $check \
      [dict get $worst $clock] [dict get $total $clock] [dict get $violations $clock] [dict get $count $clock] \
      [dict get $headline $clock]]
  }
}
close $summary

# worst paths into each clock
set paths [open $out.paths.txt w]
close $paths
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach delay {max min} {
    report_checks -path_delay $delay -to [get_clocks $clock] -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $out.paths.txt
  }
}
