source [file join [file dirname [info script]] checks_common.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS)
set reports $::env(REPORTS)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$results/views"}]
set check $::env(CHECK)
puts "views $views, check $check"

proc finish {} {
  if {$::failures} {
    puts "views check $::check: FAILED, $::failures items"
    exit 1
  }
  puts "views check $::check: passed"
  exit 0
}

proc first {names} {
  return [expr {[llength $names] ? ", first [lindex $names 0]" : ""}]
}

# Port bits of the logic netlist, name to direction.
proc netlist_ports {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set ports {}
  foreach {-> direction range from to name} [regexp -all -line -inline \
      {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $text] {
    if {$range eq ""} {
      dict set ports $name $direction
      continue
    }
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  if {![dict size $ports]} {
    error "no ports in $path"
  }
  return $ports
}

set ports {}
group netlist {
  set ports [netlist_ports $views/neptunite_int.v]
  item "netlist ports" [expr {[dict size $ports] > 0}] "[dict size $ports] port bits in neptunite_int.v"
}
if {![dict size $ports]} {
  finish
}

# LEF ABSTRACT
# Read into an empty database beside the technology LEF only.
if {$check eq "lef"} {
  group lef_read {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/neptunite_int.lef
  }
  set master [[ord::get_db] findMaster neptunite_int]
  if {$master eq "NULL"} {
    item "lef macro" 0 "no macro neptunite_int in neptunite_int.lef"
    finish
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # The die of the routed layout, from the header of its DEF.
  group lef_size {
    set file [open $results/6_final.def]
    set header ""
    while {[gets $file line] >= 0 && ![regexp {^\s*COMPONENTS\y} $line]} {
      append header $line "\n"
    }
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_dbu] ||
        ![regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $header -> x1 y1 x2 y2]} {
      error "no units or die area in the header of 6_final.def"
    }
    set die [list [expr {double($x2 - $x1) / $def_dbu}] [expr {double($y2 - $y1) / $def_dbu}]]
    set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    item "lef size" [expr {abs([lindex $size 0] - [lindex $die 0]) < 0.0005 &&
      abs([lindex $size 1] - [lindex $die 1]) < 0.0005 && [$master getType] eq "BLOCK"}] \
      [format "class %s, %.3f x %.3f um, die %.3f x %.3f um" [$master getType] {*}$size {*}$die]
  }

  # The edge and layer of each port group, as the floorplan places them.
  set edges {
    west  {M4 {force_* pos_*}}
    east  {M4 {mig_in_* mig_out_*}}
    south {M5 {cfg_* energy_* clk rst_n scan_*}}
  }
  set width [$master getWidth]
  set pins {}
  set misplaced {}
  set wrong_direction {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[rect $box]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$mterm getSigType] $shapes]
      continue
    }
    dict set pins $name 1
    if {[dict exists $ports $name] &&
        [string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
      lappend wrong_direction $name
    }
    set placed 0
    dict for {edge rule} $edges {
      lassign $rule layer patterns
      set matches 0
      foreach pattern $patterns {
        set matches [expr {$matches || [string match $pattern $name]}]
      }
      if {!$matches} continue
      set placed [llength $shapes]
      foreach shape $shapes {
        lassign $shape shape_layer x1 y1 x2 y2
        switch $edge {
          west  { set touches [expr {$x1 == 0}] }
          east  { set touches [expr {$x2 == $width}] }
          south { set touches [expr {$y1 == 0}] }
        }
        set placed [expr {$placed && $touches && $shape_layer eq $layer}]
      }
      break
    }
    if {!$placed} {
      lappend misplaced $name
    }
  }

  set missing {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    }
  }
  set extra {}
  dict for {name value} $pins {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  item "lef pins" [expr {![llength $missing] && ![llength $extra] && ![llength $wrong_direction]}] \
    "[dict size $pins] signal pins for [dict size $ports] ports, [llength $missing] missing[first $missing],\
    [llength $extra] extra[first $extra], [llength $wrong_direction] with another direction[first $wrong_direction]"
  item "lef pin edges" [expr {[dict size $pins] && ![llength $misplaced]}] \
    "[llength $misplaced] pins off their edge or layer[first $misplaced]"

  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
      item "lef $name" 0 "no supply pin $name"
      continue
    }
    lassign [dict get $supplies $name] sig_type shapes
    set off_m9 [llength [lsearch -all -not -index 0 $shapes M9]]
    item "lef $name" [expr {$sig_type eq $type && [llength $shapes] && !$off_m9}] \
      "use $sig_type, [llength $shapes] shapes, $off_m9 not on M9"
  }
  set others [lsearch -all -inline -not -regexp [dict keys $supplies] {^(VDD|VSS)$}]
  item "lef other supplies" [expr {![llength $others]}] "[llength $others] more supply pins[first $others]"
  finish
}

