# POWER DOMAINS
create_power_domain PD_TOP
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# SUPPLY PORTS
create_supply_port VDD
create_supply_port VDD_X
create_supply_port VSS

# SUPPLY NETS
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_X -domain PD_SLICE
create_supply_net VSS -domain PD_SLICE -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_X -ports VDD_X
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDD_X -primary_ground_net VSS

# POWER STATES
add_port_state VDD -state {ON 0.7}
add_port_state VDD_X -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {ON 0.0}

create_pst FATHOM_NX_PST -supplies {VDD VDD_X VSS}
add_pst_state FUNC -pst FATHOM_NX_PST -state {ON ON ON}
add_pst_state XOFF -pst FATHOM_NX_PST -state {ON OFF ON}

# ISOLATION
# The clamps already stand in the top's RTL as AND gates on VDD (nx_clamp), enabled by the always-on
# registers of the power sequencer. Implementation must keep them and insert no second clamp.
# The value-write outputs have their own enable, which closes two edges after the others. Each slice's tok_ready
# has its own copy of the fire enable.
set_isolation ISO_SLICE_FIRE \
  -domain PD_SLICE \
  -elements {u_slice0/fire_valid u_slice0/fire_partition u_slice0/fire_epoch u_slice0/cfg_ack u_slice0/cfg_rdata u_slice0/idle u_slice0/scan_out \
    u_slice1/fire_valid u_slice1/fire_partition u_slice1/fire_epoch u_slice1/cfg_ack u_slice1/cfg_rdata u_slice1/idle u_slice1/scan_out \
    u_slice2/fire_valid u_slice2/fire_partition u_slice2/fire_epoch u_slice2/cfg_ack u_slice2/cfg_rdata u_slice2/idle u_slice2/scan_out \
    u_slice3/fire_valid u_slice3/fire_partition u_slice3/fire_epoch u_slice3/cfg_ack u_slice3/cfg_rdata u_slice3/idle u_slice3/scan_out} \
  -clamp_value 0 \
  -isolation_power_net VDD \
  -isolation_ground_net VSS

set_isolation_control ISO_SLICE_FIRE \
  -domain PD_SLICE \
  -isolation_signal iso_enable_fire \
  -isolation_sense low \
  -location parent

foreach index {0 1 2 3} {
  set_isolation ISO_SLICE${index}_READY \
    -domain PD_SLICE \
    -elements u_slice${index}/tok_ready \
    -clamp_value 0 \
    -isolation_power_net VDD \
    -isolation_ground_net VSS

  set_isolation_control ISO_SLICE${index}_READY \
    -domain PD_SLICE \
    -isolation_signal iso_enable_ready\[$index\] \
    -isolation_sense low \
    -location parent
}

set_isolation ISO_SLICE_VW \
  -domain PD_SLICE \
  -elements {u_slice0/vw_valid u_slice0/vw_data \
    u_slice1/vw_valid u_slice1/vw_data \
    u_slice2/vw_valid u_slice2/vw_data \
    u_slice3/vw_valid u_slice3/vw_data} \
  -clamp_value 0 \
  -isolation_power_net VDD \
  -isolation_ground_net VSS

set_isolation_control ISO_SLICE_VW \
  -domain PD_SLICE \
  -isolation_signal iso_enable_vw \
  -isolation_sense low \
  -location parent
