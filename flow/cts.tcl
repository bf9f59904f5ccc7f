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

# CLOCK GATE CLONES
# A clock gate's enable must arrive before the gate's clock pin, and that pin
# arrives earlier than the registers by the whole tree below the gate. In
# full-03 lane 1's head gate drove 214 registers over 120 by 46 um; its
# clock pin arrived about 320 ps before the registers after routing, and its
# enable path, with 209 ps of slack on ideal clocks at placement, missed
# setup by 28 ps. A gate whose enable has less than 350 ps of slack on ideal
# clocks here, and more than 48 registers, is cut, by halving its registers
# across the longer side of their box, into groups of at most 48 registers
# and at most 60 um of half-perimeter (groups of 16 or fewer are not cut
# further). Each group beyond the first gets a copy of the gate on the same
# clock, enable and test enable, placed in the middle of its registers. The
# equivalence check proves clock gates as enables, so a copy is the same
# function as its original. Cutting every gate over 48 registers (334
# copies) met setup after the tree, but the many branches that it gave the
# balance left scan inputs 30 to 40 ps apart at FF and took 7,037 hold
# buffers instead of 1,152. The RTL's gate is the weakest, ICGx1: its output
# slew reached 104 ps at SS on 8 fF, so a gate that is cut, and each copy,
# is an ICGx4.
proc load_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc place_at_middle {inst iterms} {
  lassign [load_box $iterms] x1 y1 x2 y2
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $inst setPlacementStatus PLACED
}

