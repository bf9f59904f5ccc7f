set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS)
set views $results/views
set view $::env(VIEW)
file mkdir $views

# MODES
# The hand-off SDC of each mode comes from a session set up exactly as the
# finish stage's final report, so that its mean-arrival reference pins and the
# slacks below are the flow's own.
if {$view in {func shift}} {
  set checkpoint $results/6_final.odb
  source $::env(FLOW_DIR)/setup.tcl
  source $::env(FLOW_DIR)/rvt.tcl
  set ::clock_tree_built 1
  read_spef -corner ss $results/6_final.spef
  read_spef -corner ff $results/6_final.spef
  source $::env(SDC)
  write_sdc -no_timestamp $views/neptunite_int_$view.sdc

  # Each line is read back by the timing check.
  set file [open $reports/7_views_timing_$view.txt w]
  foreach corner {ss ff} {
    foreach check {max min} {
      set line [format "%s %s %s %.3f" $view $corner $check [worst_slack -$check -corner $corner]]
      puts $file $line
      puts $line
    }
  }
  close $file

  # The taps and fillers connect only to the supplies, so the netlist that
  # keeps them carries the supply connections as well.
  if {$view eq "func"} {
    write_verilog -include_pwr_gnd $views/neptunite_int_physical.v
  }
  exit
}

set_thread_count $::env(THREADS)
read_db $results/6_final.odb
set block [ord::get_db_block]

# LEF ABSTRACT
# The M7 bands are routing obstructions of the block, and the abstract would
# carry them as obstructions over tracks that belong to the top level. They
# are removed in this session only, so the abstract blocks M7 just where the
# block has metal.
if {$view eq "abstract"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/neptunite_int.lef

  set file [open $views/neptunite_int.lef]
  set section ""
  set layer ""
  set blocked 0
  set supply_shapes {VDD {} VSS {}}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section $name
    } elseif {[regexp {^\s*OBS\y} $line]} {
      set section OBS
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      if {$section eq "OBS" && $layer eq "M7"} {
        foreach band $bands {
          if {$x2 > [lindex $band 0] + 0.001 && $x1 < [lindex $band 1] - 0.001} {
            incr blocked
          }
        }
      } elseif {$section in {VDD VSS}} {
        dict lappend supply_shapes $section [format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  close $file
  puts "M7 bands: [llength $bands], M7 obstructions of the abstract that reach into them: $blocked"
  if {[llength $bands] == 0 || $blocked} {
    error "the abstract does not leave the M7 bands open"
  }

  # The supply pins must be exactly the M9 straps of the grid.
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [format "M9 %.3f %.3f %.3f %.3f" \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
    set pins [lsort [dict get $supply_shapes $net]]
    puts "$net: [llength $straps] M9 straps, [llength $pins] pin shapes in the abstract"
    if {[llength $straps] == 0 || $pins ne [lsort $straps]} {
      error "the $net pin of the abstract is not the set of its M9 straps"
    }
  }
  exit
}

# TIMING MODELS
# One corner a session: with several loaded, a model takes clock-to-output
# from the slow corner.
set tag [dict get {ss SS tt TT ff FF} $view]
source $platform/liberty_suppressions.tcl
define_corners $view
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_spef $results/6_final.spef
set ::clock_tree_built 1

# write_timing_model counts the driving cell of the clock port into every
# arc, so the functional constraints are read with set_driving_cell turned off.
rename set_driving_cell ""
proc set_driving_cell {args} {}
source $::env(SDC)

puts "Corner $view, extracted parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set slew 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
  }
}
puts [format "largest clock pin slew at %s: %.1f ps (%s)" $view $slew $slew_pin]

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
set model $views/neptunite_int_$view.lib
write_timing_model -library_name neptunite_int_$view -cell_name neptunite_int $model.tmp

# SUPPLY PINS
# The model lists VDD and VSS as plain inputs without arcs. They become
# supply pins at the corner's voltage, as in the LEF abstract.
set file [open $model.tmp]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "the model of $view gives no nominal voltage"
}
set supplies 0
set voltages ""
foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0] {
  set pattern "\n(\\s*)pin\\(\"$net\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : 0.0000;\n\\s*\\}"
  set replacement "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}"
  incr supplies [regsub $pattern $text $replacement text]
  append voltages "  voltage_map ($net, $level);\n"
}
if {$supplies != 2 || ![regsub {\n(\s*nom_process\s*:)} $text "\n$voltages\\1" text]} {
  error "the supply pins of the $view model are not where they were expected"
}
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $model.tmp
