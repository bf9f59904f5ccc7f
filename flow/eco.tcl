set checkpoint $::env(RESULTS)/5_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/rvt.tcl
set_thread_count $::env(ROUTE_THREADS)
source $::env(FLOW_DIR)/backend_checks.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set eco $results/eco
file mkdir $eco
file delete -force $eco/5_route.odb $eco/5_route_metal_free.odb

# PARASITICS
# Sign-off's extraction when ECO_SPEF names it, else the route stage's, which
# uses the same rules.
set spef $results/5_route.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
}
puts "parasitics from $spef"
# Resizing marks the nets at a changed cell for new estimates, which the
# ECO has none of, so the route's parasitics are read again after each step
# of the metal-free round. A threshold-voltage swap keeps every wire.
proc read_route_parasitics {} {
  global spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}
read_route_parasitics
# The SDC picks the register that its port budgets count from by clock
# arrival, so it is read after the parasitics. On full-10's route, read
# before them, it gave hold -18.2 ps at lane 0's force_x ports and setup
# +5.5 ps; read after them, hold -1.3 and setup -4.7 ps (pos_ready[2]).
source $::env(SDC)

proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set electrical [regexp -all {VIOLATED} $limits]
  puts [format "setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical}]
}

# The routed database goes on unchanged when it needs no repair, and when a
# repair round fails, since the session is then half edited. The reason is
# written where the stage's misses are read.
proc pass_routed_database {reason {source ""}} {
  global results eco reports
  puts $reason
  if {$source eq ""} {
    set source $results/5_route.odb
  }
  file copy -force $source $eco/5_route.odb
  set file [open $reports/5_2_eco_checks.txt w]
  puts $file $reason
  close $file
}

puts "Before the ECO"
report_tns -max
report_tns -min
if {![violations]} {
  pass_routed_database "no ECO: the routed database met setup, hold and the slew, load and fanout limits"
  exit
}
# Repair on a route that kept its global overflow, or that the router
# stopped early, would be judged against wires that the next route replaces.
if {$::env(ROUTE_OVERFLOW) eq "allow"} {
  pass_routed_database "no ECO: the route kept its global-route overflow (ROUTE_OVERFLOW=allow), so the misses above stand"
  exit
}
# A router stopped by DETAIL_ITERATIONS that ended clean needs no more wiring
# than one that ran to its end. The route stage fails when markers remain
# without their report.
set route_markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set file [open $reports/5_route_drc.rpt]
  set route_markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
if {$::env(DETAIL_ITERATIONS) ne "" && $route_markers} {
  pass_routed_database "no ECO: detailed routing stopped after iteration $::env(DETAIL_ITERATIONS) (DETAIL_ITERATIONS) with $route_markers markers, so the misses above stand"
  exit
}

# METAL-FREE ROUND
# In the platform's LEF an L cell and its SL twin of the same function and
# size have the same outline, pins and obstructions; only the threshold
# voltage layer differs. A swap between the two leaves every wire valid, so
# this round needs no routing: setup by L to SL swaps, hold by SL to L swaps
# on the short paths, and slew by an SL driver. The round is checked to have
# changed nothing but threshold voltages.
proc vt_twin {name} {
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    return $twin
  }
  if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin]} {
    return $twin
  }
  return ""
}

# The same cell in any of the three flavours.
proc vt_base {name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $name "" base
  return $base
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc net_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $connections
}

# Cells that drive the clock tree keep their threshold voltage: the tree was
# balanced with them.
set clock_drivers {}
foreach item [clock_tree_nets] {
  foreach iterm [[lindex $item 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] 1
    }
  }
}

proc swap_vt {inst to} {
  set twin [vt_twin [[$inst getMaster] getName]]
  if {$twin eq "" || ![string match *_ASAP7_75t_$to $twin]} {
    return 0
  }
  replace_cell [$inst getName] $twin
  return 1
}

# Setup: every L cell on the worst path to each endpoint short of the margin
# goes to SL, clock-tree drivers apart. The parasitics are read again after
# each round.
proc setup_vt_round {margin} {
  global clock_drivers
  set pins {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 500 \
      -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] eq "output"} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_drivers [$inst getName]]} continue
    incr count [swap_vt $inst SL]
  }
  return $count
}

