register,clock,port,register_x_um,register_y_um,pin_x_um,pin_y_um,leaf_buffer,leaf_net,leaf_distance_um,leaf_net_reach_um,arrival_vs_mean_ns
u_config_decoder.valid_link_reg,clk_link,cfg_valid,51.4,1515.8,0.4,1494.8,clkbuf_4_6_0_clock_clk_link_register_tap_west_out22962,clknet_4_6_0_clock_clk_link_register_tap_west_out22962,112.8,128.3,+0.060
u_config_decoder.word_link[0]_reg,clk_link,cfg_data[0],43.7,1553.6,0.4,1730.0,clkbuf_4_15_0_clock_clk_link_register_tap_west_out22962,clknet_4_15_0_clock_clk_link_register_tap_west_out22962,95.5,156.2,+0.097
u_config_decoder.word_link[10]_reg,clk_link,cfg_data[10],43.2,1534.7,0.4,1541.0,clkbuf_4_7_0_clock_clk_link_register_tap_west_out22962,clknet_4_7_0_clock_clk_link_register_tap_west_out22962,123.7,127.9,+0.050
u_config_decoder.word_link[11]_reg,clk_link,cfg_data[11],19.7,1534.7,0.4,1540.1,clkbuf_3_5_0_clock_clk_link_register_tap_west_out22962,clknet_3_5_0_clock_clk_link_register_tap_west_out22962,310.5,1986.1,+0.156
u_config_decoder.word_link[12]_reg,clk_link,cfg_data[12],32.2,1530.9,0.4,1536.8,clkbuf_3_5_0_clock_clk_link_register_tap_west_out22962,clknet_3_5_0_clock_clk_link_register_tap_west_out22962,301.8,1986.1,+0.156
u_config_decoder.word_link[13]_reg,clk_link,cfg_data[13],63.8,1546.0,0.4,1556.9,clkbuf_4_14_0_clock_clk_link_register_tap_west_out22962,clknet_4_14_0_clock_clk_link_register_tap_west_out22962,78.7,123.1,+0.093
u_config_decoder.word_link[14]_reg,clk_link,cfg_data[14],33.1,1527.1,0.4,1531.7,clkbuf_4_7_0_clock_clk_link_register_tap_west_out22962,clknet_4_7_0_clock_clk_link_register_tap_west_out22962,126.2,127.9,+0.045
u_config_decoder.word_link[15]_reg,clk_link,cfg_data[15],39.4,1549.8,0.4,1562.8,clkbuf_4_15_0_clock_clk_link_register_tap_west_out22962,clknet_4_15_0_clock_clk_link_register_tap_west_out22962,103.6,156.2,+0.100
u_config_decoder.word_link[1]_reg,clk_link,cfg_data[1],60.0,1534.7,0.4,1537.6,clkbuf_4_14_0_clock_clk_link_register_tap_west_out22962,clknet_4_14_0_clock_clk_link_register_tap_west_out22962,93.8,123.1,+0.088
u_config_decoder.word_link[2]_reg,clk_link,cfg_data[2],13.0,1538.5,0.4,1673.7,clkbuf_3_5_0_clock_clk_link_register_tap_west_out22962,clknet_3_5_0_clock_clk_link_register_tap_west_out22962,313.4,1986.1,+0.156
u_config_decoder.word_link[3]_reg,clk_link,cfg_data[3],85.4,1549.8,0.4,1560.3,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,234.7,458.9,+0.074
u_config_decoder.word_link[4]_reg,clk_link,cfg_data[4],64.8,1553.6,0.4,1677.9,clkbuf_4_15_0_clock_clk_link_register_tap_west_out22962,clknet_4_15_0_clock_clk_link_register_tap_west_out22962,74.4,156.2,+0.096
u_config_decoder.word_link[5]_reg,clk_link,cfg_data[5],26.4,1546.0,0.4,1599.8,clkbuf_4_14_0_clock_clk_link_register_tap_west_out22962,clknet_4_14_0_clock_clk_link_register_tap_west_out22962,116.1,123.1,+0.095
u_config_decoder.word_link[6]_reg,clk_link,cfg_data[6],49.9,1519.6,0.4,1501.5,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,300.5,458.9,+0.082
u_config_decoder.word_link[7]_reg,clk_link,cfg_data[7],93.1,1553.6,0.4,1694.7,clkbuf_4_14_0_clock_clk_link_register_tap_west_out22962,clknet_4_14_0_clock_clk_link_register_tap_west_out22962,49.4,123.1,+0.089
u_config_decoder.word_link[8]_reg,clk_link,cfg_data[8],25.9,1519.6,0.4,1514.9,clkbuf_3_5_0_clock_clk_link_register_tap_west_out22962,clknet_3_5_0_clock_clk_link_register_tap_west_out22962,319.4,1986.1,+0.159
u_config_decoder.word_link[9]_reg,clk_link,cfg_data[9],45.6,1538.5,0.4,1546.9,clkbuf_3_5_0_clock_clk_link_register_tap_west_out22962,clknet_3_5_0_clock_clk_link_register_tap_west_out22962,280.8,1986.1,+0.156
u_throttle_output.throttle_mask[0]_reg,clk_link,throttle_mask[0],23.5,1455.3,0.4,1458.7,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,397.4,487.0,+0.133
u_throttle_output.throttle_mask[100]_reg,clk_link,throttle_mask[100],3124.3,1425.1,0.4,1401.5,clkbuf_4_8__f_clock_clk_link_register_tap_east_out22963,clknet_4_8__leaf_clock_clk_link_register_tap_east_out22963,102.1,105.6,+0.204
u_throttle_output.throttle_mask[101]_reg,clk_link,throttle_mask[101],3022.1,1493.1,0.4,1504.0,clkbuf_4_13__f_clock_clk_link_register_tap_east_out22963,clknet_4_13__leaf_clock_clk_link_register_tap_east_out22963,92.3,120.4,+0.164
u_throttle_output.throttle_mask[102]_reg,clk_link,throttle_mask[102],3135.4,1413.7,0.4,1402.4,clkbuf_4_8__f_clock_clk_link_register_tap_east_out22963,clknet_4_8__leaf_clock_clk_link_register_tap_east_out22963,102.4,105.6,+0.203
u_throttle_output.throttle_mask[103]_reg,clk_link,throttle_mask[103],3010.1,1530.9,0.4,1559.5,clkbuf_4_12__f_clock_clk_link_register_tap_east_out22963,clknet_4_12__leaf_clock_clk_link_register_tap_east_out22963,108.9,108.9,+0.155
u_throttle_output.throttle_mask[104]_reg,clk_link,throttle_mask[104],3138.7,1417.5,0.4,1400.7,clkbuf_4_14__f_clock_clk_link_register_tap_east_out22963,clknet_4_14__leaf_clock_clk_link_register_tap_east_out22963,115.6,134.3,+0.178
u_throttle_output.throttle_mask[105]_reg,clk_link,throttle_mask[105],3134.4,1421.3,0.4,1403.2,clkbuf_4_14__f_clock_clk_link_register_tap_east_out22963,clknet_4_14__leaf_clock_clk_link_register_tap_east_out22963,116.1,134.3,+0.178
u_throttle_output.throttle_mask[106]_reg,clk_link,throttle_mask[106],3110.9,1428.8,0.4,1415.8,clkbuf_4_14__f_clock_clk_link_register_tap_east_out22963,clknet_4_14__leaf_clock_clk_link_register_tap_east_out22963,132.1,134.3,+0.178
u_throttle_output.throttle_mask[107]_reg,clk_link,throttle_mask[107],3059.5,1542.2,0.4,1548.5,clkbuf_3_4_0_clock_clk_link_register_tap_east_out22963,clknet_3_4_0_clock_clk_link_register_tap_east_out22963,132.4,234.8,+0.175
u_throttle_output.throttle_mask[108]_reg,clk_link,throttle_mask[108],2983.7,1474.2,0.4,1469.6,clkbuf_4_12__f_clock_clk_link_register_tap_east_out22963,clknet_4_12__leaf_clock_clk_link_register_tap_east_out22963,49.8,108.9,+0.154
u_throttle_output.throttle_mask[109]_reg,clk_link,throttle_mask[109],3035.0,1508.2,0.4,1509.1,clkbuf_4_13__f_clock_clk_link_register_tap_east_out22963,clknet_4_13__leaf_clock_clk_link_register_tap_east_out22963,120.4,120.4,+0.164
u_throttle_output.throttle_mask[10]_reg,clk_link,throttle_mask[10],5.3,1493.1,0.4,1503.2,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,370.1,414.5,+0.093
u_throttle_output.throttle_mask[110]_reg,clk_link,throttle_mask[110],3082.6,1421.3,0.4,1404.1,clkbuf_4_13__f_clock_clk_link_register_tap_east_out22963,clknet_4_13__leaf_clock_clk_link_register_tap_east_out22963,81.0,120.4,+0.164
u_throttle_output.throttle_mask[111]_reg,clk_link,throttle_mask[111],3097.4,1425.1,0.4,1404.9,clkbuf_4_13__f_clock_clk_link_register_tap_east_out22963,clknet_4_13__leaf_clock_clk_link_register_tap_east_out22963,99.7,120.4,+0.164
u_throttle_output.throttle_mask[112]_reg,clk_link,throttle_mask[112],3347.5,1485.5,0.4,1493.1,clkbuf_3_4_0_clock_clk_link_register_tap_east_out22963,clknet_3_4_0_clock_clk_link_register_tap_east_out22963,212.3,234.8,+0.189
u_throttle_output.throttle_mask[113]_reg,clk_link,throttle_mask[113],3394.6,1504.4,0.4,1502.3,clkbuf_4_10__f_clock_clk_link_register_tap_east_out22963,clknet_4_10__leaf_clock_clk_link_register_tap_east_out22963,135.4,135.4,+0.173
u_throttle_output.throttle_mask[114]_reg,clk_link,throttle_mask[114],3396.5,1489.3,0.4,1499.0,clkbuf_3_7_0_clock_clk_link_register_tap_east_out22963,clknet_3_7_0_clock_clk_link_register_tap_east_out22963,271.1,258.3,+0.174
u_throttle_output.throttle_mask[115]_reg,clk_link,throttle_mask[115],3356.2,1542.2,0.4,1547.7,clkbuf_4_11__f_clock_clk_link_register_tap_east_out22963,clknet_4_11__leaf_clock_clk_link_register_tap_east_out22963,75.7,109.7,+0.165
u_throttle_output.throttle_mask[116]_reg,clk_link,throttle_mask[116],3370.1,1489.3,0.4,1487.2,clkbuf_3_4_0_clock_clk_link_register_tap_east_out22963,clknet_3_4_0_clock_clk_link_register_tap_east_out22963,231.1,234.8,+0.186
u_throttle_output.throttle_mask[117]_reg,clk_link,throttle_mask[117],3345.1,1462.9,0.4,1405.7,clkbuf_3_4_0_clock_clk_link_register_tap_east_out22963,clknet_3_4_0_clock_clk_link_register_tap_east_out22963,232.6,234.8,+0.185
u_throttle_output.throttle_mask[118]_reg,clk_link,throttle_mask[118],3389.3,1493.1,0.4,1499.8,clkbuf_3_7_0_clock_clk_link_register_tap_east_out22963,clknet_3_7_0_clock_clk_link_register_tap_east_out22963,260.1,258.3,+0.183
u_throttle_output.throttle_mask[119]_reg,clk_link,throttle_mask[119],3363.4,1538.5,0.4,1556.1,clkbuf_4_11__f_clock_clk_link_register_tap_east_out22963,clknet_4_11__leaf_clock_clk_link_register_tap_east_out22963,79.1,109.7,+0.165
u_throttle_output.throttle_mask[11]_reg,clk_link,throttle_mask[11],18.2,1444.0,0.4,1442.7,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,414.2,455.3,+0.009
u_throttle_output.throttle_mask[120]_reg,clk_link,throttle_mask[120],3392.6,1515.8,0.4,1534.3,clkbuf_4_10__f_clock_clk_link_register_tap_east_out22963,clknet_4_10__leaf_clock_clk_link_register_tap_east_out22963,122.2,135.4,+0.173
u_throttle_output.throttle_mask[121]_reg,clk_link,throttle_mask[121],3386.4,1546.0,0.4,1558.6,clkbuf_4_11__f_clock_clk_link_register_tap_east_out22963,clknet_4_11__leaf_clock_clk_link_register_tap_east_out22963,109.7,109.7,+0.166
u_throttle_output.throttle_mask[122]_reg,clk_link,throttle_mask[122],3385.0,1519.6,0.4,1541.8,clkbuf_3_7_0_clock_clk_link_register_tap_east_out22963,clknet_3_7_0_clock_clk_link_register_tap_east_out22963,229.3,258.3,+0.174
u_throttle_output.throttle_mask[123]_reg,clk_link,throttle_mask[123],3394.6,1508.2,0.4,1497.3,clkbuf_3_7_0_clock_clk_link_register_tap_east_out22963,clknet_3_7_0_clock_clk_link_register_tap_east_out22963,250.3,258.3,+0.174
u_throttle_output.throttle_mask[124]_reg,clk_link,throttle_mask[124],3377.8,1500.7,0.4,1504.9,clkbuf_4_10__f_clock_clk_link_register_tap_east_out22963,clknet_4_10__leaf_clock_clk_link_register_tap_east_out22963,122.4,135.4,+0.173
u_throttle_output.throttle_mask[125]_reg,clk_link,throttle_mask[125],3396.0,1534.7,0.4,1545.2,clkbuf_4_11__f_clock_clk_link_register_tap_east_out22963,clknet_4_11__leaf_clock_clk_link_register_tap_east_out22963,107.9,109.7,+0.166
u_throttle_output.throttle_mask[126]_reg,clk_link,throttle_mask[126],3337.0,1508.2,0.4,1523.3,clkbuf_4_10__f_clock_clk_link_register_tap_east_out22963,clknet_4_10__leaf_clock_clk_link_register_tap_east_out22963,74.0,135.4,+0.172
u_throttle_output.throttle_mask[127]_reg,clk_link,throttle_mask[127],3316.8,1481.8,0.4,1496.5,clkbuf_4_14__f_clock_clk_link_register_tap_east_out22963,clknet_4_14__leaf_clock_clk_link_register_tap_east_out22963,134.3,134.3,+0.176
u_throttle_output.throttle_mask[12]_reg,clk_link,throttle_mask[12],27.8,1508.2,0.4,1512.4,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,333.9,458.9,+0.084
u_throttle_output.throttle_mask[13]_reg,clk_link,throttle_mask[13],15.4,1504.4,0.4,1506.5,clkbuf_3_5_0_clock_clk_link_register_tap_west_out22962,clknet_3_5_0_clock_clk_link_register_tap_west_out22962,345.1,1986.1,+0.158
u_throttle_output.throttle_mask[14]_reg,clk_link,throttle_mask[14],23.0,1515.8,0.4,1542.7,clkbuf_4_6_0_clock_clk_link_register_tap_west_out22962,clknet_4_6_0_clock_clk_link_register_tap_west_out22962,141.1,128.3,+0.064
u_throttle_output.throttle_mask[15]_reg,clk_link,throttle_mask[15],33.6,1496.9,0.4,1505.7,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,338.0,414.5,+0.070
u_throttle_output.throttle_mask[16]_reg,clk_link,throttle_mask[16],21.1,1553.6,0.4,1557.8,clkbuf_4_15_0_clock_clk_link_register_tap_west_out22962,clknet_4_15_0_clock_clk_link_register_tap_west_out22962,118.1,156.2,+0.103
u_throttle_output.throttle_mask[17]_reg,clk_link,throttle_mask[17],6.2,1519.6,0.4,1520.8,clkbuf_3_3_0_clock_clk_link_register_tap_west_out22962,clknet_3_3_0_clock_clk_link_register_tap_west_out22962,345.4,346.0,+0.087
u_throttle_output.throttle_mask[18]_reg,clk_link,throttle_mask[18],15.8,1413.7,0.4,1414.1,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,446.8,455.3,+0.114
u_throttle_output.throttle_mask[19]_reg,clk_link,throttle_mask[19],25.4,1493.1,0.4,1495.6,clkbuf_3_3_0_clock_clk_link_register_tap_west_out22962,clknet_3_3_0_clock_clk_link_register_tap_west_out22962,352.7,346.0,+0.071
u_throttle_output.throttle_mask[1]_reg,clk_link,throttle_mask[1],1.9,1391.0,0.4,1406.6,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,483.2,487.0,+0.105
u_throttle_output.throttle_mask[20]_reg,clk_link,throttle_mask[20],45.1,1500.7,0.4,1507.4,clkbuf_4_1_0_clock_clk_link_register_tap_west_out22962,clknet_4_1_0_clock_clk_link_register_tap_west_out22962,145.4,140.0,+0.067
u_throttle_output.throttle_mask[21]_reg,clk_link,throttle_mask[21],35.5,1474.2,0.4,1477.1,clkbuf_3_5_0_clock_clk_link_register_tap_west_out22962,clknet_3_5_0_clock_clk_link_register_tap_west_out22962,355.1,1986.1,+0.158
u_throttle_output.throttle_mask[22]_reg,clk_link,throttle_mask[22],12.0,1512.0,0.4,1514.1,clkbuf_3_3_0_clock_clk_link_register_tap_west_out22962,clknet_3_3_0_clock_clk_link_register_tap_west_out22962,347.2,346.0,+0.073
u_throttle_output.throttle_mask[23]_reg,clk_link,throttle_mask[23],45.1,1485.5,0.4,1489.7,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,337.9,414.5,+0.079
u_throttle_output.throttle_mask[24]_reg,clk_link,throttle_mask[24],13.9,1462.9,0.4,1467.9,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,399.4,487.0,+0.154
u_throttle_output.throttle_mask[25]_reg,clk_link,throttle_mask[25],46.6,1493.1,0.4,1493.9,clkbuf_4_6_0_clock_clk_link_register_tap_west_out22962,clknet_4_6_0_clock_clk_link_register_tap_west_out22962,140.3,128.3,+0.056
u_throttle_output.throttle_mask[26]_reg,clk_link,throttle_mask[26],23.5,1542.2,0.4,1551.9,clkbuf_4_14_0_clock_clk_link_register_tap_west_out22962,clknet_4_14_0_clock_clk_link_register_tap_west_out22962,122.8,123.1,+0.098
u_throttle_output.throttle_mask[27]_reg,clk_link,throttle_mask[27],15.4,1406.2,0.4,1408.3,clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962,clknet_3_1_0_clock_clk_link_register_tap_west_out22962,503.6,1694.1,+0.013
u_throttle_output.throttle_mask[28]_reg,clk_link,throttle_mask[28],26.4,1489.3,0.4,1490.6,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,360.7,455.3,+0.138
u_throttle_output.throttle_mask[29]_reg,clk_link,throttle_mask[29],42.2,1478.0,0.4,1484.7,clkbuf_3_5_0_clock_clk_link_register_tap_west_out22962,clknet_3_5_0_clock_clk_link_register_tap_west_out22962,344.6,1986.1,+0.158
u_throttle_output.throttle_mask[2]_reg,clk_link,throttle_mask[2],19.2,1394.8,0.4,1407.4,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,462.4,455.3,+0.104
u_throttle_output.throttle_mask[30]_reg,clk_link,throttle_mask[30],1.9,1530.9,0.4,1538.5,clkbuf_3_3_0_clock_clk_link_register_tap_west_out22962,clknet_3_3_0_clock_clk_link_register_tap_west_out22962,338.4,346.0,+0.065
u_throttle_output.throttle_mask[31]_reg,clk_link,throttle_mask[31],7.7,1561.1,0.4,1566.2,clkbuf_4_15_0_clock_clk_link_register_tap_west_out22962,clknet_4_15_0_clock_clk_link_register_tap_west_out22962,139.1,156.2,+0.134
u_throttle_output.throttle_mask[32]_reg,clk_link,throttle_mask[32],32.6,1402.4,0.4,1409.9,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,441.4,455.3,+0.011
u_throttle_output.throttle_mask[33]_reg,clk_link,throttle_mask[33],1.9,1402.4,0.4,1410.8,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,465.7,458.9,+0.114
u_throttle_output.throttle_mask[34]_reg,clk_link,throttle_mask[34],2.4,1409.9,0.4,1411.6,clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962,clknet_3_1_0_clock_clk_link_register_tap_west_out22962,512.8,1694.1,+0.013
u_throttle_output.throttle_mask[35]_reg,clk_link,throttle_mask[35],56.6,1413.7,0.4,1416.7,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,405.8,487.0,+0.097
u_throttle_output.throttle_mask[36]_reg,clk_link,throttle_mask[36],40.8,1409.9,0.4,1417.5,clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962,clknet_3_1_0_clock_clk_link_register_tap_west_out22962,474.4,1694.1,-0.001
u_throttle_output.throttle_mask[37]_reg,clk_link,throttle_mask[37],2.9,1421.3,0.4,1418.3,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,452.2,455.3,+0.010
u_throttle_output.throttle_mask[38]_reg,clk_link,throttle_mask[38],52.8,1417.5,0.4,1419.2,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,399.7,458.9,+0.097
u_throttle_output.throttle_mask[39]_reg,clk_link,throttle_mask[39],23.5,1421.3,0.4,1421.7,clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962,clknet_3_1_0_clock_clk_link_register_tap_west_out22962,480.4,1694.1,+0.013
u_throttle_output.throttle_mask[3]_reg,clk_link,throttle_mask[3],1.9,1394.8,0.4,1423.4,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,473.2,458.9,+0.101
u_throttle_output.throttle_mask[40]_reg,clk_link,throttle_mask[40],11.5,1417.5,0.4,1424.2,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,447.2,487.0,+0.153
u_throttle_output.throttle_mask[41]_reg,clk_link,throttle_mask[41],56.2,1421.3,0.4,1425.1,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,392.5,458.9,+0.096
u_throttle_output.throttle_mask[42]_reg,clk_link,throttle_mask[42],16.3,1451.5,0.4,1457.8,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,400.7,414.5,+0.085
u_throttle_output.throttle_mask[43]_reg,clk_link,throttle_mask[43],40.3,1428.8,0.4,1425.9,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,400.8,458.9,+0.095
u_throttle_output.throttle_mask[44]_reg,clk_link,throttle_mask[44],49.4,1425.1,0.4,1426.7,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,395.5,458.9,+0.094
u_throttle_output.throttle_mask[45]_reg,clk_link,throttle_mask[45],32.6,1425.1,0.4,1427.6,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,412.3,458.9,+0.107
u_throttle_output.throttle_mask[46]_reg,clk_link,throttle_mask[46],1.9,1425.1,0.4,1428.4,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,449.2,487.0,+0.152
u_throttle_output.throttle_mask[47]_reg,clk_link,throttle_mask[47],2.4,1428.8,0.4,1429.3,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,445.0,487.0,+0.178
u_throttle_output.throttle_mask[48]_reg,clk_link,throttle_mask[48],4.3,1500.7,0.4,1508.2,clkbuf_3_5_0_clock_clk_link_register_tap_west_out22962,clknet_3_5_0_clock_clk_link_register_tap_west_out22962,359.9,1986.1,+0.158
u_throttle_output.throttle_mask[49]_reg,clk_link,throttle_mask[49],3.8,1489.3,0.4,1491.4,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,383.0,487.0,+0.172
u_throttle_output.throttle_mask[4]_reg,clk_link,throttle_mask[4],22.6,1398.6,0.4,1440.2,clkbuf_3_6_0_clock_clk_link_register_tap_west_out22962,clknet_3_6_0_clock_clk_link_register_tap_west_out22962,448.8,458.9,+0.099
u_throttle_output.throttle_mask[50]_reg,clk_link,throttle_mask[50],15.4,1436.4,0.4,1437.7,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,424.6,455.3,+0.009
u_throttle_output.throttle_mask[51]_reg,clk_link,throttle_mask[51],29.8,1417.5,0.4,1430.1,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,428.9,487.0,+0.106
u_throttle_output.throttle_mask[52]_reg,clk_link,throttle_mask[52],632.2,1421.3,0.4,1420.9,clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962,clknet_3_1_0_clock_clk_link_register_tap_west_out22962,385.3,1694.1,+0.074
u_throttle_output.throttle_mask[53]_reg,clk_link,throttle_mask[53],627.4,1432.6,0.4,1431.8,clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962,clknet_3_1_0_clock_clk_link_register_tap_west_out22962,369.2,1694.1,+0.074
u_throttle_output.throttle_mask[54]_reg,clk_link,throttle_mask[54],1.9,1474.2,0.4,1488.9,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,400.3,455.3,+0.142
u_throttle_output.throttle_mask[55]_reg,clk_link,throttle_mask[55],1.9,1481.8,0.4,1486.4,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,384.8,414.5,+0.103
u_throttle_output.throttle_mask[56]_reg,clk_link,throttle_mask[56],19.2,1428.8,0.4,1432.6,clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962,clknet_3_1_0_clock_clk_link_register_tap_west_out22962,477.1,1694.1,+0.013
u_throttle_output.throttle_mask[57]_reg,clk_link,throttle_mask[57],14.9,1496.9,0.4,1492.3,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,356.8,414.5,+0.082
u_throttle_output.throttle_mask[58]_reg,clk_link,throttle_mask[58],20.2,1432.6,0.4,1433.5,clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962,clknet_3_1_0_clock_clk_link_register_tap_west_out22962,472.4,1694.1,+0.013
u_throttle_output.throttle_mask[59]_reg,clk_link,throttle_mask[59],2.4,1466.6,0.4,1470.4,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,407.3,455.3,+0.008
u_throttle_output.throttle_mask[5]_reg,clk_link,throttle_mask[5],20.2,1481.8,0.4,1511.6,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,374.3,487.0,+0.157
u_throttle_output.throttle_mask[60]_reg,clk_link,throttle_mask[60],37.0,1432.6,0.4,1434.3,clkbuf_3_4_0_clock_clk_link_register_tap_west_out22962,clknet_3_4_0_clock_clk_link_register_tap_west_out22962,406.6,487.0,+0.132
u_throttle_output.throttle_mask[61]_reg,clk_link,throttle_mask[61],3.4,1432.6,0.4,1435.1,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,432.5,414.5,+0.094
u_throttle_output.throttle_mask[62]_reg,clk_link,throttle_mask[62],25.9,1466.6,0.4,1467.1,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,376.0,414.5,+0.084
u_throttle_output.throttle_mask[63]_reg,clk_link,throttle_mask[63],39.8,1413.7,0.4,1420.0,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,422.8,455.3,+0.011
u_throttle_output.throttle_mask[64]_reg,clk_link,throttle_mask[64],2032.3,1409.9,0.4,1413.3,clkbuf_3_0_0_clock_clk_link_register_tap_east_out22963,clknet_3_0_0_clock_clk_link_register_tap_east_out22963,314.5,616.3,+0.275
u_throttle_output.throttle_mask[65]_reg,clk_link,throttle_mask[65],2025.1,1428.8,0.4,1409.1,clkbuf_3_0_0_clock_clk_link_register_tap_east_out22963,clknet_3_0_0_clock_clk_link_register_tap_east_out22963,302.8,616.3,+0.275
u_throttle_output.throttle_mask[66]_reg,clk_link,throttle_mask[66],1966.1,1440.2,0.4,1430.9,clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962,clknet_3_1_0_clock_clk_link_register_tap_west_out22962,1700.3,1694.1,+0.222
u_throttle_output.throttle_mask[67]_reg,clk_link,throttle_mask[67],2074.6,1451.5,0.4,1445.2,clkbuf_3_2_0_clock_clk_link_register_tap_east_out22963,clknet_3_2_0_clock_clk_link_register_tap_east_out22963,234.1,299.2,+0.189
u_throttle_output.throttle_mask[68]_reg,clk_link,throttle_mask[68],2030.4,1440.2,0.4,1436.0,clkbuf_3_2_0_clock_clk_link_register_tap_east_out22963,clknet_3_2_0_clock_clk_link_register_tap_east_out22963,289.6,299.2,+0.191
u_throttle_output.throttle_mask[69]_reg,clk_link,throttle_mask[69],2115.4,1444.0,0.4,1436.8,clkbuf_4_1__f_clock_clk_link_register_tap_east_out22963,clknet_4_1__leaf_clock_clk_link_register_tap_east_out22963,133.8,133.8,+0.269
u_throttle_output.throttle_mask[6]_reg,clk_link,throttle_mask[6],12.5,1478.0,0.4,1488.1,clkbuf_3_2_0_clock_clk_link_register_tap_west_out22962,clknet_3_2_0_clock_clk_link_register_tap_west_out22962,385.9,455.3,+0.140
u_throttle_output.throttle_mask[70]_reg,clk_link,throttle_mask[70],2125.0,1447.7,0.4,1438.5,clkbuf_4_5__f_clock_clk_link_register_tap_east_out22963,clknet_4_5__leaf_clock_clk_link_register_tap_east_out22963,104.2,146.6,+0.197
u_throttle_output.throttle_mask[71]_reg,clk_link,throttle_mask[71],2111.0,1440.2,0.4,1439.3,clkbuf_4_4__f_clock_clk_link_register_tap_east_out22963,clknet_4_4__leaf_clock_clk_link_register_tap_east_out22963,121.9,138.4,+0.202
u_throttle_output.throttle_mask[72]_reg,clk_link,throttle_mask[72],2109.6,1425.1,0.4,1441.0,clkbuf_4_4__f_clock_clk_link_register_tap_east_out22963,clknet_4_4__leaf_clock_clk_link_register_tap_east_out22963,138.4,138.4,+0.202
u_throttle_output.throttle_mask[73]_reg,clk_link,throttle_mask[73],2126.9,1425.1,0.4,1441.9,clkbuf_4_6__f_clock_clk_link_register_tap_east_out22963,clknet_4_6__leaf_clock_clk_link_register_tap_east_out22963,138.8,138.8,+0.194
u_throttle_output.throttle_mask[74]_reg,clk_link,throttle_mask[74],2114.4,1451.5,0.4,1452.8,clkbuf_4_1__f_clock_clk_link_register_tap_east_out22963,clknet_4_1__leaf_clock_clk_link_register_tap_east_out22963,127.2,133.8,+0.269
u_throttle_output.throttle_mask[75]_reg,clk_link,throttle_mask[75],2019.8,1444.0,0.4,1466.2,clkbuf_3_2_0_clock_clk_link_register_tap_east_out22963,clknet_3_2_0_clock_clk_link_register_tap_east_out22963,296.3,299.2,+0.192
u_throttle_output.throttle_mask[76]_reg,clk_link,throttle_mask[76],2123.5,1413.7,0.4,1415.0,clkbuf_3_0_0_clock_clk_link_register_tap_east_out22963,clknet_3_0_0_clock_clk_link_register_tap_east_out22963,219.5,616.3,+0.267
u_throttle_output.throttle_mask[77]_reg,clk_link,throttle_mask[77],2129.8,1428.8,0.4,1443.5,clkbuf_4_6__f_clock_clk_link_register_tap_east_out22963,clknet_4_6__leaf_clock_clk_link_register_tap_east_out22963,132.1,138.8,+0.194
u_throttle_output.throttle_mask[78]_reg,clk_link,throttle_mask[78],2035.7,1421.3,0.4,1444.4,clkbuf_3_0_0_clock_clk_link_register_tap_east_out22963,clknet_3_0_0_clock_clk_link_register_tap_east_out22963,299.8,616.3,+0.275
u_throttle_output.throttle_mask[79]_reg,clk_link,throttle_mask[79],2088.5,1470.4,0.4,1520.0,clkbuf_4_4__f_clock_clk_link_register_tap_east_out22963,clknet_4_4__leaf_clock_clk_link_register_tap_east_out22963,114.2,138.4,+0.202
u_throttle_output.throttle_mask[7]_reg,clk_link,throttle_mask[7],8.2,1523.3,0.4,1532.6,clkbuf_3_3_0_clock_clk_link_register_tap_west_out22962,clknet_3_3_0_clock_clk_link_register_tap_west_out22962,339.7,346.0,+0.095
u_throttle_output.throttle_mask[80]_reg,clk_link,throttle_mask[80],2349.1,1470.4,0.4,1500.7,clkbuf_4_3__f_clock_clk_link_register_tap_east_out22963,clknet_4_3__leaf_clock_clk_link_register_tap_east_out22963,70.4,87.7,+0.161
u_throttle_output.throttle_mask[81]_reg,clk_link,throttle_mask[81],2330.9,1432.6,0.4,1446.1,clkbuf_4_2__f_clock_clk_link_register_tap_east_out22963,clknet_4_2__leaf_clock_clk_link_register_tap_east_out22963,39.8,61.5,+0.158
u_throttle_output.throttle_mask[82]_reg,clk_link,throttle_mask[82],2343.8,1425.1,0.4,1446.9,clkbuf_4_3__f_clock_clk_link_register_tap_east_out22963,clknet_4_3__leaf_clock_clk_link_register_tap_east_out22963,25.6,87.7,+0.160
u_throttle_output.throttle_mask[83]_reg,clk_link,throttle_mask[83],2035.2,1436.4,0.4,1498.1,clkbuf_3_3_0_clock_clk_link_register_tap_east_out22963,clknet_3_3_0_clock_clk_link_register_tap_east_out22963,312.6,314.9,+0.185
u_throttle_output.throttle_mask[84]_reg,clk_link,throttle_mask[84],2362.6,1451.5,0.4,1447.7,clkbuf_4_7__f_clock_clk_link_register_tap_east_out22963,clknet_4_7__leaf_clock_clk_link_register_tap_east_out22963,64.7,69.5,+0.193
u_throttle_output.throttle_mask[85]_reg,clk_link,throttle_mask[85],2362.6,1474.2,0.4,1524.2,clkbuf_4_3__f_clock_clk_link_register_tap_east_out22963,clknet_4_3__leaf_clock_clk_link_register_tap_east_out22963,87.7,87.7,+0.161
u_throttle_output.throttle_mask[86]_reg,clk_link,throttle_mask[86],2338.6,1440.2,0.4,1448.6,clkbuf_4_7__f_clock_clk_link_register_tap_east_out22963,clknet_4_7__leaf_clock_clk_link_register_tap_east_out22963,44.5,69.5,+0.193
u_throttle_output.throttle_mask[87]_reg,clk_link,throttle_mask[87],2336.2,1428.8,0.4,1449.4,clkbuf_4_2__f_clock_clk_link_register_tap_east_out22963,clknet_4_2__leaf_clock_clk_link_register_tap_east_out22963,30.8,61.5,+0.158
u_throttle_output.throttle_mask[88]_reg,clk_link,throttle_mask[88],2356.8,1440.2,0.4,1450.3,clkbuf_4_2__f_clock_clk_link_register_tap_east_out22963,clknet_4_2__leaf_clock_clk_link_register_tap_east_out22963,54.1,61.5,+0.159
u_throttle_output.throttle_mask[89]_reg,clk_link,throttle_mask[89],2321.3,1436.4,0.4,1451.1,clkbuf_4_6__f_clock_clk_link_register_tap_east_out22963,clknet_4_6__leaf_clock_clk_link_register_tap_east_out22963,97.2,138.8,+0.193
u_throttle_output.throttle_mask[8]_reg,clk_link,throttle_mask[8],32.2,1447.7,0.4,1451.9,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,388.6,414.5,+0.081
u_throttle_output.throttle_mask[90]_reg,clk_link,throttle_mask[90],2101.4,1428.8,0.4,1422.5,clkbuf_4_5__f_clock_clk_link_register_tap_east_out22963,clknet_4_5__leaf_clock_clk_link_register_tap_east_out22963,146.6,146.6,+0.198
u_throttle_output.throttle_mask[91]_reg,clk_link,throttle_mask[91],2343.8,1451.5,0.4,1453.6,clkbuf_4_7__f_clock_clk_link_register_tap_east_out22963,clknet_4_7__leaf_clock_clk_link_register_tap_east_out22963,46.0,69.5,+0.193
u_throttle_output.throttle_mask[92]_reg,clk_link,throttle_mask[92],2345.3,1459.1,0.4,1454.5,clkbuf_4_2__f_clock_clk_link_register_tap_east_out22963,clknet_4_2__leaf_clock_clk_link_register_tap_east_out22963,61.5,61.5,+0.159
u_throttle_output.throttle_mask[93]_reg,clk_link,throttle_mask[93],2364.5,1478.0,0.4,1509.9,clkbuf_3_0_0_clock_clk_link_register_tap_east_out22963,clknet_3_0_0_clock_clk_link_register_tap_east_out22963,123.5,616.3,+0.223
u_throttle_output.throttle_mask[94]_reg,clk_link,throttle_mask[94],2337.1,1413.7,0.4,1412.5,clkbuf_4_7__f_clock_clk_link_register_tap_east_out22963,clknet_4_7__leaf_clock_clk_link_register_tap_east_out22963,69.5,69.5,+0.193
u_throttle_output.throttle_mask[95]_reg,clk_link,throttle_mask[95],2357.3,1455.3,0.4,1465.4,clkbuf_4_3__f_clock_clk_link_register_tap_east_out22963,clknet_4_3__leaf_clock_clk_link_register_tap_east_out22963,63.5,87.7,+0.161
u_throttle_output.throttle_mask[96]_reg,clk_link,throttle_mask[96],3099.4,1549.8,0.4,1563.7,clkbuf_3_4_0_clock_clk_link_register_tap_east_out22963,clknet_3_4_0_clock_clk_link_register_tap_east_out22963,100.1,234.8,+0.175
u_throttle_output.throttle_mask[97]_reg,clk_link,throttle_mask[97],2985.6,1466.6,0.4,1455.3,clkbuf_4_12__f_clock_clk_link_register_tap_east_out22963,clknet_4_12__leaf_clock_clk_link_register_tap_east_out22963,40.3,108.9,+0.154
u_throttle_output.throttle_mask[98]_reg,clk_link,throttle_mask[98],3083.0,1462.9,0.4,1456.1,clkbuf_4_8__f_clock_clk_link_register_tap_east_out22963,clknet_4_8__leaf_clock_clk_link_register_tap_east_out22963,105.6,105.6,+0.203
u_throttle_output.throttle_mask[99]_reg,clk_link,throttle_mask[99],2985.1,1462.9,0.4,1459.5,clkbuf_4_12__f_clock_clk_link_register_tap_east_out22963,clknet_4_12__leaf_clock_clk_link_register_tap_east_out22963,37.0,108.9,+0.154
u_throttle_output.throttle_mask[9]_reg,clk_link,throttle_mask[9],36.5,1459.1,0.4,1457.0,clkbuf_3_0_0_clock_clk_link_register_tap_west_out22962,clknet_3_0_0_clock_clk_link_register_tap_west_out22962,373.0,414.5,+0.058
u_uplink_framer.ready_sampled_reg,clk_core,uplink_ready,2165.8,1670.8,2024.2,1916.0,clkbuf_leaf_170_clock_clk_core_register_tap_all_out22940_regs,clknet_leaf_170_clock_clk_core_register_tap_all_out22940_regs,15.8,72.8,+0.037
u_uplink_framer.uplink_data[0]_reg,clk_core,uplink_data[0],2052.0,1878.7,2073.6,1916.0,clkbuf_4_7__f_u_uplink_framer.output_clock,clknet_4_7__leaf_u_uplink_framer.output_clock,10.0,32.8,-0.011
u_uplink_framer.uplink_data[10]_reg,clk_core,uplink_data[10],2048.2,1837.1,2058.2,1916.0,clkbuf_4_4__f_u_uplink_framer.output_clock,clknet_4_4__leaf_u_uplink_framer.output_clock,28.0,28.0,-0.010
u_uplink_framer.uplink_data[11]_reg,clk_core,uplink_data[11],2048.6,1863.5,2056.8,1916.0,clkbuf_4_5__f_u_uplink_framer.output_clock,clknet_4_5__leaf_u_uplink_framer.output_clock,26.2,41.7,-0.010
u_uplink_framer.uplink_data[12]_reg,clk_core,uplink_data[12],2046.2,1871.1,2054.9,1916.0,clkbuf_4_4__f_u_uplink_framer.output_clock,clknet_4_4__leaf_u_uplink_framer.output_clock,26.2,28.0,-0.010
u_uplink_framer.uplink_data[13]_reg,clk_core,uplink_data[13],2045.8,1867.3,2053.4,1916.0,clkbuf_4_4__f_u_uplink_framer.output_clock,clknet_4_4__leaf_u_uplink_framer.output_clock,22.9,28.0,-0.010
u_uplink_framer.uplink_data[14]_reg,clk_core,uplink_data[14],2040.5,1852.2,2052.0,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,6.2,21.4,-0.058
u_uplink_framer.uplink_data[15]_reg,clk_core,uplink_data[15],2039.0,1905.1,2050.6,1916.0,clkbuf_4_6__f_u_uplink_framer.output_clock,clknet_4_6__leaf_u_uplink_framer.output_clock,16.8,28.7,-0.007
u_uplink_framer.uplink_data[16]_reg,clk_core,uplink_data[16],2052.0,1882.4,2048.6,1916.0,clkbuf_4_5__f_u_uplink_framer.output_clock,clknet_4_5__leaf_u_uplink_framer.output_clock,41.7,41.7,-0.010
u_uplink_framer.uplink_data[17]_reg,clk_core,uplink_data[17],2038.1,1874.9,2047.2,1916.0,clkbuf_4_1__f_u_uplink_framer.output_clock,clknet_4_1__leaf_u_uplink_framer.output_clock,20.4,41.5,-0.057
u_uplink_framer.uplink_data[18]_reg,clk_core,uplink_data[18],2031.8,1878.7,2045.8,1916.0,clkbuf_4_1__f_u_uplink_framer.output_clock,clknet_4_1__leaf_u_uplink_framer.output_clock,22.9,41.5,-0.057
u_uplink_framer.uplink_data[19]_reg,clk_core,uplink_data[19],2031.8,1882.4,2044.3,1916.0,clkbuf_4_1__f_u_uplink_framer.output_clock,clknet_4_1__leaf_u_uplink_framer.output_clock,19.1,41.5,-0.057
u_uplink_framer.uplink_data[1]_reg,clk_core,uplink_data[1],2052.0,1844.6,2072.2,1916.0,clkbuf_4_5__f_u_uplink_framer.output_clock,clknet_4_5__leaf_u_uplink_framer.output_clock,11.5,41.7,-0.011
u_uplink_framer.uplink_data[20]_reg,clk_core,uplink_data[20],2030.4,1897.6,2042.9,1916.0,clkbuf_4_3__f_u_uplink_framer.output_clock,clknet_4_3__leaf_u_uplink_framer.output_clock,19.5,28.6,-0.056
u_uplink_framer.uplink_data[21]_reg,clk_core,uplink_data[21],2028.0,1867.3,2041.0,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,21.4,21.4,-0.058
u_uplink_framer.uplink_data[22]_reg,clk_core,uplink_data[22],2030.9,1859.8,2039.5,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,11.0,21.4,-0.058
u_uplink_framer.uplink_data[23]_reg,clk_core,uplink_data[23],2020.8,1871.1,2038.1,1916.0,clkbuf_4_1__f_u_uplink_framer.output_clock,clknet_4_1__leaf_u_uplink_framer.output_clock,41.5,41.5,-0.057
u_uplink_framer.uplink_data[24]_reg,clk_core,uplink_data[24],2025.1,1893.8,2036.6,1916.0,clkbuf_4_3__f_u_uplink_framer.output_clock,clknet_4_3__leaf_u_uplink_framer.output_clock,21.0,28.6,-0.056
u_uplink_framer.uplink_data[25]_reg,clk_core,uplink_data[25],2031.8,1863.5,2034.7,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,13.8,21.4,-0.058
u_uplink_framer.uplink_data[26]_reg,clk_core,uplink_data[26],2021.3,1874.9,2033.3,1916.0,clkbuf_4_3__f_u_uplink_framer.output_clock,clknet_4_3__leaf_u_uplink_framer.output_clock,28.6,28.6,-0.055
u_uplink_framer.uplink_data[27]_reg,clk_core,uplink_data[27],2018.4,1901.3,2031.8,1916.0,clkbuf_4_2__f_u_uplink_framer.output_clock,clknet_4_2__leaf_u_uplink_framer.output_clock,10.4,45.5,+0.014
u_uplink_framer.uplink_data[28]_reg,clk_core,uplink_data[28],2020.3,1856.0,2030.4,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,17.8,21.4,-0.058
u_uplink_framer.uplink_data[29]_reg,clk_core,uplink_data[29],2017.0,1886.2,2028.5,1916.0,clkbuf_4_3__f_u_uplink_framer.output_clock,clknet_4_3__leaf_u_uplink_framer.output_clock,21.6,28.6,-0.055
u_uplink_framer.uplink_data[2]_reg,clk_core,uplink_data[2],2051.5,1901.3,2070.7,1916.0,clkbuf_4_6__f_u_uplink_framer.output_clock,clknet_4_6__leaf_u_uplink_framer.output_clock,8.1,28.7,-0.008
u_uplink_framer.uplink_data[30]_reg,clk_core,uplink_data[30],2013.6,1905.1,2027.0,1916.0,clkbuf_4_2__f_u_uplink_framer.output_clock,clknet_4_2__leaf_u_uplink_framer.output_clock,13.3,45.5,+0.014
u_uplink_framer.uplink_data[31]_reg,clk_core,uplink_data[31],2013.6,1897.6,2025.6,1916.0,clkbuf_4_2__f_u_uplink_framer.output_clock,clknet_4_2__leaf_u_uplink_framer.output_clock,5.7,45.5,+0.014
u_uplink_framer.uplink_data[32]_reg,clk_core,uplink_data[32],2008.8,1878.7,2011.7,1916.0,clkbuf_4_9__f_u_uplink_framer.output_clock,clknet_4_9__leaf_u_uplink_framer.output_clock,58.0,65.8,-0.055
u_uplink_framer.uplink_data[33]_reg,clk_core,uplink_data[33],1996.8,1893.8,2010.2,1916.0,clkbuf_4_11__f_u_uplink_framer.output_clock,clknet_4_11__leaf_u_uplink_framer.output_clock,10.5,25.6,+0.012
u_uplink_framer.uplink_data[34]_reg,clk_core,uplink_data[34],1996.8,1908.9,2008.8,1916.0,clkbuf_4_11__f_u_uplink_framer.output_clock,clknet_4_11__leaf_u_uplink_framer.output_clock,25.6,25.6,+0.012
u_uplink_framer.uplink_data[35]_reg,clk_core,uplink_data[35],2000.2,1886.2,2006.9,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,28.0,40.2,+0.012
u_uplink_framer.uplink_data[36]_reg,clk_core,uplink_data[36],1992.0,1882.4,2005.4,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,32.4,40.2,+0.013
u_uplink_framer.uplink_data[37]_reg,clk_core,uplink_data[37],1996.8,1901.3,2004.0,1916.0,clkbuf_4_11__f_u_uplink_framer.output_clock,clknet_4_11__leaf_u_uplink_framer.output_clock,18.1,25.6,+0.012
u_uplink_framer.uplink_data[38]_reg,clk_core,uplink_data[38],1995.8,1837.1,2002.6,1916.0,clkbuf_4_13__f_u_uplink_framer.output_clock,clknet_4_13__leaf_u_uplink_framer.output_clock,28.0,48.4,+0.013
u_uplink_framer.uplink_data[39]_reg,clk_core,uplink_data[39],1994.4,1780.4,2000.6,1916.0,clkbuf_4_13__f_u_uplink_framer.output_clock,clknet_4_13__leaf_u_uplink_framer.output_clock,48.4,48.4,+0.011
u_uplink_framer.uplink_data[3]_reg,clk_core,uplink_data[3],2052.0,1890.0,2068.8,1916.0,clkbuf_4_7__f_u_uplink_framer.output_clock,clknet_4_7__leaf_u_uplink_framer.output_clock,21.4,32.8,-0.011
u_uplink_framer.uplink_data[40]_reg,clk_core,uplink_data[40],1985.3,1833.3,1999.2,1916.0,clkbuf_4_13__f_u_uplink_framer.output_clock,clknet_4_13__leaf_u_uplink_framer.output_clock,34.8,48.4,+0.013
u_uplink_framer.uplink_data[41]_reg,clk_core,uplink_data[41],1989.6,1867.3,1997.8,1916.0,clkbuf_4_9__f_u_uplink_framer.output_clock,clknet_4_9__leaf_u_uplink_framer.output_clock,65.8,65.8,-0.055
u_uplink_framer.uplink_data[42]_reg,clk_core,uplink_data[42],1986.7,1890.0,1996.3,1916.0,clkbuf_4_10__f_u_uplink_framer.output_clock,clknet_4_10__leaf_u_uplink_framer.output_clock,16.1,44.2,+0.014
u_uplink_framer.uplink_data[43]_reg,clk_core,uplink_data[43],1986.2,1825.7,1994.4,1916.0,clkbuf_4_12__f_u_uplink_framer.output_clock,clknet_4_12__leaf_u_uplink_framer.output_clock,14.8,19.0,+0.009
u_uplink_framer.uplink_data[44]_reg,clk_core,uplink_data[44],1981.9,1886.2,1993.0,1916.0,clkbuf_4_11__f_u_uplink_framer.output_clock,clknet_4_11__leaf_u_uplink_framer.output_clock,25.4,25.6,+0.012
u_uplink_framer.uplink_data[45]_reg,clk_core,uplink_data[45],1981.9,1840.9,1991.5,1916.0,clkbuf_4_15__f_u_uplink_framer.output_clock,clknet_4_15__leaf_u_uplink_framer.output_clock,35.0,35.0,+0.015
u_uplink_framer.uplink_data[46]_reg,clk_core,uplink_data[46],1978.1,1837.1,1990.1,1916.0,clkbuf_4_14__f_u_uplink_framer.output_clock,clknet_4_14__leaf_u_uplink_framer.output_clock,30.4,31.7,+0.016
u_uplink_framer.uplink_data[47]_reg,clk_core,uplink_data[47],1988.6,1874.9,1988.6,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,28.2,40.2,+0.013
u_uplink_framer.uplink_data[48]_reg,clk_core,uplink_data[48],1988.2,1822.0,1986.7,1916.0,clkbuf_4_13__f_u_uplink_framer.output_clock,clknet_4_13__leaf_u_uplink_framer.output_clock,20.6,48.4,+0.012
u_uplink_framer.uplink_data[49]_reg,clk_core,uplink_data[49],1973.8,1905.1,1985.3,1916.0,clkbuf_4_10__f_u_uplink_framer.output_clock,clknet_4_10__leaf_u_uplink_framer.output_clock,44.2,44.2,+0.014
u_uplink_framer.uplink_data[4]_reg,clk_core,uplink_data[4],2052.0,1833.3,2067.4,1916.0,clkbuf_4_5__f_u_uplink_framer.output_clock,clknet_4_5__leaf_u_uplink_framer.output_clock,22.8,41.7,-0.011
u_uplink_framer.uplink_data[50]_reg,clk_core,uplink_data[50],1971.4,1822.0,1983.8,1916.0,clkbuf_4_12__f_u_uplink_framer.output_clock,clknet_4_12__leaf_u_uplink_framer.output_clock,19.0,19.0,+0.009
u_uplink_framer.uplink_data[51]_reg,clk_core,uplink_data[51],1981.0,1829.5,1982.4,1916.0,clkbuf_4_12__f_u_uplink_framer.output_clock,clknet_4_12__leaf_u_uplink_framer.output_clock,5.7,19.0,+0.009
u_uplink_framer.uplink_data[52]_reg,clk_core,uplink_data[52],1976.6,1859.8,1980.5,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,40.2,40.2,+0.014
u_uplink_framer.uplink_data[53]_reg,clk_core,uplink_data[53],1978.1,1863.5,1979.0,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,35.0,40.2,+0.014
u_uplink_framer.uplink_data[54]_reg,clk_core,uplink_data[54],1973.8,1897.6,1977.6,1916.0,clkbuf_4_2__f_u_uplink_framer.output_clock,clknet_4_2__leaf_u_uplink_framer.output_clock,45.5,45.5,+0.014
u_uplink_framer.uplink_data[55]_reg,clk_core,uplink_data[55],1975.2,1848.4,1976.2,1916.0,clkbuf_4_15__f_u_uplink_framer.output_clock,clknet_4_15__leaf_u_uplink_framer.output_clock,34.2,35.0,+0.015
u_uplink_framer.uplink_data[56]_reg,clk_core,uplink_data[56],1971.4,1867.3,1974.7,1916.0,clkbuf_4_10__f_u_uplink_framer.output_clock,clknet_4_10__leaf_u_uplink_framer.output_clock,31.5,44.2,+0.014
u_uplink_framer.uplink_data[57]_reg,clk_core,uplink_data[57],1969.0,1890.0,1972.8,1916.0,clkbuf_4_14__f_u_uplink_framer.output_clock,clknet_4_14__leaf_u_uplink_framer.output_clock,31.7,31.7,+0.016
u_uplink_framer.uplink_data[58]_reg,clk_core,uplink_data[58],1969.9,1871.1,1971.4,1916.0,clkbuf_4_10__f_u_uplink_framer.output_clock,clknet_4_10__leaf_u_uplink_framer.output_clock,29.2,44.2,+0.014
u_uplink_framer.uplink_data[59]_reg,clk_core,uplink_data[59],1969.0,1856.0,1969.9,1916.0,clkbuf_4_15__f_u_uplink_framer.output_clock,clknet_4_15__leaf_u_uplink_framer.output_clock,32.9,35.0,+0.015
u_uplink_framer.uplink_data[5]_reg,clk_core,uplink_data[5],2047.7,1908.9,2065.9,1916.0,clkbuf_4_6__f_u_uplink_framer.output_clock,clknet_4_6__leaf_u_uplink_framer.output_clock,11.9,28.7,-0.008
u_uplink_framer.uplink_data[60]_reg,clk_core,uplink_data[60],1969.0,1852.2,1968.5,1916.0,clkbuf_4_14__f_u_uplink_framer.output_clock,clknet_4_14__leaf_u_uplink_framer.output_clock,9.0,31.7,+0.016
u_uplink_framer.uplink_data[61]_reg,clk_core,uplink_data[61],1969.0,1844.6,1966.6,1916.0,clkbuf_4_14__f_u_uplink_framer.output_clock,clknet_4_14__leaf_u_uplink_framer.output_clock,16.6,31.7,+0.016
u_uplink_framer.uplink_data[62]_reg,clk_core,uplink_data[62],1973.8,1882.4,1965.1,1916.0,clkbuf_4_15__f_u_uplink_framer.output_clock,clknet_4_15__leaf_u_uplink_framer.output_clock,24.3,35.0,+0.014
u_uplink_framer.uplink_data[63]_reg,clk_core,uplink_data[63],1969.0,1825.7,1963.7,1916.0,clkbuf_4_12__f_u_uplink_framer.output_clock,clknet_4_12__leaf_u_uplink_framer.output_clock,17.6,19.0,+0.009
u_uplink_framer.uplink_data[6]_reg,clk_core,uplink_data[6],2052.0,1859.8,2064.5,1916.0,clkbuf_4_4__f_u_uplink_framer.output_clock,clknet_4_4__leaf_u_uplink_framer.output_clock,9.1,28.0,-0.011
u_uplink_framer.uplink_data[7]_reg,clk_core,uplink_data[7],2047.7,1886.2,2062.6,1916.0,clkbuf_4_7__f_u_uplink_framer.output_clock,clknet_4_7__leaf_u_uplink_framer.output_clock,21.9,32.8,-0.010
u_uplink_framer.uplink_data[8]_reg,clk_core,uplink_data[8],2030.9,1908.9,2061.1,1916.0,clkbuf_4_6__f_u_uplink_framer.output_clock,clknet_4_6__leaf_u_uplink_framer.output_clock,28.7,28.7,-0.008
u_uplink_framer.uplink_data[9]_reg,clk_core,uplink_data[9],2044.3,1893.8,2059.7,1916.0,clkbuf_4_7__f_u_uplink_framer.output_clock,clknet_4_7__leaf_u_uplink_framer.output_clock,32.8,32.8,-0.010
u_uplink_framer.uplink_marker_reg,clk_core,uplink_marker,2002.6,1871.1,2014.6,1916.0,clkbuf_4_9__f_u_uplink_framer.output_clock,clknet_4_9__leaf_u_uplink_framer.output_clock,56.6,65.8,-0.055
u_uplink_framer.uplink_valid_reg,clk_core,uplink_valid,2144.2,1682.1,2013.1,1916.0,clkbuf_0_u_uplink_framer.output_clock_twin_5_3_eco_1_twin_5_3_eco_2,clkbuf_0_u_uplink_framer.output_clock_twin_5_3_eco_1_twin_5_3_eco_2_out,202.6,198.8,-0.020
