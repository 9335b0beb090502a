rail,rank,instance,layer,x_um,y_um,voltage_v,drop_mv,drop_pct
VDD,1,FILLER_304_1179,M1,65.988,84.510,0.690858,9.14,1.306
VDD,2,clkbuf_4_7_0_g_ingress[5].u_ingress.g_entry[0].entry_clk,M1,136.782,109.890,0.691939,8.06,1.152
VDD,3,clkbuf_macro_8,M1,144.558,112.590,0.692092,7.91,1.130
VDD,4,PHY_EDGE_ROW_409_5_Right_638,M1,145.044,112.590,0.692107,7.89,1.128
VDD,5,g_ingress[4].u_ingress.entry[17]$_DFF_P_,M1,134.865,109.890,0.692165,7.83,1.119
VDD,6,input3041,M1,127.359,99.090,0.692179,7.82,1.117
VDD,7,clkbuf_4_2__f_g_ingress[4].u_ingress.g_entry[0].entry_clk,M1,127.656,100.710,0.692586,7.41,1.059
VDD,8,hold24787,M1,127.413,109.890,0.692622,7.38,1.054
VDD,9,delaybuf_7_clk,M1,144.558,93.150,0.692641,7.36,1.051
VDD,10,output3845,M1,144.855,109.890,0.692645,7.36,1.051
VSS,1,FILLER_397_1747,M1,96.525,109.620,0.009112,9.11,1.302
VSS,2,clkbuf_2_1_0_clk,M1,66.582,84.240,0.008649,8.65,1.236
VSS,3,FILLER_365_1747,M1,96.660,100.980,0.008423,8.42,1.203
VSS,4,clkbuf_leaf_15_clk,M1,96.930,88.560,0.008377,8.38,1.197
VSS,5,clkbuf_early_grt_17,M1,104.895,112.320,0.007826,7.83,1.118
VSS,6,clkbuf_macro_7,M1,113.886,112.860,0.007821,7.82,1.117
VSS,7,_076790_,M1,105.165,112.320,0.007800,7.80,1.114
VSS,8,input2345,M1,96.633,111.240,0.007545,7.54,1.078
VSS,9,clkbuf_macro_10,M1,205.956,112.860,0.007397,7.40,1.057
VSS,10,g_ingress[3].u_ingress.head_data[44]$_DFF_P_,M1,103.761,109.620,0.007368,7.37,1.053
