# CLOSURE ECO
# The misses that the ECO's metal-free round leaves on the routed database
# get cells of their own: a delay cell at each endpoint short of hold and a
# buffer for the far loads of each net over the slew limit. Only the new
# cells are placed; every other cell keeps its place and every other net its
# wires. The nets on a new cell's pins, and the nets whose wires on M1 or M2
# or whose V1 vias cross a new cell, lose their wires and are routed by
# flow/eco_route.tcl with every other net held as fixed wiring.
#
# CLOSURE_STEP picks the session:
#   func   edits for the functional mode, from the ECO's database
#   shift  edits for the scan shift mode, then the changed nets lose their
#          wires: patched.odb, patched.def and nets.txt for the route
#   report extraction of the routed database and the stage's checks
# Each mode is timed in a session of its own, with its own SDC.
set step $::env(CLOSURE_STEP)
if {$step ni {func shift report}} {
  error "CLOSURE_STEP is $step, not func, shift or report"
}
set folder $::env(RESULTS)/closure
switch $step {
  func {
    file delete -force $folder
    file mkdir $folder
    set checkpoint $::env(RESULTS)/eco/5_route.odb
  }
  shift {
    set checkpoint $folder/func.odb
  }
  report {
    set checkpoint $folder/routed.odb
  }
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/rvt.tcl
source $::env(FLOW_DIR)/backend_checks.tcl
source $::env(FLOW_DIR)/split.tcl
source $::env(FLOW_DIR)/../scripts/checks_common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
# The SDC picks the port budgets' reference register by its clock arrival,
# so it is read after the parasitics.
proc read_mode_sdc {} {
  set sdc [expr {$::step eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC)}]
  uplevel #0 [list source $sdc]
}

# Sign-off's hold at FF equalled the flow's to 0.01 ps on full-07's route
# and on full-10's (-1.316 ps at pos_cell[5]_reg/SI), and a rerouted net
# moved its endpoints by a few tenths of a picosecond, so 0.5 ps of margin
# covers the reroute. A port path's endpoint takes 5 ps, for sign-off's own
# pick of the port budgets' reference register (below). A margin of 4 ps on
# every endpoint asked for 102 delay cells on full-10's route, and each
# round of the held-wire route leaves corner spacing markers that grow with
# the number of routed nets (runs/eco-07.rst).
set hold_margin 0.5
set port_hold_margin 5.0
# A delay cell goes only where setup at SS keeps this much slack (the
# functional mode; the shift mode runs at a 10 ns period).
set hold_setup_floor 60.0

proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set electrical [regexp -all {VIOLATED} $limits]
  puts [format "setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    $setup $hold $electrical]
  return [list $setup $hold $electrical]
}

# REPORT STEP
# The routed database is extracted with the platform's rules and judged in
# both modes. The route's new markers between nets are those that the
# rounds of flow/eco_route.tcl left (markers_left.txt).
if {$step eq "report"} {
  # The database goes out before extraction, which drops the router's
  # patch metal (minimum area patches on via stacks).
  write_db $folder/5_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $folder/routed.spef
  if {![file exists $folder/routed.spef] || [file size $folder/routed.spef] == 0} {
    error "extraction wrote no parasitics"
  }
  read_spef -corner ss $folder/routed.spef
  read_spef -corner ff $folder/routed.spef
  read_mode_sdc
  puts "After the closure ECO, extracted parasitics, functional mode"
  violations
  set report $reports/5_3_closure_timing.txt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay max -scenes ss -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes ff -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  proc router_markers {report} {
    set path $::folder/markers_left.txt
    if {![file exists $path]} {
      return 0
    }
    set file [open $path]
    set count [regexp -all -line {^between } [read $file]]
    close $file
    return $count
  }
  set file [open $reports/5_3_closure_checks.txt w]
  puts $file "functional mode (router markers: new markers between nets left by the ECO's route)"
  routed_checks $file ""
  # The clock network changes here last, so the stage holds the port
  # registers of clk and cfg_clk to the specification's 30 ps of the mean
  # arrival at SS and FF (section Clock tree), and fails when one lies
  # further off.
  set port_offset ""
  stage_check $file "port register offset (ps)" {
    lassign [port_register_worst [port_register_offsets 30.0] 30.0] port_offset figure
    list [expr {$port_offset > 30.0 ? "missed" : "met"}] "$figure, limit 30"
  }
  check_summary $file
  close $file
  if {$port_offset eq "" || $port_offset > 30.0} {
    error "port register offset: missed or not run (reports/5_3_closure_checks.txt)"
  }
  exit
}

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
read_spef -corner ss $::env(RESULTS)/eco/5_route.spef
read_spef -corner ff $::env(RESULTS)/eco/5_route.spef
read_mode_sdc
puts "Before the closure ECO, $step mode"
violations

