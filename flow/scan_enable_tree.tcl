# scan enable tree, rebuilt once the chains are stitched
# buffered for fan-out alone, its loose clusters took 2.4% of the routed wire in one trial, so the loads
# go into compact clusters of at most 48 with a buffer at each centre, level by level up to the port
set block [ord::get_db_block]
set enable_net [scan_port_net scan_en]
set enable_master [scan_master BUFx4_ASAP7_75t_L]
set inverter_master [scan_master INVx4_ASAP7_75t_L]
set enable_fanout 48

# loads through every buffer and inverter, with their polarity
set sinks {}
set inverted {}
set removed 0
set frontier [list $enable_net 0]
while {[llength $frontier]} {
  set frontier [lassign $frontier net polarity]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      set next_polarity [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
      if {$output ne "NULL"} {
        lappend frontier $output $next_polarity
      }
      continue
    }
    if {$polarity} {
      lappend inverted $iterm
    } else {
      lappend sinks $iterm
    }
  }
}
set walked {}
set frontier [list $enable_net]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend walked $inst
      if {$output ne "NULL"} {
        lappend frontier $output
      }
    }
  }
}
foreach inst $walked {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $enable_net} {
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $output
  }
  incr removed
}
if {[llength $sinks] <= $enable_fanout} {
  error "scan: scan_en reaches only [llength $sinks] loads"
}

proc enable_clusters {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [enable_clusters [lrange $sorted $half end] $limit]]
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# port buffer, beside the port
set port_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set port_box [$port_pin getBBox]
set port_buffer [odb::dbInst_create $block $enable_master scan_enable_port_buffer]
set root [odb::dbNet_create $block scan_enable_root]
[$port_buffer findITerm A] connect $enable_net
[$port_buffer findITerm Y] connect $root
lassign [[$block getCoreArea] ll] core_x core_y
place_at $port_buffer [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {$core_y + [[$port_buffer getMaster] getHeight]}]

# buffers level by level until at most 48 drivers are left, which the caller connects
proc enable_tree {sinks prefix master limit} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $sinks] > $limit} {
    set drivers {}
    set index 0
    foreach cluster [enable_clusters $sinks $limit] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
      set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "${prefix}_${level}_$index"]
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      place_at $buffer $x $y
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr index
      incr ::scan_enable_buffers
    }
    set sinks $drivers
    incr level
  }
  return $sinks
}

set ::scan_enable_buffers 0
set loads [llength $sinks]
foreach sink [enable_tree [lmap iterm $sinks {pin_centre $iterm}] scan_enable $enable_master $enable_fanout] {
  [lindex $sink 0] disconnect
  [lindex $sink 0] connect $root
}

# the scan muxes' inverted enable, from one inverter behind the root
if {[llength $inverted]} {
  set centres [lmap iterm $inverted {pin_centre $iterm}]
  set drivers [enable_tree $centres scan_disable $enable_master $enable_fanout]
  set inverter [odb::dbInst_create $block $inverter_master scan_disable_inverter]
  set disable [odb::dbNet_create $block scan_disable]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $disable
  foreach sink $drivers {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $disable
  }
  place_at $inverter [expr {round([tcl::mathop::+ {*}[lmap sink $drivers {lindex $sink 1}]] / double([llength $drivers]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap sink $drivers {lindex $sink 2}]] / double([llength $drivers]))}]
}
puts "scan: scan_en drives $loads loads and [llength $inverted] inverted through $::scan_enable_buffers buffers; $removed buffers and inverters taken out"
global_connect
