# gatesyn script: the RTL as word-level cells with the flops of the netlist under their names, for eqcheck
# environment: EQUIV_SOURCES, EQUIV_LIBS, EQUIV_WORDS, EQUIV_REMOVED, EQUIV_THREADS

set_thread_count $::env(EQUIV_THREADS)

foreach lib $::env(EQUIV_LIBS) {
  read_liberty $lib
}

# registers named and kept as in tools/synth.tcl, so that each flop of the netlist has its twin here
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top mec $::env(EQUIV_SOURCES)

# the scan outputs are tied low in the RTL and stitched in the layout
remove_ports scan_out

set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

synthesize -words $::env(EQUIV_WORDS) -removed $::env(EQUIV_REMOVED)
