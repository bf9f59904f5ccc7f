#!/bin/bash
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: scan_shift_sim.sh DATABASE WORK_DIR" >&2
  exit 2
fi
database=$(realpath -m "$1")
work=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=/tmp

if [[ ! -f $database ]]; then
  echo "SCAN FAIL: $database does not exist"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# NETLIST AND CHAINS
# Taps, fill and decaps have no function and stay out of the netlist.
cat > "$work/netlist.tcl" <<EOF
source $root/scripts/checks_common.tcl
read_db $database
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [\$block getInsts] { [\$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster \$master] getType]
  if {\$type in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend physical \$master
  }
}
write_verilog -remove_cells \$physical $work/netlist.v
set file [open $work/chains.txt w]
for {set chain 0} {\$chain < 9} {incr chain} {
  set trace [trace_chain \$block \$chain]
  puts \$file [list \$chain [llength [dict get \$trace flops]] [expr {[dict get \$trace inversions] % 2}] \
    [dict get \$trace end] [dict get \$trace problem]]
}
close \$file
EOF
openroad -no_init -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || {
  tail -5 "$work/netlist.log"
  echo "SCAN FAIL: could not write the netlist"
  exit 1
}

plusargs=()
while read -r chain length inverted end problem; do
  if [[ $end != "scan_out[$chain]" || -n $problem ]]; then
    echo "SCAN FAIL: chain $chain traced to '$end' $problem"
    exit 1
  fi
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < <(tr -d '{}' < "$work/chains.txt")
if [[ ${#plusargs[@]} -ne 18 ]]; then
  echo "SCAN FAIL: $work/chains.txt does not list nine chains"
  exit 1
fi

# CELL MODELS
# Logic and flops come from the kit's Liberty, which leaves out the clock
# gates. Each gate master gets the ICG model under its own name.
libs=()
for vt in LVT SLVT RVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
yosys -q -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}") write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || {
  tail -5 "$work/cells.log"
  echo "SCAN FAIL: could not read the cell models"
  exit 1
}
for master in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$work/netlist.v" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_L/$master/" "$root/tb/models/ICGx1_ASAP7_75t_L.v" > "$work/$master.v"
done

# SIMULATION
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --top-module scan_shift_tb --Mdir "$work/obj" \
  "$root/tb/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" "$work"/ICG*.v \
  "$root/tb/models/fakeram7_256x256.v" > "$work/build.log" 2>&1 || {
  grep -m 5 '%Error' "$work/build.log" || tail -5 "$work/build.log"
  echo "SCAN FAIL: the netlist did not build"
  exit 1
}
built=$(date +%s)
"$work/obj/Vscan_shift_tb" "${plusargs[@]}" | tee "$work/sim.log"
echo "netlist and build $(( built - start )) s, simulation $(( $(date +%s) - built )) s"
if [[ $(grep '^SCAN' "$work/sim.log" | tail -n 1) != "SCAN PASS"* ]] || grep -q "SCAN FAIL" "$work/sim.log"; then
  exit 1
fi
