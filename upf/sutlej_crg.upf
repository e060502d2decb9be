# Sutlej-CRG power intent

upf_version 2.0

# Power domains
# PD_TOP holds the top's logic, the clamps, the power sequencer, u_part0 and
# u_part1. PD_SW holds the switched pair.
create_power_domain PD_TOP -include_scope
create_power_domain PD_SW -elements {u_part2 u_part3}

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD -domain PD_TOP
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_TOP
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# External switch
# VDD_SW is switched outside the block by the chip's power controller, which
# turns it on while pwr_sw_req is 1 and answers on pwr_sw_ack, so the block
# holds no switch cell.
set_port_attributes -ports {pwr_sw_req} -driver_supply PD_TOP.primary
set_port_attributes -ports {pwr_sw_ack} -receiver_supply PD_TOP.primary

# Isolation
# The clamps are AND2x2_ASAP7_75t_R cells on VDD, instantiated in the RTL
# behind crg_clamp, one for each valid, credit, acknowledge, status, BIST and
# scan output of the pair. Each holds its output at 0 while clamp_enable
# (pair_on or scan_mode) is 0.
set_isolation iso_part2 -domain PD_SW \
    -elements {
        u_part2/enq0_credit \
        u_part2/enq1_credit \
        u_part2/inc_valid \
        u_part2/gin0_credit \
        u_part2/gin1_credit \
        u_part2/csr_ack \
        u_part2/stat_ready \
        u_part2/stat_idle \
        u_part2/mbist_done \
        u_part2/mbist_fail[0] \
        u_part2/mbist_fail[1] \
        u_part2/mbist_fail[2] \
        u_part2/mbist_fail[3] \
        u_part2/scan_out[0] \
        u_part2/scan_out[1] \
        u_part2/scan_out[2] \
        u_part2/scan_out[3]} \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_power_net VDD \
    -isolation_ground_net VSS \
    -isolation_signal clamp_enable \
    -isolation_sense low \
    -location parent \
    -instance {
        {u_clamp2/gen_bit[0]/u_and u_part2/enq0_credit} \
        {u_clamp2/gen_bit[1]/u_and u_part2/enq1_credit} \
        {u_clamp2/gen_bit[2]/u_and u_part2/inc_valid} \
        {u_clamp2/gen_bit[3]/u_and u_part2/gin0_credit} \
        {u_clamp2/gen_bit[4]/u_and u_part2/gin1_credit} \
        {u_clamp2/gen_bit[5]/u_and u_part2/csr_ack} \
        {u_clamp2/gen_bit[6]/u_and u_part2/stat_ready} \
        {u_clamp2/gen_bit[7]/u_and u_part2/stat_idle} \
        {u_clamp2/gen_bit[8]/u_and u_part2/mbist_done} \
        {u_clamp2/gen_bit[9]/u_and u_part2/mbist_fail[0]} \
        {u_clamp2/gen_bit[10]/u_and u_part2/mbist_fail[1]} \
        {u_clamp2/gen_bit[11]/u_and u_part2/mbist_fail[2]} \
        {u_clamp2/gen_bit[12]/u_and u_part2/mbist_fail[3]} \
        {u_clamp2/gen_bit[13]/u_and u_part2/scan_out[0]} \
        {u_clamp2/gen_bit[14]/u_and u_part2/scan_out[1]} \
        {u_clamp2/gen_bit[15]/u_and u_part2/scan_out[2]} \
        {u_clamp2/gen_bit[16]/u_and u_part2/scan_out[3]}}

set_isolation iso_part3 -domain PD_SW \
    -elements {
        u_part3/enq0_credit \
        u_part3/enq1_credit \
        u_part3/inc_valid \
        u_part3/gin0_credit \
        u_part3/gin1_credit \
        u_part3/csr_ack \
        u_part3/stat_ready \
        u_part3/stat_idle \
        u_part3/mbist_done \
        u_part3/mbist_fail[0] \
        u_part3/mbist_fail[1] \
        u_part3/mbist_fail[2] \
        u_part3/mbist_fail[3] \
        u_part3/scan_out[0] \
        u_part3/scan_out[1] \
        u_part3/scan_out[2] \
        u_part3/scan_out[3]} \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_power_net VDD \
    -isolation_ground_net VSS \
    -isolation_signal clamp_enable \
    -isolation_sense low \
    -location parent \
    -instance {
        {u_clamp3/gen_bit[0]/u_and u_part3/enq0_credit} \
        {u_clamp3/gen_bit[1]/u_and u_part3/enq1_credit} \
        {u_clamp3/gen_bit[2]/u_and u_part3/inc_valid} \
        {u_clamp3/gen_bit[3]/u_and u_part3/gin0_credit} \
        {u_clamp3/gen_bit[4]/u_and u_part3/gin1_credit} \
        {u_clamp3/gen_bit[5]/u_and u_part3/csr_ack} \
        {u_clamp3/gen_bit[6]/u_and u_part3/stat_ready} \
        {u_clamp3/gen_bit[7]/u_and u_part3/stat_idle} \
        {u_clamp3/gen_bit[8]/u_and u_part3/mbist_done} \
        {u_clamp3/gen_bit[9]/u_and u_part3/mbist_fail[0]} \
        {u_clamp3/gen_bit[10]/u_and u_part3/mbist_fail[1]} \
        {u_clamp3/gen_bit[11]/u_and u_part3/mbist_fail[2]} \
        {u_clamp3/gen_bit[12]/u_and u_part3/mbist_fail[3]} \
        {u_clamp3/gen_bit[13]/u_and u_part3/scan_out[0]} \
        {u_clamp3/gen_bit[14]/u_and u_part3/scan_out[1]} \
        {u_clamp3/gen_bit[15]/u_and u_part3/scan_out[2]} \
        {u_clamp3/gen_bit[16]/u_and u_part3/scan_out[3]}}

# Leave the pair's data outputs unclamped, because the top reads them only
# under a clamped valid or acknowledge
set_isolation iso_pair_data -domain PD_SW \
    -elements {u_part2/inc_data u_part2/csr_rdata u_part3/inc_data u_part3/csr_rdata} \
    -applies_to outputs \
    -no_isolation

# No level shifters, since both rails are at the same voltage
set_level_shifter ls_none -domain PD_SW -applies_to both -no_shift

# Supply states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

# Block states: every partition on, or the pair off
create_pst crg_pst -supplies {VDD VDD_SW VSS}
add_pst_state ALL_ON -pst crg_pst -state {ON ON GND}
add_pst_state PAIR_OFF -pst crg_pst -state {ON OFF GND}
