# Enargite-PME power intent: top on VDD, the eight partitions on switched VDD_MSK

upf_version 2.1

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_MSK -elements {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# supply ports and nets
# VDD_MSK is switched on the board, so the design has no power switch of its own.
create_supply_port VDD -direction in
create_supply_port VDD_MSK -direction in
create_supply_port VSS -direction in

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_MSK -domain PD_MSK
create_supply_net VSS -domain PD_MSK -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_MSK -ports VDD_MSK
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_MSK -primary_power_net VDD_MSK -primary_ground_net VSS

# supply states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_MSK -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst pme_pst -supplies {VDD VDD_MSK VSS}
add_pst_state masking -pst pme_pst -state {ON ON GND}
add_pst_state masking_off -pst pme_pst -state {ON OFF GND}

# isolation
# The clamps are in the RTL, so no tool inserts isolation cells:
# g_pipe[k].u_iso_clamp ANDs every output of u_part<k> on VDD, clamping it to 0.
# Its control iso_clamp[k] comes from the partition's own copy of MSK_CTRL.ISO
# in g_pipe[k].u_feed and is held low in test mode, so that scan shifts through.
set_isolation iso_part0 -domain PD_MSK -elements {u_part0} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {iso_clamp[0]} -isolation_sense high -location parent
set_isolation iso_part1 -domain PD_MSK -elements {u_part1} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {iso_clamp[1]} -isolation_sense high -location parent
set_isolation iso_part2 -domain PD_MSK -elements {u_part2} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {iso_clamp[2]} -isolation_sense high -location parent
set_isolation iso_part3 -domain PD_MSK -elements {u_part3} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {iso_clamp[3]} -isolation_sense high -location parent
set_isolation iso_part4 -domain PD_MSK -elements {u_part4} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {iso_clamp[4]} -isolation_sense high -location parent
set_isolation iso_part5 -domain PD_MSK -elements {u_part5} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {iso_clamp[5]} -isolation_sense high -location parent
set_isolation iso_part6 -domain PD_MSK -elements {u_part6} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {iso_clamp[6]} -isolation_sense high -location parent
set_isolation iso_part7 -domain PD_MSK -elements {u_part7} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {iso_clamp[7]} -isolation_sense high -location parent

# Inputs of PD_MSK are driven from VDD and need no isolation. The partitions
# keep no state through power-down: they restart by synchronous reset
# (MSK_CTRL.PART_RST) when VDD_MSK returns.
