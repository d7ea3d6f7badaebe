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

# The partition's own insertion at each corner
foreach corner {FF SS} {
  source $handoff_dir/${partition_master}_clock_$corner.tcl
  foreach clock {clk ring_clk} {
    set insertion($corner,$clock) $partition_insertion_ps($clock)
  }
}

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
set row_bottom [[[$block findInst [lindex [lindex $partitions 0] 1]] getBBox] yMin]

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

# Modules that get a feed of their own, placed at their cells' centre: the
# error log spans two partitions, and its registers talk mostly to one another
set module_centres {}
foreach module $clock_module_feeds {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $module.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "cts: no cells in $module"
  }
  dict set module_centres $module [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc feed_group {inst} {
  global module_centres
  foreach module [dict keys $module_centres] {
    if {[string match $module.* [$inst getName]]} {
      return $module
    }
  }
  return [nearest_partition $inst]
}

# One tap for each partition and clock: the partition's clock gate, and beside
# it a buffer for the top's registers nearest that partition in x. The scan
# stitching joins flops to the hops between partitions by the same rule, so
# scan neighbours and the partition they talk to share a tap. The tap cell is
# kept off the tree builder's list, which skips a net whose driver is on it.
# A top clock gate (the error log's) stays off the tap: its registers sit a
# gate and a tree further on, so it gets a branch of its own beside the tap.
# A partition's registers in the south strip get a south tap at their centre,
# driven by one wire across the partition row from the top feed, because a
# leaf that took registers from both strips crossed the row itself with up
# to 1,080 ps of slew (U3).
set taps {}
proc add_to_tap {clock group key value} {
  global taps
  set values {}
  if {[dict exists $taps $clock $group $key]} {
    set values [dict get $taps $clock $group $key]
  }
  dict set taps $clock $group $key [lappend values $value]
}
proc centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc group_location {clock group} {
  global taps module_centres
  if {[dict exists $module_centres $group]} {
    return [dict get $module_centres $group]
  }
  return [[dict get $taps $clock $group gate] getLocation]
}
set groups {}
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
    set group [feed_group $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers {}
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal] || [[$gated getMTerm] getSigType] eq "CLOCK"} {
          lappend registers [$gated getInst]
        }
      }
      add_to_tap $clock $group gated [list $inst $registers]
      continue
    }
    set side ""
    if {![dict exists $module_centres $group] && [lindex [$inst getLocation] 1] < $row_bottom} {
      set side south_
    }
    dict lappend loads $side$group [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    add_to_tap $clock $group ${side}registers $inst
  }
  dict set groups $clock [lmap item $partitions {lindex $item 1}]
  foreach module [dict keys $module_centres] {
    if {[dict exists $taps $clock $module]} {
      dict lappend groups $clock $module
    }
  }
  foreach group [dict get $groups $clock] {
    if {![dict exists $module_centres $group] && ![dict exists $taps $clock $group gate]} {
      error "cts: $clock reaches no clock gate of $group"
    }
    foreach key {registers south_registers gated} {
      if {![dict exists $taps $clock $group $key]} {
        dict set taps $clock $group $key {}
      }
    }
    foreach side {"" south_} {
      if {![dict exists $loads $side$group]} continue
      set sample [lindex [dict get $loads $side$group] 0]
      insert_buffer -buffer_cell $clock_tap_buffer -load_pins [dict get $loads $side$group] \
        -buffer_name ${clock}_tap_$side$group -net_name ${clock}_tap_${side}net_$group
      set tap [[[[sta::sta_to_db_pin $sample] getNet] getFirstOutput] getInst]
      if {$side eq ""} {
        $tap setLocation {*}[group_location $clock $group]
      } else {
        $tap setLocation {*}[centre [dict get $taps $clock $group south_registers]]
      }
      $tap setPlacementStatus PLACED
      dict set taps $clock $group ${side}tap $tap
    }
  }
}

