instance,use
spare_g17_flop0,"u_table.filter_q[0], off the scan chains"
spare_g17_flop1,"u_table.filter_q[1], off the scan chains"
spare_g17_flop2,"u_table.filter_q[2], off the scan chains"
spare_g17_flop3,"u_table.filter_q[3], off the scan chains"
spare_g17_flop4,"u_table.filter_q[4], off the scan chains"
spare_g17_flop5,"u_table.filter_q[5], off the scan chains"
spare_g17_flop6,"u_table.filter_q[6], off the scan chains"
spare_g17_inv0,inverts the SRAM address bit 1 from its complement for u_table.filter_q[1]
