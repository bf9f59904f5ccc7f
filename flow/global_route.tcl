set checkpoint $::env(RESULTS)/4_cts.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_checks.tcl
set ::clock_tree_built 1
source $::env(SDC)
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# NET NAMES
# A SPEF node written as name:n is read as pin n of the instance called name
# whenever one exists, so a net that shares its name with an instance loses
# its parasitics in every reader. Such nets take a suffix here.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from an instance: $renamed"

# LAYERS
# Signals and clocks stay on M2 to M7. M1 serves pin access only, and M8 and
# M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Over the macros M6 is the only horizontal layer, and the pin channels feed
# it from both sides. At 0.25 the first pass overflowed 1,073 edges, most on
# M4 and M2 at the macro edges where routes were pushed off M6. At 0.10 it
# left 144, and three more iterations none.
set_global_routing_layer_adjustment M6 0.10
# M2 carries the pin access of every cell row. At 0.25 global routing filled
# 36% of it, and the first detailed pass of full-02 left 27,247 markers, two
# thirds of them M2 end-of-line and short markers in the lane region. Counting
# it at half leaves its tracks to the pins and moves the runs up to M3 and M4.
set_global_routing_layer_adjustment M2 0.50

# The M7 bands reserved for the top level are routing obstructions. The
# router must see every one of them as lost capacity.
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
puts "M7 reservation bands: [llength $bands]"
if {[llength $bands] == 0} {
  error "the database holds no M7 reservation band"
}

