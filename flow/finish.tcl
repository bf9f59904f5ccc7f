set checkpoint $::env(RESULTS)/closure-2/closure/5_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/rvt.tcl
set block [ord::get_db_block]

# NET NAMES
# A SPEF node "name:index" is read as a pin of the instance called name
# when one exists, so a net that shares its name with an instance loses its
# inner nodes in every reader of the parasitics. Each session of the closure
# numbers its new names afresh, and full-11's second pass named its 12
# nets as the first pass had named its delay cells. Such a net takes the
# suffix _net; wires and connections stay.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "net $name shares its name with an instance, and $new is taken"
  }
  $net rename $new
  incr renamed
}
puts "net names: $renamed nets that shared their name with an instance renamed"

# FILL
# The halo blockages beside the SRAMs kept logic out during placement. They
# go now, because their rows must be filled as well.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# The filler placer matches each gap to the Vt implant of its neighbours, so
# it needs the fillers of every flavour, R too for the ECO's hold swaps.
# Decap cells are left out because they can break spacing to routed wires.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

# SUPPLY PINS
# The clock tree stage marks the tree's cells dont_touch to keep them from
# repair, and global_connect passes such cells by: full-06's final database
# had 5,318 supply pins of tree cells on no net. The mark has done its work
# by now, so it goes before the supply pins are tied, and no supply pin may
# be left on no net.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$iterm getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net after global_connect: [lrange $unconnected 0 4]"
}
puts "supply pins: every one on its net"

# Each row must be covered from end to end by cells.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
}
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach row [dict get $rows [$box yMin]] {
    lassign $row x1 x2 name
    if {[$box xMin] >= $x1 && [$box xMin] < $x2} {
      dict incr covered $name [$box getDX]
    }
  }
}
set gaps 0
dict for {y list} $rows {
  foreach row $list {
    lassign $row x1 x2 name
    if {![dict exists $covered $name] || [dict get $covered $name] != $x2 - $x1} {
      incr gaps
    }
  }
}
puts "rows not filled from end to end: $gaps of [llength [$block getRows]]"
if {$gaps} {
  error "$gaps rows have gaps after fill"
}

# OUTPUTS
# The database and DEF come before extraction, which drops the router's
# patches.
write_db $results/6_final.odb
write_def $results/6_final.def

# WIRE SEGMENTS
# KLayout's DEF reader draws a routed path with extensions at its two ends
# only, while the database gives each segment the default extension at both
# of its ends unless the point names another. Where a path runs on past a
# vertex into a stub shorter than the extension and ends it with 0, the
# database's segment reaches past the stub's end (6 nm on full-10: sign-off's
# LVS found 10 such places missing from the first stream). The stream adds
# every segment of the signal wires, so that the GDS holds the database's
# metal.
set file [open $results/6_final_segments.txt w]
set segments 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} continue
      puts $file "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr segments
    }
  }
}
close $file
puts "wire segments written for the stream: $segments"
if {!$segments} {
  error "no wire segment found"
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v

# PARASITICS
# The platform's rules hold a single corner, so one SPEF serves both.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_final.spef
if {![file exists $results/6_final.spef] || [file size $results/6_final.spef] == 0} {
  error "extraction wrote no parasitics"
}

# FINAL TIMING
set ::clock_tree_built 1
read_spef -corner ss $results/6_final.spef
read_spef -corner ff $results/6_final.spef
# After the parasitics: the SDC picks its port budgets' reference register
# by clock arrival.
source $::env(SDC)
set report $reports/6_final_timing.txt
puts "Final database, extracted parasitics"
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
