# Floorplan stage: netlist to 2_floorplan.odb
source flow/common/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set build_dir $::env(BUILD_DIR)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $kit_sram_lef

foreach lib [kit_liberty SS {L R SL}] {
  read_liberty $lib
}
read_liberty $kit_sram_lib

read_verilog $build_dir/1_synth.v
link_design $design

source flow/$design/floorplan.tcl

# Scan flops in place of plain ones, ahead of placement
source scripts/insert_scan.tcl
scan_swap_flops

report_design_area
write_db $build_dir/2_floorplan.odb
