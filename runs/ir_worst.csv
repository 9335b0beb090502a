rail,rank,instance,layer,x_um,y_um,voltage_v,drop_mv,drop_pct
VDD,1,output3777,M1,127.359,110.970,0.691881,8.12,1.160
VDD,2,delaybuf_15_clk,M1,139.212,105.030,0.692363,7.64,1.091
VDD,3,clkbuf_macro_9,M1,175.284,112.590,0.692366,7.63,1.091
VDD,4,clkbuf_macro_8,M1,144.558,113.130,0.692398,7.60,1.086
VDD,5,PHY_EDGE_ROW_411_5_Right_640,M1,145.044,113.130,0.692408,7.59,1.085
VDD,6,FILLER_409_3197,M1,174.825,112.590,0.692545,7.45,1.065
VDD,7,delaybuf_14_clk,M1,140.076,105.030,0.692643,7.36,1.051
VDD,8,clkbuf_4_13__f_g_ingress[5].u_ingress.g_entry[0].entry_clk,M1,144.558,103.950,0.692672,7.33,1.047
VDD,9,PHY_EDGE_ROW_377_5_Right_606,M1,145.044,103.950,0.692684,7.32,1.045
VDD,10,FILLER_401_2482,M1,136.215,110.430,0.692692,7.31,1.044
VSS,1,FILLER_384_1752,M1,96.930,105.840,0.007880,7.88,1.126
VSS,2,delaybuf_53_clk,M1,97.578,89.100,0.007847,7.85,1.121
VSS,3,clkbuf_4_2_0_g_ingress[2].u_ingress.g_entry[0].entry_clk,M1,74.520,109.620,0.007775,7.77,1.111
VSS,4,clkbuf_4_0_0_g_ingress[2].u_ingress.g_entry[0].entry_clk,M1,75.384,109.620,0.007743,7.74,1.106
VSS,5,clkbuf_3_7__f_g_ingress[3].u_ingress.head_clk,M1,83.160,109.620,0.007710,7.71,1.101
VSS,6,clkbuf_4_15_0_g_ingress[3].u_ingress.g_entry[0].entry_clk,M1,83.160,104.760,0.007703,7.70,1.100
VSS,7,clkbuf_macro_10,M1,205.956,112.860,0.007538,7.54,1.077
VSS,8,clkbuf_macro_8,M1,144.558,112.860,0.007496,7.50,1.071
VSS,9,clkbuf_0_u_issue.g_channel[2].front_clk,M1,127.656,23.220,0.007487,7.49,1.070
VSS,10,PHY_EDGE_ROW_410_5_Right_639,M1,145.044,112.860,0.007478,7.48,1.068
