# Placement stage of the top: 2_floorplan.odb to 3_place.odb, timed at SS
# with the partitions' views
source flow/common/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)

foreach lib [kit_liberty SS {L R SL}] {
  read_liberty $lib
}
read_liberty $handoff_dir/${partition_master}_SS.lib
read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)

# The SDC holds scan_en and test_mode low for the functional mode. Freed
# here, they get their port buffers like every other input.
unset_case_analysis [get_ports {scan_en test_mode}]

# M8 and M9 carry only power, but the drop analysis needs their resistance
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Port buffers in place of synthesis' output buffers
set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_buffers
buffer_ports
puts "place: [expr {[llength [$block getInsts]] - $before}] instances added by port buffering"

# Global placement, pins and partitions fixed. Routability-driven, because
# placement for wire length alone packed the error log's 2,700 or so cells
# into the north strip at the mouth of the channel between u_codec3 and
# u_codec4, where that channel's nets leave too: global routing overflowed on
# M4 there in U8 (x 1035 um) and in the tree-stage trial T24 (x 1009 um),
# both at y 205 um, with about 900 cells in each 10 um of the strip against
# 60 to 100 elsewhere.
global_placement -routability_driven -density $place_density

# The sequencer's registers of a partition's controls go between the sequencer
# and that partition. Global placement pulled partition 7's to its partition,
# which left 640 ps of wire behind 360 ps of next-state logic (run P10), and
# beside the sequencer they left 1,000 ps of wire to the south copies (P11).
# Each stands half the way to its partition's centre less 100 um, where the
# logic ahead and the 200 um across to the south strip even out. Synthesis
# names them after the copies' inputs.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sequencer_xs {}
set sequencer_ys {}
foreach inst [$block getInsts] {
  if {[string match u_sequencer.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend sequencer_xs $x
    lappend sequencer_ys $y
  }
}
if {![llength $sequencer_xs]} {
  error "place: no sequencer cells"
}
set sequencer_x [expr {[tcl::mathop::+ {*}$sequencer_xs] / [llength $sequencer_xs]}]
set sequencer_y [expr {[tcl::mathop::+ {*}$sequencer_ys] / [llength $sequencer_ys]}]
set control_registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_control\[([0-9]+)\]\.u_control\.(clamp_open|part_reset|clocks_on)_reg$} \
      $name - partition]} {
    continue
  }
  set box [[$block findInst u_codec$partition] getBBox]
  set offset [expr {([$box xMin] + [$box xMax]) / 2 - $sequencer_x}]
  set distance [expr {max(0, abs($offset) / 2 - 100 * $dbu)}]
  set x [expr {$sequencer_x + ($offset < 0 ? -$distance : $distance)}]
  $inst setLocation [expr {round($x)}] $sequencer_y
  puts [format "place: %s at (%.1f, %.1f) um" $name [expr {$x / $dbu}] [expr {double($sequencer_y) / $dbu}]]
  incr control_registers
}
if {$control_registers != 3 * $partition_count} {
  error "place: $control_registers sequencer control registers, expected [expr {3 * $partition_count}]"
}

# The top's flops close the nine chains, stitched by location
source scripts/insert_scan.tcl
source scripts/insert_scan_top.tcl
scan_stitch_top $partition_pattern $scan_core_clock $scan_core_chains $scan_ring_clock $build_dir/scan_chains.txt

# The partition output that drives an input pin, through repair buffers
proc partition_pin_behind {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return NULL
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return NULL
}

# Clamps that global placement left far from the partition pin they serve
# are moved next to it, just outside the partition's edge
set limit [expr {round($clamp_distance * $dbu)}]
set clamps 0
set moved 0
set worst 0
foreach inst [$block getInsts] {
  if {![string match {g_clamp*.u_clamp.u_clamp} [$inst getName]]} {
    continue
  }
  set pin [partition_pin_behind [$inst findITerm A]]
  if {$pin eq "NULL"} {
    error "place: [$inst getName] is fed by no partition pin"
  }
  incr clamps
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    set partition [[$pin getInst] getBBox]
    set y [expr {$pin_y > ([$partition yMin] + [$partition yMax]) / 2 ?
      [$partition yMax] + 2 * $dbu : [$partition yMin] - 2 * $dbu - [$box getDY]}]
    $inst setLocation [expr {$pin_x - [$box getDX] / 2}] $y
    incr moved
  }
}
puts [format "place: %d clamps, %d moved to their partition pin, farthest %.1f um before" \
  $clamps $moved [expr {double($worst) / $dbu}]]

# Partition outputs stay unbuffered up to their clamps. A buffer there is VDD
# logic driven by VDD_MC with nothing to isolate it, and E2's repair put four
# there.
set kept_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $partition_pattern [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 1
      incr kept_nets
    }
  }
}
puts "place: $kept_nets partition output nets kept from repair"

# Electrical and setup repair. Each partition's clamp controls reach up to 560
# clamps, and without a fanout limit repair_design fixed their slew with a chain
# of 17 buffers in series (run T3); the limit makes it build a tree.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_last_gasp {*}$repair_timing_options

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the port and repair buffers
global_connect

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
source flow/common/report.tcl