# PORT PATHS
# The SDC counts the port budgets from the register nearest the mean clock
# arrival, and sign-off picks that register from its own extraction. On
# full-10's route the flow picked u_slot_allocator.next_counts[313]_reg and
# sign-off mig_out_data[78]_reg, 4.0 ps later at SS, so sign-off read the
# input path pos_ready[2] -> u_migration_in.u_port.skid_valid_reg 4.0 ps
# worse than the flow (-8.7 against -4.7 ps). A path from an input port or
# to an output port therefore gets 8 ps of setup margin here: its L cells
# go to their SL twins, which have the same outline, pins and obstructions,
# so every wire stays. A cell whose output has less than 15 ps of hold slack
# keeps its flavour, since the swap takes hold slack away; flops, clock
# gates, the SRAM and the clock tree's drivers keep theirs.
set port_setup_margin 8.0
set port_hold_floor 15.0
set clock_drivers {}
foreach item [clock_tree_nets] {
  foreach iterm [[lindex $item 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] 1
    }
  }
}
# A path counts as a port path when it ends at an output delay or passes a
# top-level port other than a clock source: its pins run from the endpoint
# back through the launching clock's tree to the clock port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
if {![dict size $clock_ports]} {
  error "no clock source port found"
}
proc is_port_path {end} {
  if {[$end is_output_delay]} {
    return 1
  }
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] && ![dict exists $::clock_ports [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}
proc port_setup_round {} {
  global port_setup_margin port_hold_floor clock_drivers
  set pins {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 500 \
      -endpoint_path_count 1 -sort_by_slack -slack_max $port_setup_margin] {
    if {![is_port_path $end]} continue
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] eq "output"} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_drivers [$inst getName]] ||
        [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master] ||
        ![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} continue
    if {[get_property $pin slack_min] < $port_hold_floor} continue
    replace_cell [$inst getName] $twin
    puts "port path setup: [$inst getName] $master -> $twin"
    incr swapped
  }
  return $swapped
}
if {$step eq "func"} {
  for {set round 1} {$round <= 3} {incr round} {
    set count [port_setup_round]
    read_spef -corner ss $::env(RESULTS)/eco/5_route.spef
    read_spef -corner ff $::env(RESULTS)/eco/5_route.spef
    puts "port path setup round $round: $count L to SL swaps"
    violations
    if {!$count} break
  }
}

# Cells of the database as it came in, so that only the new ones move.
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] 1
}

