source [file join [file dirname [info script]] checks_common.tcl]

set results $::env(RESULTS)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_1_global_place.odb"}]
set sync_list [expr {[info exists ::env(SYNC_LIST)] ? $::env(SYNC_LIST) : "$results/1_synth.sync"}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

puts "floorplan $floorplan_db"
puts "placed    $placed_db"

# STARTING UTILIZATION
# Taps came after the outline was sized, so they are left out here.
group utilization {
  set block [open_block $floorplan_db]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  item utilization [expr {abs($utilization - 52.0) <= 2.0}] \
    [format "%.2f%% of the core at the floorplan (52 +- 2)" $utilization]
}

set block ""
group placed {
  set block [open_block $placed_db]
}
if {$block eq ""} {
  puts "floorplan check: FAILED, no placed database"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set tech [[$block getDataBase] getTech]
set die [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]

# OUTLINE
group die_ratio {
  lassign $die x1 y1 x2 y2
  set ratio [expr {double($x2 - $x1) / ($y2 - $y1)}]
  item "die ratio" [expr {abs($ratio / 1.6 - 1.0) <= 0.01}] \
    [format "%.3f x %.3f um, width/height %.4f (1.6 +- 1%%)" [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] $ratio]

  # The outline was fixed at RTL freeze.
  set frozen {321.246 200.880}
  set size [list [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
  item "frozen outline" [expr {abs([lindex $size 0] - [lindex $frozen 0]) < 0.001 && abs([lindex $size 1] - [lindex $frozen 1]) < 0.001}] \
    [format "%.3f x %.3f um, frozen at %.3f x %.3f um" {*}$size {*}$frozen]
}

# MACROS
# Each macro keeps a hard placement blockage 2 um wide on every side but its
# pin side, as far as the core reaches. Global placement may leave cells
# across it, so cells are counted against it only once 99% of the cells sit
# on row sites. Taps and end caps that close the rows beside a macro carry
# no signal and are not judged.
proc clip {band} {
  lassign $band x1 y1 x2 y2
  lassign $::core cx1 cy1 cx2 cy2
  return [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
}

proc covered_area {band blockages} {
  lassign $band x1 y1 x2 y2
  set area 0.0
  foreach blockage $blockages {
    lassign $blockage bx1 by1 bx2 by2
    set width [expr {min($x2, $bx2) - max($x1, $bx1)}]
    set height [expr {min($y2, $by2) - max($y1, $by1)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

group macros {
  # Macros snap to M4 tracks, so a blockage drawn from the planned location
  # may fall short of 2 um by part of a track.
  set halo [expr {round(1.95 * $dbu)}]
  set grid [$tech getManufacturingGrid]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [box $blockage]
    }
  }
  set rows {}
  set row_boxes {}
  foreach row [$block getRows] {
    lappend row_boxes [box $row]
    dict set rows [lindex [$row getOrigin] 1] 1
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
  }
  set macros {}
  set cells {}
  set off_site 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    set physical [expr {[$master getType] in {CORE_WELLTAP ENDCAP}}]
    lappend cells [list [box $inst] [$inst getName] $physical]
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y] || ($x - $origin) % $site} {
      incr off_site
    }
  }
  set legal [expr {$off_site <= 0.01 * [llength $cells]}]

  # A halo is kept out by hard blockages and by the end caps and taps that the
  # rows beside a macro end on.
  set keepouts $blockages
  foreach cell $cells {
    if {[lindex $cell 2]} {
      lappend keepouts [lindex $cell 0]
    }
  }
  if {[llength $macros] != 8} {
    item "macro count" 0 "[llength $macros] macros, expected 8"
  }
  lassign $core cx1 cy1 cx2 cy2
  foreach inst $macros {
    set problems {}
    lassign [box $inst] x1 y1 x2 y2
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "orientation [$inst getOrient]"
    }
    if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2} {
      lappend problems [format "outside the core by %.3f um" [um [expr {max($cx1 - $x1, $cy1 - $y1, $x2 - $cx2, $y2 - $cy2)}]]]
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "off the manufacturing grid"
    }

    # Pin side: the edge nearest the centre of the signal pins
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + [$pin_box xCenter]}]
      set pin_y [expr {$pin_y + [$pin_box yCenter]}]
      incr pins
    }
    set pin_x [expr {$pin_x / $pins}]
    set pin_y [expr {$pin_y / $pins}]
    set sides [list west [expr {$pin_x - $x1}] east [expr {$x2 - $pin_x}] \
      south [expr {$pin_y - $y1}] north [expr {$y2 - $pin_y}]]
    set pin_side [lindex [lsort -real -stride 2 -index 1 $sides] 0]

    foreach side {west east south north} {
      set reach($side) [expr {$side eq $pin_side ? 0 : $halo}]
    }
    set hx1 [expr {$x1 - $reach(west)}]
    set hy1 [expr {$y1 - $reach(south)}]
    set hx2 [expr {$x2 + $reach(east)}]
    set hy2 [expr {$y2 + $reach(north)}]
    set bands [list [list $hx1 $hy1 $x1 $hy2] [list $x2 $hy1 $hx2 $hy2] [list $hx1 $hy1 $hx2 $y1] [list $hx1 $y2 $hx2 $hy2]]
    set open 0.0
    foreach band $bands {
      lassign [clip $band] bx1 by1 bx2 by2
      if {$bx2 <= $bx1 || $by2 <= $by1} continue
      # Only the part of the halo that lies on a row can take a cell.
      foreach row_box $row_boxes {
        lassign $row_box rx1 ry1 rx2 ry2
        set ox1 [expr {max($bx1, $rx1)}]
        set oy1 [expr {max($by1, $ry1)}]
        set ox2 [expr {min($bx2, $rx2)}]
        set oy2 [expr {min($by2, $ry2)}]
        if {$ox2 <= $ox1 || $oy2 <= $oy1} continue
        set area [expr {double($ox2 - $ox1) * ($oy2 - $oy1)}]
        set open [expr {$open + $area - [covered_area [list $ox1 $oy1 $ox2 $oy2] $keepouts]}]
      }
    }
    # The cut rows end on a site, so a sliver under one site wide may stay
    # open between the last end cap and each side of the macro.
    if {$open > 2.0 * $site * ($hy2 - $hy1)} {
      lappend problems [format "%.1f um2 of the halo without a blockage or end cap" [expr {$open / $dbu / $dbu}]]
    }

    set intruders {}
    set physical 0
    foreach cell $cells {
      foreach band $bands {
        if {[overlaps [lindex $cell 0] $band]} {
          if {[lindex $cell 2]} {
            incr physical
          } else {
            lappend intruders [lindex $cell 1]
          }
          break
        }
      }
    }
    if {$legal && [llength $intruders]} {
      lappend problems "first cell in the halo [lindex $intruders 0]"
    }
    item "macro [plain [$inst getName]]" [expr {![llength $problems]}] \
      [format "%s at %.3f %.3f, pins %s, %d cells%s and %d taps in the halo%s" [$inst getOrient] [um $x] [um $y] \
        $pin_side [llength $intruders] [expr {$legal ? "" : " (not judged before legalization)"}] $physical \
        [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
  }
}

# PIN EDGES
group pins {
  check_pin_edges $block
}

# CLOCK PIN
# Group L holds banks 0 and 1 and group R banks 2 and 3. The clock enters
# in the lane region between them.
group clock_pin {
  set region_left ""
  set region_right ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain [$inst getName]]
    if {![regexp {\[(\d)\].*buffer_([ab])} $name -> bank letter]} {
      error "no bank and buffer in $name"
    }
    lassign [box $inst] x1 y1 x2 y2
    if {$bank < 2} {
      set region_left [expr {$region_left eq "" ? $x2 : max($region_left, $x2)}]
    } else {
      set region_right [expr {$region_right eq "" ? $x1 : min($region_right, $x1)}]
    }
  }
  set clock_box [box [lindex [[$block findBTerm clk] getBPins] 0]]
  lassign $clock_box x1 y1 x2 y2
  set centre [expr {($x1 + $x2) / 2}]
  item "clock pin" [expr {$y1 == [lindex $die 1] && $centre > $region_left && $centre < $region_right}] \
    [format "clk at x %.3f y %.3f um, lane region from %.3f to %.3f um" \
      [um $centre] [um $y1] [um $region_left] [um $region_right]]
}