# LIBERTY MODELS
# Ports that may have no arc, with the reason.
set unarced {
  scan_en "held at 0 in the functional mode the models are written in"
}
if {$check eq "liberty"} {
  foreach corner {ss tt ff} {
    group "lib $corner" {
      read_liberty $views/neptunite_int_$corner.lib
      set cell [get_lib_cells -quiet neptunite_int_$corner/neptunite_int]
      if {$cell eq ""} {
        error "no cell neptunite_int in neptunite_int_$corner.lib"
      }
      set arced {}
      foreach arc_set [$cell timing_arc_sets] {
        # A clock tree arc has no related pin.
        foreach end [list [$arc_set from] [$arc_set to]] {
          if {$end ne "NULL"} {
            dict set arced [$end name] 1
          }
        }
      }

      set lib_ports {}
      set supplies {}
      set iterator [$cell liberty_port_iterator]
      while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
          dict set supplies [$port name] [get_property $port direction]
        } elseif {[$port is_bus]} {
          set members [$port member_iterator]
          while {[$members has_next]} {
            set member [$members next]
            dict set lib_ports [$member name] [get_property $member direction]
          }
          $members finish
        } else {
          dict set lib_ports [$port name] [get_property $port direction]
        }
      }
      $iterator finish

      set missing {}
      set wrong_direction {}
      set no_arc {}
      dict for {name direction} $ports {
        if {![dict exists $lib_ports $name]} {
          lappend missing $name
          continue
        }
        if {[dict get $lib_ports $name] ne $direction} {
          lappend wrong_direction $name
        }
        if {![dict exists $arced $name] && ![dict exists $unarced $name]} {
          lappend no_arc $name
        }
      }
      set extra {}
      foreach name [dict keys $lib_ports] {
        if {![dict exists $ports $name]} {
          lappend extra $name
        }
      }
      item "lib $corner pins" [expr {![llength $missing] && ![llength $extra] && ![llength $wrong_direction]}] \
        "[dict size $lib_ports] pins for [dict size $ports] ports, [llength $missing] missing[first $missing],\
        [llength $extra] extra[first $extra], [llength $wrong_direction] with another direction[first $wrong_direction]"
      item "lib $corner arcs" [expr {![llength $no_arc]}] \
        "[llength [$cell timing_arc_sets]] arc sets, [llength $no_arc] ports without an arc[first $no_arc],\
        [dict size $unarced] listed ([dict keys $unarced])"
      set supply_text [lmap {name direction} $supplies {string cat $name " " $direction}]
      item "lib $corner supplies" [expr {[dict size $supplies] == 2 && [dict exists $supplies VDD] &&
        [dict get $supplies VDD] eq "power" && [dict exists $supplies VSS] && [dict get $supplies VSS] eq "ground"}] \
        "supply pins: [join $supply_text {, }]"
    }
  }
  finish
}

# NETLIST, PARASITICS AND CONSTRAINTS
# One session for each mode and corner, against the flow's slack from the
# database in a session set up as the finish stage's report.
if {[regexp {^(func|shift)_(ss|ff)$} $check -> mode corner]} {
  set reference {}
  group reference {
    set file [open $reports/7_views_timing_$mode.txt]
    foreach line [split [read $file] "\n"] {
      if {[regexp "^$mode (ss|ff) (max|min) (-?\[0-9.\]+)\$" $line -> line_corner type slack]} {
        dict set reference $line_corner $type $slack
      } elseif {[string trim $line] ne ""} {
        error "unparsed line in 7_views_timing_$mode.txt: $line"
      }
    }
    close $file

    # In the functional mode, that session must agree with the finish stage's
    # own report, which gives the worst over both corners to 0.01 ps.
    if {$mode eq "func"} {
      set file [open $reports/6_final_timing.txt]
      set text [read $file]
      close $file
      foreach type {max min} {
        if {![regexp "worst slack $type (-?\[0-9.\]+)" $text -> flow]} {
          error "no worst slack $type in 6_final_timing.txt"
        }
        set worst [expr {min([dict get $reference ss $type], [dict get $reference ff $type])}]
        item "reference $type" [expr {abs($worst - $flow) <= 0.006}] \
          [format "%.3f ps from the database, %.2f ps in the finish report" $worst $flow]
      }
    }
  }
  if {![dict exists $reference $corner max] || ![dict exists $reference $corner min]} {
    item "reference $corner" 0 "no slack at $corner in 7_views_timing_$mode.txt"
    finish
  }

  set tag [dict get {ss SS ff FF} $corner]
  group "sta $check" {
    # sta's own name for the platform's single suppression
    suppress_msg 1212
    foreach vt {LVT SLVT RVT} {
      read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram7_256x256.lib
    read_verilog $views/neptunite_int.v
    if {![link_design neptunite_int]} {
      error "neptunite_int.v does not link"
    }
    read_sdc $views/neptunite_int_$mode.sdc
    read_spef $views/neptunite_int.spef

    # A driver whose net has no load has no wire and no parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
      error "report_parasitic_annotation gave no counts"
    }
    set listed [split [string trim $listed] "\n"]
    set loaded {}
    foreach name $listed {
      set pin [get_pins [string trim $name]]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded [string trim $name]
      }
    }
    item "$check parasitics" [expr {[llength $listed] == $unannotated && ![llength $loaded] && $partial == 0}] \
      "$unannotated drivers unannotated, [llength $loaded] of them with loads[first $loaded],\
      $partial partially annotated"

    foreach type {max min} {
      set slack [worst_slack -$type]
      set flow [dict get $reference $corner $type]
      item "$check [dict get {max setup min hold} $type]" [expr {abs($slack - $flow) <= 1.0}] \
        [format "%.3f ps from the views, %.3f ps from the database (1 ps allowed)" $slack $flow]
    }
  }
  finish
}

error "unknown check $check"
