source [file join [file dirname [info script]] lane_stages.tcl]

set database $::env(TARGETS_DB)
set output $::env(TARGETS_REPORTS)
file mkdir $output
puts "database $database"

# An item that this database cannot show fails like a miss.
proc finish {} {
  set total [expr {$::failures + $::unjudged}]
  if {$total} {
    puts "targets check: FAILED, $::failures items missed, $::unjudged items not judged"
    exit 1
  }
  puts "targets check: passed"
  exit 0
}

set loaded 0
group database {
  if {![file exists $database]} {
    error "$database does not exist"
  }
  set checkpoint $database
  source $::env(FLOW_DIR)/setup.tcl
  source $::env(FLOW_DIR)/rvt.tcl
  set loaded 1
}
if {!$loaded} {
  finish
}
set block [ord::get_db_block]

# STAGE
# The tree is built once no register or clock gate hangs directly on a clock
# port's net. The block is routed once signal nets carry wires.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set tree_built 1
foreach port {clk cfg_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      set tree_built 0
    }
  }
}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
puts [format "stage: %d unplaced instances, clock tree %s, %d routed signal nets" \
  $unplaced [expr {$tree_built ? "built" : "not built"}] $routed_nets]
if {$unplaced} {
  item placement 0 "$unplaced instances are not placed"
  finish
}

# PARASITICS
# A routed block is timed with the SPEF that the flow extracted beside it.
# Before routing the wires are estimated from placement.
set parasitics ""
group parasitics {
  set ::clock_tree_built $tree_built
  source $::env(SDC)
  if {$routed_nets} {
    set spef [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : "[file rootname $database].spef"}]
    if {![file exists $spef]} {
      error "$spef does not exist"
    }
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted ([file tail $spef])"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "parasitics: $parasitics"
}

# SLVT SHARE
# Taps, end caps, fill and decaps are left out of the count.
group slvt {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  item "slvt share" [expr {$share <= 35.0}] [format "%d of %d cells (%.1f%%, at most 35%%)" $slvt $cells $share]
}

# LANE REGISTERS
# Lane flops and clock gates are sorted by clock gate, then by name, with the
# stage table of the lane timing and fanout reports. A lane flop in no stage,
# a stage without members or a missing lane fails here.
set lane_members {}
group "lane registers" {
  set lane_members [dict get [lane_registers $block $::env(LANES)] members]
}

# FANOUT
# The target counts the sink pins on each lane register's own output net.
# The report also gives the sinks behind buffers and inverters.
proc leaf_sinks {net depth} {
  set count [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { set bterm } else continue }]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 16 && [chain_is_buffer [$inst getMaster]]} {
      incr count [leaf_sinks [chain_output_net $inst] [expr {$depth + 1}]]
    } else {
      incr count
    }
  }
  return $count
}

