# laypnr script: the placed netlist for eqcheck, without scan outputs and physical cells
# environment: EQUIV_DB, EQUIV_NETLIST

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# scan outputs
# the reference has no scan_out ports, so the buffers that drive them go with the ports
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  odb::dbBTerm_destroy $bterm
  incr removed
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
if {$removed != 16} {
  error "equiv: $removed scan_out ports found, 16 expected"
}

# lockup latches
# a latch of the scan path has no register in the reference, which keeps eqcheck from pairing registers one to
# one; scan_en is held low in the proof, so the latch is bridged, after checking that it feeds only scan inputs
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    } else {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

set bridged 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {DLL*} $master] && ![string match {DHL*} $master]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach load [scan_loads $output] {
    if {![string match {*/SI} $load]} {
      error "equiv: latch [$inst getName] drives $load, which is no scan input"
    }
  }
  if {[llength [$output getBTerms]] != 0} {
    error "equiv: latch [$inst getName] drives a port"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $data
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bridged
}

# cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts "equiv: $removed scan outputs removed, $bridged lockup latches bridged, [llength $physical] physical cells left out"