# GLOBAL ROUTE
# Overflow stops the stage: global_route fails unless every edge fits. A
# first pass that has to reach sign-off however dirty runs with
# ROUTE_OVERFLOW=allow, five extra iterations and the overflow kept, and
# the overflow is recorded as a miss. M6 and M7 have the same pitch, so
# without the bands both would start from the same capacity. The router must
# count M7 at about two thirds of M6, or it has missed the bands.
set allow_overflow [expr {$::env(ROUTE_OVERFLOW) eq "allow"}]
if {$allow_overflow} {
  set congestion_arguments {-congestion_iterations 5 -allow_congestion}
  # The router answers overflow that remains by taking the non-default rule
  # off one clock net and starting its iterations again, once for each of
  # the 155 such nets. The rules go at once instead.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
} else {
  set congestion_arguments {-congestion_iterations 50}
}
tee -variable route_log [list global_route {*}$congestion_arguments -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt]
set overflow_lines [lsearch -all -inline -regexp [split $route_log "\n"] {^(M[1-9]|Total)\s+\d+\s+\d+\s+[\d.]+%}]
set capacity {}
foreach line [split $route_log "\n"] {
  if {[regexp {^\s*(M6|M7)\s+\S+\s+(\d+)\s+(\d+)\s+[\d.]+%} $line -> layer original derated]} {
    dict set capacity $layer $original
  }
}
if {[dict size $capacity] != 2} {
  error "no M6 and M7 capacity in the router's resource table"
}
set m7_share [expr {double([dict get $capacity M7]) / [dict get $capacity M6]}]
puts [format "M7 capacity against M6: %.3f" $m7_share]
if {$m7_share > 0.75} {
  error "global routing gives M7 [format %.0f [expr {100 * $m7_share}]]% of the M6 capacity, so it misses the reserved bands"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "After global route, before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR
# Limit margins. In full-06, 32 pins passed the 320 ps slew limit at SS on the
# finished route's extraction, up to 392 ps, although every one met it on
# this stage's estimate: weak drivers on long wires (an INVx1 across the
# write crossbar, a register output with 16 loads) and the scan enable of
# lane 0's head gate copies, 53 loads over 127 um on one BUFx24. On the
# placement estimate of full-06's global route database those three pins read
# 304, 282 and 243 ps, so the finished route gave 1.29, 1.21 and 1.51 times
# the estimate. Repair here aims 35% under the slew limit (208 ps, which 579
# pins of that database missed) and 20% under the load limit, so that the
# routed wires fit inside them.
set slew_margin 35
set cap_margin 20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[expr {$allow_overflow ? "-allow_congestion" : ""}] -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold margin at the input ports. In full-06 every path into this stage's
# worst hold slack met it by 8 ps or more, and after detailed routing the
# paths from input ports into the registers that take them missed by up to
# 9.9 ps at FF (28 endpoints, mig_in_data into u_migration_in.port_record):
# the port registers are clocked about 60 ps after the reference pin of the
# port budgets, and the routed wires moved these short paths by up to 18 ps.
# Their capture clock pins get 20 ps more hold uncertainty for this repair
# only, and the extra is taken off again after it. This is no timing
# exception: it asks more than the constraints do, and reports and sign-off
# read the constraints unchanged.
set port_hold_extra 20
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk cfg_clk scan_en rst_n cfg_rst_n}} { lappend data_inputs $port }
}
if {![llength $data_inputs]} {
  error "the design has no data input port, so the port hold margin has nothing to act on"
}
set port_capture_pins {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set inst [[get_property $path_end endpoint] instance]
  foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] { lappend port_capture_pins $pin }
}
set port_capture_pins [lsort -unique $port_capture_pins]
if {![llength $port_capture_pins]} {
  error "no register takes an input port, so the port hold margin has nothing to act on"
}
puts "port hold margin: [llength $port_capture_pins] capture clock pins get ${port_hold_extra} ps more hold uncertainty for the repair"
# Hold margin where one register feeds another with no cell between them
# and the two hang on different clock nets. In full-07 the scan inputs that
# missed hold after routing read 10 to 14 ps of hold slack here (for example
# lanes[1].u_lane.u_kick_x.partial_carry[39]_reg/SI: +12.1 ps here, -6.3 ps
# routed, its launching register 93 ps earlier on another clock branch), so
# the route took 12 to 18 ps off them. Where a path has a cell, the ECO can
# slow it by an L to R swap without new wires; a direct connection has none.
# Its capture clock pin gets 10 ps more hold uncertainty for this repair
# only, so that hold repair puts a cell on it here. Clock gates are left
# out, since their enables bind setup.
set direct_hold_extra 10
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set port_pin_names {}
foreach pin $port_capture_pins {
  dict set port_pin_names [get_full_name $pin] 1
}
set direct_capture_pins {}
set direct_same_net 0
foreach pin [all_registers -data_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set launch [[lindex $drivers 0] instance]
  if {![dict exists $register_cells [get_full_name $launch]]} continue
  set capture [$pin instance]
  if {[string match ICG* [get_property $capture ref_name]]} continue
  set capture_clock [get_pins -quiet -of_objects $capture -filter "is_clock==1"]
  set launch_clock [get_pins -quiet -of_objects $launch -filter "is_clock==1"]
  if {[llength $capture_clock] != 1 || [llength $launch_clock] != 1} continue
  if {[get_full_name [get_nets -of_objects $capture_clock]] eq [get_full_name [get_nets -of_objects $launch_clock]]} {
    incr direct_same_net
    continue
  }
  if {[dict exists $port_pin_names [get_full_name $capture_clock]]} continue
  dict set direct_capture_pins [get_full_name $capture_clock] $capture_clock
}
set direct_capture_pins [dict values $direct_capture_pins]
if {![llength $direct_capture_pins]} {
  error "no register feeds another directly across clock nets, so the direct hold margin has nothing to act on"
}
puts "direct hold margin: [llength $direct_capture_pins] capture clock pins get ${direct_hold_extra} ps more hold uncertainty for the repair ($direct_same_net direct connections on one clock net left out)"
# 8 ps is the hold uncertainty that the constraints give every clock.
set_clock_uncertainty -hold [expr {8 + $port_hold_extra}] $port_capture_pins
set_clock_uncertainty -hold [expr {8 + $direct_hold_extra}] $direct_capture_pins
repair_timing -hold -hold_margin 8
unset_clock_uncertainty -hold $port_capture_pins
unset_clock_uncertainty -hold $direct_capture_pins
# Setup repair removes buffers that repair_design had placed. In full-02 it
# left the bank select current_is_b on one BUFx5 with 148 loads, and 126 pins
# over the 320 ps slew limit at SS, so the limits are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# SLEW SPLITS
# repair_design can leave a net over the slew limit on this stage's own
# estimate: in full-07 the scan enable of lane 0's head gate copies (54 pins
# over 127 x 36 um on one BUFx24 near its west end) read 332.7 ps here at
# u_icg_clone_8/SE and 359.5 ps after routing, and sign-off failed on it.
# Each such net, clock nets apart, has its far loads split onto a buffer of
# their own (flow/split.tcl).
source $::env(FLOW_DIR)/split.tcl
set clock_nets [clock_net_names]
estimate_parasitics -global_routing
set split_index 0
foreach net_name [slew_nets $clock_nets] {
  incr split_index
  split_far_loads $net_name $split_index grt_split
}
puts "slew splits: $split_index nets"
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[expr {$allow_overflow ? "-allow_congestion" : ""}] -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF gives no layer an antenna rule, and the library has
# no diode cell, so there is nothing for repair_antennas to work from here.
set antenna_layers [antenna_rule_layers]
if {[llength $antenna_layers]} {
  repair_antennas -iterations 5 -ratio_margin 30
} else {
  puts "antenna repair not run: no layer of the technology LEF has an antenna rule"
}

write_db $results/5_1_global_route.odb
if {$allow_overflow} {
  set file [open $reports/5_1_overflow.txt w]
  puts $file "Global route with the overflow kept (ROUTE_OVERFLOW=allow), first pass:"
  puts $file [join $overflow_lines "\n"]
  close $file
  puts "global route overflow kept, see 5_1_overflow.txt"
}
write_guides $results/5_1_global_route.guide

# REPORTS
estimate_parasitics -global_routing
set report $reports/5_1_global_route_timing.txt
puts "After global route and repair, global route parasitics"
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set file [open $report a]
if {[llength $antenna_layers]} {
  puts $file "antenna repair run, rules on [join $antenna_layers]"
} else {
  puts $file "antenna repair not run: no layer of the technology LEF has an antenna rule"
}
close $file
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
