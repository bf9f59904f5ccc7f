set folder $::env(ECO_FOLDER)
set step $::env(ECO_STEP)
if {$step ni {rounds route splice check}} {
  error "ECO_STEP is $step, not rounds, route, splice or check"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set scripts [file normalize [file dirname [info script]]/../scripts]
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
} else {
  set_thread_count 4
}

# CHECK STEP
# The splice step runs the checker on each database in a session of its
# own: a second check_drc in one session kept the first one's wires.
if {$step eq "check"} {
  read_db $::env(ECO_CHECK_DB)
  set_routing_layers -signal M2-M7 -clock M4-M7
  drt::check_drc -output_file $::env(ECO_CHECK_REPORT)
  exit
}

# ROUNDS
# The router's checker leaves out corner spacing between a routed wire and
# a held one (eco-06), so a round is judged by the whole-die check of the
# spliced database, against the check of the patched one: the checker finds
# markers on 1.0's wires read back (838 on the patched database of eco-06),
# which are not new. The check runs on the whole die because a -box check
# drops markers of nets that leave the box. Round 0 routes every changed net. Each later round
# starts from the last splice and routes again only the nets in its new
# markers between two nets, with a guard rectangle on the held net of each
# such marker (scripts/eco_route_round.py), until a splice adds none or the
# rounds run out.
# ECO_ROUTE_ROUNDS bounds the rounds and ECO_ROUTE_BUDGET (seconds) each
# route.
# Each step runs in a session of its own, with its settings in the
# environment; each key is put back afterwards one by one (unsetting the
# whole env array would cut it off from the environment).
proc substep {name arguments} {
  lappend arguments ECO_STEP $name
  set saved {}
  foreach {key value} $arguments {
    if {[info exists ::env($key)]} {
      dict set saved $key $::env($key)
    }
    set ::env($key) $value
  }
  set code [catch {exec {*}$::substep_prefix openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} result]
  foreach {key value} $arguments {
    if {[dict exists $saved $key]} {
      set ::env($key) [dict get $saved $key]
    } else {
      unset ::env($key)
    }
  }
  if {$code} {
    error "ECO $name step failed: $result"
  }
}
proc run_check {database report} {
  set start [clock seconds]
  substep check [list ECO_CHECK_DB $database ECO_CHECK_REPORT $report]
  set file [open $report]
  set text [read $file]
  close $file
  puts "ECO rounds: check_drc found [regexp -all -line {^\s*violation type:} $text] markers on [file tail $database] in [expr {[clock seconds] - $start}] s"
}