proc sink_groups {iterms} {
  lassign [load_box $iterms] x1 y1 x2 y2
  set count [llength $iterms]
  set size [expr {($x2 - $x1 + $y2 - $y1) / double($::dbu)}]
  if {$count <= 16 || ($count <= 48 && $size <= 60.0)} {
    return [list $iterms]
  }
  set axis [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap iterm $iterms {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set half [expr {$count / 2}]
  return [concat \
    [sink_groups [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]] \
    [sink_groups [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]]
}

set dbu [$block getDbUnitsPerMicron]
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
# Every slack is read before the first change.
estimate_parasitics -placement
set enable_slack {}
foreach inst $gates {
  dict set enable_slack $inst [get_property [get_pins "[$inst getName]/ENA"] slack_max]
}
set cloned 0
set clones 0
foreach inst $gates {
  if {[dict get $enable_slack $inst] >= 350.0} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= 48} continue
  set groups [sink_groups $sinks]
  incr cloned
  $inst swapMaster $strong_gate
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    incr clones
    set clone [odb::dbInst_create $block $strong_gate "[$inst getName]_clone_$index"]
    set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set source [[$inst findITerm $pin] getNet]
      if {$source eq "NULL"} {
        error "clock gate [$inst getName] has no net on $pin"
      }
      [$clone findITerm $pin] connect $source
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_middle $clone $group
  }
  place_at_middle $inst [lindex $groups 0]
}
puts "clock gates cut: $cloned of [llength $gates], copies added: $clones"
foreach inst $gates {
  if {[dict get $enable_slack $inst] < 350.0} {
    puts [format "  %s: enable slack %.1f ps on ideal clocks" [$inst getName] [dict get $enable_slack $inst]]
  }
}

# TREE
# Clock wires are estimated on M5, which has under half the resistance of the
# platform's average. The builder finds no master for any dummy load it picks
# with two corners loaded (CTS-0118), so it balances without them. Its
# obstruction-aware legalizer stacked the leaf buffers of wide gated nets in
# one column, with leaf wires of 150 um and 240 ps of slew at the registers,
# so it is turned off. The builder clusters no net under 200 registers, and a
# fanout limit of 10 makes it split their leaves. The limit is lifted again
# before repair.
set_wire_rc -clock -layer M5
set_max_fanout 10 [current_design]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -no_obstruction_aware -repair_clock_nets -dont_use_dummy_load
set_max_fanout 1000000 [current_design]
report_cts

# LONG TREE NETS
# The builder leaves some nets of the tree over 100 um wide, with 180 ps of
# slew at their far registers, and some leaf buffers 60 um away from their
# registers. Every tree buffer that another buffer drives is moved to the
# middle of its loads, from the leaves up. The buffer after a clock gate
# stays beside the weak gate. Then each buffer net with four loads or more
# that is wider than 50 um is cut in two across its longer side, and the far
# half gets a copy of the buffer, fed from the same net.
set queue {}
foreach entry [lreverse [clock_tree_nets]] {
  set net [lindex $entry 0]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set queue [linsert $queue 0 $net]
  set feeder [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  if {$feeder eq "NULL" || ![string match BUF* [[[$feeder getInst] getMaster] getName]]} continue
  place_at_middle [$driver getInst] [lsearch -all -inline -not [$net getITerms] $driver]
}
set split_index 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 4} continue
  lassign [load_box $loads] x1 y1 x2 y2
  if {$x2 - $x1 + $y2 - $y1 <= 50 * $dbu} continue
  set axis [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set half [expr {[llength $sorted] / 2}]
  set near [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set far [lmap entry [lrange $sorted $half end] {lindex $entry 0}]

  set inst [$driver getInst]
  incr split_index
  set copy [odb::dbInst_create $block [$inst getMaster] clock_split_$split_index]
  set copy_net [odb::dbNet_create $block clock_split_$split_index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at_middle $copy $far
  place_at_middle $inst $near
  lappend queue $net $copy_net
}
puts "tree nets split: $split_index"

set_placement_padding -global -left 1 -right 1
# The SRAMs and the end caps take no padding, because the end caps of the cut
# rows abut the SRAMs' sides and check_placement fails on either.
set_placement_padding -masters {fakeram7_256x256 TAPCELL_ASAP7_75t_L} -left 0 -right 0
detailed_placement

# BRANCH BALANCE
# The builder balances the clock gates against the free registers by its own
# estimate, and the gated branches came out up to 90 ps apart at SS. Each
# round measures every branch and brings it to the register mean: its clock
# gate takes its input from another net of the free tree, directly or
# through delay cells. Branches within 8 ps of the mean then have their
# leaves balanced alike, inside the branch. A leaf with port registers is
# judged by them alone. A buffer that also drives other buffers stays as it
# is, and its registers move instead, so the rest of the tree keeps its
# balance. New taps lie within 100 um, and never on a clock gate or a delay
# cell, whose weak outputs would slow down.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set port_pins {}
foreach name [port_register_pins] {
  dict set port_pins $name 1
}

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

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tree nets that can take a load, by domain: {net arrival x y leaf}.
proc tap_nets {corner} {
  set found {}
  foreach entry [clock_tree_nets] {
    lassign $entry net domain
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master] || [string match HB* $master] || [string match sram_clock_* [$net getName]]} continue
    lassign [$driver getAvgXY] found_xy x y
    dict lappend found $domain [list $net [net_arrival $net $corner] $x $y [leaf_net $net]]
  }
  return $found
}

# Delay cells with their delay at SS for a light load, in ps, alone and
# behind the largest.
set delay_cells {}
foreach {cell delay} {HB1xp67_ASAP7_75t_L 28 HB2xp67_ASAP7_75t_L 39 HB3xp67_ASAP7_75t_L 51 HB4xp67_ASAP7_75t_L 64} {
  lappend delay_cells [list $cell] $delay [list HB4xp67_ASAP7_75t_L $cell] [expr {64 + $delay}]
}

# The tap that brings a pin at x y nearest the target arrival: {net cells
# error}, where cells are the delay cells to put behind the net, if any.
# Every 5 um of distance counts as 1 ps, and each delay cell as 4 ps. A
# buffer or a clock gate never taps a leaf net, because that net's own buffer
# may move in the same round and close a loop. Registers tap leaf nets only,
# or any net through delay cells: on a net that drives buffers they would
# slow the whole subtree below it, and their pins saw 69 ps of slew at TT.
proc best_tap {nets target x y leaves} {
  set best {}
  set best_score 1e30
  foreach entry $nets {
    lassign $entry net arrival net_x net_y leaf
    if {$leaf && !$leaves} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($::dbu)}]
    if {$distance > 100.0} continue
    foreach {cells delay} [list {} 0.0 {*}$::delay_cells] {
      if {$leaves && !$leaf && ![llength $cells]} continue
      set error [expr {abs($arrival + $delay - $target)}]
      set score [expr {$error + 0.2 * $distance + 4.0 * [llength $cells]}]
      if {$score < $best_score} {
        set best [list $net $cells $error]
        set best_score $score
      }
    }
  }
  return $best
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
    set mean($corner) [expr {[mean_of $values] * 1e12}]
  }
  set domains {}
  foreach entry [clock_tree_nets] {
    dict set domains {*}$entry
  }
  set taps [tap_nets ss]

  # Register offsets by clock net, and the nets by branch.
  set sinks {}
  set worst 0.0
  dict for {pin corners} $latencies {
    set late [expr {[dict get $corners ss] * 1e12 - $mean(ss)}]
    set late_fast [expr {[dict get $corners ff] * 1e12 - $mean(ff)}]
    set port [dict exists $port_pins [get_full_name $pin]]
    if {$port} {
      set worst [expr {max($worst, abs($late), abs($late_fast))}]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $domains [$iterm getNet]]} continue
    dict lappend sinks [$iterm getNet] [list $iterm $late $late_fast $port]
  }
  set branches {}
  dict for {net members} $sinks {
    set ports [lsearch -all -inline -index 3 $members 1]
    set judged [expr {[llength $ports] ? $ports : $members}]
    dict lappend branches [dict get $domains $net] [list $net \
      [mean_of [lmap member $judged {lindex $member 1}]] \
      [mean_of [lmap member $judged {lindex $member 2}]] \
      [lmap member $judged {lindex $member 0}] [lmap member $members {lindex $member 1}]]
  }

  # Every change is decided before any is made, because the timer must not
  # be asked between them.
  set changes {}
  set branch_worst 0.0
  dict for {domain members} $branches {
    if {$domain ne ""} {
      set late [mean_of [concat {*}[lmap member $members {lindex $member 4}]]]
      set branch_worst [expr {max($branch_worst, abs($late))}]
      set input [[$block findInst $domain] findITerm CLK]
      if {abs($late) > 8.0 && [dict get $domains [$input getNet]] eq ""} {
        lassign [[$input getInst] getLocation] x y
        set target [expr {[net_arrival [$input getNet] ss] - $late}]
        lappend changes [list [list $input] $target $x $y "" 0]
        continue
      }
    }
    foreach member $members {
      lassign $member net late late_fast judged
      if {abs($late) <= 12.0 && abs($late_fast) <= 15.0} continue
      set inst [[$net getFirstOutput] getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      if {[leaf_net $net]} {
        set judged [list [$inst findITerm A]]
        lassign [$inst getLocation] x y
        set leaves 0
      } else {
        lassign [[lindex $judged 0] getAvgXY] found x y
        set leaves 1
      }
      set target [expr {[net_arrival [[lindex $judged 0] getNet] ss] - $late}]
      lappend changes [list $judged $target $x $y $domain $leaves]
    }
  }

  set made 0
  set delayed 0
  set missed 0
  foreach change $changes {
    lassign $change judged target x y domain leaves
    set net [[lindex $judged 0] getNet]
    lassign [best_tap [dict get $taps $domain] $target $x $y $leaves] tap cells error
    if {$tap eq "" || $error > 8.0 || ($tap eq $net && ![llength $cells])} {
      incr missed
      continue
    }
    foreach cell $cells {
      incr delay_index
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_$delay_index]
      set output [odb::dbNet_create $block clock_delay_$delay_index]
      $output setSigType CLOCK
      [$delay findITerm A] connect $tap
      [$delay findITerm Y] connect $output
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set tap $output
    }
    if {[llength $cells]} {
      incr delayed
    } else {
      incr made
    }
    foreach iterm $judged {
      $iterm disconnect
      $iterm connect $tap
    }
  }

  # Delay cells left without loads
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clock_delay_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts [format "balance round %d: branches up to %.1f ps and port registers up to %.1f ps from the mean, %d moved, %d delayed, %d left" \
    $round $branch_worst $worst $made $delayed $missed]
  if {$made + $delayed == 0} break
}
detailed_placement

