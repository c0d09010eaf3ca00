# placed database against the constraints of every mode, the macro rules and the supply connections
set modes {func shift capture mbist}
set database $::env(FLOW_CHECK_DB)
set sdc_dir $::env(FLOW_CHECK_SDC)
set out $::env(FLOW_CHECK_DIR)
file mkdir $out

# one mode in a timer session of its own, started below; the markers tell the log's parts apart
if {[info exists ::env(FLOW_CHECK_MODE)]} {
  set mode $::env(FLOW_CHECK_MODE)
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  puts "flow check mark: reading $sdc_dir/mec_$mode.sdc"
  read_sdc $sdc_dir/mec_$mode.sdc
  puts "flow check mark: read"
  if {$mode eq "func"} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set report [sta::redirect_string_end]
    puts -nonewline $report

    # an endpoint that only input ports reach, each with a maximum delay from it, is timed by that bound
    set sdc_file [open $sdc_dir/mec_$mode.sdc]
    set sdc_text [read $sdc_file]
    close $sdc_file
    foreach line [split $report "\n"] {
      if {![regexp {^  (\S+)$} $line -> endpoint]} {
        continue
      }
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
      if {[llength $pins] != 1} {
        continue
      }
      set sources [get_fanin -to $pins -startpoints_only -flat]
      set bounded [llength $sources]
      foreach source $sources {
        set name [get_full_name $source]
        set escaped [regsub -all {[][$.*+?(){}|^\\]} $name {\\&}]
        set bound "^set_max_delay .*-from \\\[get_ports \\{?$escaped\\}?\\\]"
        if {![llength [get_ports -quiet [string map {[ \\[ ] \\]} $name]]] || ![regexp -line $bound $sdc_text]} {
          set bounded 0
        }
      }
      if {$bounded} {
        puts "flow check bounded: $endpoint"
      }
    }
  }
  puts "flow check mark: end"
  exit 0
}

# the first 20 faults of each check go to the log, and all of them to faults.txt
set faults {}
set fault_list [open $out/faults.txt w]
proc fault {check text} {
  lappend ::faults $check
  puts $::fault_list "$check: $text"
  if {[llength [lsearch -all $::faults $check]] <= 20} {
    puts "flow check FAIL $check: $text"
  }
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# macros: fixed, inside the core, clear of each other and of their halos, on the placement grid
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fault macro "the database holds no macro"
}
foreach macro $macros {
  set name [$macro getName]
  set status [$macro getPlacementStatus]
  if {$status ni {FIXED LOCKED}} {
    fault macro "$name is $status, not FIXED"
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) is outside the core ([$core xMin] [$core yMin] [$core xMax] [$core yMax])"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {($x - [$core xMin]) % $site_width || $x % $manufacturing_grid || $y % $manufacturing_grid} {
    fault macro "$name corner ($x $y) is off the site and manufacturing grid"
  }

  # signal pins on the tracks of their layer, as the macro placement snaps them
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set shapes [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    set layer [[lindex $shapes 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      fault macro "$name pin [[$iterm getMTerm] getName] is on [$layer getName], which has no tracks"
      continue
    }
    set layer_name [$layer getName]
    if {![info exists on_track($layer_name)]} {
      set on_track($layer_name) {}
      foreach track [expr {[$layer getDirection] eq "HORIZONTAL" ? [$tracks getGridY] : [$tracks getGridX]}] {
        dict set on_track($layer_name) $track 1
      }
    }
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![dict exists $on_track($layer_name) $center]} {
      fault macro "$name pin [[$iterm getMTerm] getName] at $center is off the [$layer getName] tracks"
    }
  }

  # another macro inside this one's halo, which also covers plain overlap
  set halo [$macro getHalo]
  if {$halo ne "NULL"} {
    set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  lassign $keep_out left bottom right top
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
      fault macro "[$other getName] overlaps $name or its halo"
    }
  }
}

# legal placement of every instance
if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
  fault placement "check_placement failed ($message), see $out/check_placement.rpt"
}

