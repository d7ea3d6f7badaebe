# Final stage: a routed database to an extracted one, with an ECO round of
# timing repair on the routed database where timing fails
source flow/common/kit.tcl
set build_dir $::env(BUILD_DIR)
# The stage reads FINAL_INPUT.odb and its SPEF and writes FINAL_OUTPUT.*, so
# that a level can run it twice: the partition's 6_reroute takes 5_route
# through an ECO and a full reroute, and its 6_final takes 6_reroute through
# an ECO whose touched nets alone are routed again (FINAL_ECO_ROUTE=touched).
set input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_route"}]
set output [expr {[info exists ::env(FINAL_OUTPUT)] ? $::env(FINAL_OUTPUT) : "6_final"}]
source flow/$::env(DESIGN)/setup.tcl
if {![info exists repair_timing_options]} {
  set repair_timing_options {}
}
if {![info exists eco_reroute_wires]} {
  set eco_reroute_wires 0
}
# Router markers left after the final stage's route are cleared by routing
# the nets around them again, once, and only where there are this many
# markers or fewer (below). In E15 such a round took the 456 nets whose
# guides on any layer came within 1 um of 3 markers, and their route took
# over an hour at eight threads; the round now takes the nets whose guides
# on the marker's own layer come within 0.5 um, and keeps the database from
# before it where it leaves more markers than it found. On R12's guides the
# narrower choice takes 134 nets around E15's 3 markers.
foreach {name value} {marker_reroute_limit 50 marker_reroute_rounds 1 marker_window_um 0.5} {
  if {![info exists $name]} {
    set $name $value
  }
}
source flow/$::env(DESIGN)/clock.tcl
# Repair margins of the ECO. Where only the touched nets are routed again,
# every new cell costs router markers beside it (E7), so that ECO repairs
# only what fails, with no slew, capacitance or hold margin.
set eco_design_margin 10
set eco_hold_margin_ps $hold_margin_ps
if {[info exists ::env(FINAL_ECO_ROUTE)] && $::env(FINAL_ECO_ROUTE) eq "touched"} {
  set eco_reroute_wires 0
  set eco_reroute_all 0
  set eco_design_margin 0
  set eco_hold_margin_ps 0
}
# A pass of a level's own ECO script (FINAL_ECO_SCRIPT), with the touched nets
# alone routed again. The script takes the place of the clock balance, which
# would undo its clock edits, and runs ahead of the stage's repair.
set eco_script [expr {[info exists ::env(FINAL_ECO_SCRIPT)] ? $::env(FINAL_ECO_SCRIPT) : ""}]
if {$eco_script ne ""} {
  if {!([info exists ::env(FINAL_ECO_ROUTE)] && $::env(FINAL_ECO_ROUTE) eq "touched")} {
    error "final: an ECO script runs only with FINAL_ECO_ROUTE=touched"
  }
  unset -nocomplain clock_eco_script
}
set route_drc [expr {$output eq "6_final" ? "6_route_drc.rpt" : "${output}_drc.rpt"}]
set input_drc [expr {$input eq "5_route" ? "5_route_drc.rpt" : "${input}_drc.rpt"}]

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [kit_liberty $corner {L R SL}] {
    read_liberty -corner $corner $lib
  }
  foreach lib [macro_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
# A detailed route that stopped leaves its markers in the router of the
# session: in E7 a second route in the same session began with the first
# one's 1,177 markers and counted them twice. So where the router stops on a
# pin without an access point (DRT-1231), the stage writes a retry database
# with that net's wire removed and exits with code 3, and
# scripts/run_final.sh routes again in a fresh session with
# FINAL_PHASE=retry.
set phase [expr {[info exists ::env(FINAL_PHASE)] ? $::env(FINAL_PHASE) : "all"}]
# A marker round that left more markers than it found asks for the database
# from before it (restore file, below)
set restored 0
if {$phase eq "retry" && [file exists $build_dir/${output}_restore]} {
  read_db $build_dir/${output}_before_markers.odb
  set restored 1
} elseif {$phase eq "measure"} {
  read_db $build_dir/${output}_before_markers.odb
} elseif {$phase eq "retry"} {
  read_db $build_dir/${output}_retry.odb
} else {
  file delete -force $build_dir/${output}_restore
  read_db $build_dir/$input.odb
}
# The stage times only on extracted parasitics, so a level's SDC must not
# estimate wires from placement when it is first read here: the top's did,
# and removing the fillers then left their supplies invalid, which stopped
# the first resizer command of the top's ECO with EST-0104 (E12).
set ::clock_tree_built 1
set ::flow_spef_read 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

kit_wire_rc
set_dont_use $kit_dont_use
kit_place_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
dict for {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]

# Extraction drops the router's patches from the database in memory, so it
# runs only after the database is written. The routed timing comes from the
# routing stage's SPEF.
# Router markers in a detailed route report, as {layer x_low y_low x_high
# y_high nets}; a marker without a readable box stops the stage
proc route_markers {path} {
  set markers {}
  set count 0
  set nets {}
  set report [open $path]
  foreach line [split [read $report] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
      set nets {}
    } elseif {[string match "srcs:*" $line]} {
      foreach word [lrange [split $line] 1 end] {
        if {[string match "net:*" $word]} {
          lappend nets [string range $word 4 end]
        }
      }
    } elseif {[regexp {^bbox\s*=\s*\(\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\)\s*-\s*\(\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\)\s*on\s+Layer\s+(\S+)} \
        $line -> x_low y_low x_high y_high layer]} {
      lappend markers [list $layer $x_low $y_low $x_high $y_high $nets]
    }
  }
  close $report
  if {[llength $markers] != $count} {
    error "final: $count markers in $path, [llength $markers] with a readable box"
  }
  return $markers
}

