source [file join [file dirname [info script]] lane_stages.tcl]

set database $::env(ACCEPTANCE_DB)
set report $::env(REPORTS)/unit_cells.txt
set started [clock seconds]
file delete $report

proc fail {message} {
  file delete $::report.part
  puts "unit cells: FAILED, $message"
  exit 1
}

# ROWS
# The design has two lanes only, as the RTL checks.
set units {
  lanes[0].u_lane lanes[1].u_lane lanes[0].u_prefetcher lanes[1].u_prefetcher
  u_atom_store u_slot_allocator u_migration_in u_migration_out u_write_crossbar
  u_step_control u_thermostat u_energy_accumulator u_config_ring u_reset_sync
}
set shared "shared between units"
set kinds {
  macros         "SRAM macros"
  clock          "clock tree"
  port           "port buffers"
  repair         "repair buffers"
  hold           "hold buffers"
  tie            "ties"
  tap            "taps"
  endcap         "end caps"
  fill           "fill"
}
set rows [concat $units [list $shared] [dict values $kinds]]

# Buffers added after synthesis, by the names that their tools give.
set tool_buffers {
  clock  {^(clkbuf_|clkload|delaybuf_|clock_(split|copy|delay)_|sram_clock_)}
  port   {^(input|output|scan_en_input)\d+$}
  hold   {^(hold|eco_hold_)\d+$}
  repair {^(place|rebuffer|split|wire|max_length|fanout|load_slew)\d+$|^(grt|eco)_split_\d+$}
}

# ATTRIBUTION
# Macros and clock gates go by name, and flops by their clock gate, by
# cfg_clk (the configuration ring's alone) or by name. Synthesis names a flop
# after a wire that it drives, which at a unit's output can be the top
# level's or the next unit's, so the aliases give such flops their unit from
# the RTL. A flop without a name (a state register encoded anew) goes to the
# units that its output reaches.
# Logic goes to the unit whose register, clock gate and macro inputs it
# feeds, walking back through logic to registers, macros and ports. A cell
# that two units reach is shared, unless a single unit feeds it. An output
# port counts as the units behind it. The atom store was mapped as its own
# module, so its ports keep the top level's wire names (bank_*, current_is_b).
# Its walk stops there, and its read multiplexer is the logic that the macro
# outputs feed. Buffers added after synthesis go by kind.
set clock_units {cfg_clk u_config_ring}
# Banks 2 and 3 share the read addresses of banks 0 and 1, so synthesis kept
# bank_read_address[15:0], lane 0's address and then lane 1's.
set aliases {
  {^lanes\[\d+\]\.u_lane\.(reset|run)_reg$}                                   u_reset_sync
  {^lanes\[\d+\]\.u_lane\.(scale\[\d+\]|scale_load)_reg$}                     u_thermostat
  {^lanes\[\d+\]\.u_lane\.scale_loaded_reg$}                                  u_step_control
  {^lanes\[\d+\]\.u_prefetcher\.start_reg$}                                   u_step_control
  {^(current_is_b|step_parity|energy_(send|clear)|status_\w+?(\[\d+\])?)_reg$} u_step_control
  {^bank_read_address\[[0-7]\]_reg$}                                          lanes[0].u_prefetcher
  {^bank_read_address\[([89]|1[0-5])\]_reg$}                                  lanes[1].u_prefetcher
}