# ROUTING LAYERS
# The router takes its layers from set_routing_layers in the flow. Signals
# must stay on M1 to M7 and M8 and M9 carry only the supplies.
group routing_layers {
  set settings {}
  set router_tops {}
  foreach script [glob -nocomplain $flow_dir/*.tcl] {
    set file [open $script]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    foreach line [split $text "\n"] {
      if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
        lappend settings [file tail $script] $arguments
      }
      if {[regexp {^\s*detailed_route\s.*-top_routing_layer\s+M(\d)} $line -> top]} {
        lappend router_tops [file tail $script] $top
      }
    }
  }
  if {![llength $settings]} {
    item "routing layers" 0 "no set_routing_layers in $flow_dir/*.tcl"
  }
  foreach {script arguments} $settings {
    set pass 1
    if {![regexp -- {-signal\s+M(\d)-M(\d)} $arguments -> low high] || $high != 7} {
      set pass 0
    }
    if {[regexp -- {-clock\s+M(\d)-M(\d)} $arguments -> low high] && $high > 7} {
      set pass 0
    }
    item "routing layers" $pass "$script: set_routing_layers $arguments (signals up to M7)"
  }
  foreach {script top} $router_tops {
    item "detailed route top" [expr {$top <= 7}] "$script: detailed_route -top_routing_layer M$top"
  }

  set signal_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        dict incr signal_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  set high [lmap layer [dict keys $signal_layers] { if {[string index $layer 1] > 7} { set layer } else continue }]
  item "signal pin layers" [expr {![llength $high] && [dict size $signal_layers]}] \
    "[lsort [dict keys $signal_layers]]"

  set supply_layers {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [[$sbox getTechLayer] getName]
        if {$layer in {M8 M9}} {
          dict set supply_layers $layer [$net getSigType] 1
        }
      }
    }
  }
  foreach layer {M8 M9} {
    set types [expr {[dict exists $supply_layers $layer] ? [dict keys [dict get $supply_layers $layer]] : {}}]
    set others [lmap type $types { if {$type in {POWER GROUND}} continue else { set type } }]
    item "$layer supply only" [expr {[llength $types] && ![llength $others]}] \
      "special wires of [expr {[llength $types] ? [lsort $types] : "no"}] nets"
  }
}

# M7 RESERVATION
# Bands are M7 routing obstructions across the full height of the die. A
# track is reserved when its centre line lies inside a band.
group m7_reservation {
  set m7 [$tech findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[$obstruction_box getTechLayer] ne $m7} continue
    lappend bands [rect $obstruction_box]
  }
  set bands [lsort -integer -index 0 $bands]
  set short 0
  foreach band $bands {
    if {[lindex $band 1] > [lindex $die 1] || [lindex $band 3] < [lindex $die 3]} {
      incr short
    }
  }
  set reserved 0
  foreach track $tracks {
    foreach band $bands {
      if {$track > [lindex $band 0] && $track < [lindex $band 2]} {
        incr reserved
        break
      }
    }
  }
  set share [expr {100.0 * $reserved / [llength $tracks]}]
  set pitches {}
  for {set index 1} {$index < [llength $bands]} {incr index} {
    lappend pitches [expr {[lindex $bands $index 0] - [lindex $bands [expr {$index - 1}] 0]}]
  }
  set even [expr {[llength $pitches] && [tcl::mathfunc::max {*}$pitches] <= 1.1 * [tcl::mathfunc::min {*}$pitches]}]
  set margins [list [expr {[lindex $bands 0 0] - [lindex $die 0]}] [expr {[lindex $die 2] - [lindex $bands end 2]}]]
  set across [expr {$even && [tcl::mathfunc::max {*}$margins] < [lindex $pitches 0]}]
  item "m7 reservation" [expr {abs($share - 100.0 / 3) <= 2.0 && !$short && $even && $across}] \
    [format "%d bands, %d of %d tracks (%.1f%%, 33.3 +- 2), %d short of the die height, pitch %s, %.3f and %.3f um from the die edges" \
      [llength $bands] $reserved [llength $tracks] $share $short \
      [expr {$even ? [format "%.3f um" [um [lindex $pitches 0]]] : "uneven"}] [um [lindex $margins 0]] [um [lindex $margins 1]]]
}

# SCAN CHAINS
# Eight chains on clk and one on cfg_clk. Every scan flop sits in exactly one
# chain, and no synchronizer flop in any.
group scan_chains {
  set synchronizers [read_synchronizers $sync_list]

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set seen {}
  set repeated 0
  set chained_synchronizers {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set expected_clock [expr {$chain < 8 ? "clk" : "cfg_clk"}]
    set trace [trace_chain $block $chain]
    set problems {}
    if {[dict get $trace problem] ne ""} {
      lappend problems [dict get $trace problem]
    } elseif {[dict get $trace end] ne "scan_out\[$chain\]"} {
      lappend problems "ends at [dict get $trace end]"
    }
    set clocks {}
    foreach inst [dict get $trace flops] {
      dict incr clocks [chain_clock [$inst findITerm CLK]]
      if {[dict exists $seen $inst]} {
        incr repeated
      }
      dict set seen $inst 1
      set name [plain [$inst getName]]
      if {[dict exists $synchronizers $name]} {
        lappend chained_synchronizers $name
      }
    }
    if {[dict size $clocks] && [dict keys $clocks] ne [list $expected_clock]} {
      lappend problems "clocks $clocks"
    }
    set length [llength [dict get $trace flops]]
    item "scan chain $chain" [expr {![llength $problems] && $length > 0}] \
      [format "%d flops on %s, %d inversions%s" $length $expected_clock [dict get $trace inversions] \
        [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
  }
  item "scan flops chained" [expr {$scan_flops && [dict size $seen] == $scan_flops && !$repeated}] \
    "[dict size $seen] of $scan_flops scan flops, $repeated repeated"
  item "synchronizers unchained" [expr {![llength $chained_synchronizers]}] \
    "[llength $chained_synchronizers] of [dict size $synchronizers] synchronizer flops in a chain"
}

if {$failures} {
  puts "floorplan check: FAILED, $failures items"
  exit 1
}
puts "floorplan check: passed"