# CLOCK PIN SLEW
# The specification bounds the slew at a register's clock pin at TT to
# 60 ps; the flow times SS and FF only. Each clock net whose register clock
# pins read more than 62 ps at SS (60 ps at TT with the TT/SS ratio of 0.92
# read on full-10's route, and 3 ps to spare) gets a BUFx8 leaf buffer at
# the centroid of those pins, which drives them alone.
#
# The buffer adds its delay to those registers. The specification (section
# Clock tree) holds the port registers within 30 ps of the mean register
# arrival, so a buffer that drives port registers takes its input from the
# net of their clock branch that brings them nearest the mean at SS and FF:
# the slow net itself, or any other net of a tree buffer (never of a clock
# gate or a delay cell) with a load pin within 20 um of the new buffer. A
# candidate's figure at each corner is the extracted arrival at that load
# pin plus the delay of the branch's leaf buffer nearest the new one (from
# its input to the mean arrival at its registers), less the mean. The new
# pin is not in the extracted parasitics, so this session times it at its
# driver's output; the report step's port register check judges the
# routed result.
set clock_slew_ss 62.0
set tap_reach 20.0
proc clock_arrival_ps {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    error "[get_full_name $pin] has no $corner arrival of clk"
  }
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}
# The branch's leaf buffer nearest x y: {name delay_ss delay_ff distance}.
proc leaf_buffer_delay {domain x y} {
  set best {}
  set best_distance 1e30
  foreach entry [clock_tree_nets] {
    lassign $entry net net_domain
    if {$net_domain ne $domain} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
      lappend registers $iterm
    }
    if {!$leaf || ![llength $registers]} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([$::block getDbUnitsPerMicron])}]
    if {$distance >= $best_distance} continue
    set input [get_pins [[$inst findITerm A] getName]]
    set delays {}
    foreach corner {ss ff} {
      set sum 0.0
      foreach iterm $registers {
        set sum [expr {$sum + [clock_arrival_ps [get_pins [$iterm getName]] $corner]}]
      }
      lappend delays [expr {$sum / [llength $registers] - [clock_arrival_ps $input $corner]}]
    }
    set best [list [$inst getName] {*}$delays $distance]
    set best_distance $distance
  }
  if {![llength $best]} {
    error "no leaf buffer in the clock branch of $domain"
  }
  return $best
}
if {$step eq "func"} {
  set port_pins {}
  foreach name [port_register_pins] {
    dict set port_pins $name 1
  }
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {ss ff} {
    set values {}
    dict for {pin corners} $latencies {
      lappend values [dict get $corners $corner]
    }
    set mean($corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
  }
  set domains {}
  foreach entry [clock_tree_nets] {
    lassign $entry net domain
    dict set domains [$net getName] $domain
  }
  set clock_splits 0
  set slow {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_ss} continue
    set net [get_nets -of_objects $pin]
    dict lappend slow [get_full_name $net] [list $pin $slew]
  }
  dict for {net_name pins} $slow {
    set sum_x 0.0
    set sum_y 0.0
    set names {}
    set slow_names {}
    set ports {}
    set worst 0.0
    foreach item $pins {
      lassign $item pin slew
      lassign [pin_xy $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend names $pin
      dict set slow_names [get_full_name $pin] 1
      if {[dict exists $port_pins [get_full_name $pin]]} {
        lappend ports $pin
      }
      set worst [expr {max($worst, $slew)}]
    }
    set x [expr {$sum_x / [llength $names]}]
    set y [expr {$sum_y / [llength $names]}]
    set dbnet [sta::sta_to_db_net [get_nets $net_name]]
    set tap $dbnet
    if {[llength $ports]} {
      if {![dict exists $domains [$dbnet getName]]} {
        error "clock net $net_name with port registers is not in the clk tree"
      }
      set domain [dict get $domains [$dbnet getName]]
      set dbu [$block getDbUnitsPerMicron]
      lassign [leaf_buffer_delay $domain [expr {$x * $dbu}] [expr {$y * $dbu}]] leaf delay(ss) delay(ff) leaf_distance
      puts [format "clock pin slew: net %s drives %d port registers; leaf buffer %s, %.1f um away, takes %.1f ps at SS and %.1f ps at FF" \
        $net_name [llength $ports] $leaf $leaf_distance $delay(ss) $delay(ff)]
      set best_error 1e30
      foreach entry [clock_tree_nets] {
        lassign $entry net net_domain
        if {$net_domain ne $domain} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        # The candidate's load pin nearest the new buffer, the slow pins
        # that leave it aside.
        set near ""
        set near_distance 1e30
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin [get_pins [$iterm getName]]
          if {[dict exists $slow_names [get_full_name $pin]]} continue
          lassign [pin_xy $pin] px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance < $near_distance} {
            set near $pin
            set near_distance $distance
          }
        }
        if {$near eq "" || ($net ne $dbnet && $near_distance > $tap_reach)} continue
        set offsets {}
        foreach corner {ss ff} {
          lappend offsets [expr {[clock_arrival_ps $near $corner] + $delay($corner) - $mean($corner)}]
        }
        set error [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
        puts [format "  tap %s at %s (%.1f um): port registers %+.1f ps at SS, %+.1f ps at FF" \
          [$net getName] [get_full_name $near] $near_distance {*}$offsets]
        if {$error < $best_error} {
          set tap $net
          set best_error $error
        }
      }
      puts [format "  tap chosen: %s, port registers up to %.1f ps from the mean" [$tap getName] $best_error]
    }
    $dbnet setDoNotTouch 0
    incr clock_splits
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net_name -load_pins $names \
      -location [list $x $y] -buffer_name closure_clock_$clock_splits \
      -net_name closure_clock_$clock_splits
    set buffer [[sta::sta_to_db_pin [lindex $names 0]] getNet]
    set buffer [[$buffer getFirstOutput] getInst]
    if {$tap ne $dbnet} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $tap
    }
    puts [format "clock pin slew: net %s, %d register clock pins over %.1f ps at SS (worst %.1f), %d port registers, to %s at (%.1f, %.1f) on %s" \
      $net_name [llength $names] $clock_slew_ss $worst [llength $ports] [$buffer getName] $x $y [$tap getName]]
  }
  puts "clock pin slew: $clock_splits nets split"
}

# SLEW
# Each data net with a pin over the slew limit has its far loads split off
# to a buffer of their own (flow/split.tcl). Clock nets are the tree's.
set split_index [expr {$step eq "func" ? 0 : 100}]
foreach net_name [slew_nets [clock_net_names]] {
  incr split_index
  split_far_loads $net_name $split_index closure_split_$step
}

