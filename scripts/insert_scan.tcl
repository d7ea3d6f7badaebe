# Mux-scan insertion on the database: flop swap, then chains by location

# Net of a top port, created when the netlist left the port unconnected
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Output net of an instance pin, created when the pin drives nothing
proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Every DFFHQN becomes the SDFH of its size and flavour, SE on scan_en. The
# twin has two more pins, which dbInst swapMaster refuses, so the instance is
# made again under its own name with its nets.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net $block scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
      set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
      if {$twin eq "NULL"} {
        error "scan: no scan twin for $master"
      }
      lappend flops [list $inst $twin]
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      error "scan: [$inst getName] ($master) has no scan twin"
    }
  }

  foreach flop $flops {
    lassign $flop inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  global_connect
  puts "scan: [llength $flops] flops swapped to SDFH"
}

# Clock port behind a flop, through clock gates and buffers
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "scan: no clock port found behind [$inst getName]"
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops whose D a net feeds, through buffers and inverters
proc scan_fed_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend flops {*}[scan_fed_flops $next]
      }
    }
  }
  return $flops
}

# Units of a chain: one flop, or a synchronizer's two stages kept together
# so that the first stage drives nothing but its own second stage. The
# second stage is found by connection, since flattening names it after the
# wire it drives.
proc scan_units {block flops} {
  set members {}
  foreach inst $flops {
    dict set members [$inst getName] $inst
  }
  set units {}
  set paired {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *.stage1_reg $name]} {
      set second [scan_fed_flops [[$inst findITerm QN] getNet]]
      if {[llength $second] != 1 || ![dict exists $members [[lindex $second 0] getName]]} {
        error "scan: $name feeds [llength $second] flops, not one second stage on its clock"
      }
      lappend units [list {*}[scan_centre $inst] $inst [lindex $second 0]]
      dict set paired [[lindex $second 0] getName] 1
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    if {![string match *.stage1_reg $name] && ![dict exists $paired $name]} {
      lappend units [list {*}[scan_centre $inst] $inst]
    }
  }
  return $units
}

# Snake over bands of rows, downwards or upwards
proc scan_snake {units band downwards} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $band}]
    if {$downwards} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# One chain from its units: down the west half of its stripe, up the east
# half, so that both ends lie toward the north edge
proc scan_order {units band} {
  set by_x [lsort -integer -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set flops {}
  foreach unit [concat [scan_snake $west $band 1] [scan_snake $east $band 0]] {
    lappend flops {*}[lrange $unit 2 end]
  }
  return $flops
}

# Split units by x into stripes of nearly equal flop counts
proc scan_stripes {units count} {
  set total 0
  foreach unit $units {
    incr total [expr {[llength $unit] - 2}]
  }
  set stripes {}
  set current {}
  set filled 0
  set stripe 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend current $unit
    incr filled [expr {[llength $unit] - 2}]
    if {$stripe < $count - 1 && $filled >= round(($stripe + 1) * double($total) / $count)} {
      lappend stripes $current
      set current {}
      incr stripe
    }
  }
  lappend stripes $current
  if {[llength $stripes] != $count} {
    error "scan: [llength $stripes] stripes for $count chains"
  }
  return $stripes
}

# Join one chain from scan_in[index] to scan_out[index]. SDFH has only QN,
# so every flop inverts the shifted bit; an odd chain gets an inverter at
# its end so that every chain passes its data unchanged.
proc scan_join {block index flops report} {
  if {[llength $flops] == 0} {
    error "scan: chain $index has no flops"
  }
  set previous [scan_port_net $block "scan_in\[$index\]"]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst QN]
    puts $report "$index $position [$inst getName]"
    incr position
  }
  set last [lindex $flops end]

  if {[llength $flops] % 2 == 1} {
    set master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
    set inverter [odb::dbInst_create $block $master "scan_out_inverter_$index"]
    lassign [scan_centre $last] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $previous
    set previous [scan_output_net $block $inverter Y]
  }

  # RTL tie-off of scan_out dropped
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
}

proc scan_stitch_chains {core_clock core_chains ring_clock report_file} {
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set band [expr {8 * [$row_height getHeight]}]

  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port $inst]
    if {$clock eq $core_clock} {
      lappend core_flops $inst
    } elseif {$clock eq $ring_clock} {
      lappend ring_flops $inst
    } else {
      error "scan: [$inst getName] is clocked by $clock"
    }
  }

  set report [open $report_file w]
  puts $report "# chain position instance"
  set index 0
  foreach stripe [scan_stripes [scan_units $block $core_flops] $core_chains] {
    scan_join $block $index [scan_order $stripe $band] $report
    incr index
  }
  scan_join $block $index [scan_order [scan_units $block $ring_flops] $band] $report
  close $report
  puts "scan: [llength $core_flops] flops on $core_chains chains of $core_clock,\
    [llength $ring_flops] on one of $ring_clock"
}
