# ASAP7 views, read where the platform keeps them

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $::env(KIT_LIB_DIR)

# Liberty by corner (SS, TT, FF) and threshold flavour (L, R, SL)
proc kit_liberty {corner flavours} {
  global kit_dir kit_lib_dir
  set files {}
  foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach group {AO OA SIMPLE} {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib
    }
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# the SRAM has a typical view only
set kit_sram_lib $kit_dir/lib/NLDM/fakeram7_64x256.lib
set kit_sram_lef $kit_dir/lef/fakeram7_64x256.lef

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells the tools must not pick. DFFHQx4 has no scan twin, and the x1p and xp
# sizes are barred as the platform bars them, to ease congestion.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx*}

# Placement padding in sites on each side of every cell, for global and
# detailed placement alike (a level sets place_padding_sites in its setup)
proc kit_place_padding {} {
  if {[info exists ::place_padding_sites] && $::place_padding_sites > 0} {
    set_placement_padding -global -left $::place_padding_sites -right $::place_padding_sites
    return [list -pad_left $::place_padding_sites -pad_right $::place_padding_sites]
  }
  return {}
}

# Wire parasitics of the estimates: the platform's values, then a level's own
# per-layer capacitance (signal_layer_capacitance, in setRC.tcl's units of
# fF/um) and its Steiner-estimate value for placement (signal_wire_rc, kohm/um
# and fF/um), where its setup gives them. The clock's estimate keeps the
# platform's values of its layer, so it is set before the layers change.
proc kit_wire_rc {} {
  global kit_dir
  uplevel #0 [list source $kit_dir/setRC.tcl]
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  if {[info exists ::signal_layer_capacitance]} {
    dict for {layer capacitance} $::signal_layer_capacitance {
      set_layer_rc -layer $layer -capacitance $capacitance \
        -resistance [dict get $::kit_layer_resistance $layer]
    }
  }
  if {[info exists ::signal_wire_rc]} {
    lassign $::signal_wire_rc resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  }
}
# The platform's layer resistance in kohm/um, as setRC.tcl gives it
set kit_layer_resistance {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02
  M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02}

# The level's SDC read again, once the extracted parasitics are in. Its port
# budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), and a register picked before the wires counted can lie
# far off the mean once they do: in the top's final run E6 the pick was 79 ps
# early at FF against the extracted mean, and repair added 8,714 hold
# buffers for it. Sign-off reads the SDC with the SPEF.
proc flow_read_sdc_extracted {} {
  set ::flow_spef_read 1
  uplevel #0 {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_propagated_clock [all_clocks]
  }
}
