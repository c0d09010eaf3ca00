# hand-off views of the final database, one kind a session: a corner's timing model and parasitics, a mode's
# constraints, or the abstract
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_undriven.sdc
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1

if {$corner ne ""} {
  # the session loads this corner alone, since with both loaded a model can take the slow clock-to-output
  read_sdc -mode func $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/mec_$corner.spef
  read_spef $out/mec_$corner.spef
  write_timing_model -library_name mec_$corner $out/mec_$corner.lib
} elseif {$mode ne ""} {
  # the mode's constraints replace the flow's, and are written with the tree's reference pins resolved
  read_sdc -mode $mode $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/mec_$mode.sdc
} else {
  write_abstract_lef -bloat_occupied_layers $out/mec.lef
}
