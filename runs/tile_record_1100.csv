# Tile-position record of run grade-11, written by scripts/tile_record_table.py (make tile-record) from scripts/tile_record.tcl and scripts/path_wires.tcl
# path_length_um is the routed wire from each driver to the next pin of the path; net_length_um is the whole routed length of the same nets, every branch included
position,crossbar_setup_ss_ps,crossbar_startpoint,crossbar_endpoint,crossbar_path_length_um,crossbar_net_length_um,crossbar_hold_ff_ps,crossbar_hold_startpoint,crossbar_hold_endpoint,reduction_setup_ss_ps,reduction_startpoint,reduction_endpoint,reduction_path_length_um,reduction_net_length_um,reduction_hold_ff_ps,reduction_hold_startpoint,reduction_hold_endpoint
r0_c0,414.5,u_port_b.data_q[51]$_DFF_P_/QN,u_tile_r0_c0/op_data[51]$_DFF_P_/D,279.5,321.4,61.1,u_port_a.data_q[8]$_DFF_P_/QN,u_tile_r0_c0/op_data[8]$_DFF_P_/D,396.3,u_tile_r0_c0/psum_data[14]$_DFF_P_/QN,u_spine_row_r0.captured[14]$_DFF_P_/D,276.5,276.8,73.3,u_tile_r0_c0/psum_data[23]$_DFF_P_/QN,u_spine_row_r0.captured[23]$_DFF_P_/D
r0_c1,385.3,u_port_a.data_q[83]$_DFF_P_/QN,u_tile_r0_c1/op_data[19]$_DFF_P_/D,283.5,369.6,60.0,u_port_b.data_q[68]$_DFF_P_/QN,u_tile_r0_c1/op_data[4]$_DFF_P_/D,498.2,u_tile_r0_c1/psum_data[15]$_DFF_P_/QN,u_spine_row_r0.captured[91]$_DFF_P_/D,199.0,199.6,49.0,u_tile_r0_c1/psum_data[38]$_DFF_P_/QN,u_spine_row_r0.captured[114]$_DFF_P_/D
r0_c2,476.4,u_port_b.data_q[150]$_DFF_P_/QN,u_tile_r0_c2/op_data[22]$_DFF_P_/D,88.1,160.4,56.2,u_port_b.data_q[140]$_DFF_P_/QN,u_tile_r0_c2/op_data[12]$_DFF_P_/D,530.1,u_tile_r0_c2/psum_data[65]$_DFF_P_/QN,u_spine_row_r0.captured[217]$_DFF_P_/D,135.6,137.5,43.6,u_tile_r0_c2/psum_data[50]$_DFF_P_/QN,u_spine_row_r0.captured[202]$_DFF_P_/D
r0_c3,432.5,u_port_a.data_q[245]$_DFF_P_/QN,u_tile_r0_c3/op_data[53]$_DFF_P_/D,187.5,221.8,56.3,u_port_b.data_q[231]$_DFF_P_/QN,u_tile_r0_c3/op_data[39]$_DFF_P_/D,467.4,u_tile_r0_c3/psum_data[13]$_DFF_P_/QN,u_spine_row_r0.captured[241]$_DFF_P_/D,145.6,149.6,82.7,u_tile_r0_c3/psum_data[26]$_DFF_P_/QN,u_spine_row_r0.captured[254]$_DFF_P_/D
r1_c0,413.7,u_port_b.data_q[52]$_DFF_P_/QN,u_tile_r1_c0/op_data[52]$_DFF_P_/D,324.0,347.2,82.1,u_port_a.data_q[5]$_DFF_P_/QN,u_tile_r1_c0/op_data[5]$_DFF_P_/D,358.7,u_tile_r1_c0/psum_data[68]$_DFF_P_/QN,u_spine_row_r1.captured[68]$_DFF_P_/D,271.9,272.2,66.2,u_tile_r1_c0/psum_data[31]$_DFF_P_/QN,u_spine_row_r1.captured[31]$_DFF_P_/D
r1_c1,343.5,u_port_a.data_q[122]$_DFF_P_/QN,u_tile_r1_c1/op_data[58]$_DFF_P_/D,322.1,538.6,93.0,u_port_b.data_q[68]$_DFF_P_/QN,u_tile_r1_c1/op_data[4]$_DFF_P_/D,564.8,u_tile_r1_c1/psum_data[74]$_DFF_P_/QN,u_spine_row_r1.captured[150]$_DFF_P_/D,71.4,72.8,44.6,u_tile_r1_c1/psum_data[42]$_DFF_P_/QN,u_spine_row_r1.captured[118]$_DFF_P_/D
r1_c2,429.1,u_port_b.data_q[150]$_DFF_P_/QN,u_tile_r1_c2/op_data[22]$_DFF_P_/D,143.3,221.5,87.6,u_port_b.data_q[140]$_DFF_P_/QN,u_tile_r1_c2/op_data[12]$_DFF_P_/D,557.7,u_tile_r1_c2/psum_data[74]$_DFF_P_/QN,u_spine_row_r1.captured[226]$_DFF_P_/D,72.5,73.9,47.0,u_tile_r1_c2/psum_data[40]$_DFF_P_/QN,u_spine_row_r1.captured[192]$_DFF_P_/D
r1_c3,406.6,u_port_a.data_q[210]$_DFF_P_/QN,u_tile_r1_c3/op_data[18]$_DFF_P_/D,206.4,264.4,83.8,u_port_b.data_q[197]$_DFF_P_/QN,u_tile_r1_c3/op_data[5]$_DFF_P_/D,455.2,u_tile_r1_c3/psum_data[73]$_DFF_P_/QN,u_spine_row_r1.captured[301]$_DFF_P_/D,153.4,153.4,66.0,u_tile_r1_c3/psum_data[20]$_DFF_P_/QN,u_spine_row_r1.captured[248]$_DFF_P_/D
r2_c0,369.0,u_port_b.data_q[54]$_DFF_P_/QN,u_tile_r2_c0/op_data[54]$_DFF_P_/D,262.1,312.7,89.9,u_port_a.data_q[10]$_DFF_P_/QN,u_tile_r2_c0/op_data[10]$_DFF_P_/D,446.9,u_tile_r2_c0/psum_data[15]$_DFF_P_/QN,u_spine_row_r2.captured[15]$_DFF_P_/D,152.5,153.1,62.9,u_tile_r2_c0/psum_data[19]$_DFF_P_/QN,u_spine_row_r2.captured[19]$_DFF_P_/D
r2_c1,265.4,u_port_a.data_q[126]$_DFF_P_/QN,u_tile_r2_c1/op_data[62]$_DFF_P_/D,446.3,678.5,106.2,u_port_a.data_q[65]$_DFF_P_/QN,u_tile_r2_c1/op_data[1]$_DFF_P_/D,549.9,u_tile_r2_c1/psum_data[16]$_DFF_P_/QN,u_spine_row_r2.captured[92]$_DFF_P_/D,98.8,98.8,37.6,u_tile_r2_c1/psum_data[44]$_DFF_P_/QN,u_spine_row_r2.captured[120]$_DFF_P_/D
r2_c2,381.9,u_port_b.data_q[150]$_DFF_P_/QN,u_tile_r2_c2/op_data[22]$_DFF_P_/D,208.8,261.8,101.8,u_port_b.data_q[140]$_DFF_P_/QN,u_tile_r2_c2/op_data[12]$_DFF_P_/D,553.3,u_tile_r2_c2/psum_data[59]$_DFF_P_/QN,u_spine_row_r2.captured[211]$_DFF_P_/D,70.1,70.2,43.4,u_tile_r2_c2/psum_data[46]$_DFF_P_/QN,u_spine_row_r2.captured[198]$_DFF_P_/D
r2_c3,367.4,u_port_a.data_q[209]$_DFF_P_/QN,u_tile_r2_c3/op_data[17]$_DFF_P_/D,291.0,323.1,83.7,u_port_b.data_q[230]$_DFF_P_/QN,u_tile_r2_c3/op_data[38]$_DFF_P_/D,479.8,u_tile_r2_c3/psum_data[17]$_DFF_P_/QN,u_spine_row_r2.captured[245]$_DFF_P_/D,140.9,142.0,69.9,u_tile_r2_c3/psum_data[30]$_DFF_P_/QN,u_spine_row_r2.captured[258]$_DFF_P_/D
r3_c0,327.5,u_port_b.data_q[51]$_DFF_P_/QN,u_tile_r3_c0/op_data[51]$_DFF_P_/D,421.7,428.4,113.6,u_port_a.data_q[16]$_DFF_P_/QN,u_tile_r3_c0/op_data[16]$_DFF_P_/D,384.5,u_tile_r3_c0/psum_data[75]$_DFF_P_/QN,u_spine_row_r3.captured[75]$_DFF_P_/D,261.6,261.7,66.1,u_tile_r3_c0/psum_data[19]$_DFF_P_/QN,u_spine_row_r3.captured[19]$_DFF_P_/D
r3_c1,238.7,u_port_a.data_q[122]$_DFF_P_/QN,u_tile_r3_c1/op_data[58]$_DFF_P_/D,463.2,603.5,130.0,u_port_a.data_q[110]$_DFF_P_/QN,u_tile_r3_c1/op_data[46]$_DFF_P_/D,554.7,u_tile_r3_c1/psum_data[13]$_DFF_P_/QN,u_spine_row_r3.captured[89]$_DFF_P_/D,56.9,60.9,48.2,u_tile_r3_c1/psum_data[38]$_DFF_P_/QN,u_spine_row_r3.captured[114]$_DFF_P_/D
r3_c2,314.4,u_port_b.data_q[156]$_DFF_P_/QN,u_tile_r3_c2/op_data[28]$_DFF_P_/D,347.4,354.6,120.7,u_port_b.data_q[140]$_DFF_P_/QN,u_tile_r3_c2/op_data[12]$_DFF_P_/D,549.1,u_tile_r3_c2/psum_data[74]$_DFF_P_/QN,u_spine_row_r3.captured[226]$_DFF_P_/D,65.5,66.9,47.8,u_tile_r3_c2/psum_data[45]$_DFF_P_/QN,u_spine_row_r3.captured[197]$_DFF_P_/D
r3_c3,327.5,u_port_a.data_q[210]$_DFF_P_/QN,u_tile_r3_c3/op_data[18]$_DFF_P_/D,317.8,319.3,103.5,u_port_b.data_q[230]$_DFF_P_/QN,u_tile_r3_c3/op_data[38]$_DFF_P_/D,462.6,u_tile_r3_c3/psum_data[74]$_DFF_P_/QN,u_spine_row_r3.captured[302]$_DFF_P_/D,147.9,149.3,62.5,u_tile_r3_c3/psum_data[19]$_DFF_P_/QN,u_spine_row_r3.captured[247]$_DFF_P_/D
