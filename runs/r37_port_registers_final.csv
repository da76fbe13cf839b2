register,clock,port,register_x_um,register_y_um,pin_x_um,pin_y_um,leaf_buffer,leaf_net,leaf_distance_um,leaf_net_reach_um,arrival_vs_mean_ns
u_config_decoder.valid_link_reg,clk_link,cfg_valid,13.4,1897.6,0.5,1899.7,clkbuf_5_21__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_21__leaf_clock_clk_link_register_tap_port_west_out24370,35.0,35.0,-0.047
u_config_decoder.word_link[0]_reg,clk_link,cfg_data[0],13.4,1840.9,0.5,1844.2,clkbuf_5_20__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_20__leaf_clock_clk_link_register_tap_port_west_out24370,37.5,37.5,-0.047
u_config_decoder.word_link[10]_reg,clk_link,cfg_data[10],13.4,1878.7,0.5,1879.1,clkbuf_5_21__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_21__leaf_clock_clk_link_register_tap_port_west_out24370,16.1,35.0,-0.047
u_config_decoder.word_link[11]_reg,clk_link,cfg_data[11],34.6,1882.4,0.5,1882.4,clkbuf_5_31__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_31__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,34.2,-0.052
u_config_decoder.word_link[12]_reg,clk_link,cfg_data[12],13.4,1882.4,0.5,1885.8,clkbuf_5_21__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_21__leaf_clock_clk_link_register_tap_port_west_out24370,19.9,35.0,-0.047
u_config_decoder.word_link[13]_reg,clk_link,cfg_data[13],34.6,1886.2,0.5,1889.6,clkbuf_5_31__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_31__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,34.2,-0.052
u_config_decoder.word_link[14]_reg,clk_link,cfg_data[14],13.4,1890.0,0.5,1892.9,clkbuf_5_21__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_21__leaf_clock_clk_link_register_tap_port_west_out24370,27.5,35.0,-0.047
u_config_decoder.word_link[15]_reg,clk_link,cfg_data[15],34.6,1893.8,0.5,1896.3,clkbuf_5_31__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_31__leaf_clock_clk_link_register_tap_port_west_out24370,34.2,34.2,-0.052
u_config_decoder.word_link[1]_reg,clk_link,cfg_data[1],34.6,1844.6,0.5,1847.6,clkbuf_5_30__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_30__leaf_clock_clk_link_register_tap_port_west_out24370,20.4,58.2,-0.036
u_config_decoder.word_link[2]_reg,clk_link,cfg_data[2],13.4,1848.4,0.5,1851.4,clkbuf_5_20__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_20__leaf_clock_clk_link_register_tap_port_west_out24370,29.9,37.5,-0.047
u_config_decoder.word_link[3]_reg,clk_link,cfg_data[3],34.6,1852.2,0.5,1854.7,clkbuf_5_29__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_29__leaf_clock_clk_link_register_tap_port_west_out24370,22.4,33.7,-0.039
u_config_decoder.word_link[4]_reg,clk_link,cfg_data[4],13.4,1856.0,0.5,1858.1,clkbuf_5_20__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_20__leaf_clock_clk_link_register_tap_port_west_out24370,22.4,37.5,-0.047
u_config_decoder.word_link[5]_reg,clk_link,cfg_data[5],34.6,1859.8,0.5,1861.4,clkbuf_5_29__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_29__leaf_clock_clk_link_register_tap_port_west_out24370,14.8,33.7,-0.039
u_config_decoder.word_link[6]_reg,clk_link,cfg_data[6],13.4,1863.5,0.5,1865.2,clkbuf_5_20__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_20__leaf_clock_clk_link_register_tap_port_west_out24370,14.8,37.5,-0.047
u_config_decoder.word_link[7]_reg,clk_link,cfg_data[7],34.6,1867.3,0.5,1868.6,clkbuf_5_29__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_29__leaf_clock_clk_link_register_tap_port_west_out24370,14.8,33.7,-0.039
u_config_decoder.word_link[8]_reg,clk_link,cfg_data[8],13.4,1871.1,0.5,1871.9,clkbuf_5_20__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_20__leaf_clock_clk_link_register_tap_port_west_out24370,14.8,37.5,-0.047
u_config_decoder.word_link[9]_reg,clk_link,cfg_data[9],34.6,1874.9,0.5,1875.3,clkbuf_5_31__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_31__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,34.2,-0.052
u_throttle_output.throttle_mask[0]_reg,clk_link,throttle_mask[0],13.4,1398.6,0.5,1399.9,clkbuf_5_0__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_0__leaf_clock_clk_link_register_tap_port_west_out24370,41.8,41.8,-0.053
u_throttle_output.throttle_mask[100]_reg,clk_link,throttle_mask[100],13.4,1746.4,0.5,1747.2,clkbuf_5_18__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_18__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,30.4,-0.050
u_throttle_output.throttle_mask[101]_reg,clk_link,throttle_mask[101],34.6,1750.1,0.5,1750.6,clkbuf_5_27__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_27__leaf_clock_clk_link_register_tap_port_west_out24370,19.1,22.9,-0.052
u_throttle_output.throttle_mask[102]_reg,clk_link,throttle_mask[102],13.4,1753.9,0.5,1753.9,clkbuf_5_19__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_19__leaf_clock_clk_link_register_tap_port_west_out24370,19.1,22.9,-0.049
u_throttle_output.throttle_mask[103]_reg,clk_link,throttle_mask[103],34.6,1753.9,0.5,1757.3,clkbuf_5_27__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_27__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,22.9,-0.052
u_throttle_output.throttle_mask[104]_reg,clk_link,throttle_mask[104],13.4,1757.7,0.5,1761.1,clkbuf_5_19__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_19__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,22.9,-0.049
u_throttle_output.throttle_mask[105]_reg,clk_link,throttle_mask[105],34.6,1761.5,0.5,1764.4,clkbuf_5_27__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_27__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,22.9,-0.052
u_throttle_output.throttle_mask[106]_reg,clk_link,throttle_mask[106],13.4,1765.3,0.5,1767.8,clkbuf_5_19__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_19__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,22.9,-0.049
u_throttle_output.throttle_mask[107]_reg,clk_link,throttle_mask[107],34.6,1769.0,0.5,1771.1,clkbuf_5_27__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_27__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,22.9,-0.052
u_throttle_output.throttle_mask[108]_reg,clk_link,throttle_mask[108],13.4,1772.8,0.5,1774.9,clkbuf_5_19__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_19__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,22.9,-0.049
u_throttle_output.throttle_mask[109]_reg,clk_link,throttle_mask[109],34.6,1776.6,0.5,1778.3,clkbuf_5_30__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_30__leaf_clock_clk_link_register_tap_port_west_out24370,58.2,58.2,-0.036
u_throttle_output.throttle_mask[10]_reg,clk_link,throttle_mask[10],13.4,1432.6,0.5,1434.7,clkbuf_5_0__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_0__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,41.8,-0.053
u_throttle_output.throttle_mask[110]_reg,clk_link,throttle_mask[110],13.4,1780.4,0.5,1781.6,clkbuf_5_22__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_22__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,26.6,-0.047
u_throttle_output.throttle_mask[111]_reg,clk_link,throttle_mask[111],34.6,1784.2,0.5,1785.0,clkbuf_5_30__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_30__leaf_clock_clk_link_register_tap_port_west_out24370,50.6,58.2,-0.036
u_throttle_output.throttle_mask[112]_reg,clk_link,throttle_mask[112],13.4,1787.9,0.5,1788.8,clkbuf_5_22__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_22__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,26.6,-0.047
u_throttle_output.throttle_mask[113]_reg,clk_link,throttle_mask[113],34.6,1791.7,0.5,1792.1,clkbuf_5_28__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_28__leaf_clock_clk_link_register_tap_port_west_out24370,49.3,49.3,-0.047
u_throttle_output.throttle_mask[114]_reg,clk_link,throttle_mask[114],13.4,1795.5,0.5,1795.5,clkbuf_5_22__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_22__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,26.6,-0.047
u_throttle_output.throttle_mask[115]_reg,clk_link,throttle_mask[115],34.6,1799.3,0.5,1799.3,clkbuf_5_30__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_30__leaf_clock_clk_link_register_tap_port_west_out24370,35.5,58.2,-0.036
u_throttle_output.throttle_mask[116]_reg,clk_link,throttle_mask[116],13.4,1799.3,0.5,1802.6,clkbuf_5_22__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_22__leaf_clock_clk_link_register_tap_port_west_out24370,19.1,26.6,-0.047
u_throttle_output.throttle_mask[117]_reg,clk_link,throttle_mask[117],34.6,1803.1,0.5,1806.0,clkbuf_5_30__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_30__leaf_clock_clk_link_register_tap_port_west_out24370,31.7,58.2,-0.036
u_throttle_output.throttle_mask[118]_reg,clk_link,throttle_mask[118],13.4,1806.8,0.5,1809.4,clkbuf_5_22__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_22__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,26.6,-0.047
u_throttle_output.throttle_mask[119]_reg,clk_link,throttle_mask[119],34.6,1810.6,0.5,1813.1,clkbuf_5_28__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_28__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,49.3,-0.047
u_throttle_output.throttle_mask[11]_reg,clk_link,throttle_mask[11],34.6,1436.4,0.5,1438.1,clkbuf_5_10__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_10__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,34.2,-0.034
u_throttle_output.throttle_mask[120]_reg,clk_link,throttle_mask[120],13.4,1814.4,0.5,1816.5,clkbuf_5_23__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_23__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,22.9,-0.048
u_throttle_output.throttle_mask[121]_reg,clk_link,throttle_mask[121],34.6,1818.2,0.5,1819.9,clkbuf_5_28__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_28__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,49.3,-0.047
u_throttle_output.throttle_mask[122]_reg,clk_link,throttle_mask[122],13.4,1822.0,0.5,1823.2,clkbuf_5_23__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_23__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,22.9,-0.048
u_throttle_output.throttle_mask[123]_reg,clk_link,throttle_mask[123],34.6,1825.7,0.5,1827.0,clkbuf_5_28__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_28__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,49.3,-0.047
u_throttle_output.throttle_mask[124]_reg,clk_link,throttle_mask[124],13.4,1829.5,0.5,1830.4,clkbuf_5_23__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_23__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,22.9,-0.048
u_throttle_output.throttle_mask[125]_reg,clk_link,throttle_mask[125],34.6,1833.3,0.5,1833.7,clkbuf_5_28__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_28__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,49.3,-0.047
u_throttle_output.throttle_mask[126]_reg,clk_link,throttle_mask[126],13.4,1837.1,0.5,1837.5,clkbuf_5_23__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_23__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,22.9,-0.048
u_throttle_output.throttle_mask[127]_reg,clk_link,throttle_mask[127],34.6,1840.9,0.5,1840.9,clkbuf_5_29__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_29__leaf_clock_clk_link_register_tap_port_west_out24370,33.7,33.7,-0.039
u_throttle_output.throttle_mask[12]_reg,clk_link,throttle_mask[12],13.4,1440.2,0.5,1441.4,clkbuf_5_1__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_1__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,30.4,-0.055
u_throttle_output.throttle_mask[13]_reg,clk_link,throttle_mask[13],34.6,1444.0,0.5,1444.8,clkbuf_5_10__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_10__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,34.2,-0.034
u_throttle_output.throttle_mask[14]_reg,clk_link,throttle_mask[14],13.4,1447.7,0.5,1448.6,clkbuf_5_1__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_1__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,30.4,-0.055
u_throttle_output.throttle_mask[15]_reg,clk_link,throttle_mask[15],34.6,1451.5,0.5,1451.9,clkbuf_5_11__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_11__leaf_clock_clk_link_register_tap_port_west_out24370,24.2,35.5,-0.032
u_throttle_output.throttle_mask[16]_reg,clk_link,throttle_mask[16],13.4,1455.3,0.5,1455.3,clkbuf_5_1__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_1__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,30.4,-0.055
u_throttle_output.throttle_mask[17]_reg,clk_link,throttle_mask[17],34.6,1455.3,0.5,1458.7,clkbuf_5_11__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_11__leaf_clock_clk_link_register_tap_port_west_out24370,28.0,35.5,-0.032
u_throttle_output.throttle_mask[18]_reg,clk_link,throttle_mask[18],13.4,1459.1,0.5,1462.4,clkbuf_5_0__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_0__leaf_clock_clk_link_register_tap_port_west_out24370,41.8,41.8,-0.053
u_throttle_output.throttle_mask[19]_reg,clk_link,throttle_mask[19],34.6,1462.9,0.5,1465.8,clkbuf_5_8__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_8__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,38.0,-0.035
u_throttle_output.throttle_mask[1]_reg,clk_link,throttle_mask[1],34.6,1402.4,0.5,1403.2,clkbuf_5_11__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_11__leaf_clock_clk_link_register_tap_port_west_out24370,35.5,35.5,-0.032
u_throttle_output.throttle_mask[20]_reg,clk_link,throttle_mask[20],13.4,1466.6,0.5,1469.2,clkbuf_5_2__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_2__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,38.0,-0.058
u_throttle_output.throttle_mask[21]_reg,clk_link,throttle_mask[21],34.6,1470.4,0.5,1472.5,clkbuf_5_8__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_8__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,38.0,-0.035
u_throttle_output.throttle_mask[22]_reg,clk_link,throttle_mask[22],13.4,1474.2,0.5,1476.3,clkbuf_5_2__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_2__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,38.0,-0.058
u_throttle_output.throttle_mask[23]_reg,clk_link,throttle_mask[23],34.6,1478.0,0.5,1479.7,clkbuf_5_8__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_8__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,38.0,-0.035
u_throttle_output.throttle_mask[24]_reg,clk_link,throttle_mask[24],13.4,1481.8,0.5,1483.0,clkbuf_5_2__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_2__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,38.0,-0.058
u_throttle_output.throttle_mask[25]_reg,clk_link,throttle_mask[25],34.6,1485.5,0.5,1486.8,clkbuf_5_8__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_8__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,38.0,-0.035
u_throttle_output.throttle_mask[26]_reg,clk_link,throttle_mask[26],13.4,1489.3,0.5,1490.2,clkbuf_5_2__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_2__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,38.0,-0.058
u_throttle_output.throttle_mask[27]_reg,clk_link,throttle_mask[27],34.6,1493.1,0.5,1493.5,clkbuf_5_8__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_8__leaf_clock_clk_link_register_tap_port_west_out24370,38.0,38.0,-0.035
u_throttle_output.throttle_mask[28]_reg,clk_link,throttle_mask[28],13.4,1496.9,0.5,1496.9,clkbuf_5_2__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_2__leaf_clock_clk_link_register_tap_port_west_out24370,38.0,38.0,-0.058
u_throttle_output.throttle_mask[29]_reg,clk_link,throttle_mask[29],34.6,1500.7,0.5,1500.7,clkbuf_5_9__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_9__leaf_clock_clk_link_register_tap_port_west_out24370,19.1,22.9,-0.037
u_throttle_output.throttle_mask[2]_reg,clk_link,throttle_mask[2],13.4,1406.2,0.5,1406.6,clkbuf_5_0__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_0__leaf_clock_clk_link_register_tap_port_west_out24370,34.2,41.8,-0.053
u_throttle_output.throttle_mask[30]_reg,clk_link,throttle_mask[30],13.4,1500.7,0.5,1504.0,clkbuf_5_3__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_3__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,30.4,-0.059
u_throttle_output.throttle_mask[31]_reg,clk_link,throttle_mask[31],34.6,1504.4,0.5,1507.4,clkbuf_5_9__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_9__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,22.9,-0.037
u_throttle_output.throttle_mask[32]_reg,clk_link,throttle_mask[32],13.4,1508.2,0.5,1510.7,clkbuf_5_3__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_3__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,30.4,-0.059
u_throttle_output.throttle_mask[33]_reg,clk_link,throttle_mask[33],34.6,1512.0,0.5,1514.5,clkbuf_5_9__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_9__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,22.9,-0.037
u_throttle_output.throttle_mask[34]_reg,clk_link,throttle_mask[34],13.4,1515.8,0.5,1517.9,clkbuf_5_3__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_3__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,30.4,-0.059
u_throttle_output.throttle_mask[35]_reg,clk_link,throttle_mask[35],34.6,1519.6,0.5,1521.2,clkbuf_5_9__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_9__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,22.9,-0.037
u_throttle_output.throttle_mask[36]_reg,clk_link,throttle_mask[36],13.4,1523.3,0.5,1524.6,clkbuf_5_3__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_3__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,30.4,-0.059
u_throttle_output.throttle_mask[37]_reg,clk_link,throttle_mask[37],34.6,1527.1,0.5,1528.4,clkbuf_5_12__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_12__leaf_clock_clk_link_register_tap_port_west_out24370,34.2,34.2,-0.036
u_throttle_output.throttle_mask[38]_reg,clk_link,throttle_mask[38],13.4,1530.9,0.5,1531.7,clkbuf_5_6__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_6__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,26.6,-0.058
u_throttle_output.throttle_mask[39]_reg,clk_link,throttle_mask[39],34.6,1534.7,0.5,1535.1,clkbuf_5_12__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_12__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,34.2,-0.036
u_throttle_output.throttle_mask[3]_reg,clk_link,throttle_mask[3],34.6,1409.9,0.5,1410.4,clkbuf_5_10__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_10__leaf_clock_clk_link_register_tap_port_west_out24370,34.2,34.2,-0.034
u_throttle_output.throttle_mask[40]_reg,clk_link,throttle_mask[40],13.4,1538.5,0.5,1538.9,clkbuf_5_6__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_6__leaf_clock_clk_link_register_tap_port_west_out24370,19.1,26.6,-0.058
u_throttle_output.throttle_mask[41]_reg,clk_link,throttle_mask[41],34.6,1542.2,0.5,1542.2,clkbuf_5_12__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_12__leaf_clock_clk_link_register_tap_port_west_out24370,19.1,34.2,-0.036
u_throttle_output.throttle_mask[42]_reg,clk_link,throttle_mask[42],13.4,1542.2,0.5,1545.6,clkbuf_5_6__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_6__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,26.6,-0.058
u_throttle_output.throttle_mask[43]_reg,clk_link,throttle_mask[43],34.6,1546.0,0.5,1549.0,clkbuf_5_12__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_12__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,34.2,-0.036
u_throttle_output.throttle_mask[44]_reg,clk_link,throttle_mask[44],13.4,1549.8,0.5,1552.7,clkbuf_5_6__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_6__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,26.6,-0.058
u_throttle_output.throttle_mask[45]_reg,clk_link,throttle_mask[45],34.6,1553.6,0.5,1556.1,clkbuf_5_12__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_12__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,34.2,-0.036
u_throttle_output.throttle_mask[46]_reg,clk_link,throttle_mask[46],13.4,1557.4,0.5,1559.5,clkbuf_5_6__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_6__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,26.6,-0.058
u_throttle_output.throttle_mask[47]_reg,clk_link,throttle_mask[47],34.6,1561.1,0.5,1562.8,clkbuf_5_13__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_13__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,30.4,-0.039
u_throttle_output.throttle_mask[48]_reg,clk_link,throttle_mask[48],13.4,1564.9,0.5,1566.6,clkbuf_5_7__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_7__leaf_clock_clk_link_register_tap_port_west_out24370,34.2,34.2,-0.059
u_throttle_output.throttle_mask[49]_reg,clk_link,throttle_mask[49],34.6,1568.7,0.5,1570.0,clkbuf_5_13__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_13__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,30.4,-0.039
u_throttle_output.throttle_mask[4]_reg,clk_link,throttle_mask[4],13.4,1413.7,0.5,1413.7,clkbuf_5_0__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_0__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,41.8,-0.053
u_throttle_output.throttle_mask[50]_reg,clk_link,throttle_mask[50],13.4,1572.5,0.5,1573.3,clkbuf_5_7__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_7__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,34.2,-0.059
u_throttle_output.throttle_mask[51]_reg,clk_link,throttle_mask[51],34.6,1576.3,0.5,1576.7,clkbuf_5_13__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_13__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,30.4,-0.039
u_throttle_output.throttle_mask[52]_reg,clk_link,throttle_mask[52],13.4,1580.0,0.5,1580.5,clkbuf_5_7__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_7__leaf_clock_clk_link_register_tap_port_west_out24370,19.1,34.2,-0.059
u_throttle_output.throttle_mask[53]_reg,clk_link,throttle_mask[53],34.6,1583.8,0.5,1583.8,clkbuf_5_13__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_13__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,30.4,-0.039
u_throttle_output.throttle_mask[54]_reg,clk_link,throttle_mask[54],13.4,1583.8,0.5,1587.2,clkbuf_5_7__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_7__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,34.2,-0.059
u_throttle_output.throttle_mask[55]_reg,clk_link,throttle_mask[55],34.6,1587.6,0.5,1591.0,clkbuf_5_14__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_14__leaf_clock_clk_link_register_tap_port_west_out24370,38.0,38.0,-0.049
u_throttle_output.throttle_mask[56]_reg,clk_link,throttle_mask[56],13.4,1591.4,0.5,1594.3,clkbuf_5_5__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_5__leaf_clock_clk_link_register_tap_port_west_out24370,31.7,35.5,-0.059
u_throttle_output.throttle_mask[57]_reg,clk_link,throttle_mask[57],34.6,1595.2,0.5,1597.7,clkbuf_5_15__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_15__leaf_clock_clk_link_register_tap_port_west_out24370,38.0,38.0,-0.046
u_throttle_output.throttle_mask[58]_reg,clk_link,throttle_mask[58],13.4,1598.9,0.5,1601.0,clkbuf_5_4__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_4__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,30.4,-0.056
u_throttle_output.throttle_mask[59]_reg,clk_link,throttle_mask[59],34.6,1602.7,0.5,1604.8,clkbuf_5_15__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_15__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,38.0,-0.046
u_throttle_output.throttle_mask[5]_reg,clk_link,throttle_mask[5],34.6,1413.7,0.5,1417.1,clkbuf_5_10__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_10__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,34.2,-0.034
u_throttle_output.throttle_mask[60]_reg,clk_link,throttle_mask[60],13.4,1606.5,0.5,1608.2,clkbuf_5_4__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_4__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,30.4,-0.056
u_throttle_output.throttle_mask[61]_reg,clk_link,throttle_mask[61],34.6,1610.3,0.5,1611.5,clkbuf_5_14__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_14__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,38.0,-0.049
u_throttle_output.throttle_mask[62]_reg,clk_link,throttle_mask[62],13.4,1614.1,0.5,1614.9,clkbuf_5_5__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_5__leaf_clock_clk_link_register_tap_port_west_out24370,9.1,35.5,-0.059
u_throttle_output.throttle_mask[63]_reg,clk_link,throttle_mask[63],34.6,1617.8,0.5,1618.7,clkbuf_5_14__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_14__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,38.0,-0.049
u_throttle_output.throttle_mask[64]_reg,clk_link,throttle_mask[64],13.4,1621.6,0.5,1622.0,clkbuf_5_4__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_4__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,30.4,-0.056
u_throttle_output.throttle_mask[65]_reg,clk_link,throttle_mask[65],34.6,1625.4,0.5,1625.4,clkbuf_5_14__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_14__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,38.0,-0.049
u_throttle_output.throttle_mask[66]_reg,clk_link,throttle_mask[66],13.4,1625.4,0.5,1628.8,clkbuf_5_4__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_4__leaf_clock_clk_link_register_tap_port_west_out24370,19.1,30.4,-0.056
u_throttle_output.throttle_mask[67]_reg,clk_link,throttle_mask[67],34.6,1629.2,0.5,1632.5,clkbuf_5_14__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_14__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,38.0,-0.049
u_throttle_output.throttle_mask[68]_reg,clk_link,throttle_mask[68],13.4,1633.0,0.5,1635.9,clkbuf_5_4__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_4__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,30.4,-0.056
u_throttle_output.throttle_mask[69]_reg,clk_link,throttle_mask[69],34.6,1636.7,0.5,1639.3,clkbuf_5_15__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_15__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,38.0,-0.047
u_throttle_output.throttle_mask[6]_reg,clk_link,throttle_mask[6],13.4,1417.5,0.5,1420.4,clkbuf_5_1__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_1__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,30.4,-0.055
u_throttle_output.throttle_mask[70]_reg,clk_link,throttle_mask[70],13.4,1640.5,0.5,1643.0,clkbuf_5_5__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_5__leaf_clock_clk_link_register_tap_port_west_out24370,28.0,35.5,-0.059
u_throttle_output.throttle_mask[71]_reg,clk_link,throttle_mask[71],34.6,1644.3,0.5,1646.4,clkbuf_5_15__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_15__leaf_clock_clk_link_register_tap_port_west_out24370,34.2,38.0,-0.047
u_throttle_output.throttle_mask[72]_reg,clk_link,throttle_mask[72],13.4,1648.1,0.5,1649.8,clkbuf_5_5__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_5__leaf_clock_clk_link_register_tap_port_west_out24370,35.5,35.5,-0.059
u_throttle_output.throttle_mask[73]_reg,clk_link,throttle_mask[73],34.6,1651.9,0.5,1653.1,clkbuf_5_24__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_24__leaf_clock_clk_link_register_tap_port_west_out24370,41.8,41.8,-0.051
u_throttle_output.throttle_mask[74]_reg,clk_link,throttle_mask[74],13.4,1655.6,0.5,1656.9,clkbuf_5_16__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_16__leaf_clock_clk_link_register_tap_port_west_out24370,34.2,34.2,-0.056
u_throttle_output.throttle_mask[75]_reg,clk_link,throttle_mask[75],34.6,1659.4,0.5,1660.3,clkbuf_5_24__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_24__leaf_clock_clk_link_register_tap_port_west_out24370,34.2,41.8,-0.051
u_throttle_output.throttle_mask[76]_reg,clk_link,throttle_mask[76],13.4,1663.2,0.5,1663.6,clkbuf_5_16__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_16__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,34.2,-0.057
u_throttle_output.throttle_mask[77]_reg,clk_link,throttle_mask[77],34.6,1667.0,0.5,1667.0,clkbuf_5_24__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_24__leaf_clock_clk_link_register_tap_port_west_out24370,26.6,41.8,-0.051
u_throttle_output.throttle_mask[78]_reg,clk_link,throttle_mask[78],13.4,1670.8,0.5,1670.8,clkbuf_5_16__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_16__leaf_clock_clk_link_register_tap_port_west_out24370,19.1,34.2,-0.057
u_throttle_output.throttle_mask[79]_reg,clk_link,throttle_mask[79],34.6,1670.8,0.5,1674.1,clkbuf_5_24__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_24__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,41.8,-0.051
u_throttle_output.throttle_mask[7]_reg,clk_link,throttle_mask[7],34.6,1421.3,0.5,1424.2,clkbuf_5_10__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_10__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,34.2,-0.034
u_throttle_output.throttle_mask[80]_reg,clk_link,throttle_mask[80],13.4,1674.5,0.5,1677.5,clkbuf_5_16__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_16__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,34.2,-0.057
u_throttle_output.throttle_mask[81]_reg,clk_link,throttle_mask[81],34.6,1678.3,0.5,1680.8,clkbuf_5_24__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_24__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,41.8,-0.051
u_throttle_output.throttle_mask[82]_reg,clk_link,throttle_mask[82],13.4,1682.1,0.5,1684.6,clkbuf_5_16__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_16__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,34.2,-0.057
u_throttle_output.throttle_mask[83]_reg,clk_link,throttle_mask[83],34.6,1685.9,0.5,1688.0,clkbuf_5_25__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_25__leaf_clock_clk_link_register_tap_port_west_out24370,43.3,43.3,-0.054
u_throttle_output.throttle_mask[84]_reg,clk_link,throttle_mask[84],13.4,1689.7,0.5,1691.3,clkbuf_5_17__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_17__leaf_clock_clk_link_register_tap_port_west_out24370,40.3,40.3,-0.053
u_throttle_output.throttle_mask[85]_reg,clk_link,throttle_mask[85],34.6,1693.4,0.5,1695.1,clkbuf_5_25__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_25__leaf_clock_clk_link_register_tap_port_west_out24370,35.7,43.3,-0.054
u_throttle_output.throttle_mask[86]_reg,clk_link,throttle_mask[86],13.4,1697.2,0.5,1698.5,clkbuf_5_17__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_17__leaf_clock_clk_link_register_tap_port_west_out24370,32.8,40.3,-0.053
u_throttle_output.throttle_mask[87]_reg,clk_link,throttle_mask[87],34.6,1701.0,0.5,1701.8,clkbuf_5_25__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_25__leaf_clock_clk_link_register_tap_port_west_out24370,28.1,43.3,-0.054
u_throttle_output.throttle_mask[88]_reg,clk_link,throttle_mask[88],13.4,1704.8,0.5,1705.2,clkbuf_5_17__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_17__leaf_clock_clk_link_register_tap_port_west_out24370,25.2,40.3,-0.053
u_throttle_output.throttle_mask[89]_reg,clk_link,throttle_mask[89],34.6,1708.6,0.5,1709.0,clkbuf_5_25__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_25__leaf_clock_clk_link_register_tap_port_west_out24370,20.6,43.3,-0.054
u_throttle_output.throttle_mask[8]_reg,clk_link,throttle_mask[8],13.4,1425.1,0.5,1427.6,clkbuf_5_1__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_1__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,30.4,-0.055
u_throttle_output.throttle_mask[90]_reg,clk_link,throttle_mask[90],13.4,1712.3,0.5,1712.3,clkbuf_5_17__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_17__leaf_clock_clk_link_register_tap_port_west_out24370,17.6,40.3,-0.053
u_throttle_output.throttle_mask[91]_reg,clk_link,throttle_mask[91],34.6,1712.3,0.5,1715.7,clkbuf_5_26__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_26__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,38.0,-0.052
u_throttle_output.throttle_mask[92]_reg,clk_link,throttle_mask[92],13.4,1716.1,0.5,1719.1,clkbuf_5_18__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_18__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,30.4,-0.050
u_throttle_output.throttle_mask[93]_reg,clk_link,throttle_mask[93],34.6,1719.9,0.5,1722.8,clkbuf_5_26__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_26__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,38.0,-0.052
u_throttle_output.throttle_mask[94]_reg,clk_link,throttle_mask[94],13.4,1723.7,0.5,1726.2,clkbuf_5_18__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_18__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,30.4,-0.050
u_throttle_output.throttle_mask[95]_reg,clk_link,throttle_mask[95],34.6,1727.5,0.5,1729.6,clkbuf_5_26__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_26__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,38.0,-0.052
u_throttle_output.throttle_mask[96]_reg,clk_link,throttle_mask[96],13.4,1731.2,0.5,1732.9,clkbuf_5_18__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_18__leaf_clock_clk_link_register_tap_port_west_out24370,15.3,30.4,-0.050
u_throttle_output.throttle_mask[97]_reg,clk_link,throttle_mask[97],34.6,1735.0,0.5,1736.7,clkbuf_5_26__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_26__leaf_clock_clk_link_register_tap_port_west_out24370,30.4,38.0,-0.052
u_throttle_output.throttle_mask[98]_reg,clk_link,throttle_mask[98],13.4,1738.8,0.5,1740.1,clkbuf_5_18__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_18__leaf_clock_clk_link_register_tap_port_west_out24370,22.9,30.4,-0.050
u_throttle_output.throttle_mask[99]_reg,clk_link,throttle_mask[99],34.6,1742.6,0.5,1743.4,clkbuf_5_26__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_26__leaf_clock_clk_link_register_tap_port_west_out24370,38.0,38.0,-0.052
u_throttle_output.throttle_mask[9]_reg,clk_link,throttle_mask[9],34.6,1428.8,0.5,1430.9,clkbuf_5_11__f_clock_clk_link_register_tap_port_west_out24370,clknet_5_11__leaf_clock_clk_link_register_tap_port_west_out24370,9.1,35.5,-0.032
u_uplink_framer.ready_sampled_reg,clk_core,uplink_ready,2053.9,1701.0,2024.2,1916.0,clkbuf_leaf_175_clock_clk_core_register_tap_all_out24347_regs,clknet_leaf_175_clock_clk_core_register_tap_all_out24347_regs,24.8,127.1,+0.037
u_uplink_framer.uplink_data[0]_reg,clk_core,uplink_data[0],2042.4,1848.4,2073.6,1916.0,clkbuf_4_10__f_u_uplink_framer.output_clock,clknet_4_10__leaf_u_uplink_framer.output_clock,10.4,39.1,-0.048
u_uplink_framer.uplink_data[10]_reg,clk_core,uplink_data[10],2042.4,1886.2,2058.2,1916.0,clkbuf_4_14__f_u_uplink_framer.output_clock,clknet_4_14__leaf_u_uplink_framer.output_clock,24.4,24.4,-0.050
u_uplink_framer.uplink_data[11]_reg,clk_core,uplink_data[11],2042.4,1890.0,2056.8,1916.0,clkbuf_4_12__f_u_uplink_framer.output_clock,clknet_4_12__leaf_u_uplink_framer.output_clock,24.4,41.7,-0.042
u_uplink_framer.uplink_data[12]_reg,clk_core,uplink_data[12],2042.4,1893.8,2054.9,1916.0,clkbuf_4_15__f_u_uplink_framer.output_clock,clknet_4_15__leaf_u_uplink_framer.output_clock,20.6,31.9,-0.051
u_uplink_framer.uplink_data[13]_reg,clk_core,uplink_data[13],2042.4,1897.6,2053.4,1916.0,clkbuf_4_15__f_u_uplink_framer.output_clock,clknet_4_15__leaf_u_uplink_framer.output_clock,16.8,31.9,-0.051
u_uplink_framer.uplink_data[14]_reg,clk_core,uplink_data[14],2042.4,1901.3,2052.0,1916.0,clkbuf_4_15__f_u_uplink_framer.output_clock,clknet_4_15__leaf_u_uplink_framer.output_clock,20.6,31.9,-0.051
u_uplink_framer.uplink_data[15]_reg,clk_core,uplink_data[15],2021.3,1840.9,2050.6,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,26.3,41.5,-0.052
u_uplink_framer.uplink_data[16]_reg,clk_core,uplink_data[16],2021.3,1844.6,2048.6,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,22.6,41.5,-0.052
u_uplink_framer.uplink_data[17]_reg,clk_core,uplink_data[17],2021.3,1848.4,2047.2,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,26.3,41.5,-0.052
u_uplink_framer.uplink_data[18]_reg,clk_core,uplink_data[18],2021.3,1852.2,2045.8,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,30.1,41.5,-0.052
u_uplink_framer.uplink_data[19]_reg,clk_core,uplink_data[19],2021.3,1856.0,2044.3,1916.0,clkbuf_4_10__f_u_uplink_framer.output_clock,clknet_4_10__leaf_u_uplink_framer.output_clock,39.1,39.1,-0.048
u_uplink_framer.uplink_data[1]_reg,clk_core,uplink_data[1],2042.4,1852.2,2072.2,1916.0,clkbuf_4_10__f_u_uplink_framer.output_clock,clknet_4_10__leaf_u_uplink_framer.output_clock,14.2,39.1,-0.048
u_uplink_framer.uplink_data[20]_reg,clk_core,uplink_data[20],2021.3,1859.8,2042.9,1916.0,clkbuf_4_11__f_u_uplink_framer.output_clock,clknet_4_11__leaf_u_uplink_framer.output_clock,45.5,45.5,-0.046
u_uplink_framer.uplink_data[21]_reg,clk_core,uplink_data[21],2021.3,1863.5,2041.0,1916.0,clkbuf_4_8__f_u_uplink_framer.output_clock,clknet_4_8__leaf_u_uplink_framer.output_clock,41.5,41.5,-0.051
u_uplink_framer.uplink_data[22]_reg,clk_core,uplink_data[22],2021.3,1867.3,2039.5,1916.0,clkbuf_4_9__f_u_uplink_framer.output_clock,clknet_4_9__leaf_u_uplink_framer.output_clock,48.3,65.6,-0.044
u_uplink_framer.uplink_data[23]_reg,clk_core,uplink_data[23],2021.3,1871.1,2038.1,1916.0,clkbuf_4_9__f_u_uplink_framer.output_clock,clknet_4_9__leaf_u_uplink_framer.output_clock,44.5,65.6,-0.044
u_uplink_framer.uplink_data[24]_reg,clk_core,uplink_data[24],2021.3,1874.9,2036.6,1916.0,clkbuf_4_9__f_u_uplink_framer.output_clock,clknet_4_9__leaf_u_uplink_framer.output_clock,40.7,65.6,-0.044
u_uplink_framer.uplink_data[25]_reg,clk_core,uplink_data[25],2021.3,1878.7,2034.7,1916.0,clkbuf_4_12__f_u_uplink_framer.output_clock,clknet_4_12__leaf_u_uplink_framer.output_clock,41.7,41.7,-0.041
u_uplink_framer.uplink_data[26]_reg,clk_core,uplink_data[26],2021.3,1882.4,2033.3,1916.0,clkbuf_4_12__f_u_uplink_framer.output_clock,clknet_4_12__leaf_u_uplink_framer.output_clock,37.9,41.7,-0.041
u_uplink_framer.uplink_data[27]_reg,clk_core,uplink_data[27],2021.3,1886.2,2031.8,1916.0,clkbuf_4_12__f_u_uplink_framer.output_clock,clknet_4_12__leaf_u_uplink_framer.output_clock,41.7,41.7,-0.041
u_uplink_framer.uplink_data[28]_reg,clk_core,uplink_data[28],2021.3,1890.0,2030.4,1916.0,clkbuf_4_13__f_u_uplink_framer.output_clock,clknet_4_13__leaf_u_uplink_framer.output_clock,30.0,30.0,-0.042
u_uplink_framer.uplink_data[29]_reg,clk_core,uplink_data[29],2021.3,1893.8,2028.5,1916.0,clkbuf_4_13__f_u_uplink_framer.output_clock,clknet_4_13__leaf_u_uplink_framer.output_clock,26.2,30.0,-0.042
u_uplink_framer.uplink_data[2]_reg,clk_core,uplink_data[2],2042.4,1856.0,2070.7,1916.0,clkbuf_4_10__f_u_uplink_framer.output_clock,clknet_4_10__leaf_u_uplink_framer.output_clock,18.0,39.1,-0.048
u_uplink_framer.uplink_data[30]_reg,clk_core,uplink_data[30],2021.3,1897.6,2027.0,1916.0,clkbuf_4_13__f_u_uplink_framer.output_clock,clknet_4_13__leaf_u_uplink_framer.output_clock,22.4,30.0,-0.042
u_uplink_framer.uplink_data[31]_reg,clk_core,uplink_data[31],2021.3,1901.3,2025.6,1916.0,clkbuf_4_13__f_u_uplink_framer.output_clock,clknet_4_13__leaf_u_uplink_framer.output_clock,18.7,30.0,-0.042
u_uplink_framer.uplink_data[32]_reg,clk_core,uplink_data[32],2000.2,1848.4,2011.7,1916.0,clkbuf_4_2__f_u_uplink_framer.output_clock,clknet_4_2__leaf_u_uplink_framer.output_clock,19.5,27.1,-0.031
u_uplink_framer.uplink_data[33]_reg,clk_core,uplink_data[33],2000.2,1852.2,2010.2,1916.0,clkbuf_4_3__f_u_uplink_framer.output_clock,clknet_4_3__leaf_u_uplink_framer.output_clock,28.0,43.1,-0.028
u_uplink_framer.uplink_data[34]_reg,clk_core,uplink_data[34],2000.2,1856.0,2008.8,1916.0,clkbuf_4_2__f_u_uplink_framer.output_clock,clknet_4_2__leaf_u_uplink_framer.output_clock,27.1,27.1,-0.031
u_uplink_framer.uplink_data[35]_reg,clk_core,uplink_data[35],2000.2,1859.8,2006.9,1916.0,clkbuf_4_3__f_u_uplink_framer.output_clock,clknet_4_3__leaf_u_uplink_framer.output_clock,35.6,43.1,-0.028
u_uplink_framer.uplink_data[36]_reg,clk_core,uplink_data[36],2000.2,1863.5,2005.4,1916.0,clkbuf_4_3__f_u_uplink_framer.output_clock,clknet_4_3__leaf_u_uplink_framer.output_clock,39.4,43.1,-0.028
u_uplink_framer.uplink_data[37]_reg,clk_core,uplink_data[37],2000.2,1867.3,2004.0,1916.0,clkbuf_4_3__f_u_uplink_framer.output_clock,clknet_4_3__leaf_u_uplink_framer.output_clock,43.1,43.1,-0.028
u_uplink_framer.uplink_data[38]_reg,clk_core,uplink_data[38],2000.2,1871.1,2002.6,1916.0,clkbuf_4_9__f_u_uplink_framer.output_clock,clknet_4_9__leaf_u_uplink_framer.output_clock,65.6,65.6,-0.043
u_uplink_framer.uplink_data[39]_reg,clk_core,uplink_data[39],2000.2,1874.9,2000.6,1916.0,clkbuf_4_6__f_u_uplink_framer.output_clock,clknet_4_6__leaf_u_uplink_framer.output_clock,39.8,39.8,-0.028
u_uplink_framer.uplink_data[3]_reg,clk_core,uplink_data[3],2042.4,1859.8,2068.8,1916.0,clkbuf_4_11__f_u_uplink_framer.output_clock,clknet_4_11__leaf_u_uplink_framer.output_clock,24.4,45.5,-0.046
u_uplink_framer.uplink_data[40]_reg,clk_core,uplink_data[40],2000.2,1878.7,1999.2,1916.0,clkbuf_4_6__f_u_uplink_framer.output_clock,clknet_4_6__leaf_u_uplink_framer.output_clock,36.1,39.8,-0.028
u_uplink_framer.uplink_data[41]_reg,clk_core,uplink_data[41],2000.2,1882.4,1997.8,1916.0,clkbuf_4_6__f_u_uplink_framer.output_clock,clknet_4_6__leaf_u_uplink_framer.output_clock,32.3,39.8,-0.028
u_uplink_framer.uplink_data[42]_reg,clk_core,uplink_data[42],2000.2,1886.2,1996.3,1916.0,clkbuf_4_6__f_u_uplink_framer.output_clock,clknet_4_6__leaf_u_uplink_framer.output_clock,28.5,39.8,-0.028
u_uplink_framer.uplink_data[43]_reg,clk_core,uplink_data[43],2000.2,1890.0,1994.4,1916.0,clkbuf_4_7__f_u_uplink_framer.output_clock,clknet_4_7__leaf_u_uplink_framer.output_clock,27.5,27.5,-0.026
u_uplink_framer.uplink_data[44]_reg,clk_core,uplink_data[44],2000.2,1893.8,1993.0,1916.0,clkbuf_4_7__f_u_uplink_framer.output_clock,clknet_4_7__leaf_u_uplink_framer.output_clock,23.8,27.5,-0.026
u_uplink_framer.uplink_data[45]_reg,clk_core,uplink_data[45],2000.2,1897.6,1991.5,1916.0,clkbuf_4_7__f_u_uplink_framer.output_clock,clknet_4_7__leaf_u_uplink_framer.output_clock,20.0,27.5,-0.026
u_uplink_framer.uplink_data[46]_reg,clk_core,uplink_data[46],2000.2,1901.3,1990.1,1916.0,clkbuf_4_7__f_u_uplink_framer.output_clock,clknet_4_7__leaf_u_uplink_framer.output_clock,16.2,27.5,-0.026
u_uplink_framer.uplink_data[47]_reg,clk_core,uplink_data[47],1979.0,1840.9,1988.6,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,16.7,31.9,-0.032
u_uplink_framer.uplink_data[48]_reg,clk_core,uplink_data[48],1979.0,1844.6,1986.7,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,20.5,31.9,-0.032
u_uplink_framer.uplink_data[49]_reg,clk_core,uplink_data[49],1979.0,1848.4,1985.3,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,24.3,31.9,-0.032
u_uplink_framer.uplink_data[4]_reg,clk_core,uplink_data[4],2042.4,1863.5,2067.4,1916.0,clkbuf_4_11__f_u_uplink_framer.output_clock,clknet_4_11__leaf_u_uplink_framer.output_clock,20.6,45.5,-0.046
u_uplink_framer.uplink_data[50]_reg,clk_core,uplink_data[50],1979.0,1852.2,1983.8,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,28.1,31.9,-0.032
u_uplink_framer.uplink_data[51]_reg,clk_core,uplink_data[51],1979.0,1856.0,1982.4,1916.0,clkbuf_4_0__f_u_uplink_framer.output_clock,clknet_4_0__leaf_u_uplink_framer.output_clock,31.9,31.9,-0.032
u_uplink_framer.uplink_data[52]_reg,clk_core,uplink_data[52],1979.0,1859.8,1980.5,1916.0,clkbuf_4_1__f_u_uplink_framer.output_clock,clknet_4_1__leaf_u_uplink_framer.output_clock,13.8,13.8,-0.027
u_uplink_framer.uplink_data[53]_reg,clk_core,uplink_data[53],1979.0,1863.5,1979.0,1916.0,clkbuf_4_1__f_u_uplink_framer.output_clock,clknet_4_1__leaf_u_uplink_framer.output_clock,10.0,13.8,-0.027
u_uplink_framer.uplink_data[54]_reg,clk_core,uplink_data[54],1979.0,1867.3,1977.6,1916.0,clkbuf_4_1__f_u_uplink_framer.output_clock,clknet_4_1__leaf_u_uplink_framer.output_clock,6.2,13.8,-0.027
u_uplink_framer.uplink_data[55]_reg,clk_core,uplink_data[55],1979.0,1871.1,1976.2,1916.0,clkbuf_4_1__f_u_uplink_framer.output_clock,clknet_4_1__leaf_u_uplink_framer.output_clock,10.0,13.8,-0.027
u_uplink_framer.uplink_data[56]_reg,clk_core,uplink_data[56],1979.0,1874.9,1974.7,1916.0,clkbuf_4_4__f_u_uplink_framer.output_clock,clknet_4_4__leaf_u_uplink_framer.output_clock,13.8,13.8,-0.029
u_uplink_framer.uplink_data[57]_reg,clk_core,uplink_data[57],1979.0,1878.7,1972.8,1916.0,clkbuf_4_4__f_u_uplink_framer.output_clock,clknet_4_4__leaf_u_uplink_framer.output_clock,10.0,13.8,-0.029
u_uplink_framer.uplink_data[58]_reg,clk_core,uplink_data[58],1979.0,1882.4,1971.4,1916.0,clkbuf_4_4__f_u_uplink_framer.output_clock,clknet_4_4__leaf_u_uplink_framer.output_clock,6.2,13.8,-0.029
u_uplink_framer.uplink_data[59]_reg,clk_core,uplink_data[59],1979.0,1886.2,1969.9,1916.0,clkbuf_4_4__f_u_uplink_framer.output_clock,clknet_4_4__leaf_u_uplink_framer.output_clock,10.0,13.8,-0.029
u_uplink_framer.uplink_data[5]_reg,clk_core,uplink_data[5],2042.4,1867.3,2065.9,1916.0,clkbuf_4_11__f_u_uplink_framer.output_clock,clknet_4_11__leaf_u_uplink_framer.output_clock,16.8,45.5,-0.046
u_uplink_framer.uplink_data[60]_reg,clk_core,uplink_data[60],1979.0,1890.0,1968.5,1916.0,clkbuf_4_5__f_u_uplink_framer.output_clock,clknet_4_5__leaf_u_uplink_framer.output_clock,28.6,28.6,-0.029
u_uplink_framer.uplink_data[61]_reg,clk_core,uplink_data[61],1979.0,1893.8,1966.6,1916.0,clkbuf_4_5__f_u_uplink_framer.output_clock,clknet_4_5__leaf_u_uplink_framer.output_clock,24.8,28.6,-0.029
u_uplink_framer.uplink_data[62]_reg,clk_core,uplink_data[62],1979.0,1897.6,1965.1,1916.0,clkbuf_4_5__f_u_uplink_framer.output_clock,clknet_4_5__leaf_u_uplink_framer.output_clock,21.0,28.6,-0.029
u_uplink_framer.uplink_data[63]_reg,clk_core,uplink_data[63],1979.0,1901.3,1963.7,1916.0,clkbuf_4_5__f_u_uplink_framer.output_clock,clknet_4_5__leaf_u_uplink_framer.output_clock,17.2,28.6,-0.029
u_uplink_framer.uplink_data[6]_reg,clk_core,uplink_data[6],2042.4,1871.1,2064.5,1916.0,clkbuf_4_14__f_u_uplink_framer.output_clock,clknet_4_14__leaf_u_uplink_framer.output_clock,24.4,24.4,-0.050
u_uplink_framer.uplink_data[7]_reg,clk_core,uplink_data[7],2042.4,1874.9,2062.6,1916.0,clkbuf_4_14__f_u_uplink_framer.output_clock,clknet_4_14__leaf_u_uplink_framer.output_clock,20.6,24.4,-0.050
u_uplink_framer.uplink_data[8]_reg,clk_core,uplink_data[8],2042.4,1878.7,2061.1,1916.0,clkbuf_4_14__f_u_uplink_framer.output_clock,clknet_4_14__leaf_u_uplink_framer.output_clock,16.8,24.4,-0.050
u_uplink_framer.uplink_data[9]_reg,clk_core,uplink_data[9],2042.4,1882.4,2059.7,1916.0,clkbuf_4_15__f_u_uplink_framer.output_clock,clknet_4_15__leaf_u_uplink_framer.output_clock,31.9,31.9,-0.050
u_uplink_framer.uplink_marker_reg,clk_core,uplink_marker,2000.2,1840.9,2014.6,1916.0,clkbuf_4_2__f_u_uplink_framer.output_clock,clknet_4_2__leaf_u_uplink_framer.output_clock,11.9,27.1,-0.032
u_uplink_framer.uplink_valid_reg,clk_core,uplink_valid,2000.2,1844.6,2013.1,1916.0,clkbuf_4_2__f_u_uplink_framer.output_clock,clknet_4_2__leaf_u_uplink_framer.output_clock,15.7,27.1,-0.031
