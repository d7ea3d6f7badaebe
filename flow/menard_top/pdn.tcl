# menard_top power grid and bump plan: VDD over the strips, VDD_MC over the
# partitions, shared VSS, M7 to M9 under the bumps

# Supplies. The partitions' VDD pin is the switched VDD_MC; the first rule
# that matches a pin wins. The pattern is anchored, because the clock taps'
# names hold a partition's name and put them on VDD_MC in E2.
add_global_connection -net VDD_MC -inst_pattern ^[string map {* .*} $partition_pattern]\$ -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach name $partitions {
  set net [[[$block findInst $name] findITerm VDD] getNet]
  if {$net eq "NULL" || [$net getName] ne "VDD_MC"} {
    error "pdn: $name VDD is not on VDD_MC"
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_MC

# Bumps on the 50 um grid: VDD and VSS alternate over the strips, VDD_MC and
# VSS form a checkerboard over the partitions
set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    if {$row == 0 || $row == $bump_rows - 1} {
      set net [expr {$column % 2 ? "VSS" : "VDD"}]
    } else {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD_MC"}]
    }
    lappend bumps [list $net $column $row [expr {$pitch / 2 + $column * $pitch}] [expr {$pitch / 2 + $row * $pitch}]]
  }
}

# M9: a strap of each net under every bump column, so that every bump lands
# on its own net whatever its row, and four more such triples between the
# columns, so that a bump's pad covers three straps of its net. M8 and M9
# are 0.4 ohm a square in sign-off: with one 1.6 um M9 strap of a net every
# 50 um, 1.6 um M8 straps at 10.8 um and 0.544 um M7 straps at 10.8 um, V7
# read 4.96% of static drop on VDD_MC and 4.53% on VSS. On the floorplan
# with sign-off's solver and resistances, the M8 straps below took VDD_MC
# to 3.3%, M7 at 5.4 um to 2.3%, the bump fed on all three straps under its
# pad to 2.0%, and M7 at 3.6 um to 1.8% (runs/i1_top_grid.rst). 2.0 um is
# the deck's widest M8 and M9 (M8.W.5, M9.W.5), and 1.0 um its spacing
# between long edges (M8.S.8, M9.S.8).
set m9_nets {VDD_MC VSS VDD}
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch [expr {$bump_pitch / 5}]
set m9_span [expr {3 * $m9_width + 2 * $m9_spacing}]
set core_left [to_dbu $die_margin]
set core_bottom [to_dbu $die_margin]
set m9_offset [expr {[to_um [expr {$pitch / 2 - $core_left}]] - $m9_span / 2}]

# M8 straps: VDD_MC and VSS over the partitions, VDD and VSS over each strip
# Pairs of 2.0 um at 6.0 um leave the 1.0 um that the deck wants between
# long M8 edges (M8.S.8); with 1.6 um at 10.8 um a net covered 15% of M8
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0
set partition_low [to_um [expr {$partition_y - $core_bottom}]]
set partition_straps [expr {int([to_um $partition_height] / $m8_pitch)}]
set south_straps [expr {int(([to_um $south_strip] - $die_margin) / $m8_pitch)}]
set north_straps [expr {int(([to_um $north_strip] - $die_margin) / $m8_pitch)}]
set north_low [to_um [expr {$partition_y + $partition_height - $core_bottom}]]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
# M7 at 3.6 um: each net's straps cover 15% of the layer, and 45% of M7 is
# left to the signals that cross the partition row
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 3.6 -offset 2.0 -nets {VDD_MC VSS VDD}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$partition_low + 1.0}] -number_of_straps $partition_straps -nets {VDD_MC VSS}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset 1.0 -number_of_straps $south_straps -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$north_low + 1.0}] -number_of_straps $north_straps -nets {VDD VSS}
# pdngen places a strap's centre at the offset, so the offset is moved by half a width
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [expr {fmod($m9_offset, $m9_pitch) + $m9_width / 2}] -nets $m9_nets

# Via rules of the kit's deck: V6 cuts at least 0.078 apart, V8 at 0.114.
# The technology LEF allows V6 cuts 0.034 apart, and pdngen packs the stack
# from the M2 rails to the M7 straps that tightly unless given the pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins meet the top's M7 straps
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bump file and the sign-off sources. Each bump feeds every M9 strap of its
# net that lies wholly under its pad, at five points spread over the pad's
# height, since a single point a bump overstates the drop on the thin M9.
set sources_path $build_dir/bumps.toml
set table [open $build_dir/bumps.tsv w]
puts $table "# net\tcolumn\trow\tx_um\ty_um\tstrap_x_um"
set points {VDD {} VDD_MC {} VSS {}}
foreach entry $bumps {
  lassign $entry net column row x y
  set slot [lsearch $m9_nets $net]
  set strap_x [expr {[to_um $x] - $m9_span / 2 + $slot * ($m9_width + $m9_spacing) + $m9_width / 2}]
  puts $table [format "%s\t%d\t%d\t%.3f\t%.3f\t%.3f" $net $column $row [to_um $x] [to_um $y] $strap_x]
  foreach shift {-2 -1 0 1 2} {
    set feed_x [expr {$strap_x + $shift * $m9_pitch}]
    if {abs($feed_x - [to_um $x]) + $m9_width / 2 > $bump_size / 2} continue
    foreach step {-2 -1 0 1 2} {
      set point_y [expr {[to_um $y] + $step * $bump_size / 5.0}]
      dict lappend points $net [format {["M9", %.3f, %.3f]} $feed_x $point_y]
    }
  }
}
close $table

# Each feed point must lie on an M9 wire of its net, a quarter of the width
# inside its edges
set m9 [$tech findLayer M9]
foreach net_name [dict keys $points] {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach point [dict get $points $net_name] {
    regexp {, ([0-9.]+), ([0-9.]+)\]} $point -> x y
    set on_strap 0
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      set inset [to_dbu [expr {$m9_width / 4}]]
      if {$x_low + $inset <= [to_dbu $x] && [to_dbu $x] <= $x_high - $inset
          && $y_low + $inset <= [to_dbu $y] && [to_dbu $y] <= $y_high - $inset} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      error "pdn: bump feed $point is on no M9 wire of $net_name"
    }
  }
}

set file [open $sources_path w]
puts $file "# Bump feed points of menard_top. Generated by flow/menard_top/pdn.tcl: do not edit."
puts $file "\[power\]"
foreach net_name {VDD VDD_MC VSS} {
  puts $file "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $file
puts "pdn: [llength $bumps] bumps in $build_dir/bumps.tsv and $sources_path"