if {$step eq "rounds"} {
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] && $::env(ECO_ROUTE_ROUNDS) ne "" ? $::env(ECO_ROUTE_ROUNDS) : 6}]
  set budget [expr {[info exists ::env(ECO_ROUTE_BUDGET)] && $::env(ECO_ROUTE_BUDGET) ne "" ? $::env(ECO_ROUTE_BUDGET) : 2400}]
  # A route that has not ended clean after 8 iterations is held up by a
  # held wire or a guard (eco-07: 7 and 15 markers from iteration 6 to 16),
  # so it stops there and the held nets in its markers join it.
  if {![info exists ::env(ECO_ROUTE_ITERATIONS)] || $::env(ECO_ROUTE_ITERATIONS) eq ""} {
    set ::env(ECO_ROUTE_ITERATIONS) 8
  }
  set ::substep_prefix {}
  file delete -force $folder/guards.txt $folder/listed.txt $folder/eco_routed.odb
  close [open $folder/guards.txt w]
  file copy $folder/nets.txt $folder/listed.txt
  run_check $folder/patched.odb $folder/check_patched.rpt
  set base_odb $folder/patched.odb
  set base_def $folder/patched.def
  set nets $folder/nets.txt
  for {set round 0} {$round < $rounds} {incr round} {
    set dir $folder/round-$round
    file delete -force $dir
    file mkdir $dir
    file copy $nets $dir/nets.txt
    set start [clock seconds]
    # A marker that the router cannot clear names the held wire in its way:
    # that net joins the round and the route runs again, three times at most.
    set ::substep_prefix [list timeout $budget]
    for {set try 0} {1} {incr try} {
      if {![catch {substep route [list ECO_ROUND_DIR $dir ECO_BASE_DEF $base_def ECO_GUARDS $folder/guards.txt]} result]} {
        break
      }
      if {$try >= 3 || ![file exists $dir/held_in_markers.txt] || [file size $dir/held_in_markers.txt] == 0} {
        error $result
      }
      set file [open $dir/held_in_markers.txt]
      set blocking [split [string trim [read $file]] "\n"]
      close $file
      puts "ECO rounds: round $round routes again with the held nets in its markers: $blocking"
      set file [open $dir/nets.txt a]
      puts $file [join $blocking "\n"]
      close $file
      set file [open $folder/listed.txt a]
      puts $file [join $blocking "\n"]
      close $file
      file delete $dir/held_in_markers.txt
    }
    set ::substep_prefix {}
    substep splice [list ECO_ROUND_DIR $dir ECO_BASE_ODB $base_odb ECO_BASE_DEF $base_def]
    run_check $dir/spliced.odb $dir/check_spliced.rpt
    set verdict [exec $python $scripts/eco_route_round.py --before $folder/check_patched.rpt \
      --after $dir/check_spliced.rpt --listed $folder/listed.txt \
      --lef $platform/lef/asap7_tech_1x_201209.lef --guards $folder/guards.txt --next $dir/next.txt \
      --left $dir/markers.txt]
    puts "ECO rounds: round $round took [expr {[clock seconds] - $start}] s; $verdict"
    if {![regexp { (\d+) to mend } $verdict match mend]} {
      error "cannot read the round's verdict: $verdict"
    }
    set file [open $folder/listed.txt]
    set routed [llength [split [string trim [read $file]] "\n"]]
    close $file
    # The last round keeps its database when the rounds run out, and
    # markers_left.txt lists its new markers for check_eco_route, which
    # fails on any between two nets or with a cell.
    if {$mend == 0 || $round == $rounds - 1} {
      file copy $dir/spliced.odb $folder/eco_routed.odb
      file copy $dir/markers.txt $folder/markers_left.txt
      if {$mend == 0} {
        puts "ECO rounds: no new marker between nets after round $round; $routed nets routed"
      } else {
        puts "ECO rounds: the $rounds rounds are spent; round $round leaves $mend new markers between nets (markers_left.txt); $routed nets routed"
      }
      exit
    }
    # The next round's nets join the routed ones.
    set file [open $dir/next.txt]
    set next [split [string trim [read $file]] "\n"]
    close $file
    set file [open $folder/listed.txt]
    set listed [split [string trim [read $file]] "\n"]
    close $file
    set file [open $folder/listed.txt w]
    puts $file [join [lsort -unique [concat $listed $next]] "\n"]
    close $file
    set base_odb $dir/spliced.odb
    set base_def $dir/spliced.def
    set nets $dir/next.txt
  }
}

set round [expr {[info exists ::env(ECO_ROUND_DIR)] ? $::env(ECO_ROUND_DIR) : $folder}]
set file [open $round/nets.txt]
set names {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend names $line
  }
}
close $file
if {![llength $names]} {
  error "$round/nets.txt lists no net"
}

