# Power intent of menard_top (IEEE 1801-2015)

set_design_top menard_top

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_MC -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_MC
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_MC -ports VDD_MC
connect_supply_net VSS -ports VSS

create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_MC -function {power VDD_MC} -function {ground VSS}

# The board regulator switches VDD_MC under vreg_mc_en, so the design holds no power switch.
add_power_state SS_VDD -supply \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}

add_power_state SS_VDD_MC -supply \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# domains
create_power_domain PD_TOP -include_scope -supply {primary SS_VDD}

foreach k {0 1 2 3 4 5 6 7} {
  create_power_domain PD_CODEC$k -elements [list u_codec$k] -supply {primary SS_VDD_MC}

  add_power_state PD_CODEC$k -domain \
    -state ACTIVE {-logic_expr {primary == ON}} \
    -state OFF {-logic_expr {primary == OFF}}
}

add_power_state PD_TOP -domain \
  -state RUN {-logic_expr {primary == ON && SS_VDD_MC == ON}} \
  -state PARKED {-logic_expr {primary == ON && SS_VDD_MC == OFF}}

# isolation
# The clamps are lib_clamp instances (an AND2 on VDD) written in menard_top, one on every
# partition output, so these strategies describe cells that already exist. A ring output
# clamp and the ring scan chain's clamp follow the segment's bypass state. The DFI
# outputs in the south strip and the other outputs in the north strip each follow
# copies of the sequencer's clamp_open beside the partition: eight in the north and
# four in the south, each for one stretch of clamps. The copies of one strip load
# the same value on the same edge, so each strategy names copy 0.
foreach k {0 1 2 3 4 5 6 7} {
  set_isolation iso_codec${k}_core -domain PD_CODEC$k \
    -applies_to outputs \
    -exclude_elements [list u_codec$k/ring_out u_codec$k/scan_out[8] u_codec$k/dfi_wrdata u_codec$k/dfi_wrdata_en] \
    -isolation_supply SS_VDD \
    -clamp_value 0 \
    -isolation_signal [format {core_clamp_open[%d][0]} $k] \
    -isolation_sense low \
    -location parent

  set_isolation iso_codec${k}_dfi -domain PD_CODEC$k \
    -elements [list u_codec$k/dfi_wrdata u_codec$k/dfi_wrdata_en] \
    -isolation_supply SS_VDD \
    -clamp_value 0 \
    -isolation_signal [format {dfi_clamp_open[%d][0]} $k] \
    -isolation_sense low \
    -location parent

  set_isolation iso_codec${k}_ring -domain PD_CODEC$k \
    -elements [list u_codec$k/ring_out u_codec$k/scan_out[8]] \
    -isolation_supply SS_VDD \
    -clamp_value 0 \
    -isolation_signal [format {segment_clamp_open[%d]} $k] \
    -isolation_sense low \
    -location parent
}

# Both rails are at 0.7 V, so no level shifter is needed. No register keeps its state
# through a park: the partitions are reset and configured again on wake, so there is no
# retention strategy.
