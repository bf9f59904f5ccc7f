# RESULT LINES
set failures 0
set unjudged 0

proc item {name pass figure} {
  puts [format "%-10s %-30s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
  if {!$pass} {
    incr ::failures
  }
}

proc not_judged {name reason} {
  puts [format "%-10s %-30s %s" "NOT JUDGED" $name $reason]
  incr ::unjudged
}

# Each group of items runs under catch, so that an error fails its group.
proc group {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "could not run: [lindex [split $message \n] 0]"
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Synchronizer flops as synthesis listed them, one "top/instance" a line.
proc read_synchronizers {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^[^/]+/(\S+)$} [string trim $line] -> name]} {
      dict set names $name 1
    }
  }
  close $file
  if {![dict size $names]} {
    error "no synchronizer flops in $path"
  }
  return $names
}

proc rect {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc box {object} {
  return [rect [$object getBBox]]
}

# PIN EDGES
proc check_pin_edges {block} {
  set edges {
    west  {force_* pos_*}
    east  {mig_in_* mig_out_*}
    south {cfg_* energy_* clk rst_n scan_*}
  }
  lassign [rect [$block getDieArea]] dx1 dy1 dx2 dy2
  set counts {}
  set misplaced {}
  set unassigned {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    dict for {candidate patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $candidate
        }
      }
    }
    if {$edge eq ""} {
      lappend unassigned $name
      continue
    }
    dict incr counts $edge
    set pin_boxes {}
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend pin_boxes [rect $pin_box]
      }
    }
    set on_edge [llength $pin_boxes]
    foreach pin_box $pin_boxes {
      lassign $pin_box x1 y1 x2 y2
      switch $edge {
        west  { set touches [expr {$x1 == $dx1}] }
        east  { set touches [expr {$x2 == $dx2}] }
        south { set touches [expr {$y1 == $dy1}] }
      }
      set on_edge [expr {$on_edge && $touches}]
    }
    if {!$on_edge} {
      dict lappend misplaced $edge $name
    }
  }
  foreach edge {west east south} {
    set wrong [expr {[dict exists $misplaced $edge] ? [dict get $misplaced $edge] : {}}]
    set count [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]
    item "pins $edge" [expr {$count > 0 && ![llength $wrong]}] \
      "$count pins, [llength $wrong] off the edge[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]"
  }
  item "pins unassigned" [expr {![llength $unassigned]}] \
    "[llength $unassigned] ports match no edge[expr {[llength $unassigned] ? ", first [lindex $unassigned 0]" : ""}]"
}

# SCAN CHAINS
# A chain is followed from scan_in[i] through buffers and inverters to SI
# pins and on from each flop's QN, until it reaches a scan output.

proc chain_is_buffer {master} {
  set name [$master getName]
  if {[info exists ::chain_buffers($name)]} {
    return $::chain_buffers($name)
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  set ::chain_buffers($name) [expr {$inputs == 1 && $outputs == 1 &&
    ![$master isSequential] && ![$master isBlock]}]
  return $::chain_buffers($name)
}

proc chain_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and outputs reached from a net: SI pins as {flop inversions},
# output ports as {port inversions}.
proc chain_next {net inversions} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[chain_is_buffer $master]} {
      set inverting [string match INV* [$master getName]]
      lappend found {*}[chain_next [chain_output_net $inst] [expr {$inversions + $inverting}]]
    }
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc chain_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[chain_is_buffer $master]} {
      set net NULL
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# One dict per chain: flops (instances), inversions (flops and inverters),
# end (output port or "") and problem ("" when the chain is whole).
proc trace_chain {block index} {
  set flops {}
  set inversions 0
  set end ""
  set problem ""
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return [dict create flops {} inversions 0 end "" problem "no port scan_in\[$index\]"]
  }
  set net [$bterm getNet]
  set visited {}
  while {1} {
    set found [chain_next $net 0]
    if {[llength $found] != 1} {
      set where [expr {[llength $flops] ? "after [plain [[lindex $flops end] getName]]" : "at scan_in\[$index\]"}]
      set problem [expr {[llength $found] ? "branches to [llength $found] scan pins $where" : "ends $where"}]
      break
    }
    lassign [lindex $found 0] kind target hop_inversions
    incr inversions $hop_inversions
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $visited $target]} {
      set problem "loops back to [plain [$target getName]]"
      break
    }
    dict set visited $target 1
    lappend flops $target
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  return [dict create flops $flops inversions $inversions end $end problem $problem]
}

# PORT REGISTER ARRIVAL
# The specification, section Clock tree: the port registers at the west,
# east and south edges arrive within 30 ps of the mean clock arrival at the
# registers. Needs the SDC read after the tree (it loads the clock arrival
# procedures) and port_register_pins of flow/backend_checks.tcl. Returns a
# list of {clock corner registers furthest pin over} for clk and cfg_clk at
# SS and FF, the offset in ps; a clock, corner or port register that the
# timer does not give is an error.
proc port_register_offsets {limit} {
  set ports {}
  foreach name [port_register_pins] {
    dict set ports $name 1
  }
  set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
  set rows {}
  foreach clock {clk cfg_clk} {
    if {![dict exists $sinks $clock]} {
      error "no register arrivals of $clock"
    }
    set pins [dict get $sinks $clock]
    foreach corner {ss ff} {
      set values {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          error "[get_full_name $pin] has no $corner arrival of $clock"
        }
        lappend values [expr {[dict get $corners $corner] * 1e12}]
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set count 0
      set over 0
      set far 0.0
      set far_pin ""
      dict for {pin corners} $pins {
        if {![dict exists $ports [get_full_name $pin]]} continue
        incr count
        set offset [expr {abs([dict get $corners $corner] * 1e12 - $mean)}]
        if {$offset > $limit} {
          incr over
        }
        if {$offset >= $far} {
          set far $offset
          set far_pin [get_full_name $pin]
        }
      }
      if {!$count} {
        error "no port register of $clock"
      }
      lappend rows [list $clock $corner $count $far $far_pin $over]
    }
  }
  return $rows
}

# The worst row of port_register_offsets, as {offset "figure"}; the figure
# also counts the registers over the limit at each clock and corner.
proc port_register_worst {rows limit} {
  set worst 0.0
  set figure ""
  set overs {}
  foreach row $rows {
    lassign $row clock corner count far pin over
    if {$over} {
      lappend overs "$over of $clock at [string toupper $corner]"
    }
    if {$far >= $worst} {
      set worst $far
      set figure [format "%s at %s: %.1f ps (%s)" $clock [string toupper $corner] $far $pin]
    }
  }
  if {![llength $overs]} {
    set overs [list none]
  }
  return [list $worst [format "%s; over %.0f ps: %s" $figure $limit [join $overs ", "]]]
}
