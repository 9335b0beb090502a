rail,rank,instance,layer,x_um,y_um,voltage_v,drop_mv,drop_pct
VDD,1,FILLER_304_1179,M1,65.988,84.510,0.690898,9.10,1.300
VDD,2,clkbuf_4_7_0_g_ingress[5].u_ingress.g_entry[0].entry_clk,M1,136.782,109.890,0.691950,8.05,1.150
VDD,3,clkbuf_macro_8,M1,144.558,112.590,0.692085,7.92,1.131
VDD,4,PHY_EDGE_ROW_409_5_Right_638,M1,145.044,112.590,0.692100,7.90,1.129
VDD,5,g_ingress[4].u_ingress.entry[17]$_DFF_P_,M1,134.865,109.890,0.692174,7.83,1.118
VDD,6,input3041,M1,127.359,99.090,0.692180,7.82,1.117
VDD,7,clkbuf_4_2__f_g_ingress[4].u_ingress.g_entry[0].entry_clk,M1,127.656,100.710,0.692587,7.41,1.059
VDD,8,hold24787,M1,127.413,109.890,0.692625,7.37,1.054
VDD,9,delaybuf_7_clk,M1,144.558,93.150,0.692648,7.35,1.050
VDD,10,output3845,M1,144.855,109.890,0.692650,7.35,1.050
VSS,1,FILLER_397_1747,M1,96.525,109.620,0.009114,9.11,1.302
VSS,2,clkbuf_2_1_0_clk,M1,66.582,84.240,0.008614,8.61,1.231
VSS,3,FILLER_365_1747,M1,96.660,100.980,0.008417,8.42,1.202
VSS,4,clkbuf_leaf_15_clk,M1,96.930,88.560,0.008363,8.36,1.195
VSS,5,clkbuf_early_grt_17,M1,104.895,112.320,0.007818,7.82,1.117
VSS,6,clkbuf_macro_7,M1,113.886,112.860,0.007804,7.80,1.115
VSS,7,_076790_,M1,105.165,112.320,0.007792,7.79,1.113
VSS,8,input2345,M1,96.633,111.240,0.007546,7.55,1.078
VSS,9,clkbuf_macro_10,M1,205.956,112.860,0.007392,7.39,1.056
VSS,10,g_ingress[3].u_ingress.head_data[44]$_DFF_P_,M1,103.761,109.620,0.007368,7.37,1.053
