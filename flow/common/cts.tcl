# Clock tree stage: 3_place.odb to 4_cts.odb, setup at SS and hold at FF
source flow/common/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
set build_dir $::env(BUILD_DIR)

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [kit_liberty $corner {L R SL}] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $kit_sram_lib
}
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]

kit_wire_rc
set_dont_use $kit_dont_use
kit_place_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM clock gates, upsized and taken off the clock net
set gate_master [[ord::get_db] findMaster $sram_clock_gate_cell]
set sram_gates {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match $sram_clock_gate_pattern [$inst getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_gates $inst
      $inst swapMaster $gate_master
      lappend sram_clock_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      [$inst findITerm CLK] disconnect
    }
  }
}
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
  }
}
if {[llength $sram_gates] != $srams} {
  error "cts: $srams SRAMs but [llength $sram_gates] gates that clock one"
}

# Clock tree for clk and ring_clk
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# Tree nets of a clock, from the port down through the tree's buffers (dummy
# loads drive nothing)
set clock_cells [concat $clock_root_buffer $clock_buffers]
proc clock_tree_nets {port} {
  global block clock_cells
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_cells} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

# Registers on an upper tree net. The tree builder can leave a register on a
# net that also drives the next level's buffers: in R10 two ring_clk
# registers hung on the 76 um net of clkbuf_1_1__f_ring_clk, with up to 122 ps
# of clock slew at TT against sign-off's 60 ps (V9). Each such register moves
# to the leaf net whose driver is nearest, and is clocked like its neighbours.
set moved_registers 0
foreach port {clk ring_clk} {
  set leaves {}
  set upper {}
  foreach net [clock_tree_nets $port] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $clock_cells} {
        # a dummy load, which drives nothing, leaves a leaf a leaf
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          incr buffers
        }
      } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0} {
      lappend leaves $net
    } else {
      lappend upper {*}$registers
    }
  }
  if {[llength $upper] > 0 && [llength $leaves] == 0} {
    error "cts: $port has registers on upper tree nets and no leaf net"
  }
  foreach iterm $upper {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach net $leaves {
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set target $net
      }
    }
    puts [format "cts: %s from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getNet] getName] [$target getName] [expr {$best / double($dbu)}]]
    $iterm disconnect
    $iterm connect $target
    incr moved_registers
  }
}
puts "cts: $moved_registers registers moved from upper tree nets to leaves"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins: count, least, mean and largest arrival (late at SS,
# early at FF), macros and gates left out
proc register_arrivals {clock skip} {
  set times {SS {} FF {}}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_full_name [$pin instance]] in $skip} continue
    dict lappend times SS [get_property $pin arrival_max_rise]
    dict lappend times FF [get_property $pin arrival_min_rise]
  }
  set result {}
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set result $corner [list [llength $values] [tcl::mathfunc::min {*}$values] $mean \
      [tcl::mathfunc::max {*}$values]]
  }
  return $result
}
set skip {}
foreach gate $sram_gates pin $sram_clock_pins {
  lappend skip [$gate getName] [file dirname $pin]
}

# Tree nets of clk
set tree_nets [clock_tree_nets clk]

# Hang each SRAM gate on the tree net that best meets the lead. The gate and
# wire delay is guessed first and then measured on the first choice.
set register_mean [lindex [dict get [register_arrivals clk $skip] SS] 2]
set sram_target [expr {$register_mean - $sram_clock_lead_ps}]
foreach gate $sram_gates sram_pin $sram_clock_pins {
  set gate_pin [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  set candidates {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > $sram_clock_reach_um} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
      arrival_max_rise]
    lappend candidates [list $arrival $net]
  }
  if {[llength $candidates] == 0} {
    error "cts: no clock tree net within $sram_clock_reach_um um of [$gate getName]"
  }
  set delay 25.0
  set chosen ""
  foreach pass {1 2} {
    set best ""
    foreach candidate $candidates {
      set miss [expr {abs([lindex $candidate 0] + $delay - $sram_target)}]
      if {$best eq "" || $miss < $best} {
        set best $miss
        set pick $candidate
      }
    }
    if {[lindex $pick 1] eq $chosen} break
    if {$chosen ne ""} {
      $gate_pin disconnect
    }
    set chosen [lindex $pick 1]
    $gate_pin connect $chosen
    set sram_arrival [get_property [get_pins $sram_pin] arrival_max_rise]
    set delay [expr {$sram_arrival - [lindex $pick 0]}]
  }
  puts [format "cts: %s on %s, SRAM clock at %.1f ps against %.1f" [$gate getName] \
    [$chosen getName] $sram_arrival $sram_target]
}

