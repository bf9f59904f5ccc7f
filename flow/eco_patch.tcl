set checkpoint $::env(ECO_START)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/rvt.tcl
source $::env(FLOW_DIR)/backend_checks.tcl
source $::env(FLOW_DIR)/../scripts/checks_common.tcl
package require json
set db [ord::get_db]
set block [ord::get_db_block]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is on no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc point_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets that carry the same signal as a register's QN, through the buffer and
# inverter tree behind it, as {net inverted}.
proc tree_nets {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![chain_is_buffer $master]} continue
      set output [chain_output_net [$iterm getInst]]
      if {$output eq "NULL"} continue
      set next [list $output [expr {$inverted ^ [string match INV* [$master getName]]}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# TIMING OF THE START
# The start's own parasitics give the slack of every register that a new
# sink or scan hop may shift.
set ::clock_tree_built 1
source $::env(SDC)
# A trial on a database without parasitics (ECO_START_SPEF empty) takes the
# placement estimate instead.
if {$::env(ECO_START_SPEF) ne ""} {
  read_spef -corner ss $::env(ECO_START_SPEF)
  read_spef -corner ff $::env(ECO_START_SPEF)
} else {
  estimate_parasitics -placement
}

proc pin_slack {iterm kind} {
  set pin [get_pins -quiet [$iterm getName]]
  if {$pin eq ""} {
    error "no timing pin for [$iterm getName]"
  }
  set slack [get_property $pin $kind]
  return [expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}]
}

# CLOCK LEAVES
# A new register joins a leaf net of the free-running tree of its clock, never
# one behind a clock gate. A new sink makes its leaf later, which costs setup
# where a sibling launches and hold where a sibling captures. The leaf is the
# nearest one whose siblings have the most of both to spare, with at least
# 10 ps (5 ps if no leaf within 80 um has that), and each leaf takes at most
# two new registers.
proc ungated_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![chain_is_buffer $master] || [string match INV* [$master getName]]} {
      return ""
    }
    set net [chain_output_input [$driver getInst]]
  }
  return ""
}

proc chain_output_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} {
    dict lappend leaves $net $inst
    continue
  }
  set domain [ungated_clock $net]
  if {$domain in {clk cfg_clk}} {
    dict set leaves $net [list $inst]
    dict set leaf_domain $net $domain
  }
}
puts "free-running leaf nets: [dict size $leaves]"

# START FIGURES
# Clock arrivals and slacks of every register on a free-running leaf, and of
# the registers whose D pins the patch takes over, before any edit. The
# leaf choice below reads them, and the ECO's timing report compares with
# them.
set start_figures {}
set file [open $results/eco_start_timing.txt w]
set patched_names {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend patched_names "u_config_ring.read_low\[$bit\]_reg"
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend patched_names "cfg_out_data\[$bit\]_reg"
}
set recorded [lmap name $patched_names {instance $name}]
dict for {net sinks} $leaves {
  lappend recorded {*}$sinks
}
foreach inst $recorded {
  set clock [get_pins [[$inst findITerm CLK] getName]]
  set figures [list [get_property $clock arrival_max_rise] [get_property $clock arrival_min_rise]]
  foreach {pin kind} {D slack_min SI slack_min QN slack_max D slack_max} {
    lappend figures [pin_slack [$inst findITerm $pin] $kind]
  }
  dict set start_figures $inst $figures
  puts $file "[plain [$inst getName]] $figures"
}
close $file
puts "start figures of [dict size $start_figures] registers"

# PATCH NETLIST
# The patch logic is mapped by Yosys beforehand (flow/eco_patch_map.tcl), and
# every cell of it is made here under a name of its own.
set file [open $results/eco_patch.json]
set patch [dict get [json::json2dict [read $file]] modules atom_count_patch]
close $file

