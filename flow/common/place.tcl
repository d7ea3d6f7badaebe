# Placement stage: 2_floorplan.odb to 3_place.odb, timed at SS
source flow/common/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set build_dir $::env(BUILD_DIR)

foreach lib [kit_liberty SS {L R SL}] {
  read_liberty $lib
}
read_liberty $kit_sram_lib
read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)

source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Global placement, pins and SRAMs fixed
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
source scripts/insert_scan.tcl
scan_stitch_chains $scan_core_clock $scan_core_chains $scan_ring_clock $build_dir/scan_chains.txt

# Electrical and setup repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
source flow/common/report.tcl