# One feed for each partition and clock, driving the partition's clock gate
# and a top feed, which drives the tap and the top clock gates beside it. The
# tree builder's trunk ends on the feeds. Delay cells ahead of a feed move the
# partition and the top registers beside it together, and those ahead of the
# top feed are common to every top register behind it, which keeps the
# variation on their paths to one another small. A module's feed drives its
# top feed alone.
foreach clock {clk ring_clk} {
  foreach group [dict get $groups $clock] {
    set loads {}
    foreach key {tap south_tap} {
      if {[dict exists $taps $clock $group $key]} {
        lappend loads [get_pins [[dict get $taps $clock $group $key] getName]/A]
      }
    }
    foreach gated [dict get $taps $clock $group gated] {
      lappend loads [get_pins [[lindex $gated 0] getName]/CLK]
    }
    lassign [group_location $clock $group] x y
    set feed_loads {}
    if {[dict exists $taps $clock $group gate]} {
      lappend feed_loads [get_pins [[dict get $taps $clock $group gate] getName]/CLK]
    }
    if {[llength $loads]} {
      insert_buffer -buffer_cell $clock_tap_buffer -load_pins $loads \
        -buffer_name ${clock}_top_feed_$group -net_name ${clock}_top_feed_net_$group
      set top_feed [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
      $top_feed setLocation $x $y
      $top_feed setPlacementStatus PLACED
      dict set taps $clock $group top_feed $top_feed
      lappend feed_loads [get_pins [$top_feed getName]/A]
    }
    insert_buffer -buffer_cell $clock_tap_buffer -load_pins $feed_loads \
      -buffer_name ${clock}_feed_$group -net_name ${clock}_feed_net_$group
    set feed [[[[sta::sta_to_db_pin [lindex $feed_loads 0]] getNet] getFirstOutput] getInst]
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    dict set taps $clock $group feed $feed
  }
}

# The wire to a south tap crosses the partition row in the channel nearest
# the top feed, between a buffer at each end of the channel. The global
# router leaves M7 over the partitions closed wherever the partition has
# M6 shapes, so it takes that wire through a channel anyway (333 um at
# u_codec2 in T15, where the tree stage had estimated the straight 160 um).
# With the buffers there the estimate and the route follow one path.
set row_top [[[$block findInst [lindex [lindex $partitions 0] 1]] getBBox] yMax]
set channels {}
set previous [[$block getCoreArea] xMin]
foreach item $partitions {
  set box [[$block findInst [lindex $item 1]] getBBox]
  lappend channels [expr {($previous + [$box xMin]) / 2}]
  set previous [$box xMax]
}
lappend channels [expr {($previous + [[$block getCoreArea] xMax]) / 2}]
set halo [expr {round(2 * $partition_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach clock {clk ring_clk} {
  foreach group [dict get $groups $clock] {
    if {![dict exists $taps $clock $group south_tap]} continue
    set feed_x [lindex [[dict get $taps $clock $group top_feed] getLocation] 0]
    set channel [lindex $channels 0]
    foreach x $channels {
      if {abs($x - $feed_x) < abs($channel - $feed_x)} {
        set channel $x
      }
    }
    set tap_pin [get_pins [[dict get $taps $clock $group south_tap] getName]/A]
    foreach {end y} [list north [expr {$row_top + $halo}] south [expr {$row_bottom - $halo}]] {
      insert_buffer -buffer_cell $clock_tap_buffer -load_pins $tap_pin \
        -buffer_name ${clock}_cross_${end}_$group -net_name ${clock}_cross_${end}_net_$group
      set buffer [[[[sta::sta_to_db_pin $tap_pin] getNet] getFirstOutput] getInst]
      $buffer setLocation $channel $y
      $buffer setPlacementStatus PLACED
      dict set taps $clock $group cross_$end $buffer
    }
  }
}
detailed_placement

# The tree builder stays off the nets from a top feed to its south tap.
# Given the top feed's net, it put its branch buffers half way across the
# partition row, where legalisation moved them into either strip, and at
# u_codec1 the north tap's clock crossed the row twice (T14).
set crossing_nets {}
foreach clock {clk ring_clk} {
  foreach group [dict get $groups $clock] {
    if {![dict exists $taps $clock $group south_tap]} continue
    foreach key {top_feed cross_north cross_south} {
      lappend crossing_nets [[[[dict get $taps $clock $group $key] findITerm Y] getNet] getName]
    }
  }
}
puts "cts: [llength $crossing_nets] nets to the south taps: $crossing_nets"
set_cts_config -skip_nets $crossing_nets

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

# Clock arrivals, late at SS (max) and early at FF (min): the top's registers
# (partitions left out), a group of them, and the partitions' clock pins
proc arrival_figures {values} {
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
proc register_arrival {clock {side max}} {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend values [get_property $pin arrival_${side}_rise]
  }
  return [arrival_figures $values]
}
proc group_arrival {registers side} {
  set values {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        lappend values [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_${side}_rise]
      }
    }
  }
  return [arrival_figures $values]
}
proc tap_arrival {clock partition {side max} {strip ""}} {
  global taps
  if {![dict exists $taps $clock $partition ${strip}tap]} {
    return [register_arrival $clock $side]
  }
  return [group_arrival [dict get $taps $clock $partition ${strip}registers] $side]
}
proc pin_arrival {clock partition {side max}} {
  return [get_property [get_pins $partition/$clock] arrival_${side}_rise]
}
proc partition_arrival {clock partition side} {
  global insertion
  set corner [expr {$side eq "max" ? "SS" : "FF"}]
  return [expr {[pin_arrival $clock $partition $side] + $insertion($corner,$clock)}]
}
proc top_registers {clock partition} {
  global taps
  set registers [concat [dict get $taps $clock $partition registers] \
    [dict get $taps $clock $partition south_registers]]
  foreach group [dict get $taps $clock $partition gated] {
    lappend registers {*}[lindex $group 1]
  }
  return $registers
}
proc partition_lag {clock partition side} {
  set registers [top_registers $clock $partition]
  set top [expr {[llength $registers] ? [group_arrival $registers $side] : [register_arrival $clock $side]}]
  return [expr {[partition_arrival $clock $partition $side] - [lindex $top 2]}]
}

# Top branches behind a top feed, each as name, root cell, root pin and
# registers: the tap and the top clock gates
proc branches {clock partition} {
  global taps
  set found {}
  foreach {name key registers} {tap tap registers tap_south cross_north south_registers} {
    if {[dict exists $taps $clock $partition $key]} {
      lappend found [list $name [dict get $taps $clock $partition $key] A \
        [dict get $taps $clock $partition $registers]]
    }
  }
  foreach group [dict get $taps $clock $partition gated] {
    lassign $group gate registers
    lappend found [list [$gate getName] $gate CLK $registers]
  }
  return $found
}

# A delay cell moves SS more than FF, so the balance takes the mean of the
# two corners' figures, which leaves SS and FF off by equal and opposite
# amounts
proc group_mid {registers} {
  return [expr {([lindex [group_arrival $registers max] 2] + [lindex [group_arrival $registers min] 2]) / 2}]
}
proc partition_mid {clock partition} {
  return [expr {([partition_arrival $clock $partition max] + [partition_arrival $clock $partition min]) / 2}]
}

# The partition's registers lead the top's by partition_lead_ps
proc top_lag {clock partition} {
  global partition_lead_ps
  return [expr {[partition_mid $clock $partition] + $partition_lead_ps \
    - [group_mid [top_registers $clock $partition]]}]
}

# Delay cells from the pin ahead, one at a time, while the figure is above
# the balance: $measure is a command that gives the figure after each
proc insert_delay {name inst pin measure} {
  global clock_delay_cell clock_balance_ps clock_delay_limit delay_buffers
  set value [{*}$measure]
  set step 0
  while {$value > $clock_balance_ps && $step < $clock_delay_limit} {
    incr step
    incr delay_buffers
    set cell ${name}_$delay_buffers
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [$inst getName]/$pin] \
      -buffer_name $cell -net_name ${cell}_net
    set inst [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    set pin A
    set value [{*}$measure]
  }
  if {$value > $clock_balance_ps} {
    error "cts: $name still $value ps after $step delay cells"
  }
  return [list $step $value]
}

# Behind each top feed, every branch is delayed until its registers meet the
# latest branch's. Then the top feed or the partition's clock gate is delayed
# until the partition leads the top registers by partition_lead_ps.
proc balance_branches {clock partition} {
  global taps
  if {![dict exists $taps $clock $partition top_feed]} return
  set mids {}
  foreach branch [branches $clock $partition] {
    lappend mids [group_mid [lindex $branch 3]]
  }
  set latest [tcl::mathfunc::max {*}$mids]
  foreach branch [branches $clock $partition] mid $mids {
    lassign $branch name inst pin registers
    if {$latest - $mid <= $::clock_balance_ps} continue
    lassign [insert_delay ${clock}_delay_$name $inst $pin \
      [list apply {{registers latest} {expr {$latest - [group_mid $registers]}}} $registers $latest]] step value
    puts [format "cts: %s %s branch %s %.1f ps early, %.1f ps after %d delay cells" \
      $clock $partition $name [expr {$latest - $mid}] $value $step]
  }
  if {![dict exists $taps $clock $partition gate]} return
  set lag [top_lag $clock $partition]
  if {$lag > 0} {
    lassign [insert_delay ${clock}_delay_top_$partition [dict get $taps $clock $partition top_feed] A \
      [list top_lag $clock $partition]] step value
  } else {
    lassign [insert_delay ${clock}_delay_gate_$partition [dict get $taps $clock $partition gate] CLK \
      [list apply {{clock partition} {expr {-[top_lag $clock $partition]}}} $clock $partition]] step value
  }
  puts [format "cts: %s %s top registers %.1f ps early, %.1f ps after %d delay cells" \
    $clock $partition $lag $value $step]
}

# Ahead of the feeds, each partition is delayed until its registers meet the
# latest partition's, so that every port, budgeted against one mean, sees the
# same clock at each partition
proc balance_partitions {clock} {
  global partitions taps
  set latest [tcl::mathfunc::max {*}[lmap item $partitions {partition_mid $clock [lindex $item 1]}]]
  foreach item $partitions {
    set partition [lindex $item 1]
    set early [expr {$latest - [partition_mid $clock $partition]}]
    lassign [insert_delay ${clock}_delay_feed_$partition [dict get $taps $clock $partition feed] A \
      [list apply {{clock partition latest} {expr {$latest - [partition_mid $clock $partition]}}} \
        $clock $partition $latest]] step value
    puts [format "cts: %s %s %.1f ps early, %.1f ps after %d delay cells" \
      $clock $partition $early $value $step]
  }
}

# A module's registers are delayed ahead of its feed until they meet the
# other top registers, a partition_lead_ps after the latest partition
proc balance_modules {clock} {
  global partitions groups taps partition_lead_ps
  set target [expr {[tcl::mathfunc::max {*}[lmap item $partitions {partition_mid $clock [lindex $item 1]}]] \
    + $partition_lead_ps}]
  foreach group [dict get $groups $clock] {
    if {[dict exists $taps $clock $group gate]} continue
    set early [expr {$target - [group_mid [top_registers $clock $group]]}]
    lassign [insert_delay ${clock}_delay_feed_$group [dict get $taps $clock $group feed] A \
      [list apply {{clock group target} {expr {$target - [group_mid [top_registers $clock $group]]}}} \
        $clock $group $target]] step value
    puts [format "cts: %s %s %.1f ps early, %.1f ps after %d delay cells" $clock $group $early $value $step]
  }
}

# Each balance runs again after legalisation and a full estimate, which move
# the figures by up to 40 ps. insert_buffer estimates only the wires that it
# changes, and a full estimate per delay cell would take a minute here.
set delay_buffers 0
foreach pass {1 2} {
  foreach clock {clk ring_clk} {
    foreach group [dict get $groups $clock] {
      balance_branches $clock $group
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach pass {1 2} {
  foreach clock {clk ring_clk} {
    balance_partitions $clock
    balance_modules $clock
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach clock {clk ring_clk} {
  foreach group [dict get $groups $clock] {
    if {![dict exists $taps $clock $group gate]} {
      puts [format "cts: %s %s registers mid %.1f" $clock $group [group_mid [top_registers $clock $group]]]
    }
  }
  foreach item $partitions {
    set partition [lindex $item 1]
    set figures {}
    foreach branch [branches $clock $partition] {
      lappend figures [format "%s %.1f" [lindex $branch 0] [group_mid [lindex $branch 3]]]
    }
    puts [format "cts: %s %s registers SS %.1f FF %.1f, lag SS %.1f FF %.1f, mid %.1f; top branches: %s" \
      $clock $partition [partition_arrival $clock $partition max] [partition_arrival $clock $partition min] \
      [partition_lag $clock $partition max] [partition_lag $clock $partition min] \
      [partition_mid $clock $partition] [join $figures ", "]]
  }
}
write_db $build_dir/4_cts_tree.odb

# Timing repair must leave the balanced tree as it is. In T11 it swapped 37
# delay cells to SLVT and removed 8, which moved whole taps by up to 200 ps, so
# every buffer and delay cell from the clock ports to the registers is set
# dont_touch, with the tree's nets.
proc clock_tree_cells {net} {
  set cells {}
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    lappend cells $inst
    if {$output ne "NULL"} {
      lappend cells {*}[clock_tree_cells $output]
    }
  }
  return $cells
}
set clock_cells {}
foreach clock {clk ring_clk} {
  lappend clock_cells {*}[clock_tree_cells [[$block findBTerm $clock] getNet]]
}
# The clock gates stay free, because the routing stage buffers their test
# enables, which a dont_touch gate refuses (RSZ-3006 in T12's routing)
set kept 0
foreach inst $clock_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
puts "cts: $kept clock tree cells kept from repair"

# Port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and capacitance, setup, then hold with margin
set_max_fanout 24 [current_design]
repair_design -slew_margin $design_margin_pct -cap_margin $design_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp -max_passes $setup_passes \
  {*}$repair_timing_options

# Hold repair can stop at its buffer limit (RSZ-0060). The stage then still
# writes its database, and the report counts what is left.
set cells_before_hold [llength [$block getInsts]]
set hold_stop ""
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent \
  {*}$repair_timing_options} message]} {
  set hold_stop [lindex [split $message "\n"] 0]
  puts "cts: hold repair stopped: $hold_stop"
}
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
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
dict for {master count} $hold_masters {
  puts $report "  $master  $count"
}
if {$hold_stop ne ""} {
  puts $report "hold repair stopped  $hold_stop"
  puts $report [format "hold endpoints still failing after the stop  %d" [sta::endpoint_violation_count min]]
}
puts $report "clock delay cells  $delay_buffers"
puts $report "\nlate clock arrival at SS (ps): top registers (count, least, mean, largest)"
foreach clock {clk ring_clk} {
  lassign [register_arrival $clock] count least mean largest
  puts $report [format "  %-8s %5d %7.1f %7.1f %7.1f" $clock $count $least $mean $largest]
}
puts $report "\nclock arrival by tap (ps): partition pin, pin plus insertion, the tap's\
  registers (count, least, mean, largest), late at SS"
foreach clock {clk ring_clk} {
  foreach item $partitions {
    set partition [lindex $item 1]
    puts $report [format "  %-8s %-9s %7.1f %7.1f  %5d %7.1f %7.1f %7.1f" $clock $partition \
      [pin_arrival $clock $partition] [partition_arrival $clock $partition max] {*}[tap_arrival $clock $partition]]
  }
}
puts $report "\nearly at FF"
foreach clock {clk ring_clk} {
  foreach item $partitions {
    set partition [lindex $item 1]
    puts $report [format "  %-8s %-9s %7.1f %7.1f  %5d %7.1f %7.1f %7.1f" $clock $partition \
      [pin_arrival $clock $partition min] [partition_arrival $clock $partition min] \
      {*}[tap_arrival $clock $partition min]]
  }
}
puts $report "\nsouth taps (ps): the tap's registers (count, least, mean, largest), late at SS, early at FF"
foreach clock {clk ring_clk} {
  foreach item $partitions {
    set partition [lindex $item 1]
    if {![dict exists $taps $clock $partition south_tap]} continue
    puts $report [format "  %-8s %-9s %5d %7.1f %7.1f %7.1f  %5d %7.1f %7.1f %7.1f" $clock $partition \
      {*}[tap_arrival $clock $partition max south_] {*}[tap_arrival $clock $partition min south_]]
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