# NEW REGISTERS
# Names as synthesis of the patched RTL gives them, so that equivalence
# pairs them register by register.
set new_flops {}
foreach {group domain pattern} {
  beat_count clk u_step_control.beat_count[%d]_reg
  atom_count clk status_atom_count[%d]_reg
  copy cfg_clk u_config_ring.status_copy_atom_count[%d]_reg
} {
  for {set bit 0} {$bit < 11} {incr bit} {
    set name [format $pattern $bit]
    dict set new_flops $name [dict create group $group bit $bit domain $domain]
  }
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
dict for {name info} $new_flops {
  set inst [odb::dbInst_create $block $flop_master [escaped $name]]
  dict set new_flops $name inst $inst
  set qn [odb::dbNet_create $block [escaped [string map {_reg ""} $name]_n]]
  [$inst findITerm QN] connect $qn
}

proc new_flop {group bit} {
  dict for {name info} $::new_flops {
    if {[dict get $info group] eq $group && [dict get $info bit] == $bit} {
      return [dict get $info inst]
    }
  }
  error "no new flop $group $bit"
}

# PORT MAP
# Each input of the patch is a register's QN net, a named net or a net of a
# buffer tree (chosen after a first placement estimate). Outputs go to the D
# pin of a new register or replace the net at the D pin of a 1.0 register.
proc input_source {port bit} {
  switch -glob -- $port {
    reset_n { return [list tree [pin_net {lanes[0].u_lane.reset_reg} QN] 0] }
    energy_send {
      set net [$::block findNet energy_send]
      if {$net eq "NULL"} { error "no net energy_send" }
      return [list net $net]
    }
    go_accept_n { return [list net [pin_net "lanes\[$bit\].u_lane.go_accept_reg" QN]] }
    accept_valid_n { return [list net [pin_net "lanes\[$bit\].u_lane.accept_valid_reg" QN]] }
    beat_count_n { return [list net [[[new_flop beat_count $bit] findITerm QN] getNet]] }
    atom_count_n { return [list net [[[new_flop atom_count $bit] findITerm QN] getNet]] }
    copy_n { return [list net [[[new_flop copy $bit] findITerm QN] getNet]] }
    ring_reset_n { return [list tree [pin_net u_config_ring.ring_reset_reg QN] 0] }
    ring_run_n { return [list tree [pin_net u_config_ring.ring_run_reg QN] 0] }
    request_seen_n { return [list net [pin_net u_config_ring.request_seen_reg QN]] }
    acknowledge_n { return [list net [pin_net u_config_ring.acknowledge_reg QN]] }
    core_down_n { return [list net [pin_net u_config_ring.core_down_reg QN]] }
    frame {
      set net [[$::block findBTerm cfg_in_frame] getNet]
      return [list tree $net 0]
    }
    tracking_n { return [list net [pin_net cfg_out_frame_reg QN]] }
    frame_previous_n { return [list net [pin_net u_config_ring.frame_previous_reg QN]] }
    position_n { return [list net [pin_net "u_config_ring.position\[$bit\]_reg" QN]] }
    target_n { return [list net [pin_net u_config_ring.target_reg QN]] }
    read_access_n { return [list net [pin_net u_config_ring.read_access_reg QN]] }
    address_n { return [list net [pin_net "u_config_ring.address\[$bit\]_reg" QN]] }
    read_low_d { return [list net [pin_net "u_config_ring.read_low\[$bit\]_reg" D]] }
    out_data_d { return [list net [pin_net "cfg_out_data\[$bit\]_reg" D]] }
  }
  error "patch input $port has no source"
}

proc output_sink {port bit} {
  switch -- $port {
    beat_count_d { return [[new_flop beat_count $bit] findITerm D] }
    atom_count_d { return [[new_flop atom_count $bit] findITerm D] }
    copy_d { return [[new_flop copy $bit] findITerm D] }
    read_low_patched { return [[instance "u_config_ring.read_low\[$bit\]_reg"] findITerm D] }
    out_data_patched { return [[instance "cfg_out_data\[$bit\]_reg"] findITerm D] }
  }
  error "patch output $port has no sink"
}

# Nets of the patch by bit number. Inputs come first, so that a bit that is
# both an input and an output (a pass-through) keeps the existing net.
set bit_nets {}
set tree_bits {}
set sinks {}
dict for {port info} [dict get $patch ports] {
  set index 0
  foreach bit [dict get $info bits] {
    if {![string is integer $bit]} {
      error "patch port $port\[$index\] is the constant $bit"
    }
    if {[dict get $info direction] eq "input"} {
      set source [input_source $port $index]
      if {[lindex $source 0] eq "tree"} {
        dict set tree_bits $bit [lrange $source 1 end]
      } else {
        dict set bit_nets $bit [lindex $source 1]
      }
    } else {
      lappend sinks [list $bit [output_sink $port $index] $port $index]
    }
    incr index
  }
}

set counter 0
proc patch_net {bit} {
  if {![dict exists $::bit_nets $bit]} {
    if {[dict exists $::tree_bits $bit]} {
      error "tree input bit $bit used before its net was chosen"
    }
    dict set ::bit_nets $bit [odb::dbNet_create $::block eco_patch_net_$bit]
  }
  return [dict get $::bit_nets $bit]
}

set patch_cells {}
set tree_pins {}
dict for {name cell} [dict get $patch cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "patch cell $name has the unknown type [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master eco_patch_[incr counter]]
  lappend patch_cells $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {![string is integer $bit]} {
      error "patch cell $name pin $pin is tied to $bit"
    }
    set iterm [$inst findITerm $pin]
    if {[dict exists $tree_bits $bit]} {
      lappend tree_pins [list $iterm $bit]
    } else {
      $iterm connect [patch_net $bit]
    }
  }
}

