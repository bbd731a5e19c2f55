# ohp_top power intent

upf_version 2.1
set_design_top ohp_top

# Supplies
# VDD_SW is switched off the chip and enters at its own south taps, so the
# design has no power switch and this file declares none.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Domains
# Everything outside ports 2 and 3 is always on, ports 0 and 1 and the
# south margin's rx2 and rx3 input buffers included. The switched ports'
# inputs are therefore driven from VDD and need no isolation.
create_power_domain PD_TOP -include_scope
create_power_domain PD_SWITCHED -elements {u_port2 u_port3}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SWITCHED -primary_power_net VDD_SW -primary_ground_net VSS

# Isolation of the switched ports' outputs
# Each port has its own clamp enable, clamp_enable[2] or clamp_enable[3]
# (port_enable[3:2] or test_mode), which is low while the port is clamped.
# The fail flags clamp to 1, so that a clamped port reads as failed, and
# every other output clamps to 0. Strategies that name single pins win
# over the ones that name the whole port.
set_isolation iso_port2_low -domain PD_SWITCHED -elements {u_port2} \
    -applies_to outputs -clamp_value 0 \
    -isolation_signal {clamp_enable[2]} -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_port2_high -domain PD_SWITCHED \
    -elements {u_port2/st_los u_port2/st_lof u_port2/st_oof u_port2/st_sf} \
    -applies_to outputs -clamp_value 1 \
    -isolation_signal {clamp_enable[2]} -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS

set_isolation iso_port3_low -domain PD_SWITCHED -elements {u_port3} \
    -applies_to outputs -clamp_value 0 \
    -isolation_signal {clamp_enable[3]} -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_port3_high -domain PD_SWITCHED \
    -elements {u_port3/st_los u_port3/st_lof u_port3/st_oof u_port3/st_sf} \
    -applies_to outputs -clamp_value 1 \
    -isolation_signal {clamp_enable[3]} -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS

# Existing clamp cells
# The clamps are instantiated in the RTL (ohp_clamp_and and ohp_clamp_or
# under g_isolation[2] and g_isolation[3]) and must not be inserted again.
# IEEE 1801 says so with set_isolation -instance, but the router's UPF
# reader refuses that option, and the router renames the clamp cells that
# it resizes. The strategies therefore name the kit cells that implement
# them, and the clamp check finds the cell on every output crossing.
use_interface_cell clamp_and -domain PD_SWITCHED -strategy {iso_port2_low iso_port3_low} \
    -lib_cells {sg13g2_and2_1 sg13g2_and2_2}
use_interface_cell clamp_or -domain PD_SWITCHED -strategy {iso_port2_high iso_port3_high} \
    -lib_cells {sg13g2_or2_1 sg13g2_or2_2}
