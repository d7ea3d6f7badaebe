# Clock tree stage of the top: 3_place.odb to 4_cts.odb, setup at SS and hold at FF
source flow/common/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [kit_liberty $corner {L R SL}] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $handoff_dir/${partition_master}_$corner.lib
}
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
source $handoff_dir/${partition_master}_clock_SS.tcl

source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer

set block [ord::get_db_block]

# Partition clock gates: each drives one partition's clock pin
set partition_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set source [[[$inst findITerm CLK] getNet] getName]
      lappend partition_gates [list $inst $source \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $partition_gates] != 2 * $partition_count} {
  error "cts: [llength $partition_gates] partition clock gates, expected [expr {2 * $partition_count}]"
}
set gate_master [[ord::get_db] findMaster $partition_gate_cell]
foreach gate $partition_gates {
  [lindex $gate 0] swapMaster $gate_master
}

# Two roots at each clock port: the partitions' feed and the top's registers.
# The register root gets the delay that lines the top's registers up with the
# partitions' own registers. Their cell is kept off the tree builder's list,
# which skips a net whose driver is on it.
set roots {}
foreach clock {clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set feed_pins {}
  set register_pins {}
  foreach iterm [$port_net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[lsearch -exact -index 0 $partition_gates [$iterm getInst]] >= 0} {
      lappend feed_pins $pin
      set feed_sample $iterm
    } else {
      lappend register_pins $pin
      set register_sample $iterm
    }
  }
  if {[llength $feed_pins] != $partition_count} {
    error "cts: $clock reaches [llength $feed_pins] partition gates, expected $partition_count"
  }
  foreach kind {partition register} pins [list $feed_pins $register_pins] \
      sample [list $feed_sample $register_sample] {
    insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins \
      -buffer_name ${clock}_${kind}_root -net_name ${clock}_${kind}_root
    dict set roots $clock $kind [[[$sample getNet] getFirstOutput] getInst]
  }
}
detailed_placement

# The tree builder takes the clock gates for macros and lines them up with
# the registers by chains of delay buffers, over a microsecond here. The
# balance against the partitions is made below instead.
# Without non-default rules on the tree, because repair_timing stopped on
# them with ODB-0445 (no undo support for dbTechNonDefaultRule)
clock_tree_synthesis \
  -no_insertion_delay \
  -apply_ndr none \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_checks -unconstrained -to [get_pins [lindex [lindex $partition_gates 0] 2]] \
  -format full_clock_expanded -fields {slew cap fanout}

# Late arrivals at SS: the top's registers (partitions left out) and the
# partitions' clock pins
proc register_arrival {clock} {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
proc partition_arrival {clock} {
  global partition_gates
  set values {}
  foreach gate $partition_gates {
    set pin [lindex $gate 2]
    if {[string match */$clock $pin]} {
      lappend values [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  return $values
}

# Delay on the register root until the partitions' registers, at their pins'
# arrival plus their own insertion, meet the top's register mean
set delay_buffers 0
foreach clock {clk ring_clk} {
  set pin_values [partition_arrival $clock]
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_values] / [llength $pin_values]}]
  set register_mean [lindex [register_arrival $clock] 2]
  set lag [expr {$pin_mean + $partition_insertion_ps($clock) - $register_mean}]
  puts [format "cts: %s partition pins %.1f, insertion %.1f, top registers %.1f, lag %.1f ps" \
    $clock $pin_mean $partition_insertion_ps($clock) $register_mean $lag]
  set target [dict get $roots $clock register]
  set direction 1
  if {$lag < 0} {
    set target [dict get $roots $clock partition]
    set direction -1
  }
  set step 0
  while {$direction * $lag > $clock_balance_ps && $step < $clock_delay_limit} {
    incr step
    incr delay_buffers
    set name ${clock}_delay_$step
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [$target getName]/A] \
      -buffer_name $name -net_name $name
    set target [[[$target findITerm A] getNet] getFirstOutput]
    set target [$target getInst]
    estimate_parasitics -placement
    set pin_values [partition_arrival $clock]
    set pin_mean [expr {[tcl::mathop::+ {*}$pin_values] / [llength $pin_values]}]
    set register_mean [lindex [register_arrival $clock] 2]
    set lag [expr {$pin_mean + $partition_insertion_ps($clock) - $register_mean}]
  }
  puts [format "cts: %s lag %.1f ps after %d delay cells" $clock $lag $step]
  if {abs($lag) > $clock_balance_ps} {
    error "cts: $clock still lags $lag ps after $step delay cells"
  }
}
detailed_placement
estimate_parasitics -placement
write_db $build_dir/4_cts_tree.odb

# Port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and capacitance, setup, then hold with margin
set_max_fanout 24 [current_design]
repair_design -slew_margin $design_margin_pct -cap_margin $design_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $build_dir/4_cts.odb

# Report
set report [open $build_dir/4_cts_report.txt w]
puts $report [format "worst setup slack (ps)  %.1f" [sta::worst_slack -max]]
puts $report [format "total negative setup slack (ps)  %.1f" [sta::total_negative_slack -max]]
puts $report [format "setup violating endpoints  %d" [sta::endpoint_violation_count max]]
puts $report [format "worst hold slack (ps)  %.1f" [sta::worst_slack -min]]
puts $report [format "total negative hold slack (ps)  %.1f" [sta::total_negative_slack -min]]
puts $report [format "hold violating endpoints  %d" [sta::endpoint_violation_count min]]
puts $report [format "slew and capacitance violations  %d %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
puts $report "hold buffers  $hold_buffers"
puts $report "clock delay cells  $delay_buffers"
puts $report "\nlate clock arrival at SS (ps): top registers (count, least, mean, largest),\
  partition pins, partition insertion"
foreach clock {clk ring_clk} {
  lassign [register_arrival $clock] count least mean largest
  set pins [lmap value [partition_arrival $clock] {format %.1f $value}]
  puts $report [format "  %-8s %5d %7.1f %7.1f %7.1f  pins %s  insertion %.1f" $clock $count \
    $least $mean $largest $pins $partition_insertion_ps($clock)]
}
# The balance is made at SS; at FF the wire-heavy top tree and the partition's
# own tree scale apart
source $handoff_dir/${partition_master}_clock_FF.tcl
puts $report "\nearly clock arrival at FF (ps): top register mean, partition pin mean,\
  partition insertion, lag"
foreach clock {clk ring_clk} {
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend registers [get_property $pin arrival_min_rise]
  }
  set pins {}
  foreach gate $partition_gates {
    if {[string match */$clock [lindex $gate 2]]} {
      lappend pins [get_property [get_pins [lindex $gate 2]] arrival_min_rise]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  puts $report [format "  %-8s %7.1f %7.1f %7.1f %7.1f" $clock $register_mean $pin_mean \
    $partition_insertion_ps($clock) [expr {$pin_mean + $partition_insertion_ps($clock) - $register_mean}]]
}

foreach {side title} {max setup min hold} {
  puts $report "\nworst $title paths: slack (ps), startpoint, endpoint"
  set path_ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend path_ends [list [get_property $path_end slack] $path_end]
  }
  foreach item [lrange [lsort -real -index 0 $path_ends] 0 4] {
    set path_end [lindex $item 1]
    puts $report [format "  %8.1f  %s  %s" [lindex $item 0] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
puts $report "\ncells [llength [$block getInsts]]"
close $report
puts [read [open $build_dir/4_cts_report.txt]]

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
