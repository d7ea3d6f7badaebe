# Global placement and legalization, held to the checks that CI needs: 2_floorplan.odb to 3_global.odb
source flow/common/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set build_dir $::env(BUILD_DIR)

foreach lib [kit_liberty SS {L R SL}] {
  read_liberty $lib
}
read_liberty $kit_sram_lib
read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)
kit_wire_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Each supply net in one piece, with the taps and macros on it. This runs before
# global placement, because cells that are placed but not yet legal sit off the
# rails and read as unconnected.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    check_power_grid -net [$net getName]
  }
}

global_placement -timing_driven -routability_driven -density $place_density {*}[kit_place_padding]

# scan chains by location, as in the placement stage
source scripts/insert_scan.tcl
scan_stitch_chains $scan_core_clock $scan_core_chains $scan_ring_clock $build_dir/scan_chains_global.txt

# Legal positions, so that the floorplan check can hold cells out of the SRAM
# keep-outs, and the supplies of the buffers that timing-driven placement added
# and of the scan chains' output inverters
detailed_placement
global_connect

set block [ord::get_db_block]
set failures {}

# every endpoint constrained
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  lappend failures "check_setup found unconstrained endpoints or unclocked registers"
}

# macros placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

write_db $build_dir/3_global.odb

if {[llength $failures]} {
  foreach failure [lrange $failures 0 40] {
    puts "CHECK FAIL: $failure"
  }
  puts "CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK PASS: global placement, constraints, macros and supplies"
