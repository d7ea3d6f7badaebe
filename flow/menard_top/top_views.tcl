# menard_top views for the chip: Liberty timing model at one corner, LEF abstract
source flow/common/kit.tcl
source flow/menard_top/setup.tcl
set corner $::env(CORNER)
set source_db $::env(SOURCE_DB)
set output_dir $::env(TOP_HANDOFF_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $output_dir $views_dir

# One corner per session, as for the partition's views. The partitions are
# timed by their own views at the same corner (macro_liberty reads them from
# HANDOFF_DIR).
foreach lib [kit_liberty $corner {L R SL}] {
  read_liberty $lib
}
foreach lib [macro_liberty $corner] {
  read_liberty $lib
}
read_db $source_db
puts "views: $design at $corner from $source_db"

# The final stage writes one SPEF, which serves every corner. A database
# from before routing has none, and is estimated from placement.
set tree_built [regexp {/(4_cts|5_route|6_final)\.odb$} $source_db]
set spef_path [file rootname $source_db].spef
if {[file exists $spef_path]} {
  read_spef $spef_path
  set ::flow_spef_read 1
  puts "views: parasitics from $spef_path"
} elseif {[string match *6_final.odb $source_db]} {
  error "views: $source_db has no $spef_path"
} else {
  kit_wire_rc
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement"
}

# The functional SDC without set_driving_cell, which write_timing_model would
# count into every arc. The setup cuts on the core scan chains are left out
# too, so that the model keeps the setup checks at scan_in[0] to scan_in[7]
# for the chip's scan shift. The chip's functional constraints cut them again.
set sdc_file [open constraints/$design.func.sdc]
set view_sdc $views_dir/$design.$corner.sdc
set view_file [open $view_sdc w]
set dropped 0
set scan_cuts 0
foreach line [split [read $sdc_file] "\n"] {
  set command [string trim $line]
  if {[string match "set_driving_cell *" $command]} {
    incr dropped
    continue
  }
  if {[string match "set_false_path -setup *scan_*" $command]} {
    incr scan_cuts
    continue
  }
  puts $view_file $line
}
close $sdc_file
close $view_file
if {$dropped != 1} {
  error "views: expected one set_driving_cell in constraints/$design.func.sdc, found $dropped"
}
if {$scan_cuts != 3} {
  error "views: expected three scan setup cuts in constraints/$design.func.sdc, found $scan_cuts"
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Mean register clock arrival, which the model's arcs carry
foreach clock {clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  if {$tree_built && $mean <= 0.0} {
    error "views: no clock arrival for $clock in $source_db"
  }
  puts [format "views: %s mean register clock arrival %.1f ps" $clock $mean]
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $output_dir/${design}_$corner.lib

if {$corner ne "SS"} {
  exit
}

# Abstract: every occupied layer is blocked whole, since the top uses M1 to
# M7 for signals and M7 to M9 for its grid
set lef_path $output_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_path
puts "views: abstract in $lef_path"
