set checkpoint $::env(RESULTS)/5_1_global_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_checks.tcl
set ::clock_tree_built 1
source $::env(SDC)
set block [ord::get_db_block]
set failures {}

# DETAILED ROUTE
# The guides come from the checkpoint. M8 and M9 stay free for the mesh.
set_routing_layers -signal M1-M7 -clock M1-M7
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -output_maze $results/5_route_maze.log \
  -drc_report_iter_step 10 -verbose 1
if {![design_is_routed -verbose]} {
  lappend failures "the design has unrouted nets"
}

write_db $results/5_route.odb

# CHECKS
if {![file exists $reports/5_route_drc.rpt]} {
  lappend failures "the router wrote no DRC report"
} else {
  set file [open $reports/5_route_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  puts "DRC markers after detailed routing: $markers"
  if {$markers} {
    lappend failures "$markers DRC markers"
  }
}
report_wire_length -detailed_route -summary

# Signal wires keep to M1 to M7 and leave the reserved M7 bands empty.
lassign [reserved_layer_shapes] band_count in_bands above
puts "M7 bands: $band_count, signal shapes inside them: $in_bands, on M8 or M9: $above"
if {$band_count == 0 || $in_bands || $above} {
  lappend failures "$in_bands signal shapes in $band_count M7 bands, $above on M8 or M9"
}

# EXTRACTED TIMING
# The database is written first, because extraction drops the router's
# patches. Each corner reads the parasitics on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef -corner ss $results/5_route.spef
read_spef -corner ff $results/5_route.spef

set report $reports/5_route_timing.txt
puts "After detailed route, extracted parasitics"
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wire_length -detailed_route -summary >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew -setup
report_clock_skew -hold
report_sram_clocks
set port_offset [report_clock_arrivals 30.0]
if {$port_offset > 30.0} {
  lappend failures [format "a port register of clk lies %.1f ps from the mean arrival" $port_offset]
}

lassign [lane_register_fanout] fanout register
puts "largest lane register fanout: $fanout ($register)"
if {$fanout > 32} {
  lappend failures "lane register $register drives $fanout pins"
}
puts [format "SLVT share: %.1f%%" [slvt_share]]
if {[slvt_share] > 35.0} {
  lappend failures [format "SLVT share %.1f%% is over 35%%" [slvt_share]]
}

if {[llength $failures]} {
  puts "ROUTE CHECKS FAILED"
  puts [join $failures "\n"]
  exit 1
}
puts "route checks passed"