# Signal nets to route again around markers: each signal net named in one,
# and each other signal net, clock nets aside, whose global-route guide on
# the marker's layer comes within window um of one (on any layer for a cut
# marker)
proc marker_nets {block markers window} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set nets {}
  foreach marker $markers {
    lassign $marker layer x_low y_low x_high y_high names
    set tech_layer [[$block getTech] findLayer $layer]
    set routing [expr {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"}]
    lappend boxes [list [expr {$routing ? $layer : ""}] \
      [expr {round(($x_low - $window) * $dbu)}] [expr {round(($y_low - $window) * $dbu)}] \
      [expr {round(($x_high + $window) * $dbu)}] [expr {round(($y_high + $window) * $dbu)}]]
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $nets [$net getName]]} continue
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set guide_layer [[$guide getLayer] getName]
      set near 0
      foreach box $boxes {
        lassign $box layer x_low y_low x_high y_high
        if {$layer ne "" && $layer ne $guide_layer} continue
        if {[$rect xMax] >= $x_low && [$rect xMin] <= $x_high && [$rect yMax] >= $y_low && [$rect yMin] <= $y_high} {
          set near 1
          break
        }
      }
      if {$near} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}

# Pins of every signal net, as sorted inst/pin and port names
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc extracted_timing {spef {extract 1}} {
  global kit_dir
  if {$extract} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  flow_read_sdc_extracted
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::endpoint_violation_count max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
}

# The timing of the database from before a marker round, measured in a
# session of its own (FINAL_PHASE=measure), since extraction drops the
# router's patches from the database in memory
if {$phase eq "measure"} {
  set timing [extracted_timing $build_dir/${output}_before_markers.spef]
  set summary [open $build_dir/${output}_before_markers_timing.tcl w]
  puts $summary "set timing_before {$timing}"
  close $summary
  puts [format "final: before the marker round, setup %.1f ps (%.1f, %d endpoints), hold %.1f ps (%.1f, %d endpoints)" {*}$timing]
  exit 0
}

# Writes the database to route again in a fresh session, and exits with 3,
# or with 4 where the database from before a marker round is to be timed first
proc write_retry {build_dir output routed eco_cells eco_nets marker_round markers_before {code 3}} {
  write_db $build_dir/${output}_retry.odb
  set summary [open $build_dir/${output}_retry_summary.tcl w]
  puts $summary "set routed {$routed}\nset eco_cells $eco_cells\nset eco_nets $eco_nets\nset marker_round $marker_round\nset markers_before $markers_before"
  close $summary
  puts "final: routing again in a fresh session"
  exit $code
}

set eco_cells 0
set eco_nets 0
set marker_round 0
set markers_before -1
if {$phase eq "retry"} {
  source $build_dir/${output}_retry_summary.tcl
} else {
  set routed [extracted_timing $build_dir/$input.spef 0]
}
puts [format "final: routed setup %.1f ps (%.1f, %d endpoints), hold %.1f ps (%.1f, %d endpoints)" {*}$routed]