# Hold: the cells on each path short of hold at either corner that are SL
# and keep more than 40 ps of setup slack at their output go to L. A round
# that makes the worst setup slack worse, where it is negative, is undone.
proc hold_vt_round {} {
  global clock_drivers
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set swapped {}
  # Path ends are invalid once the timer runs again, so the pins come first.
  set pins {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] eq "output"} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_drivers [$inst getName]]} continue
    if {[get_property $pin slack_max] < 40.0} continue
    if {[swap_vt $inst L]} {
      lappend swapped $inst
    }
  }
  read_route_parasitics
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup_after < 0 && $setup_after < $setup_before - 0.05} {
    foreach inst $swapped {
      swap_vt $inst SL
    }
    puts [format "hold round undone: %d SL to L swaps took setup from %.1f to %.1f ps" \
      [llength $swapped] $setup_before $setup_after]
    return 0
  }
  return [llength $swapped]
}

# Slew: the driver of each net with a pin over its slew limit goes to SL.
proc slew_vt_round {} {
  global clock_drivers
  tee -quiet -variable limits {report_check_types -max_slew -violators}
  set count 0
  foreach line [split $limits "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[dict exists $clock_drivers [$inst getName]]} continue
      incr count [swap_vt $inst SL]
    }
  }
  return $count
}

# Hold by delay: the first L cell from the endpoint back along each path
# short of the margin goes to its R twin, if its output keeps the setup floor
# at SS. Flops, clock gates, the SRAM and the clock tree's drivers keep their
# flavour (the specification keeps flops and clock buffers LVT). A round
# that makes negative setup worse is undone. On full-07's route the 25 misses
# at FF ended at scan inputs behind a hold buffer and at data inputs whose
# last gate had 135 ps or more of setup slack.
proc keeps_flavour {master} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master
}

proc hold_rvt_round {margin floor} {
  global clock_drivers
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  # Path ends are invalid once the timer runs again, so the pins come first,
  # from the endpoint back to the clock source.
  set paths {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack -slack_max [expr {$margin * 1e-12}]] {
    set outputs {}
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend paths $outputs
  }
  set swapped {}
  foreach outputs $paths {
    foreach name $outputs {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $clock_drivers [$inst getName]] || [keeps_flavour $master]} continue
      if {[dict exists $swapped [$inst getName]]} break
      if {![string match *_ASAP7_75t_L $master]} continue
      if {[get_property $pin slack_max] < $floor} continue
      set twin "[vt_base $master]_ASAP7_75t_R"
      if {[get_lib_cells -quiet */$twin] eq ""} continue
      replace_cell [$inst getName] $twin
      dict set swapped [$inst getName] $master
      break
    }
  }
  read_route_parasitics
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup_after < 0 && $setup_after < $setup_before - 0.05} {
    dict for {name master} $swapped {
      replace_cell $name $master
    }
    read_route_parasitics
    puts [format "R hold round undone: %d L to R swaps took setup from %.1f to %.1f ps" \
      [dict size $swapped] $setup_before $setup_after]
    return 0
  }
  return [dict size $swapped]
}

# The small sizes are kept from new cells elsewhere in the flow, not from a
# threshold-voltage twin of a cell that is already placed.
unset_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
set places_before [cell_places]
set connections_before [net_connections]
puts "Metal-free round"
# repair_timing stops this session on a routed database read with SPEF
# (signal 11 in GlobalRouter::addDirtyNet, full-06), and inside an
# incremental global route its swaps took the detailed wires off the swapped
# cells' nets. replace_cell alone keeps them (tried on full-06's route), so
# the round makes its own swaps and checks that every net keeps its wires.
if {[catch {
for {set round 1} {$round <= 6} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 2.0} break
  set count [setup_vt_round 2.0]
  read_route_parasitics
  puts "setup round $round: $count L to SL swaps"
  violations
  report_tns -max
  if {!$count} break
}
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} break
  set count [hold_vt_round]
  read_route_parasitics
  puts "hold round $round: $count SL to L swaps"
  violations
  report_tns -min
  if {!$count} break
}
for {set round 1} {$round <= 4} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 4.0} break
  set count [hold_rvt_round 4.0 80.0]
  puts "R hold round $round: $count L to R swaps"
  violations
  report_tns -min
  if {!$count} break
}
puts "slew round: [slew_vt_round] L to SL swaps"
read_route_parasitics

