# Clock balance of the routed top, on extracted parasitics

# The tree stage balances on estimated clock wires (M5, 0.17 fF/um). The
# routed wires across the partition row came out at 0.07 to 0.16 fF/um, so
# the south taps' registers arrived 100 to 150 ps ahead of the mean (V7,
# port skew 155 ps at SS). Delay cells ahead of each early tap, and ahead of
# a partition's clock gate where the partition leads by too much, bring them
# back. Only the nets that a delay cell touches lose their extracted values,
# and placement estimates them.

set handoff_dir $::env(HANDOFF_DIR)
foreach corner {FF SS} {
  source $handoff_dir/${partition_master}_clock_$corner.tcl
  foreach clock {clk ring_clk} {
    set eco_insertion($corner,$clock) $partition_insertion_ps($clock)
  }
}

proc eco_mid {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# Register clock pins below a tree net, through buffers and inverters
proc eco_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL"} {
        lappend sinks {*}[eco_sinks [$output getNet]]
      }
    } elseif {[$iterm isClocked]} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc eco_group_mid {sinks} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [eco_mid $pin]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Delay cells ahead of $inst/$pin, one at a time, while $measure (a command)
# gives more than the balance
proc eco_delay {name inst pin measure} {
  global clock_delay_cell clock_balance_ps clock_delay_limit
  # insert_buffer refuses a kept net or load
  set net [[$inst findITerm $pin] getNet]
  set kept [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  set location [$inst getLocation]
  set added {}
  set early [{*}$measure]
  while {$early > $clock_balance_ps && [llength $added] < $clock_delay_limit} {
    set cell ${name}_[expr {[llength $added] + 1}]
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [$inst getName]/$pin] \
      -buffer_name $cell -net_name ${cell}_net
    set delay [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    lappend added $delay
    set early [{*}$measure]
  }
  $net setDoNotTouch 1
  $inst setDoNotTouch $kept
  foreach delay $added {
    $delay setDoNotTouch 1
    [[$delay findITerm Y] getNet] setDoNotTouch 1
  }
  if {$early > $clock_balance_ps} {
    error [format "clock_eco: %s still %.1f ps early after %d delay cells" $name $early [llength $added]]
  }
  return [list [llength $added] $early]
}

set eco_delay_cells 0
foreach clock {clk ring_clk} {
  # Each partition's registers: its clock pin plus the views' insertion
  set partition_mids {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst getName]/$clock
    set mid [expr {[eco_mid $pin] + ($eco_insertion(SS,$clock) + $eco_insertion(FF,$clock)) / 2}]
    dict set partition_mids [$inst getName] $mid
  }
  set partition_mean [expr {[tcl::mathop::+ {*}[dict values $partition_mids]] / [dict size $partition_mids]}]
  set target [expr {$partition_mean + $partition_lead_ps}]

  # Taps whose registers arrive early. insert_buffer appended a number to
  # each tap's name in the tree stage.
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_tap_buffer} continue
    foreach group [concat [dict keys $partition_mids] $clock_module_feeds] {
      if {[regexp "^${clock}_tap_(south_)?${group}\[0-9\]*\$" [$inst getName]]} {
        lappend taps $inst
      }
    }
  }
  foreach inst $taps {
    set name [$inst getName]
    set sinks [eco_sinks [[$inst findITerm Y] getNet]]
    if {![llength $sinks]} continue
    set early [expr {$target - [eco_group_mid $sinks]}]
    if {$early <= $clock_balance_ps} {
      puts [format "clock_eco: %s %d registers %.1f ps early, left" $name [llength $sinks] $early]
      continue
    }
    lassign [eco_delay ${name}_eco $inst A \
      [list apply {{sinks target} {expr {$target - [eco_group_mid $sinks]}}} $sinks $target]] step left
    incr eco_delay_cells $step
    puts [format "clock_eco: %s %d registers %.1f ps early, %.1f ps after %d delay cells" \
      $name [llength $sinks] $early $left $step]
  }

  # Partitions that lead the target by more than the lead
  dict for {partition mid} $partition_mids {
    set early [expr {$partition_mean - $mid}]
    set gate NULL
    set pin_net [[[$block findInst $partition] findITerm $clock] getNet]
    if {$pin_net ne "NULL"} {
      set gate [$pin_net getFirstOutput]
    }
    if {$early <= $clock_balance_ps || $gate eq "NULL"} {
      puts [format "clock_eco: %s %s %.1f ps ahead of the partitions' mean, left" $clock $partition $early]
      continue
    }
    # The partition's clock gate, or a buffer that repair put after it
    set gate_inst [$gate getInst]
    set gate_pin [expr {[$gate_inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    lassign [eco_delay ${clock}_eco_gate_$partition $gate_inst $gate_pin \
      [list apply {{pin insertion mean} {expr {$mean - [eco_mid $pin] - $insertion}}} \
        $partition/$clock [expr {($eco_insertion(SS,$clock) + $eco_insertion(FF,$clock)) / 2}] \
        $partition_mean]] step left
    incr eco_delay_cells $step
    puts [format "clock_eco: %s %s %.1f ps ahead of the partitions' mean, %.1f ps after %d delay cells" \
      $clock $partition $early $left $step]
  }
}
puts "clock_eco: $eco_delay_cells delay cells"