# SRAM TAPS
# A and B of one bank face each other across their channel, so one buffer
# between their clock pins drives both. Each pin loads 25 fF, which a BUFx6f
# drove with 92 ps of slew at SS, so the buffer is a BUFx16f. Its input goes
# to the nearest free tree net that brings the SRAM pins 35 to 90 ps ahead of
# the fast-corner register mean. The buffer and its wire take about 30 ps, so
# the first choice is a net 80 to 120 ps early, and a second pass corrects by
# the measured error.
estimate_parasitics -placement

# The nearest net of the list whose arrival lies in the window.
proc nearest_net {nets low high x y} {
  set best ""
  set nearest 1e30
  foreach entry $nets {
    lassign $entry net arrival net_x net_y
    if {$arrival < $low || $arrival > $high} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  return $best
}

set register_ff [register_mean ff]
set free [dict get [tap_nets ff] ""]
set groups {}
foreach iterm $srams {
  dict lappend groups [string map {buffer_a "" buffer_b ""} [[$iterm getInst] getName]] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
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
detailed_placement

# REGISTERS ON UPPER TREE NETS
# The balance moves registers onto any net of their branch, and
# in full-02 they had put 56 and 54 port registers of the migration-in port
# beside the leaf buffers on two upper nets of its gated branch. Those pins
# had 69 ps of slew at TT. Registers on a net that also drives buffers, more
# than 8 of them, and registers over 24 on a leaf net, go to copies of the
# net's driver fed from the same input, at most 24 to a copy, cut by
# position along the longer side of their spread. A copy arrives with the
# net it replaces, or a few ps earlier for its lighter load.
set copy_index 0
foreach entry [clock_tree_nets] {
  set net [lindex $entry 0]
  if {[string match sram_clock_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  set count [llength $registers]
  if {$others ? $count <= 8 : $count <= 24} continue
  set groups [expr {int(ceil($count / 24.0))}]
  lassign [load_box $registers] x1 y1 x2 y2
  set axis [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
  set sorted [lmap item [lsort -integer -index $axis [lmap iterm $registers {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]] {lindex $item 0}]
  set size [expr {int(ceil(double($count) / $groups))}]
  # A leaf keeps its first group on its own buffer.
  set first [expr {$others ? 0 : 1}]
  set inst [$driver getInst]
  for {set group $first} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    incr copy_index
    set copy [odb::dbInst_create $block [$inst getMaster] clock_copy_$copy_index]
    set copy_net [odb::dbNet_create $block clock_copy_$copy_index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_middle $copy $members
  }
}
puts "driver copies for registers on loaded tree nets: $copy_index"
detailed_placement

# PORT REGISTER TRIM
# The balance aims at the SS mean and moves whole leaves, and the delay cells
# scale otherwise than the buffers between corners, so single port registers
# can still lie over 30 ps from the mean at one corner. Each port register
# more than 20 ps from the mean at either corner moves to the net of its own
# branch within 80 um that brings it nearest the mean at both. Only nets of
# a buffer take it: in the first tree of full-03 the trim also loaded the
# outputs of clock gates and delay cells, whose weak drivers then slowed
# whole subtrees, and the worst port register went from 36 to 84 ps off the
# mean in one round. With leaf nets alone, three rounds stayed at 32 ps,
# because the late port registers at the edges have no earlier leaf nearby.
# A register drives no clock, so no loop can form, and a gated register
# stays behind its own gate.
#
# A net takes no more registers than the driver copies above allow, 8 on a
# net that also drives other cells and 24 on a leaf. In the first tree of
# full-10 the trim went from 30.9 ps in its third round to 51.1 and 56.2 in
# the next two, and its moves loaded one leaf of lane 1's accept stage so
# far that the copies, which then came after the trim, split it into four
# nets up to 60 ps after the mean at FF. The trim therefore also measures after its
# last round, and when a round leaves the worst register further from the
# mean than the best round did, it undoes every move since that round and
# stops.
#
# A leaf whose port registers are all late by more than 20 ps at both
# corners is moved as a whole first: its buffer takes its input from the
# net of its branch within 100 um that brings the leaf nearest the SS mean,
# as in the balance. In full-10's second tree, 17 port registers of lane
# 1's accept stage shared one leaf at the west edge, 37 ps late at SS and 30
# at FF, and the one net near them that had room for registers was full.
set best_worst 1e9
set best_round 0
set since_best {}
for {set round 1} {$round <= 7} {incr round} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {ss ff} {
    set mean($corner) [expr {[mean_of [lmap {pin corners} $latencies {dict get $corners $corner}]] * 1e12}]
  }
  set domains {}
  set branch_nets {}
  set room {}
  foreach entry [clock_tree_nets] {
    lassign $entry net domain
    dict set domains $net $domain
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sram_clock_* [$net getName]] ||
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x y
    dict lappend branch_nets $domain [list $net [net_arrival $net ss] [net_arrival $net ff] $x $y]
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    dict set room $net [expr {($others ? 8 : 24) - $registers}]
  }

  set worst 0.0
  dict for {pin corners} $latencies {
    if {![dict exists $port_pins [get_full_name $pin]]} continue
    set error [expr {max(abs([dict get $corners ss] * 1e12 - $mean(ss)), abs([dict get $corners ff] * 1e12 - $mean(ff)))}]
    set worst [expr {max($worst, $error)}]
  }
  if {$worst >= $best_worst} {
    foreach move [lreverse $since_best] {
      lassign $move iterm from to
      $iterm disconnect
      $iterm connect $from
    }
    puts [format "port register trim %d: port registers up to %.1f ps from the mean at SS or FF, %d moves since round %d undone" \
      $round $worst [llength $since_best] $best_round]
    break
  }
  set best_worst $worst
  set best_round $round
  set since_best {}
  if {$round == 7} {
    puts [format "port register trim %d: port registers up to %.1f ps from the mean at SS or FF" $round $worst]
    break
  }

  set moves {}
  set leaves {}
  dict for {pin corners} $latencies {
    if {![dict exists $port_pins [get_full_name $pin]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![leaf_net $net]} continue
    dict lappend leaves $net [list [expr {[dict get $corners ss] * 1e12 - $mean(ss)}] \
      [expr {[dict get $corners ff] * 1e12 - $mean(ff)}]]
  }
  set taps [tap_nets ss]
  set retapped {}
  dict for {net lates} $leaves {
    if {[tcl::mathfunc::min {*}[concat {*}$lates]] <= 20.0 || ![dict exists $domains $net]} continue
    set input [[[$net getFirstOutput] getInst] findITerm A]
    set domain [dict get $domains $net]
    if {$input eq "NULL" || ![dict exists $taps $domain]} continue
    lassign [[$input getInst] getLocation] x y
    set target [expr {[net_arrival [$input getNet] ss] - [mean_of [lmap late $lates {lindex $late 0}]]}]
    lassign [best_tap [dict get $taps $domain] $target $x $y 0] tap cells error
    if {$tap eq "" || [llength $cells] || $error > 8.0 || $tap eq [$input getNet]} continue
    lappend moves [list $input [$input getNet] $tap]
    dict set retapped $net 1
  }
  dict for {pin corners} $latencies {
    if {![dict exists $port_pins [get_full_name $pin]]} continue
    set arrival_ss [expr {[dict get $corners ss] * 1e12}]
    set arrival_ff [expr {[dict get $corners ff] * 1e12}]
    set error [expr {max(abs($arrival_ss - $mean(ss)), abs($arrival_ff - $mean(ff)))}]
    if {$error <= 20.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[dict exists $retapped $net]} continue
    if {![dict exists $domains $net] || ![dict exists $branch_nets [dict get $domains $net]]} continue
    # The register's own wire is taken to stay as it is.
    set wire_ss [expr {$arrival_ss - [net_arrival $net ss]}]
    set wire_ff [expr {$arrival_ff - [net_arrival $net ff]}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_score [expr {$error - 1.0}]
    foreach entry [dict get $branch_nets [dict get $domains $net]] {
      lassign $entry candidate net_ss net_ff net_x net_y
      if {$candidate eq $net || [dict get $room $candidate] < 1} continue
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      if {$distance > 80.0} continue
      set score [expr {max(abs($net_ss + $wire_ss - $mean(ss)), abs($net_ff + $wire_ff - $mean(ff))) + 0.2 * $distance}]
      if {$score < $best_score} {
        set best $candidate
        set best_score $score
      }
    }
    if {$best ne ""} {
      lappend moves [list $iterm $net $best]
      dict incr room $best -1
    }
  }
  foreach move $moves {
    lassign $move iterm from to
    $iterm disconnect
    $iterm connect $to
  }
  set since_best $moves
  puts [format "port register trim %d: port registers up to %.1f ps from the mean at SS or FF, %d moved" \
    $round $worst [llength $moves]]
  if {![llength $moves]} break
}

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the register nearest the mean arrival.
source $::env(SDC)
estimate_parasitics -placement
puts "After the tree, before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_sram_clocks

# TREE CELLS KEPT
# The last pass of setup repair moves the cells in the fanin of its worst
# endpoints to the fastest Vt. From a clock gate enable that fanin runs
# through the gate's clock pin and up the tree, and on af29968 it swapped
# five free-tree buffers to SLVT, which put the gated branches below them up
# to 30 ps ahead of the trim at SS. The buffers, inverters and delay cells
# of the tree are therefore marked dont_touch, and the database keeps the
# mark for the repairs of the later stages. The clock gates stay unmarked,
# because repair must still buffer their enables, and no clock gate can be
# swapped anyway.
set tree_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock [get_pins [$iterm getName]]]} {
      $inst setDoNotTouch 1
      incr tree_cells
      break
    }
  }
}
puts "tree cells kept from repair: $tree_cells"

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

# Register arrival spread
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {ss ff} {
  set values [lsort -real [lmap {pin corners} $arrivals {expr {[dict get $corners $corner] * 1e12}}]]
  set last [expr {[llength $values] - 1}]
  set low [lindex $values [expr {round(0.05 * $last)}]]
  set high [lindex $values [expr {round(0.95 * $last)}]]
  set spread($corner) [expr {$high - $low}]
  set line [format "clock clk corner %s: 5th to 95th percentile %.1f to %.1f ps, spread %.1f ps" $corner $low $high $spread($corner)]
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
}

# Clock pin slew
set worst_slew 0.0
set worst_pin ""
set sram_pins [lmap iterm $srams {get_pins [[$iterm getInst] getName]/clk}]
foreach pin [concat [sta::all_registers -clock_pins] $sram_pins] {
  foreach edge {rise fall} {
    set slew [expr {[[lindex [$pin vertices] 0] slew $edge max] * 1e12}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "worst clock pin slew, both corners: %.1f ps (%s)" $worst_slew $worst_pin]

# CHECKS
if {$port_offset > 30.0} {
  lappend failures [format "a port register of clk lies %.1f ps from the mean arrival" $port_offset]
}
if {$spread(ss) > 60.0} {
  lappend failures [format "register arrivals of clk spread over %.1f ps at SS" $spread(ss)]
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