# An output bit drives its sink pin. A register whose D pin is patched keeps
# its 1.0 D net as a patch input, so the net at the pin is replaced.
set replaced_d {}
foreach entry $sinks {
  lassign $entry bit iterm port index
  if {[$iterm getNet] ne "NULL"} {
    lappend replaced_d [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [patch_net $bit]
}
puts "patch: [llength $patch_cells] logic cells, [dict size $new_flops] registers, [llength $sinks] outputs"

# HOLD GUARD
# The core registers' D inputs come from the lanes and the step control over
# up to 100 um, from leaves that can arrive well before the new registers'
# own. The first routed trial of eco-06 missed hold at FF by 13 ps at
# beat_count[0] and beat_count[10] with over 470 ps of setup to spare, so
# each core register gets a delay cell in front of its D pin.
set delay_master [$db findMaster HB4xp67_ASAP7_75t_L]
set delay_cells {}
dict for {name info} $new_flops {
  if {[dict get $info domain] ne "clk"} continue
  set d [[dict get $info inst] findITerm D]
  set net [$d getNet]
  set cell [odb::dbInst_create $block $delay_master eco_hold_delay_[expr {[llength $delay_cells] + 1}]]
  lappend delay_cells $cell
  [$cell findITerm A] connect $net
  $d disconnect
  set delayed [odb::dbNet_create $block eco_hold_net_[llength $delay_cells]]
  [$cell findITerm Y] connect $delayed
  $d connect $delayed
}
set patch_cells [concat $patch_cells $delay_cells]
puts "hold guard: [llength $delay_cells] delay cells in front of core register D pins"

# PLACEMENT ESTIMATE
# Each new cell goes to the mean of the cells that it connects to, repeated
# so that cells reached only through other new cells settle between them.
# Clock, scan enable and tree nets are left out, because they are chosen
# from this estimate.
set new_insts [concat $patch_cells [lmap {name info} $new_flops {dict get $info inst}]]
set positions {}
proc estimate_positions {skip_nets} {
  foreach inst $::new_insts {
    set neighbours($inst) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $skip_nets $net]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend neighbours($inst) [$other getInst]
        }
      }
    }
  }
  set fixed {}
  foreach inst $::new_insts {
    foreach other $neighbours($inst) {
      if {[$other getPlacementStatus] ne "NONE" && ![dict exists $fixed $other]} {
        dict set fixed $other [point_of [lindex [$other getITerms] 0]]
      }
    }
  }
  lassign [rect [$::block getCoreArea]] x1 y1 x2 y2
  foreach inst $::new_insts {
    dict set ::positions $inst [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  for {set round 0} {$round < 50} {incr round} {
    foreach inst $::new_insts {
      set sx 0
      set sy 0
      set count 0
      foreach other $neighbours($inst) {
        if {[dict exists $fixed $other]} {
          lassign [dict get $fixed $other] x y
        } elseif {[dict exists $::positions $other]} {
          lassign [dict get $::positions $other] x y
        } else {
          continue
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
      if {$count} {
        dict set ::positions $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
}
estimate_positions {}

# TREE INPUTS
# A signal with a buffer tree is taken from the tree net of its polarity
# whose driver lies nearest the pins that it feeds.
set tree_choice {}
foreach entry $tree_pins {
  lassign $entry iterm bit
  lassign [dict get $tree_bits $bit] root inverted
  set place [dict get $positions [$iterm getInst]]
  set best NULL
  set best_distance 1e12
  foreach candidate [tree_nets $root] {
    lassign $candidate net polarity
    if {$polarity != $inverted} continue
    set driver [driver_of $net]
    set point [expr {$driver eq "NULL" ? $place : [point_of $driver]}]
    if {[distance $point $place] < $best_distance} {
      set best $net
      set best_distance [distance $point $place]
    }
  }
  $iterm connect $best
  dict set tree_choice [$best getName] 1
}
puts "tree inputs: [llength $tree_pins] pins on [dict size $tree_choice] nets ([join [dict keys $tree_choice] {, }])"

# LEAF CHOICE
proc leaf_headroom {net} {
  set headroom 1e9
  foreach inst [dict get $::leaves $net] {
    lassign [dict get $::start_figures $inst] late early d_hold si_hold qn_setup
    set headroom [expr {min($headroom, $d_hold, $si_hold, $qn_setup)}]
  }
  return $headroom
}

set leaf_use {}
dict for {name info} $new_flops {
  set inst [dict get $info inst]
  set place [dict get $positions $inst]
  set best NULL
  foreach {radius floor} {40000 10.0 80000 10.0 80000 5.0} {
    set best_score 1e12
    dict for {net sinks} $leaves {
      if {[dict get $leaf_domain $net] ne [dict get $info domain]} continue
      if {[dict exists $leaf_use $net] && [dict get $leaf_use $net] >= 2} continue
      set reach [distance [point_of [driver_of $net]] $place]
      set headroom [leaf_headroom $net]
      if {$reach > $radius || $headroom < $floor} continue
      # 10 um of distance weighs as much as 1 ps of headroom
      set score [expr {$reach / 10000.0 - min($headroom, 30.0)}]
      if {$score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    if {$best ne "NULL"} break
  }
  if {$best eq "NULL"} {
    error "no free-running leaf net of [dict get $info domain] with 5 ps to spare within 80 um of $name"
  }
  [$inst findITerm CLK] connect $best
  dict incr leaf_use $best
  dict set new_flops $name leaf $best
}
dict for {net count} $leaf_use {
  puts [format "leaf %s: %d sinks + %d new, sibling headroom %.1f ps" [$net getName] \
    [llength [dict get $leaves $net]] $count [leaf_headroom $net]]
}

# SCAN
# A new register follows a sibling on its leaf in that sibling's chain. Each
# new hop gets a delay cell, because an unbuffered QN to SI hop lost 12 to
# 18 ps of hold in routing in an earlier ECO of this block.
set guard_master [$db findMaster HB2xp67_ASAP7_75t_L]
set guards {}
proc guard {net} {
  set inst [odb::dbInst_create $::block $::guard_master eco_scan_guard_[expr {[llength $::guards] + 1}]]
  lappend ::guards $inst
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $::block eco_scan_hop_[llength $::guards]]
  [$inst findITerm Y] connect $output
  return $output
}

# Whether a net feeds scan inputs and nothing else, through buffers: SI
# pins, buffers whose own nets do the same, and scan_out ports.
proc scan_only {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
    incr loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      incr loads
    } elseif {[chain_is_buffer $master] && [scan_only [chain_output_net [$iterm getInst]]]} {
      incr loads
    } else {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

# The pin where a flop's chain hop leaves its QN net: the next SI, or the
# input of the first buffer on the way to it. Such a buffer must feed scan
# inputs only: 1.0's hold buffers on a QN net can drive logic as well as
# the next SI, and moving one would move that logic too.
proc hop_pin {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
    set master [[$iterm getInst] getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[chain_is_buffer $master] && [scan_only [chain_output_net [$iterm getInst]]]} {
      return $iterm
    }
  }
  return NULL
}

set hops {}
dict for {name info} $new_flops {
  set inst [dict get $info inst]
  set place [dict get $positions $inst]
  set anchor NULL
  set best 1e12
  foreach sibling [dict get $leaves [dict get $info leaf]] {
    if {[hop_pin $sibling] eq "NULL"} continue
    set reach [distance [point_of [$sibling findITerm CLK]] $place]
    if {$reach < $best} {
      set anchor $sibling
      set best $reach
    }
  }
  if {$anchor eq "NULL"} {
    error "no sibling of $name on [[dict get $info leaf] getName] leads on in a chain"
  }
  set next [hop_pin $anchor]
  set anchor_net [[$anchor findITerm QN] getNet]
  $next disconnect
  [$inst findITerm SI] connect [guard $anchor_net]
  $next connect [guard [[$inst findITerm QN] getNet]]
  [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
  lappend hops [list $name [plain [$anchor getName]] [plain [[$next getInst] getName]]]
  dict set new_flops $name anchor $anchor
}
foreach hop $hops {
  puts "scan: [lindex $hop 1] -> [lindex $hop 0] -> [lindex $hop 2]"
}
set new_insts [concat $new_insts $guards]

# PLACEMENT
# The estimate is made again with the chosen tree nets and scan hops. Fill is
# taken out in a window around each new cell, every 1.0 cell is locked, and
# the placer then puts only the new cells into the freed sites.
set skip {}
dict for {name info} $new_flops {
  set inst [dict get $info inst]
  dict set skip [[$inst findITerm CLK] getNet] 1
  dict set skip [[$inst findITerm SE] getNet] 1
}
estimate_positions $skip

set window_x 6000
set window_y 1500
set fill_bins {}
set bin 10000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  dict lappend fill_bins [expr {$x / $bin}],[expr {$y / $bin}] $inst
}
set removed 0
foreach inst $new_insts {
  lassign [dict get $positions $inst] x y
  set box [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
  for {set bx [expr {([lindex $box 0] / $bin) - 1}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
    for {set by [expr {([lindex $box 1] / $bin) - 1}]} {$by <= [lindex $box 3] / $bin} {incr by} {
      if {![dict exists $fill_bins $bx,$by]} continue
      set kept {}
      foreach filler [dict get $fill_bins $bx,$by] {
        if {[overlaps [box $filler] $box]} {
          odb::dbInst_destroy $filler
          incr removed
        } else {
          lappend kept $filler
        }
      }
      dict set fill_bins $bx,$by $kept
    }
  }
}
puts "fill cells taken out: $removed"

set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED SUGGESTED}} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $positions $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $positions $inst] tx ty
  set displacement [expr {max($displacement, abs($x - $tx) + abs($y - $ty))}]
}
puts [format "new cells placed, largest move from the estimate %.1f um" [expr {$displacement / 1000.0}]]

filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# CHANGED NETS
# Every net with a new pin, or that lost one, loses its wires and is routed
# again. The rest keep theirs.
set changed {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed $net 1
    }
  }
}
foreach net $replaced_d {
  dict set changed $net 1
}

# NETS IN THE WAY
# A 1.0 wire on M1 or M2, or a V1 via, over a new cell blocks the cell's
# pins. Held as fixed wiring it left markers that the router could not clear
# (24 to 36 over 23 iterations in the first route of eco-06), so such nets
# are routed again as well.
set file [open $results/eco_cells.txt w]
foreach inst $new_insts {
  puts $file "[$inst getName] [box $inst]"
}
close $file
write_def $results/eco_blocking.def
set blocking [exec python3 $::env(FLOW_DIR)/../scripts/eco_blocking_nets.py \
  --def $results/eco_blocking.def --cells $results/eco_cells.txt]
file delete $results/eco_blocking.def
set in_the_way 0
foreach name [split [string trim $blocking] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name in the way of a new cell is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $net]} continue
  dict set changed $net 1
  incr in_the_way
}
puts "nets with wires over a new cell: $in_the_way"
set file [open $results/eco_nets.txt w]
set clock_nets 0
dict for {net _} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getSigType] eq "CLOCK" || [dict exists $leaf_use $net]} {
    incr clock_nets
  }
  puts $file [$net getName]
}
close $file
puts "changed nets: [dict size $changed], clock leaf nets among them: $clock_nets"

set file [open $results/eco_leaves.txt w]
dict for {net count} $leaf_use {
  foreach inst [dict get $leaves $net] {
    puts $file "[$net getName] [plain [$inst getName]]"
  }
}
close $file

write_db $results/eco_1_patch.odb
write_def $results/eco_1_patch.def