# Only threshold voltages may have changed.
set swaps 0
set places_after [cell_places]
if {[dict size $places_after] != [dict size $places_before]} {
  error "the metal-free round changed the cell count"
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    error "the metal-free round removed $name"
  }
  set after [dict get $places_after $name]
  if {[lrange $after 1 2] ne [lrange $place 1 2]} {
    error "the metal-free round moved $name"
  }
  if {[lindex $after 0] ne [lindex $place 0]} {
    if {[vt_base [lindex $after 0]] ne [vt_base [lindex $place 0]]} {
      error "the metal-free round made $name a [lindex $after 0], not a threshold-voltage twin of [lindex $place 0]"
    }
    incr swaps
  }
}
if {[net_connections] ne $connections_before} {
  error "the metal-free round changed a connection"
}
if {![design_is_routed]} {
  error "the metal-free round left nets without wires"
}
puts "metal-free round: $swaps threshold-voltage swaps, no cell moved or connected anew, every net routed"
} message]} {
  pass_routed_database "metal-free round failed, the routed database goes on unchanged: [lindex [split $message "\n"] 0]"
  exit
}
write_db $eco/5_route_metal_free.odb
set metal_free $eco/5_route_metal_free.odb

# ROUTED REPAIR
# Misses left after the metal-free round get cells of their own, each placed
# at the pins that it serves, and only the nets whose pins changed are routed
# again. A broad repair (repair_design and repair_timing on every net) touched
# 990 nets on full-04's route, whose incremental route then swept the whole
# die in each iteration. On full-07's route the misses were 25 hold endpoints
# at FF, each with 135 ps or more of setup slack at SS, and one scan enable
# net whose far pins missed the slew limit; the edits below are aimed at those
# two kinds. On full-07's route (eco-04) the router's first iterations swept
# the whole die from 1,129 markers, for 26 rerouted nets, and stopped on
# DRT-1231 in its third, so the routed repair runs only with ECO_ROUTE=1.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
source $::env(FLOW_DIR)/split.tcl
set eco_routed 0
set routed_repair [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "1"}]
# Sign-off's hold at FF equalled this stage's to 0.01 ps on full-07's route
# (-6.339 ps both), and a rerouted net moves its endpoints by a few tenths of
# a picosecond, so 4 ps of margin covers the reroute. The one endpoint that
# missed at TT (-0.1 ps, accept_carry[89] of lane 1) read -0.7 ps at FF.
set hold_margin 4.0
# A delay cell goes only where setup at SS keeps this much slack.
set hold_setup_floor 60.0

# Each endpoint short of the hold margin at FF gets a delay cell at its pin,
# sized to what it lacks, while setup at SS keeps its floor; an endpoint that
# is still short in the next pass gets another. The cells' new wires have no
# parasitics until the route, which reads their delay short, so the checks
# after extraction decide.
proc hold_delay_pass {pass} {
  global hold_margin hold_setup_floor delay_index
  set ends {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack -slack_max [expr {$hold_margin * 1e-12}]] {
    if {![$end is_output_delay]} {
      lappend ends [list [$end pin] [expr {[$end slack] * 1e12}]]
    }
  }
  set inserted 0
  set skipped 0
  foreach item $ends {
    lassign $item pin slack
    if {[sta::pin_direction $pin] ne "input"} continue
    if {[get_property $pin slack_max] < $hold_setup_floor} {
      incr skipped
      continue
    }
    set xy [pin_xy $pin]
    if {$xy eq ""} continue
    set lack [expr {$hold_margin - $slack}]
    set cell [expr {$lack <= 10.0 ? "HB1xp67_ASAP7_75t_L" : ($lack <= 25.0 ? "HB2xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L")}]
    incr delay_index
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin] -location $xy \
      -buffer_name eco_hold_$delay_index -net_name eco_hold_$delay_index
    incr inserted
  }
  puts "hold delay cells, pass $pass: $inserted endpoints short of $hold_margin ps at FF, $skipped left for lack of setup slack"
  return $inserted
}

set clock_nets [clock_net_names]

