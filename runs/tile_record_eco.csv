# Tile-position record of run eco-10, written by scripts/tile_record_table.py (make tile-record) from scripts/tile_record.tcl and scripts/path_wires.tcl
# path_length_um is the routed wire from each driver to the next pin of the path; net_length_um is the whole routed length of the same nets, every branch included
position,crossbar_setup_ss_ps,crossbar_startpoint,crossbar_endpoint,crossbar_path_length_um,crossbar_net_length_um,crossbar_hold_ff_ps,crossbar_hold_startpoint,crossbar_hold_endpoint,reduction_setup_ss_ps,reduction_startpoint,reduction_endpoint,reduction_path_length_um,reduction_net_length_um,reduction_hold_ff_ps,reduction_hold_startpoint,reduction_hold_endpoint
r0_c0,495.3,u_port_b.data_q[17]$_DFF_P_/QN,u_tile_r0_c0/op_data[17]$_DFF_P_/D,131.3,138.6,54.2,u_port_a.data_q[10]$_DFF_P_/QN,u_tile_r0_c0/op_data[10]$_DFF_P_/D,447.9,u_tile_r0_c0/psum_data[73]$_DFF_P_/QN,u_spine_row_r0.captured[73]$_DFF_P_/D,179.1,180.5,82.7,u_tile_r0_c0/psum_data[56]$_DFF_P_/QN,u_spine_row_r0.captured[56]$_DFF_P_/D
r0_c1,524.6,u_port_a.data_q[114]$_DFF_P_/QN,u_tile_r0_c1/op_data[50]$_DFF_P_/D,116.2,122.7,56.5,u_port_b.data_q[75]$_DFF_P_/QN,u_tile_r0_c1/op_data[11]$_DFF_P_/D,620.8,u_tile_r0_c1/psum_data[32]$_DFF_P_/QN,u_spine_row_r0.captured[108]$_DFF_P_/D,119.1,119.2,44.5,u_tile_r0_c1/psum_data[20]$_DFF_P_/QN,u_spine_row_r0.captured[96]$_DFF_P_/D
r0_c2,427.2,u_port_a.data_q[145]$_DFF_P_/QN,u_tile_r0_c2/op_data[17]$_DFF_P_/D,253.2,254.7,59.6,u_port_b.data_q[130]$_DFF_P_/QN,u_tile_r0_c2/op_data[2]$_DFF_P_/D,602.3,u_tile_r0_c2/psum_data[56]$_DFF_P_/QN,u_spine_row_r0.captured[208]$_DFF_P_/D,92.9,93.0,41.2,u_tile_r0_c2/psum_data[25]$_DFF_P_/QN,u_spine_row_r0.captured[177]$_DFF_P_/D
r0_c3,493.5,u_port_a.data_q[247]$_DFF_P_/QN,u_tile_r0_c3/op_data[55]$_DFF_P_/D,150.4,188.1,53.2,u_port_b.data_q[197]$_DFF_P_/QN,u_tile_r0_c3/op_data[5]$_DFF_P_/D,425.1,u_tile_r0_c3/psum_data[36]$_DFF_P_/QN,u_spine_row_r0.captured[264]$_DFF_P_/D,214.9,219.6,78.2,u_tile_r0_c3/psum_data[43]$_DFF_P_/QN,u_spine_row_r0.captured[271]$_DFF_P_/D
r1_c0,367.8,u_port_b.data_q[54]$_DFF_P_/QN,u_tile_r1_c0/op_data[54]$_DFF_P_/D,213.3,224.4,89.7,u_port_a.data_q[40]$_DFF_P_/QN,u_tile_r1_c0/op_data[40]$_DFF_P_/D,501.9,u_tile_r1_c0/psum_data[75]$_DFF_P_/QN,u_spine_row_r1.captured[75]$_DFF_P_/D,139.1,140.9,60.4,u_tile_r1_c0/psum_data[26]$_DFF_P_/QN,u_spine_row_r1.captured[26]$_DFF_P_/D
r1_c1,136.3,u_port_a.data_q[79]$_DFF_P_/QN,u_tile_r1_c1/op_data[15]$_DFF_P_/D,534.6,600.1,107.2,u_port_b.data_q[92]$_DFF_P_/QN,u_tile_r1_c1/op_data[28]$_DFF_P_/D,644.8,u_tile_r1_c1/psum_data[17]$_DFF_P_/QN,u_spine_row_r1.captured[93]$_DFF_P_/D,68.8,69.0,44.4,u_tile_r1_c1/psum_data[9]$_DFF_P_/QN,u_spine_row_r1.captured[85]$_DFF_P_/D
r1_c2,305.1,u_port_b.data_q[175]$_DFF_P_/QN,u_tile_r1_c2/op_data[47]$_DFF_P_/D,264.1,301.7,108.1,u_port_b.data_q[173]$_DFF_P_/QN,u_tile_r1_c2/op_data[45]$_DFF_P_/D,634.3,u_tile_r1_c2/psum_data[18]$_DFF_P_/QN,u_spine_row_r1.captured[170]$_DFF_P_/D,68.5,68.5,43.4,u_tile_r1_c2/psum_data[52]$_DFF_P_/QN,u_spine_row_r1.captured[204]$_DFF_P_/D
r1_c3,398.8,u_port_a.data_q[227]$_DFF_P_/QN,u_tile_r1_c3/op_data[35]$_DFF_P_/D,179.6,191.2,89.9,u_port_b.data_q[204]$_DFF_P_/QN,u_tile_r1_c3/op_data[12]$_DFF_P_/D,549.0,u_tile_r1_c3/psum_data[71]$_DFF_P_/QN,u_spine_row_r1.captured[299]$_DFF_P_/D,153.4,155.2,58.8,u_tile_r1_c3/psum_data[19]$_DFF_P_/QN,u_spine_row_r1.captured[247]$_DFF_P_/D
r2_c0,249.0,u_port_b.data_q[54]$_DFF_P_/QN,u_tile_r2_c0/op_data[54]$_DFF_P_/D,273.4,295.0,108.2,u_port_a.data_q[40]$_DFF_P_/QN,u_tile_r2_c0/op_data[40]$_DFF_P_/D,467.2,u_tile_r2_c0/psum_data[61]$_DFF_P_/QN,u_spine_row_r2.captured[61]$_DFF_P_/D,164.6,164.6,66.0,u_tile_r2_c0/psum_data[55]$_DFF_P_/QN,u_spine_row_r2.captured[55]$_DFF_P_/D
r2_c1,117.8,u_port_a.data_q[79]$_DFF_P_/QN,u_tile_r2_c1/op_data[15]$_DFF_P_/D,588.5,600.2,134.2,u_port_b.data_q[102]$_DFF_P_/QN,u_tile_r2_c1/op_data[38]$_DFF_P_/D,641.9,u_tile_r2_c1/psum_data[70]$_DFF_P_/QN,u_spine_row_r2.captured[146]$_DFF_P_/D,74.1,74.3,43.8,u_tile_r2_c1/psum_data[20]$_DFF_P_/QN,u_spine_row_r2.captured[96]$_DFF_P_/D
r2_c2,230.1,u_port_b.data_q[175]$_DFF_P_/QN,u_tile_r2_c2/op_data[47]$_DFF_P_/D,335.6,394.5,134.2,u_port_b.data_q[160]$_DFF_P_/QN,u_tile_r2_c2/op_data[32]$_DFF_P_/D,528.3,u_tile_r2_c2/psum_data[75]$_DFF_P_/QN,u_spine_row_r2.captured[227]$_DFF_P_/D,144.5,146.4,42.1,u_tile_r2_c2/psum_data[51]$_DFF_P_/QN,u_spine_row_r2.captured[203]$_DFF_P_/D
r2_c3,281.4,u_port_a.data_q[227]$_DFF_P_/QN,u_tile_r2_c3/op_data[35]$_DFF_P_/D,242.2,292.8,109.8,u_port_b.data_q[194]$_DFF_P_/QN,u_tile_r2_c3/op_data[2]$_DFF_P_/D,500.9,u_tile_r2_c3/psum_data[59]$_DFF_P_/QN,u_spine_row_r2.captured[287]$_DFF_P_/D,215.9,215.9,66.2,u_tile_r2_c3/psum_data[56]$_DFF_P_/QN,u_spine_row_r2.captured[284]$_DFF_P_/D
r3_c0,159.7,u_port_b.data_q[54]$_DFF_P_/QN,u_tile_r3_c0/op_data[54]$_DFF_P_/D,335.2,338.9,124.7,u_port_a.data_q[40]$_DFF_P_/QN,u_tile_r3_c0/op_data[40]$_DFF_P_/D,551.2,u_tile_r3_c0/psum_data[68]$_DFF_P_/QN,u_spine_row_r3.captured[68]$_DFF_P_/D,156.6,157.5,60.8,u_tile_r3_c0/psum_data[50]$_DFF_P_/QN,u_spine_row_r3.captured[50]$_DFF_P_/D
r3_c1,49.3,u_port_a.data_q[79]$_DFF_P_/QN,u_tile_r3_c1/op_data[15]$_DFF_P_/D,646.9,659.8,169.8,u_port_b.data_q[70]$_DFF_P_/QN,u_tile_r3_c1/op_data[6]$_DFF_P_/D,645.7,u_tile_r3_c1/psum_data[61]$_DFF_P_/QN,u_spine_row_r3.captured[137]$_DFF_P_/D,71.7,71.7,43.1,u_tile_r3_c1/psum_data[53]$_DFF_P_/QN,u_spine_row_r3.captured[129]$_DFF_P_/D
r3_c2,67.5,u_port_a.data_q[145]$_DFF_P_/QN,u_tile_r3_c2/op_data[17]$_DFF_P_/D,520.2,540.2,153.5,u_port_b.data_q[160]$_DFF_P_/QN,u_tile_r3_c2/op_data[32]$_DFF_P_/D,638.6,u_tile_r3_c2/psum_data[17]$_DFF_P_/QN,u_spine_row_r3.captured[169]$_DFF_P_/D,62.3,62.6,42.9,u_tile_r3_c2/psum_data[43]$_DFF_P_/QN,u_spine_row_r3.captured[195]$_DFF_P_/D
r3_c3,207.2,u_port_a.data_q[242]$_DFF_P_/QN,u_tile_r3_c3/op_data[50]$_DFF_P_/D,325.6,328.0,138.0,u_port_b.data_q[197]$_DFF_P_/QN,u_tile_r3_c3/op_data[5]$_DFF_P_/D,489.2,u_tile_r3_c3/psum_data[72]$_DFF_P_/QN,u_spine_row_r3.captured[300]$_DFF_P_/D,144.2,145.9,59.0,u_tile_r3_c3/psum_data[19]$_DFF_P_/QN,u_spine_row_r3.captured[247]$_DFF_P_/D
