# Flat timing of menard_top with its partitions, one mode and corner a session

source flow/common/kit.tcl
source flow/menard_top/setup.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT_DIR)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
sta::set_thread_count $::env(FLAT_THREADS)
set start_time [clock seconds]

# libraries
foreach lib [concat [kit_liberty $corner {L R SL}] [list $kit_sram_lib]] {
  read_liberty $lib
}

# netlists
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $design

# The partition must be a hierarchical instance of its own netlist, never a leaf
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master" $partition_pattern] {
  get_full_name $cell
}]]
if {[llength $partitions] != $partition_count} {
  error "found [llength $partitions] instances of $partition_master, expected $partition_count"
}
foreach partition $partitions {
  if {[[sta::find_instance $partition] is_leaf]} {
    error "$partition is a leaf cell, not the partition netlist"
  }
}

# Every leaf needs a Liberty cell, or it would time as a black box
set leaf_count 0
set unlinked {}
set partition_cells [dict create]
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  set name [get_full_name $instance]
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked $name
  }
  set owner [lindex [split $name /] 0]
  if {$owner in $partitions} {
    dict incr partition_cells $owner
  }
}
$leaves finish
if {[llength $unlinked]} {
  error "[llength $unlinked] leaf instances have no Liberty cell, first [lindex $unlinked 0]"
}

# parasitics, the partition's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# A driver without parasitics counts only where its net has a load, since
# unused input bits and spare tie outputs have no wire to extract. Counting
# stops at 100, because a stale SPEF leaves every driver of a level unread.
set unannotated {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
foreach text $annotation {
  set name [string trim $text]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {$loads && [llength [lappend unannotated $name]] == 100} {
    break
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} [join $annotation \n] -> partial]} {
  error "report_parasitic_annotation gave no count of partially annotated drivers"
}

# constraints, with the analysis settings of sign-off's timing
# The SDC takes its port reference from propagated clock arrivals once the
# tree is built, so parasitics are read ahead of it. Nothing may be timed
# between the two, or the port nets keep reduced models without set_load.
set ::clock_tree_built $propagated
read_sdc constraints/$design.$mode.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# OpenSTA drops the rising CLK to GCLK arc of an ICG whose SE is held at 1, as
# test_mode holds it in scan shift, and every register behind the gate is then
# unclocked. Such SE pins are set to don't care, so that the clock passes.
set held_open {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_open $pin
  }
}
if {[llength $held_open]} {
  set_logic_dc $held_open
}

# fakeram7_64x256 inside the partitions has a typical view only, so it takes
# 10% as in the partition's own SDC, which the flat session does not read
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# report, one file a session for the driver to join
set report [open $out_dir/$mode.$corner.txt w]
proc line {args} {
  puts $::report [join $args]
}
proc ps {value} {
  format %.1f $value
}

line "== session $mode $corner"
line "parasitics $::env(FLAT_TOP_SPEF), $::env(FLAT_PARTITION_SPEF) in each partition"
line "unannotated loaded drivers [llength $unannotated] [lrange $unannotated 0 4]"
line "partially annotated drivers $partial"
line "clocks [expr {$propagated ? "propagated" : "ideal"}]"
line "leaf cells $leaf_count, per partition [lsort -unique [dict values $partition_cells]]"
line "port reference pins [lsort [array names ::clock_arrival::chosen]]"
line "clock gates with SE held at 1, timed with SE free [llength $held_open]"

# setup and hold
sta::find_timing
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {abs($worst) > 1e9} {
    error "no constrained $check path"
  }
  line "$check worst_slack_ps [ps $worst]"
  line "$check tns_ps [ps [sta::total_negative_slack -$side]]"
  line "$check violating_endpoints [sta::endpoint_violation_count $side]"
}

# constraint checks, each listed in a file
# check_timing also lists an endpoint whose only path starts at an unclocked
# input under set_max_delay, such as rst_n into its synchronizer. The first
# 2000 are tried for such a path, and any beyond count as unconstrained.
# The SE pins set to don't care above are static in the mode and need no check.
set static [lmap pin $held_open {get_full_name $pin}]
set flags {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
set max_delay_only 0
foreach key {unconstrained_endpoints no_clock loops multiple_clock generated_clocks} {
  set count 0
  set listing [open $out_dir/$mode.$corner.$key.txt w]
  foreach found [sta::check_timing_cmd {*}[lmap flag $flags {expr {$flag eq $key}}]] {
    foreach object [lrange $found 1 end] {
      if {$key eq "unconstrained_endpoints" && $object in $static} {
        continue
      }
      if {$key eq "unconstrained_endpoints" && $max_delay_only + $count < 2000} {
        set pin [sta::find_pin $object]
        if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} {
          incr max_delay_only
          continue
        }
      }
      incr count
      puts $listing $object
    }
  }
  close $listing
  line "check $key $count"
}
line "check max_delay_only_endpoints $max_delay_only"

# clk and ring_clk crossings
# The clocks are asynchronous, so the worst 200 crossing paths each way must
# all be bounded by set_max_delay and have no hold check.
foreach {from to} {clk ring_clk ring_clk clk} {
  set bounded 0
  set other 0
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 200 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      incr bounded
    } else {
      incr other
    }
  }
  incr other [llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
    -group_path_count 200 -endpoint_path_count 1]]
  line "crossing $from $to max_delay_paths $bounded other_paths $other"
}

# worst paths, one per endpoint, over the whole design and across partition
# boundaries (into, out of and between partitions)
proc owner {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::partitions ? $first : "top"}
}
set boundary [get_pins [lmap partition $partitions {string cat $partition /*}]]
line "boundary pins [llength $boundary]"
foreach {where through} [list "" {} boundary [list -through $boundary]] {
  foreach {check side} {setup max hold min} {
    set name [string trimleft "$where $check" " "]
    line "$name worst_paths slack_ps [expr {$where eq "" ? "" : "from to "}]startpoint endpoint"
    set found {}
    foreach path_end [find_timing_paths {*}$through -path_delay $side -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack] {
      set startpoint [get_full_name [get_property $path_end startpoint]]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set owners [expr {$where eq "" ? {} : [list [owner $startpoint] [owner $endpoint]]}]
      lappend found [list [get_property $path_end slack] {*}$owners $startpoint $endpoint]
    }
    foreach path [lrange [lsort -real -index 0 $found] 0 4] {
      line "  [ps [lindex $path 0]] [join [lrange $path 1 end]]"
    }
    report_checks {*}$through -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 1 > $out_dir/$mode.$corner.[string map {" " _} $name].paths.txt
  }
}

# Clock insertion at register clock pins, midway between early and late
# arrival as the SDC's port budgets count it, inside partitions and outside,
# and at the SRAMs' clock pins, which are no registers to the timer
line "insertion clock where pins min_ps mean_ps max_ps skew_ps"
if {!$propagated} {
  line "  not measured, ideal clocks"
}
dict for {clock pins} [expr {$propagated ? [::clock_arrival::latencies] : {}}] {
  set times {inside {} outside {} sram {}}
  dict for {pin corners} $pins {
    set where [expr {[owner [get_full_name $pin]] eq "top" ? "outside" : "inside"}]
    dict lappend times $where [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  if {$clock eq "clk"} {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] -filter "name == clk"] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict lappend times sram [sta::time_sta_ui [lindex [dict values [dict get $arrival $clock]] 0]]
    }
  }
  dict for {where values} $times {
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line "  $clock $where [llength $values] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]"
  }
}

line "seconds [expr {[clock seconds] - $start_time}]"
line "== end $mode $corner"
close $report
puts "flat timing session $mode $corner done"
