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

# Partitions west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $partition_pattern [$inst getName]]} {
    set box [$inst getBBox]
    lappend partitions [list [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]]
  }
}
set partitions [lsort -integer -index 0 $partitions]

proc nearest_partition {inst} {
  global partitions
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  foreach item $partitions {
    if {$nearest eq "" || abs([lindex $item 0] - $x) < $best} {
      set best [expr {abs([lindex $item 0] - $x)}]
      set nearest [lindex $item 1]
    }
  }
  return $nearest
}

# One tap for each partition and clock: the partition's clock gate, and beside
# it a buffer for the top's registers nearest that partition in x. The scan
# stitching joins flops to the hops between partitions by the same rule, so
# scan neighbours and the partition they talk to share a tap. The tap cell is
# kept off the tree builder's list, which skips a net whose driver is on it.
set taps {}
foreach clock {clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set gate [lsearch -exact -index 0 $partition_gates $inst]
    if {$gate >= 0} {
      set partition [lindex [split [lindex [lindex $partition_gates $gate] 2] /] 0]
      dict set taps $clock $partition gate $inst
      continue
    }
    set partition [nearest_partition $inst]
    dict lappend loads $partition [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    # registers behind a top clock gate count with the gate's tap
    set registers [list $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers {}
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal] || [[$gated getMTerm] getSigType] eq "CLOCK"} {
          lappend registers [$gated getInst]
        }
      }
    }
    dict set taps $clock $partition registers \
      [concat [expr {[dict exists $taps $clock $partition registers] ? [dict get $taps $clock $partition registers] : {}}] $registers]
  }
  foreach item $partitions {
    set partition [lindex $item 1]
    if {![dict exists $taps $clock $partition gate]} {
      error "cts: $clock reaches no clock gate of $partition"
    }
    if {![dict exists $loads $partition]} {
      dict set taps $clock $partition registers {}
      continue
    }
    set sample [lindex [dict get $loads $partition] 0]
    insert_buffer -buffer_cell $clock_tap_buffer -load_pins [dict get $loads $partition] \
      -buffer_name ${clock}_tap_$partition -net_name ${clock}_tap_$partition
    set tap [[[[sta::sta_to_db_pin $sample] getNet] getFirstOutput] getInst]
    lassign [[dict get $taps $clock $partition gate] getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    dict set taps $clock $partition tap $tap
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

# Late arrivals at SS: the top's registers (partitions left out), those of
# one tap, and the partitions' clock pins
proc register_arrival {clock {side max}} {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend values [get_property $pin arrival_${side}_rise]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
proc tap_arrival {clock partition {side max}} {
  global taps
  if {![dict exists $taps $clock $partition tap]} {
    return [register_arrival $clock $side]
  }
  set values {}
  foreach inst [dict get $taps $clock $partition registers] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend values [get_property $pin arrival_${side}_rise]
      }
    }
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
proc pin_arrival {clock partition {side max}} {
  return [get_property [get_pins $partition/$clock] arrival_${side}_rise]
}

# Delay cells on each tap until the partition's registers, at its pin's
# arrival plus its own insertion, meet the mean of the tap's registers. A
# negative lag goes ahead of the partition's clock gate. A partition with no
# top registers of a clock beside it is held to the mean of all of them.
# insert_buffer estimates the wires that it changes, so a full estimate per
# delay cell (a minute here) is left out.
set delay_buffers 0
foreach clock {clk ring_clk} {
  foreach item $partitions {
    set partition [lindex $item 1]
    set lag [expr {[pin_arrival $clock $partition] + $partition_insertion_ps($clock) \
      - [lindex [tap_arrival $clock $partition] 2]}]
    set first_lag $lag
    if {$lag > 0 && ![dict exists $taps $clock $partition tap]} {
      puts [format "cts: %s %s lag %.1f ps, no tap to delay" $clock $partition $lag]
      continue
    }
    set direction 1
    if {$lag > 0} {
      set target [dict get $taps $clock $partition tap]
      set pin A
    } else {
      set target [dict get $taps $clock $partition gate]
      set pin CLK
      set direction -1
    }
    set step 0
    while {$direction * $lag > $clock_balance_ps && $step < $clock_delay_limit} {
      incr step
      incr delay_buffers
      set name ${clock}_delay_${partition}_$step
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [$target getName]/$pin] \
        -buffer_name $name -net_name $name
      set target [[[$target findITerm $pin] getNet] getFirstOutput]
      set target [$target getInst]
      set pin A
      set lag [expr {[pin_arrival $clock $partition] + $partition_insertion_ps($clock) \
        - [lindex [tap_arrival $clock $partition] 2]}]
    }
    puts [format "cts: %s %s lag %.1f ps, %.1f ps after %d delay cells" \
      $clock $partition $first_lag $lag $step]
    if {abs($lag) > $clock_balance_ps} {
      error "cts: $clock $partition still lags $lag ps after $step delay cells"
    }
  }
}
detailed_placement
estimate_parasitics -placement
foreach clock {clk ring_clk} {
  foreach item $partitions {
    set partition [lindex $item 1]
    puts [format "cts: %s %s lag %.1f ps after legalisation" $clock $partition \
      [expr {[pin_arrival $clock $partition] + $partition_insertion_ps($clock) \
        - [lindex [tap_arrival $clock $partition] 2]}]]
  }
}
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
puts $report "\nlate clock arrival at SS (ps): top registers (count, least, mean, largest)"
foreach clock {clk ring_clk} {
  lassign [register_arrival $clock] count least mean largest
  puts $report [format "  %-8s %5d %7.1f %7.1f %7.1f" $clock $count $least $mean $largest]
}
puts $report "\nlate clock arrival at SS by tap (ps): partition pin, pin plus insertion,\
  the tap's registers (count, least, mean, largest)"
foreach clock {clk ring_clk} {
  foreach item $partitions {
    set partition [lindex $item 1]
    set pin [pin_arrival $clock $partition]
    puts $report [format "  %-8s %-9s %7.1f %7.1f  %5d %7.1f %7.1f %7.1f" $clock $partition $pin \
      [expr {$pin + $partition_insertion_ps($clock)}] {*}[tap_arrival $clock $partition]]
  }
}
# The balance is made at SS; at FF the wire-heavy top tree and the partition's
# own tree scale apart
source $handoff_dir/${partition_master}_clock_FF.tcl
puts $report "\nearly clock arrival at FF by tap (ps): partition pin, pin plus insertion,\
  the tap's register mean, lag"
foreach clock {clk ring_clk} {
  foreach item $partitions {
    set partition [lindex $item 1]
    set pin [pin_arrival $clock $partition min]
    set mean [lindex [tap_arrival $clock $partition min] 2]
    set partition_mean [expr {$pin + $partition_insertion_ps($clock)}]
    puts $report [format "  %-8s %-9s %7.1f %7.1f %7.1f %7.1f" $clock $partition $pin $partition_mean \
      $mean [expr {$partition_mean - $mean}]]
  }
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