proc unit_of_name {name} {
  if {[regexp {^(lanes\[\d+\]\.u_[a-z]+|u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# DATABASE
if {![file exists $database]} {
  fail "$database does not exist"
}
if {[catch {read_db $database} message]} {
  fail "$database could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database has no block"
}
puts "database [lane_source $database]"

# PINS
# Nets and instances are kept by id. An instance's pins come in the order of
# its master's. Clock and scan pins are kept out of the walks, which would
# otherwise follow the scan chains from unit to unit.
proc master_roles {master} {
  set name [$master getName]
  if {![info exists ::roles($name)]} {
    set roles {}
    foreach mterm [$master getMTerms] {
      set role skip
      if {[$mterm getSigType] ni {POWER GROUND}} {
        switch [$mterm getIoType] {
          INPUT {
            if {[$mterm getName] in {CLK clk}} {
              set role clock
            } elseif {[$master isSequential] && [$mterm getName] in {SI SE}} {
              set role scan
            } else {
              set role input
            }
          }
          OUTPUT { set role output }
        }
      }
      lappend roles $role
    }
    set ::roles($name) $roles
  }
  return $::roles($name)
}

foreach inst [$block getInsts] {
  set id [$inst getId]
  set instances($id) $inst
  set inputs($id) {}
  set outputs($id) {}
  foreach iterm [$inst getITerms] role [master_roles [$inst getMaster]] {
    if {$role in {skip scan}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set net_id [$net getId]
    switch $role {
      input  { lappend inputs($id) $net_id; lappend loads($net_id) $id }
      output { lappend outputs($id) $net_id; set driver($net_id) $id }
      clock  { set clock_net($id) $net_id }
    }
  }
}

# The clock gate or port at the root of a clock net, through buffers.
proc clock_root {net_id} {
  if {[info exists ::clock_roots($net_id)]} {
    return $::clock_roots($net_id)
  }
  set root ""
  if {[info exists ::driver($net_id)]} {
    set id $::driver($net_id)
    set master [$::instances($id) getMaster]
    if {[string match ICG* [$master getName]]} {
      set root [list gate [plain [$::instances($id) getName]]]
    } elseif {[chain_is_buffer $master] && [llength $::inputs($id)] == 1} {
      set root [clock_root [lindex $::inputs($id) 0]]
    }
  } else {
    foreach bterm [[odb::dbNet_getNet $::block $net_id] getBTerms] {
      set root [list port [$bterm getName]]
    }
  }
  set ::clock_roots($net_id) $root
  return $root
}

proc register_unit {name clock_net_id} {
  lassign [clock_root $clock_net_id] kind source
  if {$kind eq "gate"} {
    return [unit_of_name $source]
  }
  if {$kind eq "port" && [dict exists $::clock_units $source]} {
    return [dict get $::clock_units $source]
  }
  foreach {pattern unit} $::aliases {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return [unit_of_name $name]
}

proc tool_kind {name} {
  foreach {kind pattern} $::tool_buffers {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

# CLASSES
set named {}
set unplaced {}
set logic {}
set pending {}
foreach id [array names instances] {
  set inst $instances($id)
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  set anonymous [regexp {^_\d+_$} $name]
  switch [$master getType] {
    CORE_SPACER { set row($id) fill; continue }
    CORE_TIEHIGH - CORE_TIELOW { set row($id) tie; continue }
    CORE_WELLTAP {
      if {[string match TAP_* $name]} {
        set row($id) tap
      } elseif {[string match PHY_EDGE_* $name]} {
        set row($id) endcap
      } else {
        lappend unplaced "$name (well tap)"
      }
      continue
    }
  }
  if {[$master isBlock]} {
    set unit [unit_of_name $name]
    dict incr named $unit
    set anchor($id) $unit
    set row($id) macros
  } elseif {[$master isSequential]} {
    if {[string match ICG* [$master getName]] || ![info exists clock_net($id)]} {
      set unit [unit_of_name $name]
    } else {
      set unit [register_unit $name $clock_net($id)]
    }
    if {$unit eq "" && $anonymous} {
      lappend pending $id
      continue
    }
    dict incr named [unit_of_name $name]
    set anchor($id) $unit
    set row($id) $unit
  } elseif {$anonymous || ![chain_is_buffer $master]} {
    lappend logic $id
    continue
  } else {
    set kind [tool_kind $name]
    if {$kind eq ""} {
      lappend unplaced "$name ([$master getName])"
      continue
    }
    set row($id) $kind
    continue
  }
  if {$unit ni $units} {
    lappend unplaced "$name ([expr {$unit eq "" ? "no unit" : "unit $unit"}])"
    unset anchor($id) row($id)
  }
}
foreach unit $units {
  if {![dict exists $named $unit]} {
    fail "no register or macro is named under $unit"
  }
}

# READ MULTIPLEXER
# Repair can put buffers between a macro output and the multiplexer.
proc source_of {net_id} {
  for {set depth 0} {$depth < 16 && [info exists ::driver($net_id)]} {incr depth} {
    set id $::driver($net_id)
    if {![info exists ::row($id)] || $::row($id) ni {repair hold}} {
      return $id
    }
    set net_id [lindex $::inputs($id) 0]
  }
  return ""
}

foreach id $logic {
  foreach net_id $inputs($id) {
    set source [source_of $net_id]
    if {$source ne "" && [[$instances($source) getMaster] isBlock]} {
      set anchor($id) u_atom_store
      set row($id) u_atom_store
      break
    }
  }
}

# STATE REGISTERS
proc fanout_units {id} {
  set units {}
  set seen($id) 1
  set queue $::outputs($id)
  while {[llength $queue]} {
    set next {}
    foreach net_id $queue {
      if {![info exists ::loads($net_id)]} continue
      foreach load $::loads($net_id) {
        if {[info exists seen($load)]} continue
        set seen($load) 1
        if {[info exists ::anchor($load)]} {
          dict set units $::anchor($load) 1
        } elseif {![[$::instances($load) getMaster] isSequential]} {
          lappend next {*}$::outputs($load)
        }
      }
    }
    set queue $next
  }
  return [dict keys $units]
}

foreach id $pending {
  set reached [fanout_units $id]
  set unit [expr {[llength $reached] == 1 ? [lindex $reached 0] : $shared}]
  set anchor($id) $unit
  set row($id) $unit
}

# WALKS
proc mark {array id label} {
  upvar #0 $array marks
  if {![info exists marks($id)]} {
    set marks($id) $label
  } elseif {$marks($id) ne $label} {
    set marks($id) $::shared
  }
}

proc drivers {net_ids} {
  set found {}
  foreach net_id $net_ids {
    if {[info exists ::driver($net_id)] && ![info exists ::store_ports($net_id)]} {
      lappend found $::driver($net_id)
    }
  }
  return $found
}

proc walk_back {label seeds} {
  set queue $seeds
  while {[llength $queue]} {
    set next {}
    foreach id $queue {
      if {[info exists ::anchor($id)] || [info exists ::back($label,$id)]} continue
      set ::back($label,$id) 1
      mark sinks $id $label
      lappend next {*}[drivers $::inputs($id)]
    }
    set queue $next
  }
}

proc walk_forward {label net_ids} {
  set queue $net_ids
  while {[llength $queue]} {
    set next {}
    foreach net_id $queue {
      if {![info exists ::loads($net_id)]} continue
      foreach id $::loads($net_id) {
        if {[info exists ::anchor($id)] || [info exists ::forward($label,$id)]} continue
        set ::forward($label,$id) 1
        mark sources $id $label
        lappend next {*}$::outputs($id)
      }
    }
    set queue $next
  }
}

proc units_behind {net_id} {
  set units {}
  set queue [list $::driver($net_id)]
  while {[llength $queue]} {
    set next {}
    foreach id $queue {
      if {[info exists seen($id)]} continue
      set seen($id) 1
      if {[info exists ::anchor($id)]} {
        dict set units $::anchor($id) 1
      } else {
        lappend next {*}[drivers $::inputs($id)]
      }
    }
    set queue $next
  }
  return [dict keys $units]
}

# STORE PORTS
foreach net [$block getNets] {
  if {[regexp {^(bank_(read|read_address|write|write_address|write_data)|current_is_b)(\[\d+\])?$} \
    [plain [$net getName]]]} {
    set store_ports([$net getId]) 1
  }
}
if {![array size store_ports]} {
  fail "no net is named after a port of the atom store"
}

set back_seeds {}
set forward_seeds {}
foreach id [array names anchor] {
  dict lappend back_seeds $anchor($id) {*}[drivers $inputs($id)]
  dict lappend forward_seeds $anchor($id) {*}$outputs($id)
}
dict for {label ids} $back_seeds {
  walk_back $label $ids
}
dict for {label net_ids} $forward_seeds {
  walk_forward $label $net_ids
}

set port_nets [array names store_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend port_nets [[$bterm getNet] getId]
  }
}
foreach net_id $port_nets {
  if {![info exists driver($net_id)]} continue
  set behind [units_behind $net_id]
  set label [expr {[llength $behind] == 1 ? [lindex $behind 0] : $shared}]
  walk_back $label [list $driver($net_id)]
}

# LOGIC
# Logic that only one other unit feeds is counted as boundary, because there
# the rule decides the row.
foreach id $logic {
  if {[info exists row($id)]} continue
  if {![info exists sinks($id)]} {
    lappend unplaced "[plain [$instances($id) getName]] (feeds no register, macro or port)"
    continue
  }
  set row($id) $sinks($id)
  if {![info exists sources($id)]} continue
  if {$sinks($id) eq $shared} {
    set row($id) $sources($id)
  } elseif {$sources($id) ni [list $shared $sinks($id)]} {
    set boundary($id) 1
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] instances fit no row: [join [lrange $unplaced 0 9] {, }]"
}

# TABLE
set micron [$block getDbUnitsPerMicron]
foreach name [concat $rows total] {
  set cells($name) 0
  set edge($name) 0
  set area($name) 0.0
}
foreach id [array names row] {
  set name [expr {[dict exists $kinds $row($id)] ? [dict get $kinds $row($id)] : $row($id)}]
  set master [$instances($id) getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  foreach sum [list $name total] {
    incr cells($sum)
    incr edge($sum) [info exists boundary($id)]
    set area($sum) [expr {$area($sum) + $cell_area}]
  }
}
set instance_count [llength [$block getInsts]]
if {$cells(total) != $instance_count} {
  fail "the rows hold $cells(total) cells, the database $instance_count instances"
}

file mkdir [file dirname $report]
set file [open $report.part w]
puts $file "Cells by unit, [lane_source $database]"
puts $file "Flops by clock gate, clock or name, logic by the units whose registers, macro inputs"
puts $file "and output ports it feeds, cells added after synthesis by kind. Boundary counts the"
puts $file "logic in a row that only one other unit's registers feed."
puts $file ""
puts $file [format "%-24s %7s %9s %10s" row cells boundary "area um2"]
foreach name [concat $rows total] {
  puts $file [format "%-24s %7d %9d %10.1f" $name $cells($name) $edge($name) $area($name)]
}
close $file
file rename -force $report.part $report

puts "unit cells: $cells(total) instances in [llength $rows] rows"
puts "unit cells: written to $report in [expr {[clock seconds] - $started}] s"
