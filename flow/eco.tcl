# timing repair on the routed database, from extracted parasitics at both corners, in the functional and the
# shift mode together
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)

# the later stages go on with the flow's constraints, written before the modes are set up
orfs_write_sdc $::env(ECO_DIR)/mec.sdc

proc extract_corners {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/mec.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_DIR)/mec.spef
  }
  read_spef -name extracted $::env(ECO_DIR)/mec.spef
}

# worst setup and hold of each scene
proc worst_slacks {} {
  set slacks {}
  foreach scene [get_scenes] {
    foreach delay {max min} {
      set worst 1e9
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      lappend slacks [get_full_name $scene] $delay [format %.1f $worst]
    }
  }
  return $slacks
}

proc worst {slacks} {
  return [tcl::mathfunc::min {*}[lmap {scene delay slack} $slacks {set slack}]]
}

# modes
# in shift the three clocks come from one source and the resets and scan_en are timed as inputs, which no
# stage before this one sees; repair in both modes at once keeps a hold buffer for shift from costing
# functional setup
extract_corners
set ::clock_tree_built 1
read_sdc -mode func $::env(RESULTS_DIR)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef extracted
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef extracted
set_mode shift
set_propagated_clock [all_clocks]

# crossings between the trees are timed for hold in shift alone; sign-off read the tck tree 11 ps later than
# this extraction at the fast corner (more load on its trunk nets), and crossings into tck 10 ps worse, so
# crossings carry 10 ps more hold uncertainty here than the constraints give them
set clocks {clk_core clk_fabric tck}
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to} {
      set_clock_uncertainty -hold $::env(ECO_CROSSING_HOLD_UNCERTAINTY) -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

set before [worst_slacks]
puts "eco: worst setup and hold by scene, before: $before"
set log [open $::env(ECO_DIR)/eco.txt w]
puts $log "before $before"

# placement repair may take the buffer off an input port whose path is short of time, and the port then
# meets logic; each such port gets a buffer back
set bare_ports {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$term getName] in {clk_core clk_fabric tck}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_ports [$term getName]
      break
    }
  }
}
puts "eco: input ports without a buffer: $bare_ports"
puts $log "bare_ports $bare_ports"

if {[worst $before] < 0 || [llength $bare_ports] > 0} {
  # fill comes out so that repair has rows to use, and goes back after routing
  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  foreach port $bare_ports {
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [[[[ord::get_db_block] findBTerm $port] getNet] getName]
  }
  repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DIR)/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_corners
  set after [worst_slacks]
  puts "eco: after: $after"
  puts $log "after $after"
}
close $log

orfs_write_db $::env(ECO_DIR)/mec.odb
