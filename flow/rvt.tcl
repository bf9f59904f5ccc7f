# R CELLS
# The ECO makes hold delay by swapping L cells on short paths to their R
# twins. In the platform's LEF an R cell has the L cell's outline, pins and
# obstructions, so a swap keeps every wire. Stages before the ECO never meet
# an R cell: each session that reads the design after the ECO sources this
# file after setup.tcl, for the masters and the Liberty of both corners.
if {[[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach {corner tag} {ss SS ff FF} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
}
# Repair elsewhere never picks an R cell.
set_dont_use [get_lib_cells *_ASAP7_75t_R]
