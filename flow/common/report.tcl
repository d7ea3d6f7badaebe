# Placement report: slack, worst paths, utilization, flavour mix

set report [open $build_dir/3_place_report.txt w]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Setup at SS
puts $report [format "worst setup slack (ps)  %.1f" [sta::worst_slack -max]]
puts $report [format "total negative slack (ps)  %.1f" [sta::total_negative_slack -max]]
puts $report [format "setup violating endpoints  %d" [sta::endpoint_violation_count max]]
puts $report [format "slew and capacitance violations  %d %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

# Worst paths, one per endpoint
puts $report "\nworst paths: slack (ps), levels, startpoint, endpoint"
set path_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
  lappend path_ends [list [get_property $path_end slack] $path_end]
}
foreach item [lrange [lsort -real -index 0 $path_ends] 0 4] {
  set path_end [lindex $item 1]
  set outputs 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr outputs
    }
  }
  set start [get_property $path_end startpoint]
  set levels [expr {[get_property $start is_port] ? $outputs : $outputs - 1}]
  puts $report [format "  %8.1f  %3d  %s  %s" [lindex $item 0] $levels \
    [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
}

# Area and utilization: cells, taps and SRAMs over the core
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $report [format "\ncells %d, cell area %.0f um2, taps %.0f um2, SRAMs %.0f um2" \
  $cells $cell_area $tap_area $sram_area]
puts $report [format "core %.3f x %.3f um, utilization %.1f%%" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts $report [format "%-2s cells %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
puts [read [open $build_dir/3_place_report.txt]]