# ECO round: repair on the extracted parasitics, then reroute the nets whose
# pins changed or moved
lassign $routed setup_slack - - hold_slack
set clock_eco [info exists clock_eco_script]
if {$phase ne "retry" && ($setup_slack < 0 || $hold_slack < $eco_hold_floor_ps || $clock_eco
    || $eco_script ne "")} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [net_pins $block]

  # Fillers go first, so that repair and legalization have the free sites
  remove_fillers

  if {$eco_reroute_all} {
    # Where the whole block is routed again anyway, every signal wire goes
    # first, so that global routing routes every net and repair has an
    # estimate of each. On the wired database global routing routed no net
    # and repair used wire load models for the nets that it made (EST-0027
    # in run E1, study C2).
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    puts [format "final: ECO on global-route parasitics, setup %.1f ps (%d endpoints), hold %.1f ps, %d slew violations" \
      [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] \
      [sta::max_slew_violation_count]]
    global_route -start_incremental
  }
  # Changed nets are estimated from placement, and the others keep the
  # extracted values. The global router holds no routes of the wired
  # partition, so repair stopped on a route to 1 of net2375's 31 pins
  # (RSZ-0074 in E7), and in incremental mode on its first changed pin
  # (GRT-0703). The changed nets are routed globally after repair.
  if {!$eco_reroute_all} {
    est::set_parasitics_src placement
  }
  if {$clock_eco} {
    source $clock_eco_script
    set setup_slack [sta::worst_slack -max]
    puts [format "final: after the clock balance, setup %.1f ps, hold %.1f ps" $setup_slack \
      [sta::worst_slack -min]]
  }
  if {$eco_script ne ""} {
    source $eco_script
    set setup_slack [sta::worst_slack -max]
    puts [format "final: after %s, setup %.1f ps, hold %.1f ps" $eco_script $setup_slack \
      [sta::worst_slack -min]]
  }
  repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_last_gasp \
      -max_passes $eco_max_passes {*}$repair_timing_options
  }
  repair_timing -hold -hold_margin $eco_hold_margin_ps {*}$repair_timing_options

  # Only new and resized cells move, so that the wires around them stay
  if {!$eco_reroute_all} {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
          && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  if {!$eco_reroute_all} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr eco_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # A buffer that repair removes hands its loads to its input net, whose
  # cells neither move nor change, and a pin swap changes no cell either.
  # So every net whose pins changed is routed again too: in E15 the input
  # net of a removed buffer kept its old wire and left 1 of its 33 pins open.
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr eco_nets
  }
  puts "final: ECO moved or changed $eco_cells cells, $eco_nets nets rerouted"
  if {$eco_reroute_all} {
    global_route -end_incremental -congestion_report_file $build_dir/${output}_congestion_eco.rpt
  } elseif {$eco_reroute_wires} {
    # Every signal wire goes after the ECO, and the block is routed again
    # from scratch, globally and in detail, as in the routing stage. Routed
    # around the kept wires, the touched nets of E7 ended with 1,177 router
    # markers within a few um of the new cells, which fifteen iterations did
    # not clear (E7b), and a fresh session met them again (E8).
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    grt::clear_route_guides
    set command [list global_route -congestion_iterations 50 \
      -congestion_report_file $build_dir/${output}_congestion_full.rpt -verbose]
    set failed [catch {tee -variable global_log $command} message]
    set overflow -1
    foreach line [split $global_log \n] {
      if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
        set overflow $total
      }
    }
    if {$failed || $overflow != 0} {
      error "final: global route after the ECO ended with overflow $overflow: $message"
    }
    estimate_parasitics -global_routing
    puts [format "final: after the ECO and a global route of every net, setup %.1f ps (%d endpoints), hold %.1f ps, %d slew violations" \
      [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] \
      [sta::max_slew_violation_count]]
  } else {
    # Nets that keep their wires count as routed, so this routes the ones
    # that the ECO left without
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/${output}_congestion_eco.rpt
  }
}
if {$eco_cells} {
  # Where eco_reroute_all is set, the whole block is routed again, globally
  # from scratch and then in detail. The router found no access point for a
  # pin of an untouched net beside the moved cells (DRT-1231 in R5), and the
  # incremental global route gave 797 nets detours of two to ten times their
  # length in E1, which the full detailed route followed (study C2).
  set end_iter $eco_route_end_iter
  if {$phase ne "retry" && $eco_reroute_all} {
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/${output}_congestion_full.rpt
    estimate_parasitics -global_routing
    puts [format "final: after the ECO and a second global route, setup %.1f ps (%d endpoints), hold %.1f ps, %d slew violations" \
      [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] \
      [sta::max_slew_violation_count]]
    set end_iter $detailed_route_end_iter
    puts "final: whole block routed again"
  }
  # An ECO route can stop on a pin of an untouched net that lost its access
  # point beside a new cell (DRT-1231 in R5). That net's wire goes too, and
  # the route runs again in a fresh session along the guides of this one.
  if {!$restored && [catch {tee -variable route_log [list detailed_route -output_drc $build_dir/$route_drc \
      -verbose 1 -droute_end_iter $end_iter]} message]} {
    set lost {}
    foreach line [split $route_log \n] {
      if {[string match "*DRT-1231*" $line]} {
        foreach word [split $line] {
          set word [string trim $word "()'\".,"]
          set iterm [$block findITerm $word]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set lost [[$iterm getNet] getName] [$iterm getNet]
          }
        }
      }
    }
    if {$eco_reroute_all || [dict size $lost] == 0} {
      error "final: detailed route stopped: $message"
    }
    dict for {name net} $lost {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "final: $name loses its wire after DRT-1231"
    }
    write_retry $build_dir $output $routed $eco_cells $eco_nets $marker_round $markers_before
  }
  # Markers that the route left: their signal nets, and the signal nets whose
  # guides pass beside them, lose their wires, and the route runs again in a
  # fresh session along the kept guides. R11 and E13 ended twenty iterations
  # on two to four M3 spacing markers between data wires of the first read
  # SRAM and the via stacks of the first power strap pair east of it, with
  # the wires around them fixed since the early iterations.
  if {$restored} {
    file copy -force $build_dir/${output}_before_markers_drc.rpt $build_dir/$route_drc
  }
  set markers [route_markers $build_dir/$route_drc]
  if {!$restored && $marker_round > 0 && [llength $markers] > $markers_before} {
    puts "final: the marker round left [llength $markers] markers where it found $markers_before, so the database from before it stands"
    close [open $build_dir/${output}_restore w]
    exit 3
  }
  if {!$restored && [llength $markers] > 0 && [llength $markers] <= $marker_reroute_limit
      && $marker_round < $marker_reroute_rounds} {
    write_db $build_dir/${output}_before_markers.odb
    file copy -force $build_dir/$route_drc $build_dir/${output}_before_markers_drc.rpt
    set markers_before [llength $markers]
    set cleared [marker_nets $block $markers $marker_window_um]
    dict for {name net} $cleared {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    incr marker_round
    puts "final: [llength $markers] router markers, [dict size $cleared] nets lose their wires (round $marker_round)"
    file delete -force $build_dir/${output}_before_markers_timing.tcl
    write_retry $build_dir $output $routed $eco_cells $eco_nets $marker_round $markers_before 4
  }
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# Supplies of every cell. global_connect passes over dont_touch cells, and the
# top's clock tree, kept from repair, had about 700 cells without a supply in E3.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
if {$unsupplied} {
  error "final: $unsupplied supply pins unconnected"
}

# Sign-off reads the database and the DEF as routed, so both are written
# before extraction
write_db $build_dir/$output.odb
write_def $build_dir/$output.def
write_verilog $build_dir/$output.v
set final [extracted_timing $build_dir/$output.spef]

# A marker round that loses timing gives way to the database from before it.
# In E15 the stage's ECO reached +5.4 ps on its estimates, and after two
# rounds setup missed by 78.6 ps at 5 endpoints with 20 slew pins.
if {!$restored && $marker_round > 0} {
  source $build_dir/${output}_before_markers_timing.tcl
  lassign $final setup_now - - hold_now
  lassign $timing_before setup_before - - hold_before
  puts [format "final: after the marker round, setup %.1f ps and hold %.1f ps, before it %.1f ps and %.1f ps" \
    $setup_now $hold_now $setup_before $hold_before]
  if {($setup_now < 0 && $setup_now < $setup_before) || ($hold_now < 0 && $hold_now < $hold_before)} {
    puts "final: the marker round lost timing, so the database from before it stands"
    close [open $build_dir/${output}_restore w]
    exit 3
  }
}

# Router markers of the last detailed route
set violations 0
set drc_path [expr {$eco_cells ? "$build_dir/$route_drc" : "$build_dir/$input_drc"}]
set drc_report [open $drc_path]
foreach line [split [read $drc_report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc_report

set report [open $build_dir/${output}_report.txt w]
puts $report [format "routed: setup %.1f ps (total %.1f, %d endpoints), hold %.1f ps (total %.1f, %d endpoints)" {*}$routed]
puts $report "ECO: $eco_cells cells changed or moved, $eco_nets nets rerouted"
puts $report [format "final: setup %.1f ps (total %.1f, %d endpoints), hold %.1f ps (total %.1f, %d endpoints)" {*}$final]
puts $report [format "slew and capacitance violations  %d %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
puts $report "router violations  $violations"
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
close $report
puts [read [open $build_dir/${output}_report.txt]]

report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