# Trunk buffers off the middle of the reserved M6 bands, where a level sets
# clock_band_keepout (the middle share of each band's height). The grid has
# no M6 strap over a band, so rows there are fed along the M5 straps from
# the band's edges. Partition sign-off V5 measured its worst static drop,
# 0.444% against 0.4%, at five nodes under one BUFx24 of the tree, 0.9 um
# from a band's centre; the next worst node read 0.371%.
if {[info exists clock_band_keepout]} {
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [list [$box yMin] [$box yMax]]
  }
  set bands [lsort -unique $bands]
  if {[llength $bands] == 0} {
    error "cts: clock_band_keepout is set, but the block has no M6 band"
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_root_buffer} continue
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set centre [expr {$y + $height / 2}]
    foreach band $bands {
      lassign $band low high
      set middle [expr {($low + $high) / 2.0}]
      set half [expr {($high - $low) * $clock_band_keepout / 2.0}]
      if {abs($centre - $middle) >= $half} continue
      set target [expr {$centre < $middle ? $middle - $half - $height : $middle + $half}]
      $inst setLocation $x [expr {round($target)}]
      incr moved
    }
  }
  puts "cts: $moved tree buffers moved off the middle of the M6 bands"
}

# Legal places for the tree's buffers
detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Slew and capacitance with margin, setup, then hold with margin
repair_design -slew_margin $design_margin_pct -cap_margin $design_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp

# Useful skew where setup still fails: a buffer ahead of the capturing flop's
# clock pin, when the paths that the flop launches have room for the delay.
# Registers on port paths keep the mean arrival, which their budgets assume.
proc register_pin {register name} {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}
set skew_buffers 0
foreach round {1 2} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 \
      -endpoint_path_count 1] {
    lappend failing [list [get_property $path_end endpoint] [get_property $path_end slack] \
      [get_property [get_property $path_end startpoint] is_port]]
  }
  foreach item $failing {
    lassign $item endpoint slack from_port
    if {$from_port || [get_property $endpoint is_port]} continue
    set register [get_cells -of_objects $endpoint]
    if {![string match $useful_skew_flops [get_property $register ref_name]]} continue
    set output [register_pin $register QN]
    set clock_pin [register_pin $register CLK]
    if {[get_property $output slack_max] < $useful_skew_room_ps - $slack} continue
    if {[llength [find_timing_paths -path_delay max -from $register -to [all_outputs]]] > 0} continue
    incr skew_buffers
    insert_buffer -buffer_cell $useful_skew_buffer -load_pins $clock_pin \
      -buffer_name useful_skew_$skew_buffers -net_name useful_skew_clock
  }
}
puts "cts: $skew_buffers useful-skew buffers"
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp

set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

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
puts $report "useful-skew buffers  $skew_buffers"
puts $report "registers moved from upper tree nets to leaves  $moved_registers"

puts $report "\nregister clock arrival (ps): clock, corner, pins, least, mean, largest, spread"
foreach clock {clk ring_clk} {
  dict for {corner values} [register_arrivals $clock $skip] {
    lassign $values count least mean largest
    puts $report [format "  %-8s %s %6d %7.1f %7.1f %7.1f %6.1f" $clock $corner $count $least \
      $mean $largest [expr {$largest - $least}]]
  }
}
set register_mean [lindex [dict get [register_arrivals clk $skip] SS] 2]
puts $report "\nSRAM clock pins at SS (ps): arrival, lead over the register mean"
foreach sram_pin $sram_clock_pins {
  set arrival [get_property [get_pins $sram_pin] arrival_max_rise]
  puts $report [format "  %-50s %7.1f %6.1f" $sram_pin $arrival [expr {$register_mean - $arrival}]]
}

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
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
}
puts $report [format "\ncells %d, cell area %.0f um2" $cells $cell_area]
close $report
puts [read [open $build_dir/4_cts_report.txt]]

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_design_area