# supplies: every net of type POWER or GROUND has a pin, and each supply pin of an instance is on the net
# that the global connection names for it
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set pins 0
  foreach bterm [$net getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if {!$pins} {
    fault supply "net [$net getName] ([$net getSigType]) has no pin"
  }
}
set rules {}
foreach connect [$block getGlobalConnects] {
  lappend rules [list [$connect getInstPattern] [$connect getPinPattern] [[$connect getNet] getName]]
}
if {![llength $rules]} {
  fault supply "the database holds no global connection"
}
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $type} {
    fault supply "no $type net $name"
  }
}
set supply_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $supply_pins $master]} {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend names [$mterm getName]
      }
    }
    dict set supply_pins $master $names
  }
  foreach pin [dict get $supply_pins $master] {
    set expected ""
    foreach rule $rules {
      lassign $rule inst_pattern pin_pattern net_name
      if {[regexp -- $inst_pattern [$inst getName]] && [regexp -- $pin_pattern $pin]} {
        set expected $net_name
        break
      }
    }
    set net [[$inst findITerm $pin] getNet]
    set actual [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    if {$expected eq ""} {
      fault supply "[$inst getName] pin $pin has no global connection"
    } elseif {$net eq "NULL" || [$net getName] ne $expected} {
      fault supply "[$inst getName] pin $pin is on $actual, not $expected"
    }
  }
}

# constraints, each mode read in its own session; a log without its end marker is a fault
set exempt {}
set func_sdc [open $sdc_dir/mec_func.sdc]
set func_text [read $func_sdc]
close $func_sdc
# scan_out is cut from its last flop in this mode, as the tester samples it only while shifting
if {[regexp -line {^set_false_path -to \[get_ports \{?scan_out\[\*\]\}?\]} $func_text]} {
  lappend exempt {scan_out\[[0-9]+\]}
}
foreach mode $modes {
  set sdc $sdc_dir/mec_$mode.sdc
  if {![file readable $sdc]} {
    fault constraint "mode $mode: $sdc cannot be read"
    continue
  }
  set sdc_file [open $sdc]
  set text [read $sdc_file]
  close $sdc_file
  # -quiet hides an empty match from the timer
  foreach line [regexp -all -inline -line {^.*get_[a-z_]+ [^\]]*-quiet.*$} $text] {
    fault constraint "mode $mode: a quiet query, which would hide an empty match: [string trim $line]"
  }

  set log $out/$mode.log
  file delete $log
  set ::env(FLOW_CHECK_MODE) $mode
  set status [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash \
    [file normalize [info script]] >& $log}]
  unset ::env(FLOW_CHECK_MODE)
  if {![file readable $log]} {
    fault log "mode $mode: no log $log"
    continue
  }
  set log_file [open $log]
  set lines [split [read $log_file] "\n"]
  close $log_file

  set part before
  set unconstrained {}
  set bounded_endpoints {}
  set counted 0
  set listing 0
  foreach line $lines {
    if {[regexp {^flow check mark: (\S+)} $line -> mark]} {
      set part $mark
      continue
    }
    if {$part eq "reading" && [regexp {^\[(WARNING|ERROR) (STA-[0-9]+)\] (.*)$} $line -> level code text]} {
      if {[regexp {not found|names nothing|is empty|lists? (is|are) empty} $text]} {
        fault constraint "mode $mode: $code $text"
      } elseif {$level eq "ERROR"} {
        fault constraint "mode $mode: $code $text"
      }
    }
    if {$part eq "read"} {
      if {[regexp {^flow check bounded: (\S+)$} $line -> endpoint]} {
        lappend bounded_endpoints $endpoint
        set listing 0
      } elseif {[regexp {There (are|is) ([0-9]+) unconstrained endpoints?} $line -> verb count]} {
        incr counted $count
        set listing 1
      } elseif {$listing && [regexp {^  (\S+)$} $line -> endpoint]} {
        lappend unconstrained $endpoint
      } else {
        set listing 0
      }
    }
  }
  if {$part ne "end" || $status} {
    fault log "mode $mode: the session stopped in part '$part' (see $log)"
  }
  if {$counted != [llength $unconstrained]} {
    fault log "mode $mode: the timer counts $counted unconstrained endpoints and names [llength $unconstrained]"
  }
  foreach endpoint $unconstrained {
    set covered [expr {$endpoint in $bounded_endpoints}]
    foreach pattern $exempt {
      if {[regexp "^$pattern\$" $endpoint]} {
        set covered 1
      }
    }
    if {!$covered} {
      fault unconstrained "mode $mode endpoint $endpoint"
    }
  }
  puts "flow check: mode $mode read, [llength $unconstrained] unconstrained endpoints, [llength $bounded_endpoints] of them bounded by a maximum delay from their ports"
}

# verdict
close $fault_list
puts "flow check: [llength $macros] macros, [llength [$block getInsts]] instances, modes $modes"
if {[llength $faults]} {
  foreach check [lsort -unique $faults] {
    puts "flow check: [llength [lsearch -all $faults $check]] $check faults"
  }
  puts "flow check FAILED"
  exit 1
}
puts "flow check passed"
