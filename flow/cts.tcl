set checkpoint $::env(RESULTS)/3_place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_checks.tcl
source $::env(SDC)
set block [ord::get_db_block]
set failures {}

# CELLS
# The platform bars the weak xp cells. The HB delay cells among them are
# freed, because hold repair needs far fewer of them than of buffers.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

puts [format "SLVT share before the tree: %.1f%%" [slvt_share]]

# SRAM CLOCK PINS
# The SRAMs stay off the tree and are hung on it afterwards, at a point that
# arrives earlier than the registers, so their 50 ps input hold holds without
# hold buffers.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  lappend srams $iterm
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# TREE
# Clock wires are estimated on M5, which has under half the resistance of the
# platform's average. The builder finds no master for any dummy load it picks
# with two corners loaded (CTS-0118), so it balances without them.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load
report_cts

set_placement_padding -global -left 1 -right 1
# The end caps of the cut rows abut the SRAMs, so neither takes padding.
set_placement_padding -masters {fakeram7_256x256 TAPCELL_ASAP7_75t_L} -left 0 -right 0
detailed_placement

# SRAM TAPS
# A and B of one bank face each other across their channel, so one buffer
# between their clock pins drives both. Its input goes to the nearest free
# tree net that brings the SRAM pins 35 to 90 ps ahead of the fast-corner
# register mean. The buffer and its wire take about 30 ps, so the first
# choice is a net 80 to 120 ps early, and a second pass corrects by the
# measured error.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_arrival {net corner} {
  if {[$net getFirstOutput] eq "NULL"} {
    return 0.0
  }
  set pin [get_pins [[$net getFirstOutput] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

proc register_mean {corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [dict get $corners $corner]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
}

# Free tree nets, {net arrival x y}, leaving out the SRAM and delay nets.
proc free_nets {corner} {
  set found {}
  foreach entry [clock_tree_nets] {
    lassign $entry net domain
    set driver [$net getFirstOutput]
    if {$domain ne "" || $driver eq "NULL"} continue
    if {[string match sram_clock_* [$net getName]] || [string match clock_delay_* [$net getName]]} continue
    lassign [$driver getAvgXY] found_xy x y
    lappend found [list $net [net_arrival $net $corner] $x $y]
  }
  return $found
}

# The nearest net of the list whose arrival lies in the window.
proc nearest_net {nets low high x y {exclude ""} {reach 1e30}} {
  set best ""
  set nearest $reach
  foreach entry $nets {
    lassign $entry net arrival net_x net_y
    if {$arrival < $low || $arrival > $high || $net eq $exclude} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  return $best
}

set register_ff [register_mean ff]
set free [free_nets ff]
set groups {}
foreach iterm $srams {
  dict lappend groups [string map {buffer_a "" buffer_b ""} [[$iterm getInst] getName]] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_buffers {}
set index 0
dict for {group members} $groups {
  set x 0
  set y 0
  foreach iterm $members {
    set x [expr {$x + [[$iterm getBBox] xCenter] / [llength $members]}]
    set y [expr {$y + [[$iterm getBBox] yCenter] / [llength $members]}]
  }
  set tap [nearest_net $free [expr {$register_ff - 120.0}] [expr {$register_ff - 80.0}] $x $y]
  if {$tap eq ""} {
    error "no free tree net arrives 80 to 120 ps ahead of the registers"
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$index]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $tap
  lappend sram_buffers [list $buffer [lindex $members 0] $x $y]
  incr index
}

estimate_parasitics -placement
set register_ff [register_mean ff]
foreach entry $sram_buffers {
  lassign $entry buffer iterm x y
  set input [$buffer findITerm A]
  set pin [get_pins [[$iterm getInst] getName]/clk]
  set early [expr {$register_ff - [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ff] * 1e12}]
  if {$early >= 35.0 && $early <= 90.0} continue
  set target [expr {[net_arrival [$input getNet] ff] - (60.0 - $early)}]
  set tap [nearest_net $free [expr {$target - 8.0}] [expr {$target + 8.0}] $x $y]
  if {$tap ne ""} {
    $input connect $tap
  }
  puts [format "SRAM clock %s was %.1f ps early, moved to %s" [$buffer getName] $early \
    [expr {$tap eq "" ? "nothing nearer the aim" : [$tap getName]}]]
}

# The net of the list that comes closest to the target arrival, counting 1 ps
# for every 5 um of distance, among those that arrive before the limit and
# lie within reach.
proc best_net {nets target limit x y exclude reach} {
  set best ""
  set best_score 1e30
  foreach entry $nets {
    lassign $entry net arrival net_x net_y
    if {$arrival > $limit || $net eq $exclude} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$distance > $reach} continue
    set score [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  return $best
}

# PORT REGISTER BALANCE
# The gated branches of the tree come out tens of ps apart, while the port
# registers must arrive within 30 ps of the register mean. Each round moves
# what holds port registers: a late branch takes its clock gate's input from
# an earlier net of the free tree, an early one gets a delay cell ahead of
# its gate, and within a branch an early leaf buffer gets a delay cell of its
# own, while a late leaf of the free tree takes an earlier net. A buffer that
# also drives other buffers stays as it is, and its port registers move
# instead, so the rest of the tree keeps its balance. New taps lie within
# 100 um, and never on the weak clock gates or the delay cells. The smallest
# delay cell adds about 22 ps, so anything within 18 ps stays, and each round
# measures again.
set port_pins {}
foreach name [port_register_pins] {
  dict set port_pins $name 1
}
set dbu [$block getDbUnitsPerMicron]

proc delay_cell {delay} {
  set size [expr {$delay < 30 ? 1 : $delay < 42 ? 2 : $delay < 55 ? 3 : 4}]
  return HB${size}xp67_ASAP7_75t_L
}

# True when the net drives register clock pins only.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      return 0
    }
  }
  return 1
}

set delay_index 0
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {ss ff} {
    set values {}
    dict for {pin corners} $latencies {
      lappend values [dict get $corners $corner]
    }
    set mean($corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
  }
  set free [free_nets ss]
  set domains {}
  foreach entry [clock_tree_nets] {
    dict set domains {*}$entry
  }

  # Port register offsets by clock net, and the nets by branch.
  set nets {}
  set worst 0.0
  dict for {pin corners} $latencies {
    if {![dict exists $port_pins [get_full_name $pin]]} continue
    set late [expr {[dict get $corners ss] * 1e12 - $mean(ss)}]
    set late_fast [expr {[dict get $corners ff] * 1e12 - $mean(ff)}]
    set worst [expr {max($worst, abs($late), abs($late_fast))}]
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $domains [$iterm getNet]]} continue
    dict lappend nets [$iterm getNet] [list $iterm $late $late_fast]
  }
  set branches {}
  dict for {net sinks} $nets {
    set late [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] [llength $sinks]]
    set late_fast [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] [llength $sinks]]
    dict lappend branches [dict get $domains $net] [list $net $late $late_fast [lmap sink $sinks {lindex $sink 0}]]
  }

  # Every change is decided before any is made, because the timer must not
  # be asked between them.
  set changes {}
  dict for {domain members} $branches {
    set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    if {$domain ne "" && ($latest > 18.0 || $latest < -18.0)} {
      set gate [$block findInst $domain]
      set input [$gate findITerm CLK]
      if {[dict get $domains [$input getNet]] ne ""} continue
      lassign [$gate getLocation] x y
      if {$latest > 18.0} {
        set current [net_arrival [$input getNet] ss]
        lappend changes [list move [list $input] [expr {$current - $latest + 8.0}] $x $y $current 100.0]
      } else {
        lappend changes [list delay [list $input] [delay_cell [expr {-$latest - 8.0}]] $x $y]
      }
      continue
    }
    foreach member $members {
      lassign $member net late late_fast sinks
      if {abs($late) <= 18.0 && abs($late_fast) <= 18.0} continue
      if {$late > 0 && $domain ne ""} continue
      set driver [$net getFirstOutput]
      if {[leaf_net $net]} {
        set inst [$driver getInst]
        set sinks [list [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]]
        lassign [$inst getLocation] x y
        set reach 100.0
      } else {
        lassign [[lindex $sinks 0] getAvgXY] found x y
        set reach 50.0
      }
      if {$late < 0} {
        lappend changes [list delay $sinks [delay_cell [expr {-$late}]] $x $y]
      } else {
        set current [net_arrival [[lindex $sinks 0] getNet] ss]
        lappend changes [list move $sinks [expr {$current - $late}] $x $y $current $reach]
      }
    }
  }

  set made 0
  set missed 0
  foreach change $changes {
    lassign $change kind sinks what x y current reach
    set net [[lindex $sinks 0] getNet]
    if {$kind eq "move"} {
      set tap [best_net $free $what [expr {$current - 5.0}] $x $y $net $reach]
      if {$tap eq ""} {
        incr missed
        continue
      }
      foreach sink $sinks {
        $sink disconnect
        $sink connect $tap
      }
    } else {
      incr delay_index
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $what] clock_delay_$delay_index]
      set output [odb::dbNet_create $block clock_delay_$delay_index]
      $output setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $output
      foreach sink $sinks {
        $sink disconnect
        $sink connect $output
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr made
  }
  puts [format "balance round %d: port registers up to %.1f ps from the mean, %d changes, %d without an earlier net" \
    $round $worst $made $missed]
  if {$made == 0} break
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the register nearest the mean arrival.
source $::env(SDC)
estimate_parasitics -placement
puts "After the tree, before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_sram_clocks

# REPAIR
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $results/4_cts.odb

# REPORTS
set report $reports/4_cts_timing.txt
puts "After the tree and repair, placement parasitics"
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_sram_clocks
set port_offset [report_clock_arrivals 30.0]
puts [format "SLVT share: %.1f%%" [slvt_share]]

# CHECKS
if {$port_offset > 30.0} {
  lappend failures [format "a port register of clk lies %.1f ps from the mean arrival" $port_offset]
}
if {[slvt_share] > 35.0} {
  lappend failures [format "SLVT share %.1f%% is over 35%%" [slvt_share]]
}
if {[llength $failures]} {
  puts "CLOCK TREE CHECKS FAILED"
  puts [join $failures "\n"]
  exit 1
}
puts "clock tree checks passed"
