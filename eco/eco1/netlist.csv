instance,pin,net
spare_g17_inv0,A,_06467_
spare_g17_inv0,Y,eco1_filter_addr1
spare_g17_flop0,D,net7095
spare_g17_flop0,CLK,clknet_0__06188_
spare_g17_flop0,QN,eco1_filter_n0
_10309_,A,eco1_filter_n0
_10310_,A2,_07893_
_10310_,A3,_07893_
_10310_,B1,net7053
spare_g17_flop1,D,eco1_filter_addr1
spare_g17_flop1,CLK,clknet_0__06188_
spare_g17_flop1,QN,eco1_filter_n1
_10311_,A,eco1_filter_n1
_10312_,A2,_07895_
_10312_,A3,_07895_
_10312_,B1,net7053
spare_g17_flop2,D,_06489_
spare_g17_flop2,CLK,clknet_0__06188_
spare_g17_flop2,QN,eco1_filter_n2
_10313_,A,eco1_filter_n2
_10314_,A2,_07897_
_10314_,A3,_07897_
_10314_,B1,net7052
spare_g17_flop3,D,net7100
spare_g17_flop3,CLK,clknet_0__06188_
spare_g17_flop3,QN,eco1_filter_n3
_10315_,A,eco1_filter_n3
_10316_,A2,_07899_
_10316_,A3,_07899_
_10316_,B1,net7052
spare_g17_flop4,D,_06502_
spare_g17_flop4,CLK,clknet_0__06188_
spare_g17_flop4,QN,eco1_filter_n4
_10317_,A,eco1_filter_n4
_10318_,A2,_07901_
_10318_,A3,_07901_
_10318_,B1,net7052
spare_g17_flop5,D,_06506_
spare_g17_flop5,CLK,clknet_0__06188_
spare_g17_flop5,QN,eco1_filter_n5
_10319_,A,eco1_filter_n5
_10320_,A2,_07903_
_10320_,A3,_07903_
_10320_,B1,net7052
spare_g17_flop6,D,net7096
spare_g17_flop6,CLK,clknet_0__06188_
spare_g17_flop6,QN,eco1_filter_n6
_10321_,A,eco1_filter_n6
_10322_,A2,_07905_
_10322_,A3,_07905_
_10322_,B1,net7052
_10324_,A2,net7052
_10324_,A3,net7052
_10324_,B1,net7052