# Clock gates are left out, since their outputs are clock nets.
proc lane_flops {stages} {
  set flops {}
  dict for {stage entries} $stages {
    foreach entry $entries {
      set inst [lindex $entry 0]
      if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

group fanout {
  if {![dict size $lane_members]} {
    error "no lane registers"
  }
  set rows {}
  foreach lane [lsort -integer [dict keys $lane_members]] {
    set registers [lane_flops [dict get $lane_members $lane]]
    set worst 0
    set worst_name ""
    set over 0
    foreach inst $registers {
      set net [chain_output_net $inst]
      if {$net eq "NULL"} continue
      set sinks [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
      incr sinks [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { set bterm } else continue }]]
      lappend rows [list $sinks [leaf_sinks $net 0] [plain [$inst getName]]]
      if {$sinks > 32} {
        incr over
      }
      if {$sinks > $worst} {
        set worst $sinks
        set worst_name [plain [$inst getName]]
      }
    }
    item "fanout lane $lane" [expr {!$over}] \
      "[llength $registers] registers, most $worst sink pins ($worst_name), $over above 32"
  }
  set file [open $output/lane_fanout.txt w]
  puts $file "Lane register fanout, [file tail $database]"
  puts $file [format "%6s %8s  %s" sinks behind register]
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts $file [format "%6d %8d  %s" {*}$row]
  }
  close $file
}

# STAGE TIMING
# A flop is timed at its data pin and a clock gate at its enable. The stages
# are those of the lane registers above.
proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || abs($slack) > 1e20} continue
    set slack [sta::time_ui_sta $slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

proc ps {seconds} {
  if {$seconds eq ""} {
    return "-"
  }
  return [format %.2f [expr {$seconds * 1e12}]]
}

group stage_timing {
  if {![dict size $lane_members]} {
    error "no lane registers"
  }
  if {$parasitics eq ""} {
    error "no parasitics"
  }
  set file [open $output/lane_stage_timing.txt w]
  puts $file "Worst slack per lane stage in ps, [file tail $database], $parasitics parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]"
  puts $file "Setup and hold are each the worst over the slow and fast corners."
  puts $file [format "%-4s %-8s %5s %5s %8s %8s  %-64s %s" lane stage flops gates setup hold "setup endpoint" "hold endpoint"]
  foreach lane [lsort -integer [dict keys $lane_members]] {
    set worst {setup {"" -} hold {"" -}}
    set untimed {}
    foreach {stage gate_pattern name_pattern} $lane_stages {
      set pins {}
      set flops 0
      set gates 0
      foreach entry [dict get $lane_members $lane $stage] {
        set inst [lindex $entry 0]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set pin [$inst findITerm ENA]
          incr gates
        } else {
          set pin [$inst findITerm D]
          incr flops
        }
        if {$pin eq "NULL"} {
          error "[lindex $entry 1] has no data or enable pin"
        }
        lappend pins [get_pins [$pin getName /]]
      }
      set setup [worst_slack $pins max]
      set hold [worst_slack $pins min]
      puts $file [format "%-4s %-8s %5d %5d %8s %8s  %-64s %s" $lane $stage $flops $gates \
        [ps [lindex $setup 0]] [ps [lindex $hold 0]] [lindex $setup 1] [lindex $hold 1]]
      foreach {side result} [list setup $setup hold $hold] {
        if {$result eq ""} {
          lappend untimed "$stage $side"
        } elseif {[lindex [dict get $worst $side] 0] eq "" || [lindex $result 0] < [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list [lindex $result 0] $stage]
        }
      }
    }
    set figure [format "worst setup %s ps in %s, worst hold %s ps in %s" \
      [ps [lindex [dict get $worst setup] 0]] [lindex [dict get $worst setup] 1] \
      [ps [lindex [dict get $worst hold] 0]] [lindex [dict get $worst hold] 1]]
    if {[llength $untimed]} {
      append figure ", [llength $untimed] stage sides untimed, first [lindex $untimed 0]"
    }
    item "stage report lane $lane" [expr {![llength $untimed]}] $figure
  }
  close $file
}

# PINS
group pins {
  check_pin_edges $block
}

# M7 RESERVATION
# No wire or via metal of a signal net may enter a reserved M7 band. Signal
# layers above M7 are judged by the sign-off routing check.
proc m7_shapes {wire m7} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$shape getTechLayer] eq $m7}]
      }
      if {$on_m7} {
        lappend shapes [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

if {!$routed_nets} {
  not_judged "m7 reservation" "no routed wires yet"
} else {
  group m7_reservation {
    set m7 [[ord::get_db_tech] findLayer M7]
    set bands {}
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if {[$obstruction_box getTechLayer] eq $m7} {
        lappend bands [list [$obstruction_box xMin] [$obstruction_box xMax]]
      }
    }
    if {![llength $bands]} {
      error "no M7 obstructions in the database"
    }
    set intruders {}
    set m7_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      set shapes [m7_shapes [$net getWire] $m7]
      if {[llength $shapes]} {
        incr m7_nets
      }
      foreach shape $shapes {
        lassign $shape x1 x2
        foreach band $bands {
          if {$x1 < [lindex $band 1] && [lindex $band 0] < $x2} {
            lappend intruders [plain [$net getName]]
            break
          }
        }
      }
    }
    set intruders [lsort -unique $intruders]
    item "m7 reservation" [expr {![llength $intruders]}] \
      "[llength $bands] bands, $m7_nets nets on M7, [llength $intruders] nets in a band[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"
  }
}

# PORT REGISTER ARRIVAL
# The port registers of clk and cfg_clk against the mean register arrival,
# at SS and FF (scripts/checks_common.tcl), after the tree.
group "port register arrival" {
  if {!$tree_built} {
    error "the clock tree is not built"
  }
  source $::env(FLOW_DIR)/backend_checks.tcl
  set rows [port_register_offsets 30.0]
  foreach row $rows {
    lassign $row clock corner count far pin over
    puts [format "  %s at %s: %d port registers, furthest %.1f ps from the mean (%s), %d over 30 ps" \
      $clock [string toupper $corner] $count $far $pin $over]
  }
  lassign [port_register_worst $rows 30.0] worst figure
  item "port register arrival" [expr {$worst <= 30.0}] "$figure, limit 30 ps"
}

finish