if {![violations]} {
  puts "the metal-free round met setup, hold and the slew, load and fanout limits"
} elseif {!$routed_repair} {
  puts "misses after the metal-free round stand: the routed repair is off (ECO_ROUTE is not 1)"
} elseif {[catch {
  # STATE BEFORE
  # Nets whose pins change and cells that move or change lose their wires
  # later, so the connections and places are noted first.
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {$iterm getId}]
  }
  set before_pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_pins [$net getName] [net_pins $net]
  }
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # REPAIR
  # The incremental router needs the global route stage's layers and
  # adjustment, which the database does not keep.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M6 0.10
  set_global_routing_layer_adjustment M2 0.50
  global_route -start_incremental

  set split_index 0
  foreach net_name [slew_nets $clock_nets] {
    incr split_index
    split_far_loads $net_name $split_index
  }
  set delay_index 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {![hold_delay_pass $pass]} break
  }
  violations

  # Cells that repair left alone are locked, so only new and resized cells
  # move in legalisation.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
    if {[lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF TOUCHED NETS
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] &&
        [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "nets touched by the ECO: [dict size $touched], wires removed: $destroyed"

  global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt

  # DETAILED ROUTE
  # The router can stop on a pin without an access point (DRT-1231), on a net
  # that the ECO did not touch. The error names the pin only in the log, so
  # the stage's log is read for it; that net loses its wires too, and the
  # route runs again, up to five times. Should no pin be found, or the stop
  # repeat, every signal wire is removed and the whole design routed again
  # from fresh guides, which costs a full route.
  # The layers come from set_routing_layers above: this router stops on
  # -bottom_routing_layer and -top_routing_layer (DRT-0509), as the ECO of
  # full-04's finished route did.
  set route_options [list -output_drc $reports/5_2_eco_drc.rpt -verbose 1]
  set log_path [file join $::env(LOGS) 5_2_eco.log]
  set cleared {}
  set routed 0
  for {set attempt 1} {$attempt <= 6 && !$routed} {incr attempt} {
    if {![catch {detailed_route {*}$route_options} message]} {
      set routed 1
      break
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    flush stdout
    set pin ""
    if {[file exists $log_path]} {
      set file [open $log_path]
      foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} [read $file]] {
        set pin $name
      }
      close $file
    }
    set iterm [expr {$pin eq "" ? "NULL" : [$block findITerm $pin]}]
    if {$attempt == 6 || $iterm eq "NULL" || [$iterm getNet] eq "NULL" ||
        [lsearch -exact $cleared $pin] >= 0} break
    lappend cleared $pin
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route stopped with DRT-1231 at $pin, its net [$net getName] is routed again"
  }
  if {!$routed} {
    puts "ECO route stopped with DRT-1231, routing every signal net again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -congestion_report_file $reports/5_2_eco_congestion_full.rpt
    detailed_route {*}$route_options
  }
  set eco_routed 1
  write_db $eco/5_route.odb
  if {![design_is_routed -verbose]} {
    error "the ECO left unrouted nets"
  }
} message]} {
  pass_routed_database "routed repair failed, the metal-free round's database goes on: [lindex [split $message "\n"] 0]" $metal_free
  exit
}
if {!$routed_repair || ![file exists $eco/5_route.odb]} {
  file copy -force $metal_free $eco/5_route.odb
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco/5_route.spef
if {![file exists $eco/5_route.spef] || [file size $eco/5_route.spef] == 0} {
  error "extraction wrote no parasitics"
}
read_spef -corner ss $eco/5_route.spef
read_spef -corner ff $eco/5_route.spef
# The routed repair moved wires, so setup is judged again on the new
# extraction. A threshold-voltage swap keeps every wire, so the extraction
# stays valid after it.
if {$eco_routed} {
  set spef $eco/5_route.spef
  set late_swaps 0
  for {set round 1} {$round <= 3} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 1.0} break
    set count [setup_vt_round 2.0]
    read_route_parasitics
    puts "setup round $round after the routed repair: $count L to SL swaps"
    incr late_swaps $count
    if {!$count} break
  }
  if {$late_swaps} {
    write_db $eco/5_route.odb
  }
}
puts "After the ECO, extracted parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_lane_spread stdout
set report $reports/5_2_eco_timing.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set channel [open $report a]
report_lane_spread $channel
close $channel

# CHECKS
# Without the routed repair no router ran in this session, and the markers
# are the route stage's, counted from its report.
if {!$eco_routed} {
  proc router_markers {report} {
    return $::route_markers
  }
}
set file [open $reports/5_2_eco_checks.txt w]
routed_checks $file $reports/5_2_eco_drc.rpt
check_summary $file
close $file
