# Routing stage: 4_cts.odb to 5_route.odb, timed at SS and FF
source flow/common/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
set build_dir $::env(BUILD_DIR)

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [kit_liberty $corner {L R SL}] {
    read_liberty -corner $corner $lib
  }
  foreach lib [macro_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
# With a router that runs once a session (global_route_sessions 2), the
# stage runs twice: ROUTE_PHASE=global routes and repairs, and
# ROUTE_PHASE=detail routes the repaired database afresh and in detail.
set phase [expr {[info exists ::env(ROUTE_PHASE)] ? $::env(ROUTE_PHASE) : "all"}]
if {$phase eq "detail"} {
  read_db $build_dir/5_repair.odb
} else {
  read_db $build_dir/4_cts.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

kit_wire_rc
set_dont_use $kit_dont_use
kit_place_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer

set block [ord::get_db_block]

# Global routing capacity by layer
dict for {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route; with overflow the stage stops here
if {![info exists global_route_flags]} {
  set global_route_flags {}
}
set command [list global_route {*}$global_route_flags -congestion_iterations 50 \
  -congestion_report_file $build_dir/5_congestion[expr {$phase eq "detail" ? "_detail" : ""}].rpt -verbose]
set routed [catch {tee -variable global_log $command} message]
set overflow -1
foreach line [split $global_log \n] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$routed || $overflow != 0} {
  write_db $build_dir/5_global.odb
  error "route: global route ended with overflow $overflow: $message"
}
puts "route: global route overflow 0"

# Slew and capacitance repair on global-route parasitics. Setup is not
# repaired here: in run K1 repair_timing on global-route parasitics had not
# finished one pass after 25 minutes at 78,000 cells. The scripted ECO stage
# repairs timing on the extracted, routed database instead.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Hold is repaired here too, with the level's margin: on the partition's E5
# routing, hold read -11.8 ps at global route and -18.1 ps extracted, and
# only the final stage's full reroute (two hours) mended it. Hold repair on
# global-route parasitics takes minutes, where setup repair did not (K1).
if {$phase eq "global"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin_ps
  detailed_placement
  write_db $build_dir/5_repair.odb
  puts [format "route: repaired on global-route parasitics, setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  exit
} elseif {$phase eq "all"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin_ps
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/5_congestion_repair.rpt
  estimate_parasitics -global_routing
}
set global_setup [sta::worst_slack -max]
set global_setup_total [sta::total_negative_slack -max]
set global_hold [sta::worst_slack -min]
write_db $build_dir/5_global.odb

# Detailed route
detailed_route -output_drc $build_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $detailed_route_end_iter
set violations 0
set drc_report [open $build_dir/5_route_drc.rpt]
foreach line [split [read $drc_report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc_report

# ASAP7's technology LEF has no antenna rules, so this finds nothing by
# construction and no diodes are inserted
check_antennas -report_file $build_dir/5_antennas.rpt
set antennas [ant::antenna_violation_count]

# Filler, supply pins connected
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# Extracted timing, one SPEF read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_route.spef
}
flow_read_sdc_extracted

# Report
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build_dir/5_route_report.txt w]
puts $report [format "global route: overflow %d, worst setup %.1f ps, total %.1f ps, worst hold %.1f ps" \
  $overflow $global_setup $global_setup_total $global_hold]
puts $report [format "worst setup slack (ps)  %.1f" [sta::worst_slack -max]]
puts $report [format "total negative setup slack (ps)  %.1f" [sta::total_negative_slack -max]]
puts $report [format "setup violating endpoints  %d" [sta::endpoint_violation_count max]]
puts $report [format "worst hold slack (ps)  %.1f" [sta::worst_slack -min]]
puts $report [format "total negative hold slack (ps)  %.1f" [sta::total_negative_slack -min]]
puts $report [format "hold violating endpoints  %d" [sta::endpoint_violation_count min]]
puts $report [format "slew and capacitance violations  %d %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
puts $report "router violations  $violations"
puts $report "antenna violations  $antennas"

foreach {side title} {max setup min hold} {
  puts $report "\nworst $title paths: slack (ps), startpoint, endpoint"
  set path_ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend path_ends [list [get_property $path_end slack] $path_end]
  }
  foreach item [lrange [lsort -real -index 0 $path_ends] 0 4] {
    set path_end [lindex $item 1]
    puts $report [format "  %8.1f  %s  %s" [lindex $item 0] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
}
puts $report [format "\ncells %d, cell area %.0f um2" $cells $cell_area]
close $report
puts [read [open $build_dir/5_route_report.txt]]

report_wire_length -summary -detailed_route
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_design_area
