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

# The SDC holds scan_en and test_mode low, as sign-off's functional mode
# needs. Freed here, their nets get buffered and the shift paths are seen.
unset_case_analysis [get_ports {scan_en test_mode}]

kit_wire_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Global placement, pins and SRAMs fixed
global_placement -timing_driven -routability_driven -density $place_density {*}[kit_place_padding]

# Scan chains by location
source scripts/insert_scan.tcl
scan_stitch_chains $scan_core_clock $scan_core_chains $scan_ring_clock $build_dir/scan_chains.txt

# Electrical and setup repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10

# Without its last-gasp phase, because on this block that phase took the
# TNS from -108 ps to -732 ps at an unchanged WNS
repair_timing -setup -repair_tns 100 -skip_last_gasp

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
source flow/common/report.tcl
