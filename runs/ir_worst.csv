rail,rank,instance,layer,x_um,y_um,voltage_v,drop_mv,drop_pct
VDD,1,clkbuf_leaf_107_clk_regs,M1,76.410,80.190,0.692127,7.87,1.125
VDD,2,hold23009,M1,144.423,113.130,0.692209,7.79,1.113
VDD,3,PHY_EDGE_ROW_411_5_Right_640,M1,145.044,113.130,0.692223,7.78,1.111
VDD,4,FILLER_339_2324,M1,127.710,93.690,0.692253,7.75,1.107
VDD,5,FILLER_303_2322,M1,127.575,83.970,0.692337,7.66,1.095
VDD,6,FILLER_289_1345,M1,74.817,80.190,0.692353,7.65,1.092
VDD,7,clkbuf_4_4_0_g_ingress[7].u_ingress.g_entry[0].entry_clk,M1,175.284,114.210,0.692412,7.59,1.084
VDD,8,input3049,M1,127.359,101.250,0.692630,7.37,1.053
VDD,9,clkbuf_4_13__f_g_ingress[5].u_ingress.g_entry[0].entry_clk,M1,144.558,109.350,0.692633,7.37,1.052
VDD,10,PHY_EDGE_ROW_397_5_Right_626,M1,145.044,109.350,0.692647,7.35,1.050
VSS,1,clkbuf_4_14_0_g_ingress[3].u_ingress.g_entry[0].entry_clk,M1,83.160,109.620,0.008382,8.38,1.197
VSS,2,clkload1020,M1,113.913,98.280,0.008281,8.28,1.183
VSS,3,clkbuf_4_14__f_g_ingress[4].u_ingress.g_entry[0].entry_clk,M1,113.886,93.420,0.007774,7.77,1.111
VSS,4,clkbuf_leaf_7_clk,M1,96.930,99.900,0.007704,7.70,1.101
VSS,5,g_ingress[4].u_ingress.write_pointer[0]$_SDFFE_PN0P_,M1,75.735,79.920,0.007690,7.69,1.099
VSS,6,delaybuf_30_clk,M1,83.160,99.900,0.007658,7.66,1.094
VSS,7,place15186,M1,114.183,104.220,0.007657,7.66,1.094
VSS,8,hold25941,M1,74.817,79.920,0.007626,7.63,1.089
VSS,9,clkbuf_3_2_0_g_ingress[4].u_ingress.g_entry[0].entry_clk,M1,113.886,113.940,0.007570,7.57,1.081
VSS,10,clkbuf_2_2_0_g_ingress[3].u_ingress.head_clk,M1,83.160,110.160,0.007518,7.52,1.074