# HOLD
# Each endpoint short of the hold margin at either corner gets a delay cell
# at its pin, sized to what it lacks, where setup at SS keeps its floor; an
# endpoint still short in the next pass gets another. The new wires have no
# parasitics until the route, so the delay reads short, and the report step
# after extraction decides. Ends at output ports are left and listed.
set delay_index [expr {$step eq "func" ? 0 : 1000}]
# find_timing_paths takes -slack_max in the session's time unit (ps), and
# gives slacks in seconds.
proc hold_delay_pass {pass} {
  global hold_margin port_hold_margin hold_setup_floor delay_index step
  set ends {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack -slack_max $port_hold_margin] {
    set slack [expr {[$end slack] * 1e12}]
    set margin [expr {[is_port_path $end] ? $port_hold_margin : $hold_margin}]
    if {$slack < $margin} {
      lappend ends [list [$end pin] $slack [$end is_output_delay] $margin]
    }
  }
  set inserted 0
  set left {}
  foreach item $ends {
    lassign $item pin slack output margin
    set name [get_full_name $pin]
    if {$output || [sta::pin_direction $pin] ne "input"} {
      lappend left "$name [format %.1f $slack] (output port)"
      continue
    }
    if {$step eq "func" && [get_property $pin slack_max] < $hold_setup_floor} {
      lappend left "$name [format %.1f $slack] (setup slack [format %.1f [get_property $pin slack_max]] ps)"
      continue
    }
    set xy [pin_xy $pin]
    if {$xy eq ""} {
      lappend left "$name [format %.1f $slack] (pin without a place)"
      continue
    }
    set lack [expr {$margin - $slack}]
    set cell [expr {$lack <= 10.0 ? "HB1xp67_ASAP7_75t_L" : ($lack <= 25.0 ? "HB2xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L")}]
    incr delay_index
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin] -location $xy \
      -buffer_name closure_hold_$delay_index -net_name closure_hold_$delay_index
    puts [format "hold delay cell closure_hold_%d (%s) at %s, %.1f ps short of %.1f" \
      $delay_index $cell $name $lack $margin]
    incr inserted
  }
  puts "hold delay cells, pass $pass: $inserted inserted, [llength $left] endpoints left"
  foreach line $left {
    puts "  left: $line"
  }
  return $inserted
}
for {set pass 1} {$pass <= 3} {incr pass} {
  if {![hold_delay_pass $pass]} break
}
puts "After the edits, new wires without parasitics, $step mode"
violations

# PLACEMENT
# Every cell that was there keeps its place; the placer puts the new cells
# into free sites near the pins that they serve. The routed database has no
# fill yet.
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    lappend new_insts $inst
  } elseif {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set targets {}
foreach inst $new_insts {
  dict set targets [$inst getName] [$inst getLocation]
}
if {[llength $new_insts]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $targets [$inst getName]] tx ty
  set displacement [expr {max($displacement, abs($x - $tx) + abs($y - $ty))}]
}
puts [format "%s mode: %d new cells, largest move in legalisation %.1f um" \
  $step [llength $new_insts] [expr {$displacement / 1000.0}]]
set file [open $folder/cells.txt a]
foreach inst $new_insts {
  puts $file "[$inst getName] [box $inst]"
}
close $file

if {$step eq "func"} {
  write_db $folder/func.odb
  exit
}

# CHANGED NETS
# The nets on every new cell's pins, of both modes' sessions, lose their
# wires; so do the nets whose wires on M1 or M2, or whose V1 vias, cross a
# new cell, since held as fixed wiring they block the cell's pins (eco-06).
set changed {}
set names {}
set file [open $folder/cells.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "new cell [lindex $line 0] is not in the database"
  }
  lappend names [lindex $line 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed $net 1
    }
  }
}
close $file
global_connect
set in_the_way 0
if {[llength $names]} {
  write_def $folder/blocking.def
  set blocking [exec python3 $::env(FLOW_DIR)/../scripts/eco_blocking_nets.py \
    --def $folder/blocking.def --cells $folder/cells.txt]
  file delete $folder/blocking.def
  foreach name [split [string trim $blocking] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name in the way of a new cell is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $net]} continue
    dict set changed $net 1
    incr in_the_way
  }
}
set file [open $folder/nets.txt w]
dict for {net _} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file [$net getName]
}
close $file
puts "closure ECO: [llength $names] new cells, [dict size $changed] changed nets, $in_the_way of them with wires over a new cell"
write_db $folder/patched.odb
write_def $folder/patched.def
