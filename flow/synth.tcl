yosys -import

set top neptunite_int
set results $::env(RESULTS)
set reports $::env(REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# LVT comes first, so flops, ties and buffers are LVT. ABC may also pick SLVT
# logic, and the share of SLVT cells is checked at the end.
proc corner_libs {vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  lappend logic_libs {*}[corner_libs $vt]
}
set macro_lib $lib_dir/fakeram7_256x256.lib
foreach lib [concat $logic_libs $macro_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
# DFFHQx4 has no scan twin. Scan flops come from the scan stage and clock
# gates from the RTL, never from the mapper.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use_args -dont_use $pattern
}

# READ
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  --top $top -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc

# Synchronizer flops must stay out of the scan chains. Mark them while the
# module names are still there, and list them after mapping.
setattr -set synchronizer 1 {bit_sync$*/t:$dff} {reset_sync$*/t:$dff}

# COARSE, HIERARCHICAL
synth -top $top -run :fine -booth
tee -q -o $reports/synth_coarse_stat.txt stat

# Per-module counts come from a quick hierarchical mapping of a copy.
design -save coarse
synth -top $top -run fine:check -noabc
dfflibmap -liberty $flop_lib {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args
opt_clean
tee -q -o $reports/synth_hier_stat.txt stat {*}$liberty_args -liberty $macro_lib
design -load coarse

# Each unit under the top, with the cells of everything below it, from the
# hierarchy table, whose lines give each module's own cells and area. A
# module's list of submodules has a dash for the area, and is left out.
set units {}
set file [open $reports/synth_hier_stat.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\d+)\s+[0-9.E+]+\s+\S+\$neptunite_int\.(\S+)$} $line -> count path]} {
    regexp {^(lanes\[\d+\]\.)?[^.]+} $path unit
    dict incr units $unit $count
  }
}
close $file
set file [open $reports/synth_units.txt w]
dict for {unit count} $units {
  puts $file [format "%8d  %s" $count $unit]
}
close $file

# FLATTEN
# The atom store is kept as a module until ABC has mapped it. Flattened
# first, ABC folds each bank's A/B read multiplexer into the prefetcher's bank
# select, the placer puts those gates in the lanes, and both read words of
# every bank then cross a macro column.
setattr -mod -set keep_hierarchy 1 {atom_store$*}
flatten
synth -top $top -flatten -run coarse:fine -booth
synth -top $top -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# FLOPS
yosys rename -wire -suffix _reg {t:$*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $results/1_synth.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
# The script maps and sizes for the least delay, with no target. Yosys
# writes a -D target only into its own scripts, and sizing to the period
# (a trial with the target written in) left placed setup 28 ps worse, since
# ABC sees no wire, setup time or uncertainty. The script maps once: with
# three rounds of restructuring and mapping between the first and the last
# mapping, ABC rebuilt the drift add's parallel-prefix carry as a ripple of
# MAJ cells (synth-02), and one mapping gave 8% fewer cells and 13.5 ps of
# placed slack where the rounds gave -0.8 ps (synth-03).
abc -script $::env(FLOW_DIR)/synth.abc \
  -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
# Flattened after mapping, the store's macros and wires keep the names of a
# flat synthesis.
setattr -mod -unset keep_hierarchy {atom_store$*}
flatten
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECK AND WRITE
tee -q -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
tee -q -o $results/1_synth.sync select -list a:synchronizer

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

# VT MIX
# The specification allows SLVT for at most 35% of the cells.
set slvt 0
set total 0
set file [open $reports/synth_stat.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|SL)$} $line -> count vt]} {
    incr total $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
  }
}
close $file
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
if {$slvt > 0.35 * $total} {
  error "SLVT share above 35%"
}