# ROUTE STEP
# The scratch session reads a DEF in which every net outside nets.txt is a
# special net, whose wires the routers take as fixed shapes, so only the
# listed nets are routed.
if {$step eq "route"} {
  file delete -force $round/held.def $round/routed.def $round/routed_with_markers.def $round/route_drc.rpt
  set base_def [expr {[info exists ::env(ECO_BASE_DEF)] ? $::env(ECO_BASE_DEF) : "$folder/patched.def"}]
  set guards {}
  if {[info exists ::env(ECO_GUARDS)] && [file size $::env(ECO_GUARDS)] > 0} {
    set guards [list --guards $::env(ECO_GUARDS)]
  }
  exec $python $scripts/eco_hold_wires.py --def $base_def --nets $round/nets.txt \
    --lef $platform/lef/asap7_tech_1x_201209.lef --out $round/held.def {*}$guards >@ stdout

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  if {[info exists ::env(CELL_LEFS)]} {
    set cell_lefs $::env(CELL_LEFS)
  } else {
    set cell_lefs [list \
      $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
      $platform/lef/fakeram7_256x256.lef]
  }
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $round/held.def
  set block [ord::get_db_block]

  set listed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
      error "listed net $name is not an unrouted regular net of held.def"
    }
    dict set listed $name $net
  }
  set regular 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr regular
    }
  }
  if {$regular != [dict size $listed]} {
    error "held.def has $regular regular nets for [dict size $listed] listed ones"
  }
  puts "ECO route: [dict size $listed] nets to route, [expr {[llength [$block getNets]] - $regular}] nets held"

  # SPACING RULE
  # The router leaves out corner spacing between a routed wire and a held
  # one. ECO_ROUTE_SPACING ({M2:0.022 M3:0.022}, say) gives the listed nets
  # a rule of wider spacing in this session only, taken off again before the
  # wires are written.
  set spaced {}
  if {[info exists ::env(ECO_ROUTE_SPACING)] && $::env(ECO_ROUTE_SPACING) ne ""} {
    create_ndr -name eco_spacing -spacing $::env(ECO_ROUTE_SPACING)
    dict for {name net} $listed {
      if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr eco_spacing -net $name
        lappend spaced $net
      }
    }
    puts "ECO route: [llength $spaced] listed nets routed with spacing $::env(ECO_ROUTE_SPACING)"
  }

  # GLOBAL ROUTE
  # The same layers as the route stage. The held wires take their tracks
  # out of the global router's capacity, so overflow is allowed here and
  # the detailed router's markers decide.
  set start [clock seconds]
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion -verbose

  # DETAILED ROUTE
  # The router runs to its own end. Its count leaves out one held shape
  # against another, and on a 15,000-net test it also left out corner
  # spacing and some end-of-line and spacing markers of routed wires against
  # held ones. The splice step's check finds both.
  # ECO_ROUTE_ITERATIONS stops the router after that iteration, for a trial
  # whose markers name the held wires in the way.
  set iteration_arguments {}
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
    set iteration_arguments [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  }
  detailed_route {*}$iteration_arguments -output_drc $round/route_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
  puts "ECO route: $markers markers after [expr {[clock seconds] - $start}] s"

  if {![file exists $round/route_drc.rpt]} {
    error "detailed routing wrote no DRC report"
  }
  set file [open $round/route_drc.rpt]
  set text [read $file]
  close $file
  set reported [regexp -all -line {^\s*violation type:} $text]
  if {$reported != $markers} {
    error "route_drc.rpt lists $reported markers and the router counted $markers"
  }
  # A marker that the router cannot clear names the held wire in its way,
  # which has to join nets.txt. The wiring goes to a DEF of its own, so
  # that the splice step never reads it.
  if {$markers} {
    write_def $round/routed_with_markers.def
    set held {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set held $name 1
      }
    }
    set file [open $round/held_in_markers.txt w]
    puts -nonewline $file [join [dict keys $held] "\n"]
    close $file
    error "detailed routing ended with $markers markers, see $round/route_drc.rpt; held nets in them: [dict keys $held]"
  }
  set unrouted {}
  dict for {name net} $listed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] listed nets have no wiring: [lrange $unrouted 0 9]"
  }
  foreach net $spaced {
    $net setNonDefaultRule NULL
  }
  write_def $round/routed.def
  # The wires still name the rule, which the patched design lacks. Its
  # widths are the layers' own, so the name goes and the shapes stay.
  if {[llength $spaced]} {
    set file [open $round/routed.def]
    set text [read $file]
    close $file
    set file [open $round/routed.def w]
    puts -nonewline $file [string map {" TAPERRULE eco_spacing" ""} $text]
    close $file
  }
  puts "ECO route: every listed net routed, 0 markers"
  exit
}

# SPLICE STEP
# read_db of the round's start and read_def -floorplan_initialize replace
# the wires of the nets in splice.def and keep every other object, guides
# and placement status included. The listed nets keep the guides of their
# old route, and the reader reverses the order of their pins. A fresh
# database read from a spliced DEF lost the global route guides and turned
# LOCKED cells FIRM, and read_def -incremental leaves nets alone. The
# rounds step checks the result.
set base_odb [expr {[info exists ::env(ECO_BASE_ODB)] ? $::env(ECO_BASE_ODB) : "$folder/patched.odb"}]
set base_def [expr {[info exists ::env(ECO_BASE_DEF)] ? $::env(ECO_BASE_DEF) : "$folder/patched.def"}]
file delete -force $round/splice.def $round/spliced.def $round/spliced.odb $round/check_spliced.rpt
exec $python $scripts/eco_splice_wires.py splice --routed $round/routed.def \
  --patched $base_def --nets $round/nets.txt --out $round/splice.def >@ stdout
read_db $base_odb
read_def -floorplan_initialize $round/splice.def
write_db $round/spliced.odb
write_def $round/spliced.def
exec $python $scripts/eco_splice_wires.py compare --before $base_def \
  --after $round/spliced.def --routed $round/routed.def --nets $round/nets.txt >@ stdout
if {![design_is_routed -verbose]} {
  error "the spliced database has unrouted nets"
}
puts "ECO splice: [llength $names] nets spliced into [file tail $round]/spliced.odb"
