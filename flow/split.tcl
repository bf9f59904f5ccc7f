# SLEW SPLITS
# Shared by the global route stage and the ECO's routed repair.
# Loads of a net over the slew limit are split by distance from the driver:
# those beyond half of the furthest load's distance get a buffer of their
# own, placed on the line from the driver to their centroid where the wire
# before it and the longest wire after it are about equal. A wire of half
# the length carries about a quarter of the RC delay, which is what sets the
# slew at the far pins (full-07: 54 pins over 127 x 36 um, driver near the
# west end, 0.36 ns at the pin 114 um from it).
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return {}
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock tree's nets by their timer names: the database escapes the
# brackets of a name that the timer gives plain.
proc clock_net_names {} {
  set names {}
  foreach item [clock_tree_nets] {
    dict set names [string map {"\\[" "[" "\\]" "]"} [[lindex $item 0] getName]] 1
  }
  return $names
}

proc slew_nets {clock_nets} {
  tee -quiet -variable limits {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $limits "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set net_name [get_full_name $net]
    if {[dict exists $clock_nets $net_name]} continue
    # A net that carries a clock belongs to a tree (cfg_clk's too).
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [llength [get_property $driver clocks]]} continue
    dict set nets $net_name 1
  }
  return [dict keys $nets]
}

proc split_far_loads {net_name index {prefix eco_split}} {
  set net [get_nets $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "net $net_name has [llength $drivers] drivers, so its loads can't be split"
  }
  set origin [pin_xy [lindex $drivers 0]]
  if {$origin eq ""} {
    error "the driver of net $net_name has no place"
  }
  set loads {}
  set furthest 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set xy [pin_xy $pin]
    if {$xy eq ""} continue
    lappend loads [list $pin $xy]
    set furthest [expr {max($furthest, [manhattan $origin $xy])}]
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load pin xy
    if {[manhattan $origin $xy] > $furthest / 2.0} {
      lappend far $load
      set sum_x [expr {$sum_x + [lindex $xy 0]}]
      set sum_y [expr {$sum_y + [lindex $xy 1]}]
    }
  }
  # When every load is far, the buffer serves as a repeater for all.
  if {![llength $far]} {
    error "net $net_name: no load with a place"
  }
  set centroid [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  set best ""
  for {set step 0} {$step <= 20} {incr step} {
    set t [expr {$step / 20.0}]
    set point [list [expr {[lindex $origin 0] + $t * ([lindex $centroid 0] - [lindex $origin 0])}] \
                    [expr {[lindex $origin 1] + $t * ([lindex $centroid 1] - [lindex $origin 1])}]]
    set after 0.0
    foreach load $far {
      set after [expr {max($after, [manhattan $point [lindex $load 1]])}]
    }
    set cost [expr {max([manhattan $origin $point], $after)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $point]
    }
  }
  lassign [lindex $best 1] x y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net_name \
    -load_pins [lmap load $far {lindex $load 0}] -location [list $x $y] \
    -buffer_name ${prefix}_$index -net_name ${prefix}_$index
  puts [format "slew split: net %s, %d of %d loads (furthest %.1f um) to %s_%d at (%.1f, %.1f), wires before and after it up to %.1f um" \
    $net_name [llength $far] [llength $loads] $furthest $prefix $index $x $y [lindex $best 0]]
}

