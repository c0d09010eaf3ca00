# gatesyn script for the counts by unit: the settings of tools/synth.tcl with every module kept
# environment: SYNTH_SOURCES, SYNTH_LIBS, SYNTH_SDC, SYNTH_NETLIST, SYNTH_THREADS

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules kept, logic still optimised across their borders, so the totals match the flat netlist
set_keep_hierarchy -all -across

read_rtl -top mec $::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

synthesize

report_results
write_netlist $::env(SYNTH_NETLIST)
