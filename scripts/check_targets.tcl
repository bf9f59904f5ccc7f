source [file join [file dirname [info script]] checks_common.tcl]

set database $::env(TARGETS_DB)
set output $::env(TARGETS_REPORTS)
set sync_list [expr {[info exists ::env(SYNC_LIST)] ? $::env(SYNC_LIST) : "$::env(RESULTS)/1_synth.sync"}]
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

# CLOCK GATES
# The clock gate behind a register, through clock buffers, or "".
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [plain [$driver getName]]
    }
    if {![chain_is_buffer [$driver getMaster]]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# LANE REGISTERS
# Every flop under lanes[N], by instance name. Synthesis may name a shared
# register after the lane wire that it drives, so the synchronizer flops that
# synthesis listed, and flops behind another unit's clock gate, are left out.
set synchronizers {}
group synchronizers {
  set synchronizers [read_synchronizers $sync_list]
}
set lane_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [plain [$inst getName]]
  if {![regexp {^lanes\[(\d+)\]\.(.*)$} $name -> lane local] || [dict exists $synchronizers $name]} continue
  set gate [clock_gate_of $inst]
  if {$gate eq "" || [regsub [format {^lanes\[%d\]\.} $lane] $gate "" gate]} {
    dict lappend lane_registers $lane [list $inst $local $gate]
  }
}
if {![dict size $lane_registers]} {
  item "lane registers" 0 "no flop under lanes\[N\]"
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

group fanout {
  set rows {}
  dict for {lane registers} $lane_registers {
    set worst 0
    set worst_name ""
    set over 0
    foreach entry $registers {
      set inst [lindex $entry 0]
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
# Endpoints are the D pins of each stage's registers. A register behind a
# clock gate belongs to that gate's stage, because synthesis names many flops
# after a wire further down the pipeline. A register on the plain clock goes
# by its own name. Every lane register must land in a stage, or the report
# is incomplete.
set stages {
  accept   {^u_lane\.u_accept_gate}                   {^u_lane\.(accept_|coefficient_|force_ready)}
  K1       {^u_lane\.(u_kick_.\.)?u_product_gate}      {^u_lane\.product_}
  K2       {^u_lane\.(u_kick_.\.)?u_sum_gate}          {^u_lane\.sum_}
  K3       {^u_lane\.(u_kick_.\.)?u_round_gate}        {^u_lane\.round_}
  D        {^u_lane\.u_drift_gate}                    {^u_lane\.drift_}
  C        {^u_lane\.u_(head|skid)_gate}              {^u_lane\.(head_|skid_)}
  S        {^u_lane\.u_slot_gate}                     {^u_lane\.slot_}
  out      {^u_lane\.u_port\.}                        {^u_lane\.(u_port\.|pos_)}
  energy   {^u_lane\.u_energy_term\.}                 {^u_lane\.(u_energy_term\.|energy_)}
  stall    {^$}                                       {^u_lane\.go_}
  scale    {^u_lane\.u_scale_gate}                    {^u_lane\.scale}
  prefetch {^u_prefetcher\.}                          {^u_prefetcher\.}
}

proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || abs($slack) > 1e20} continue
    set slack [sta::time_ui_sta $slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}

proc ns {seconds} {
  if {$seconds eq ""} {
    return "-"
  }
  return [format %.3f [expr {round($seconds * 1e12) / 1000.0}]]
}

group stage_timing {
  if {$parasitics eq ""} {
    error "no parasitics"
  }
  set file [open $output/lane_stage_timing.txt w]
  puts $file "Worst slack per lane stage in ns, [file tail $database], $parasitics parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]"
  puts $file "Setup and hold are each the worst over the slow and fast corners."
  puts $file [format "%-5s %-9s %9s %9s %9s" lane stage registers setup hold]
  dict for {lane registers} $lane_registers {
    set members {}
    set unassigned {}
    foreach entry $registers {
      lassign $entry inst local gate
      set stage ""
      foreach {candidate gate_pattern name_pattern} $stages {
        if {$gate ne "" && [regexp $gate_pattern $gate]} {
          set stage $candidate
          break
        }
      }
      if {$stage eq "" && $gate eq ""} {
        foreach {candidate gate_pattern name_pattern} $stages {
          if {[regexp $name_pattern $local]} {
            set stage $candidate
            break
          }
        }
      }
      set data_pin [$inst findITerm D]
      if {$stage eq "" || $data_pin eq "NULL"} {
        lappend unassigned "$local (gate [expr {$gate eq "" ? "none" : $gate}])"
      } else {
        dict lappend members $stage [get_pins [$data_pin getName /]]
      }
    }
    set worst_setup ""
    foreach {stage gate_pattern name_pattern} $stages {
      if {![dict exists $members $stage]} {
        lappend unassigned "(no register in stage $stage)"
        continue
      }
      set pins [dict get $members $stage]
      set setup [worst_slack $pins max]
      set hold [worst_slack $pins min]
      puts $file [format "%-5s %-9s %9d %9s %9s" $lane $stage [llength $pins] [ns $setup] [ns $hold]]
      if {$setup ne "" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
        set worst_setup [list $setup $stage]
      }
    }
    item "stage report lane $lane" [expr {![llength $unassigned]}] \
      [format "worst setup %s ns in %s%s" [ns [lindex $worst_setup 0]] [lindex $worst_setup 1] \
        [expr {[llength $unassigned] ? ", [llength $unassigned] registers in no stage, first [lindex $unassigned 0]" : ""}]]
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

# The port registers' clock arrival against the mean is the command's own
# clocks item, so it is not judged here.

finish
