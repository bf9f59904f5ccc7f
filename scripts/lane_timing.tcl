source [file join [file dirname [info script]] lane_stages.tcl]

set database $::env(ACCEPTANCE_DB)
set spef $::env(ACCEPTANCE_SPEF)
set report $::env(REPORTS)/lane_timing.txt
set started [clock seconds]
file delete $report

proc fail {message} {
  file delete $::report.part
  puts "lane timing: FAILED, $message"
  exit 1
}

# DATABASE
foreach path [list $database $spef] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
set checkpoint $database
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/rvt.tcl
set block [ord::get_db_block]
if {[catch {lane_registers $block $::env(LANES)} lanes]} {
  fail $lanes
}
puts "database [lane_source $database]"

# PARASITICS
# The platform's extraction rules hold one corner, so the one SPEF is read
# for both. A loaded driver left without parasitics would be timed as a bare
# pin load, as with a SPEF of another database. Drivers without a load, such
# as the unused SRAM outputs, have nothing to annotate.
set ::clock_tree_built 1
source $::env(SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set annotation [file join [file dirname $report] lane_timing.annotation]
file mkdir [file dirname $report]
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set lines [split [read $file] "\n"]
close $file
file delete $annotation

proc driver_loads {name} {
  if {[string first / $name] >= 0} {
    set driver [get_pins -quiet $name]
    set nets [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : {}}]
  } else {
    set driver [get_ports -quiet $name]
    set nets [get_nets -quiet $name]
  }
  if {![llength $driver]} {
    return -1
  }
  set loads 0
  foreach net $nets {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  return $loads
}

set summaries 0
set loaded {}
set unloaded 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr summaries
    continue
  }
  set loads [driver_loads $line]
  if {$loads < 0} {
    fail "unparsed line of report_parasitic_annotation: $line"
  } elseif {$loads} {
    lappend loaded $line
  } else {
    incr unloaded
  }
}
if {$summaries != 2} {
  fail "no annotation summary from report_parasitic_annotation"
}
if {[llength $loaded]} {
  fail "$spef leaves [llength $loaded] loaded drivers without full parasitics, first [lindex $loaded 0]"
}
puts "parasitics $spef: every loaded driver annotated, $unloaded drivers without a load"

# ENDPOINTS
# A flop is timed at its data pin and, where it has one, its scan input, and
# a clock gate at its enable. The functional constraints time the scan inputs
# as well, and a scan input wired straight to another register's output is
# the shortest path that a lane has.
set endpoints {}
set counts {}
dict for {lane stages} [dict get $lanes members] {
  dict for {stage entries} $stages {
    set pins {}
    set flops 0
    set gates 0
    foreach entry $entries {
      set inst [lindex $entry 0]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm ENA]
        incr gates
      } else {
        set pin [$inst findITerm D]
        incr flops
        set scan [$inst findITerm SI]
        if {$scan ne "NULL"} {
          lappend pins [get_pins [$scan getName /]]
        }
      }
      if {$pin eq "NULL"} {
        fail "[lindex $entry 1] has no data or enable pin"
      }
      lappend pins [get_pins [$pin getName /]]
    }
    dict set endpoints $lane $stage $pins
    dict set counts $lane $stage [list $flops $gates]
  }
}

# WORST PATHS
# The worst path to any endpoint of a stage, and the number of its endpoints
# with negative slack, in one corner. A search frees the paths of the one
# before, so the worst path is read out before the count.
set picosecond [sta::time_sta_ui 1e-12]

proc stage_paths {pins delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -to $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  if {$worst eq ""} {
    return ""
  }
  lassign $worst slack endpoint startpoint
  set failing [llength [find_timing_paths -path_delay $delay -scenes $scene -to $pins \
    -group_path_count 100000 -slack_max 0]]
  return [list [expr {$slack / $::picosecond}] $failing $endpoint $startpoint]
}

set file [open $report.part w]
puts $file "Lane stage timing, [lane_source $database] with [lane_source $spef]"
puts $file "Propagated clocks, setup at SS and hold at FF, slack in ps. A stage's endpoints are"
puts $file "the data and scan input pins of its flops and the enables of its clock gates. Failing"
puts $file "counts its endpoints with slack at or below zero."
set worst {}
foreach {title delay scene} {"SETUP AT SS" max ss "HOLD AT FF" min ff} {
  puts $file ""
  puts $file $title
  puts $file [format "%-4s %-8s %5s %5s %8s %7s  %-64s %s" lane stage flops gates slack failing endpoint startpoint]
  foreach lane [lsort -integer [dict keys $endpoints]] {
    foreach {stage gate_pattern name_pattern} $lane_stages {
      set result [stage_paths [dict get $endpoints $lane $stage] $delay $scene]
      if {$result eq ""} {
        close $file
        fail "no timed path ends at stage $stage of lane $lane"
      }
      lassign $result slack failing endpoint startpoint
      puts $file [format "%-4s %-8s %5d %5d %8.2f %7d  %-64s %s" $lane $stage \
        {*}[dict get $counts $lane $stage] $slack $failing $endpoint $startpoint]
      if {![dict exists $worst $scene $lane] || $slack < [lindex [dict get $worst $scene $lane] 0]} {
        dict set worst $scene $lane [list $slack $stage $endpoint]
      }
    }
  }
}

puts $file ""
puts $file "$unloaded drivers without a load have no parasitics, every other driver is annotated."
set shared [dict get $lanes shared]
puts $file "[llength $shared] flops under lanes\[N\] belong to shared units and are not listed, first [lindex $shared 0]."
close $file
file rename -force $report.part $report

dict for {scene lanes_worst} $worst {
  dict for {lane entry} $lanes_worst {
    puts [format "lane %s worst %s at %s: %.2f ps in %s (%s)" $lane \
      [expr {$scene eq "ss" ? "setup" : "hold"}] [string toupper $scene] {*}$entry]
  }
}
puts "lane timing: written to $report in [expr {[clock seconds] - $started}] s"
