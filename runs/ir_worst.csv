rail,rank,instance,layer,x_um,y_um,voltage_v,drop_mv,drop_pct
VDD,1,clkbuf_3_6_0_u_issue.g_launch[4].launch_clk,M1,127.656,83.970,0.688476,11.52,1.646
VDD,2,FILLER_288_1349,M1,75.033,80.190,0.690545,9.45,1.351
VDD,3,clkbuf_2_1_0_clk,M1,74.952,80.190,0.690545,9.45,1.351
VDD,4,FILLER_305_2453,M1,135.000,84.510,0.691096,8.90,1.272
VDD,5,FILLER_304_2454,M1,134.703,84.510,0.691183,8.82,1.260
VDD,6,clkbuf_leaf_22_clk,M1,158.328,104.490,0.691213,8.79,1.255
VDD,7,FILLER_309_2322,M1,127.575,85.590,0.691515,8.48,1.212
VDD,8,delaybuf_6_clk,M1,158.328,105.030,0.691783,8.22,1.174
VDD,9,hold24727,M1,144.423,113.130,0.692022,7.98,1.140
VDD,10,PHY_EDGE_ROW_411_5_Right_640,M1,145.044,113.130,0.692035,7.96,1.138
VSS,1,clkbuf_leaf_19_clk,M1,127.656,83.700,0.010108,10.11,1.444
VSS,2,FILLER_377_2889,M1,158.220,104.220,0.008620,8.62,1.231
VSS,3,clkbuf_0_u_issue.g_launch[3].launch_clk,M1,96.930,84.780,0.008309,8.31,1.187
VSS,4,clkbuf_leaf_20_clk,M1,135.162,84.240,0.007976,7.98,1.139
VSS,5,clkbuf_4_4_0_g_ingress[3].u_ingress.g_entry[0].entry_clk,M1,96.930,110.700,0.007953,7.95,1.136
VSS,6,FILLER_303_2452,M1,134.946,84.240,0.007890,7.89,1.127
VSS,7,clkbuf_0_g_ingress[3].u_ingress.g_entry[0].entry_clk,M1,96.930,99.360,0.007859,7.86,1.123
VSS,8,clkbuf_2_1_0_clk,M1,74.952,80.460,0.007686,7.69,1.098
VSS,9,u_fill.fill_out[169]$_DFF_P_,M1,74.439,79.920,0.007675,7.68,1.096
VSS,10,u_issue.g_launch[6].value[51]$_DFF_P_,M1,135.243,103.680,0.007662,7.66,1.095
