=============
MOU pin order
=============

The block is 250.00 x 116.64 um with 3,720 signal pins on its edges and its supply pins on M9. Each row gives the centre of the pin shape in um from the lower-left corner of the die. Pins are counted from 1 along each edge, from the west on the north and south edges and from the south on the west and east edges. The supply pins (edge "above") are the M9 straps that the bumps reach from above, counted from the west.

This table was written by ``scripts/pin_order.tcl`` from the routed database 6_final.odb (SHA-256 678227d5ae49a144).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - north
     - 2,188
     - M5 1,098, M7 1,090
   * - south
     - 1,380
     - M5 692, M7 688
   * - west
     - 152
     - M4 76, M6 76
   * - above
     - 88
     - M9 88

.. csv-table::
   :header: Pin, Direction, Edge, Order, Layer, X, Y

   ``req0_valid``, input, north, 1, M5, 2.220, 116.520
   ``fill_out[0]``, output, north, 2, M5, 2.364, 116.520
   ``req0_ready``, output, north, 3, M7, 2.384, 116.520
   ``req0_store``, input, north, 4, M5, 2.556, 116.520
   ``req0_addr[0]``, input, north, 5, M7, 2.640, 116.520
   ``fill_out[1]``, output, north, 6, M7, 2.768, 116.520
   ``req0_addr[1]``, input, north, 7, M5, 2.844, 116.520
   ``req0_addr[2]``, input, north, 8, M7, 3.024, 116.520
   ``req0_addr[3]``, input, north, 9, M5, 3.132, 116.520
   ``fill_out[2]``, output, north, 10, M5, 3.228, 116.520
   ``req0_addr[4]``, input, north, 11, M7, 3.344, 116.520
   ``req0_addr[5]``, input, north, 12, M5, 3.468, 116.520
   ``req0_addr[6]``, input, north, 13, M7, 3.536, 116.520
   ``fill_out[3]``, output, north, 14, M7, 3.664, 116.520
   ``req0_addr[7]``, input, north, 15, M5, 3.756, 116.520
   ``req0_addr[8]``, input, north, 16, M7, 3.920, 116.520
   ``fill_out[4]``, output, north, 17, M5, 4.092, 116.520
   ``req0_addr[9]``, input, north, 18, M5, 4.188, 116.520
   ``req0_addr[10]``, input, north, 19, M7, 4.240, 116.520
   ``req0_addr[11]``, input, north, 20, M5, 4.380, 116.520
   ``fill_out[5]``, output, north, 21, M7, 4.496, 116.520
   ``req0_addr[12]``, input, north, 22, M7, 4.624, 116.520
   ``req0_addr[13]``, input, north, 23, M5, 4.716, 116.520
   ``req0_addr[14]``, input, north, 24, M7, 4.880, 116.520
   ``fill_out[6]``, output, north, 25, M5, 4.908, 116.520
   ``req0_addr[15]``, input, north, 26, M5, 5.004, 116.520
   ``req0_addr[16]``, input, north, 27, M7, 5.200, 116.520
   ``fill_out[7]``, output, north, 28, M7, 5.328, 116.520
   ``req0_addr[17]``, input, north, 29, M5, 5.340, 116.520
   ``req0_addr[18]``, input, north, 30, M7, 5.456, 116.520
   ``req0_addr[19]``, input, north, 31, M5, 5.628, 116.520
   ``fill_out[8]``, output, north, 32, M5, 5.772, 116.520
   ``req0_addr[20]``, input, north, 33, M7, 5.776, 116.520
   ``req0_addr[21]``, input, north, 34, M5, 5.916, 116.520
   ``req0_addr[22]``, input, north, 35, M7, 6.096, 116.520
   ``fill_out[9]``, output, north, 36, M7, 6.224, 116.520
   ``req0_addr[23]``, input, north, 37, M5, 6.252, 116.520
   ``req0_addr[24]``, input, north, 38, M7, 6.416, 116.520
   ``req0_addr[25]``, input, north, 39, M5, 6.540, 116.520
   ``fill_out[10]``, output, north, 40, M5, 6.636, 116.520
   ``req0_addr[26]``, input, north, 41, M7, 6.736, 116.520
   ``req0_addr[27]``, input, north, 42, M5, 6.876, 116.520
   ``req0_addr[28]``, input, north, 43, M7, 6.928, 116.520
   ``fill_out[11]``, output, north, 44, M7, 7.056, 116.520
   ``req0_addr[29]``, input, north, 45, M5, 7.164, 116.520
   ``req0_addr[30]``, input, north, 46, M7, 7.312, 116.520
   ``fill_out[12]``, output, north, 47, M5, 7.500, 116.520
   ``req0_addr[31]``, input, north, 48, M5, 7.596, 116.520
   ``req0_addr[32]``, input, north, 49, M7, 7.632, 116.520
   ``req0_addr[33]``, input, north, 50, M5, 7.788, 116.520
   ``fill_out[13]``, output, north, 51, M7, 7.888, 116.520
   ``req0_addr[34]``, input, north, 52, M7, 8.016, 116.520
   ``req0_addr[35]``, input, north, 53, M5, 8.076, 116.520
   ``req0_addr[36]``, input, north, 54, M7, 8.272, 116.520
   ``fill_out[14]``, output, north, 55, M5, 8.364, 116.520
   ``req0_addr[37]``, input, north, 56, M5, 8.460, 116.520
   ``req0_addr[38]``, input, north, 57, M7, 8.592, 116.520
   ``req0_addr[39]``, input, north, 58, M5, 8.700, 116.520
   ``fill_out[15]``, output, north, 59, M7, 8.784, 116.520
   ``req0_data[0]``, input, north, 60, M7, 8.912, 116.520
   ``req0_data[1]``, input, north, 61, M5, 9.036, 116.520
   ``req0_data[2]``, input, north, 62, M7, 9.168, 116.520
   ``fill_out[16]``, output, north, 63, M5, 9.180, 116.520
   ``req0_data[3]``, input, north, 64, M5, 9.324, 116.520
   ``req0_data[4]``, input, north, 65, M7, 9.488, 116.520
   ``fill_out[17]``, output, north, 66, M7, 9.616, 116.520
   ``req0_data[5]``, input, north, 67, M5, 9.660, 116.520
   ``req0_data[6]``, input, north, 68, M7, 9.808, 116.520
   ``req0_data[7]``, input, north, 69, M5, 9.948, 116.520
   ``fill_out[18]``, output, north, 70, M5, 10.044, 116.520
   ``req0_data[8]``, input, north, 71, M7, 10.128, 116.520
   ``req0_data[9]``, input, north, 72, M5, 10.236, 116.520
   ``req0_data[10]``, input, north, 73, M7, 10.320, 116.520
   ``fill_out[19]``, output, north, 74, M7, 10.448, 116.520
   ``req0_data[11]``, input, north, 75, M5, 10.572, 116.520
   ``req0_data[12]``, input, north, 76, M7, 10.704, 116.520
   ``req0_data[13]``, input, north, 77, M5, 10.812, 116.520
   ``fill_out[20]``, output, north, 78, M5, 10.908, 116.520
   ``req0_data[14]``, input, north, 79, M7, 11.024, 116.520
   ``req0_data[15]``, input, north, 80, M5, 11.196, 116.520
   ``fill_out[21]``, output, north, 81, M7, 11.344, 116.520
   ``req0_data[16]``, input, north, 82, M7, 11.472, 116.520
   ``req0_data[17]``, input, north, 83, M5, 11.484, 116.520
   ``req0_data[18]``, input, north, 84, M7, 11.664, 116.520
   ``fill_out[22]``, output, north, 85, M5, 11.772, 116.520
   ``req0_data[19]``, input, north, 86, M5, 11.868, 116.520
   ``req0_data[20]``, input, north, 87, M7, 11.984, 116.520
   ``req0_data[21]``, input, north, 88, M5, 12.108, 116.520
   ``fill_out[23]``, output, north, 89, M7, 12.176, 116.520
   ``req0_data[22]``, input, north, 90, M7, 12.304, 116.520
   ``req0_data[23]``, input, north, 91, M5, 12.396, 116.520
   ``req0_data[24]``, input, north, 92, M7, 12.560, 116.520
   ``fill_out[24]``, output, north, 93, M5, 12.588, 116.520
   ``req0_data[25]``, input, north, 94, M5, 12.732, 116.520
   ``req0_data[26]``, input, north, 95, M7, 12.880, 116.520
   ``fill_out[25]``, output, north, 96, M7, 13.008, 116.520
   ``req0_data[27]``, input, north, 97, M5, 13.020, 116.520
   ``req0_data[28]``, input, north, 98, M7, 13.200, 116.520
   ``req0_data[29]``, input, north, 99, M5, 13.356, 116.520
   ``fill_out[26]``, output, north, 100, M5, 13.452, 116.520
   ``req0_data[30]``, input, north, 101, M7, 13.520, 116.520
   ``req0_data[31]``, input, north, 102, M5, 13.644, 116.520
   ``req0_data[32]``, input, north, 103, M7, 13.776, 116.520
   ``fill_out[27]``, output, north, 104, M7, 13.904, 116.520
   ``req0_data[33]``, input, north, 105, M5, 13.980, 116.520
   ``req0_data[34]``, input, north, 106, M7, 14.096, 116.520
   ``req0_data[35]``, input, north, 107, M5, 14.220, 116.520
   ``fill_out[28]``, output, north, 108, M5, 14.316, 116.520
   ``req0_data[36]``, input, north, 109, M7, 14.416, 116.520
   ``req0_data[37]``, input, north, 110, M5, 14.556, 116.520
   ``fill_out[29]``, output, north, 111, M7, 14.736, 116.520
   ``req0_data[38]``, input, north, 112, M7, 14.864, 116.520
   ``req0_data[39]``, input, north, 113, M5, 14.892, 116.520
   ``req0_data[40]``, input, north, 114, M7, 15.056, 116.520
   ``fill_out[30]``, output, north, 115, M5, 15.180, 116.520
   ``req0_data[41]``, input, north, 116, M5, 15.276, 116.520
   ``req0_data[42]``, input, north, 117, M7, 15.376, 116.520
   ``req0_data[43]``, input, north, 118, M5, 15.516, 116.520
   ``fill_out[31]``, output, north, 119, M7, 15.568, 116.520
   ``req0_data[44]``, input, north, 120, M7, 15.696, 116.520
   ``req0_data[45]``, input, north, 121, M5, 15.804, 116.520
   ``req0_data[46]``, input, north, 122, M7, 15.952, 116.520
   ``fill_out[32]``, output, north, 123, M5, 15.996, 116.520
   ``req0_data[47]``, input, north, 124, M5, 16.140, 116.520
   ``req0_data[48]``, input, north, 125, M7, 16.272, 116.520
   ``req0_data[49]``, input, north, 126, M5, 16.428, 116.520
   ``fill_out[33]``, output, north, 127, M7, 16.464, 116.520
   ``req0_data[50]``, input, north, 128, M7, 16.592, 116.520
   ``req0_data[51]``, input, north, 129, M5, 16.716, 116.520
   ``fill_out[34]``, output, north, 130, M5, 16.860, 116.520
   ``req0_data[52]``, input, north, 131, M7, 16.912, 116.520
   ``req0_data[53]``, input, north, 132, M5, 17.052, 116.520
   ``req0_data[54]``, input, north, 133, M7, 17.168, 116.520
   ``fill_out[35]``, output, north, 134, M7, 17.296, 116.520
   ``req0_data[55]``, input, north, 135, M5, 17.340, 116.520
   ``req0_data[56]``, input, north, 136, M7, 17.488, 116.520
   ``req0_data[57]``, input, north, 137, M5, 17.628, 116.520
   ``fill_out[36]``, output, north, 138, M5, 17.724, 116.520
   ``req0_data[58]``, input, north, 139, M7, 17.808, 116.520
   ``req0_data[59]``, input, north, 140, M5, 17.964, 116.520
   ``fill_out[37]``, output, north, 141, M7, 18.128, 116.520
   ``req0_data[60]``, input, north, 142, M7, 18.256, 116.520
   ``req0_data[61]``, input, north, 143, M5, 18.300, 116.520
   ``req0_data[62]``, input, north, 144, M7, 18.448, 116.520
   ``fill_out[38]``, output, north, 145, M5, 18.588, 116.520
   ``req0_data[63]``, input, north, 146, M5, 18.684, 116.520
   ``req0_mask[0]``, input, north, 147, M7, 18.768, 116.520
   ``req0_mask[1]``, input, north, 148, M5, 18.876, 116.520
   ``fill_out[39]``, output, north, 149, M7, 19.024, 116.520
   ``req0_mask[2]``, input, north, 150, M7, 19.152, 116.520
   ``req0_mask[3]``, input, north, 151, M5, 19.212, 116.520
   ``req0_mask[4]``, input, north, 152, M7, 19.344, 116.520
   ``fill_out[40]``, output, north, 153, M5, 19.452, 116.520
   ``req0_mask[5]``, input, north, 154, M5, 19.548, 116.520
   ``req0_mask[6]``, input, north, 155, M7, 19.664, 116.520
   ``req0_mask[7]``, input, north, 156, M5, 19.836, 116.520
   ``fill_out[41]``, output, north, 157, M7, 19.856, 116.520
   ``req0_wait_en``, input, north, 158, M7, 19.984, 116.520
   ``req0_wait_token[0]``, input, north, 159, M5, 20.124, 116.520
   ``fill_out[42]``, output, north, 160, M5, 20.268, 116.520
   ``req0_wait_token[1]``, input, north, 161, M7, 20.304, 116.520
   ``req0_wait_token[2]``, input, north, 162, M5, 20.460, 116.520
   ``req0_wait_token[3]``, input, north, 163, M7, 20.560, 116.520
   ``fill_out[43]``, output, north, 164, M7, 20.688, 116.520
   ``req0_wait_token[4]``, input, north, 165, M5, 20.748, 116.520
   ``req0_wait_token[5]``, input, north, 166, M7, 20.880, 116.520
   ``req0_wait_token[6]``, input, north, 167, M5, 21.036, 116.520
   ``fill_out[44]``, output, north, 168, M5, 21.132, 116.520
   ``req0_wait_token[7]``, input, north, 169, M7, 21.200, 116.520
   ``req0_rel_en``, input, north, 170, M5, 21.372, 116.520
   ``req0_rel_token[0]``, input, north, 171, M7, 21.456, 116.520
   ``fill_out[45]``, output, north, 172, M7, 21.584, 116.520
   ``req0_rel_token[1]``, input, north, 173, M5, 21.660, 116.520
   ``req0_rel_token[2]``, input, north, 174, M7, 21.840, 116.520
   ``fill_out[46]``, output, north, 175, M5, 21.996, 116.520
   ``req0_rel_token[3]``, input, north, 176, M5, 22.092, 116.520
   ``req0_rel_token[4]``, input, north, 177, M7, 22.160, 116.520
   ``req0_rel_token[5]``, input, north, 178, M5, 22.284, 116.520
   ``fill_out[47]``, output, north, 179, M7, 22.416, 116.520
   ``req0_rel_token[6]``, input, north, 180, M7, 22.544, 116.520
   ``req0_rel_token[7]``, input, north, 181, M5, 22.620, 116.520
   ``rsp0_valid``, output, north, 182, M7, 22.736, 116.520
   ``fill_out[48]``, output, north, 183, M5, 22.860, 116.520
   ``rsp0_ready``, input, north, 184, M5, 22.956, 116.520
   ``rsp0_data[0]``, output, north, 185, M7, 23.056, 116.520
   ``rsp0_data[1]``, output, north, 186, M5, 23.196, 116.520
   ``fill_out[49]``, output, north, 187, M7, 23.248, 116.520
   ``rsp0_data[2]``, output, north, 188, M7, 23.376, 116.520
   ``rsp0_data[3]``, output, north, 189, M5, 23.532, 116.520
   ``fill_out[50]``, output, north, 190, M5, 23.676, 116.520
   ``rsp0_data[4]``, output, north, 191, M7, 23.696, 116.520
   ``rsp0_data[5]``, output, north, 192, M5, 23.820, 116.520
   ``rsp0_data[6]``, output, north, 193, M7, 24.016, 116.520
   ``fill_out[51]``, output, north, 194, M7, 24.144, 116.520
   ``rsp0_data[7]``, output, north, 195, M5, 24.156, 116.520
   ``rsp0_data[8]``, output, north, 196, M7, 24.272, 116.520
   ``rsp0_data[9]``, output, north, 197, M5, 24.444, 116.520
   ``fill_out[52]``, output, north, 198, M5, 24.540, 116.520
   ``rsp0_data[10]``, output, north, 199, M7, 24.592, 116.520
   ``rsp0_data[11]``, output, north, 200, M5, 24.780, 116.520
   ``rsp0_data[12]``, output, north, 201, M7, 24.848, 116.520
   ``fill_out[53]``, output, north, 202, M7, 24.976, 116.520
   ``rsp0_data[13]``, output, north, 203, M5, 25.068, 116.520
   ``rsp0_data[14]``, output, north, 204, M7, 25.232, 116.520
   ``rsp0_data[15]``, output, north, 205, M5, 25.308, 116.520
   ``fill_out[54]``, output, north, 206, M5, 25.404, 116.520
   ``rsp0_data[16]``, output, north, 207, M7, 25.552, 116.520
   ``rsp0_data[17]``, output, north, 208, M5, 25.692, 116.520
   ``fill_out[55]``, output, north, 209, M7, 25.808, 116.520
   ``rsp0_data[18]``, output, north, 210, M7, 25.936, 116.520
   ``rsp0_data[19]``, output, north, 211, M5, 25.980, 116.520
   ``rsp0_data[20]``, output, north, 212, M7, 26.128, 116.520
   ``fill_out[56]``, output, north, 213, M5, 26.268, 116.520
   ``rsp0_data[21]``, output, north, 214, M5, 26.364, 116.520
   ``rsp0_data[22]``, output, north, 215, M7, 26.448, 116.520
   ``rsp0_data[23]``, output, north, 216, M5, 26.604, 116.520
   ``fill_out[57]``, output, north, 217, M7, 26.704, 116.520
   ``rsp0_data[24]``, output, north, 218, M7, 26.832, 116.520
   ``rsp0_data[25]``, output, north, 219, M5, 26.940, 116.520
   ``fill_out[58]``, output, north, 220, M5, 27.084, 116.520
   ``rsp0_data[26]``, output, north, 221, M7, 27.088, 116.520
   ``rsp0_data[27]``, output, north, 222, M5, 27.228, 116.520
   ``rsp0_data[28]``, output, north, 223, M7, 27.408, 116.520
   ``rsp0_data[29]``, output, north, 224, M5, 27.516, 116.520
   ``fill_out[59]``, output, north, 225, M7, 27.536, 116.520
   ``rsp0_data[30]``, output, north, 226, M7, 27.664, 116.520
   ``rsp0_data[31]``, output, north, 227, M5, 27.852, 116.520
   ``fill_out[60]``, output, north, 228, M5, 27.948, 116.520
   ``rsp0_data[32]``, output, north, 229, M7, 27.984, 116.520
   ``rsp0_data[33]``, output, north, 230, M5, 28.140, 116.520
   ``rsp0_data[34]``, output, north, 231, M7, 28.240, 116.520
   ``fill_out[61]``, output, north, 232, M7, 28.368, 116.520
   ``rsp0_data[35]``, output, north, 233, M5, 28.476, 116.520
   ``rsp0_data[36]``, output, north, 234, M7, 28.624, 116.520
   ``rsp0_data[37]``, output, north, 235, M5, 28.716, 116.520
   ``fill_out[62]``, output, north, 236, M5, 28.812, 116.520
   ``rsp0_data[38]``, output, north, 237, M7, 28.944, 116.520
   ``rsp0_data[39]``, output, north, 238, M5, 29.100, 116.520
   ``fill_out[63]``, output, north, 239, M7, 29.264, 116.520
   ``rsp0_data[41]``, output, north, 240, M5, 29.388, 116.520
   ``rsp0_data[40]``, output, north, 241, M7, 29.392, 116.520
   ``rsp0_data[42]``, output, north, 242, M7, 29.520, 116.520
   ``fill_out[64]``, output, north, 243, M5, 29.676, 116.520
   ``rsp0_data[43]``, output, north, 244, M5, 29.772, 116.520
   ``rsp0_data[44]``, output, north, 245, M7, 29.840, 116.520
   ``rsp0_data[45]``, output, north, 246, M5, 30.012, 116.520
   ``fill_out[65]``, output, north, 247, M7, 30.096, 116.520
   ``rsp0_data[46]``, output, north, 248, M7, 30.224, 116.520
   ``rsp0_data[47]``, output, north, 249, M5, 30.300, 116.520
   ``rsp0_data[48]``, output, north, 250, M7, 30.480, 116.520
   ``fill_out[66]``, output, north, 251, M5, 30.492, 116.520
   ``rsp0_data[49]``, output, north, 252, M5, 30.636, 116.520
   ``rsp0_data[50]``, output, north, 253, M7, 30.800, 116.520
   ``rsp0_data[51]``, output, north, 254, M5, 30.924, 116.520
   ``fill_out[67]``, output, north, 255, M7, 30.928, 116.520
   ``rsp0_data[52]``, output, north, 256, M7, 31.056, 116.520
   ``rsp0_data[53]``, output, north, 257, M5, 31.260, 116.520
   ``fill_out[68]``, output, north, 258, M5, 31.356, 116.520
   ``rsp0_data[54]``, output, north, 259, M7, 31.376, 116.520
   ``rsp0_data[55]``, output, north, 260, M5, 31.548, 116.520
   ``rsp0_data[56]``, output, north, 261, M7, 31.696, 116.520
   ``fill_out[69]``, output, north, 262, M7, 31.824, 116.520
   ``rsp0_data[57]``, output, north, 263, M5, 31.836, 116.520
   ``rsp0_data[58]``, output, north, 264, M7, 32.016, 116.520
   ``rsp0_data[59]``, output, north, 265, M5, 32.124, 116.520
   ``fill_out[70]``, output, north, 266, M5, 32.220, 116.520
   ``rsp0_data[60]``, output, north, 267, M7, 32.336, 116.520
   ``rsp0_data[61]``, output, north, 268, M5, 32.460, 116.520
   ``fill_out[71]``, output, north, 269, M7, 32.656, 116.520
   ``rsp0_data[62]``, output, north, 270, M7, 32.784, 116.520
   ``rsp0_data[63]``, output, north, 271, M5, 32.796, 116.520
   ``req1_valid``, input, north, 272, M5, 32.940, 116.520
   ``fill_out[72]``, output, north, 273, M5, 33.084, 116.520
   ``req1_ready``, output, north, 274, M7, 33.104, 116.520
   ``req1_store``, input, north, 275, M5, 33.228, 116.520
   ``req1_addr[0]``, input, north, 276, M7, 33.360, 116.520
   ``fill_out[73]``, output, north, 277, M7, 33.488, 116.520
   ``req1_addr[1]``, input, north, 278, M5, 33.564, 116.520
   ``req1_addr[2]``, input, north, 279, M7, 33.680, 116.520
   ``req1_addr[3]``, input, north, 280, M5, 33.852, 116.520
   ``fill_out[74]``, output, north, 281, M5, 33.948, 116.520
   ``req1_addr[4]``, input, north, 282, M7, 34.000, 116.520
   ``req1_addr[5]``, input, north, 283, M5, 34.188, 116.520
   ``fill_out[75]``, output, north, 284, M7, 34.320, 116.520
   ``req1_addr[6]``, input, north, 285, M7, 34.448, 116.520
   ``req1_addr[7]``, input, north, 286, M5, 34.476, 116.520
   ``req1_addr[8]``, input, north, 287, M7, 34.640, 116.520
   ``fill_out[76]``, output, north, 288, M5, 34.764, 116.520
   ``req1_addr[9]``, input, north, 289, M5, 34.860, 116.520
   ``req1_addr[10]``, input, north, 290, M7, 34.960, 116.520
   ``req1_addr[11]``, input, north, 291, M5, 35.100, 116.520
   ``fill_out[77]``, output, north, 292, M7, 35.216, 116.520
   ``req1_addr[12]``, input, north, 293, M7, 35.344, 116.520
   ``req1_addr[13]``, input, north, 294, M5, 35.388, 116.520
   ``req1_addr[14]``, input, north, 295, M7, 35.536, 116.520
   ``fill_out[78]``, output, north, 296, M5, 35.628, 116.520
   ``req1_addr[15]``, input, north, 297, M5, 35.724, 116.520
   ``req1_addr[16]``, input, north, 298, M7, 35.856, 116.520
   ``req1_addr[17]``, input, north, 299, M5, 36.012, 116.520
   ``fill_out[79]``, output, north, 300, M7, 36.048, 116.520
   ``req1_addr[18]``, input, north, 301, M7, 36.176, 116.520
   ``req1_addr[19]``, input, north, 302, M5, 36.348, 116.520
   ``fill_out[80]``, output, north, 303, M5, 36.492, 116.520
   ``req1_addr[20]``, input, north, 304, M7, 36.496, 116.520
   ``req1_addr[21]``, input, north, 305, M5, 36.636, 116.520
   ``req1_addr[22]``, input, north, 306, M7, 36.752, 116.520
   ``fill_out[81]``, output, north, 307, M7, 36.880, 116.520
   ``req1_addr[23]``, input, north, 308, M5, 36.924, 116.520
   ``req1_addr[24]``, input, north, 309, M7, 37.072, 116.520
   ``req1_addr[25]``, input, north, 310, M5, 37.260, 116.520
   ``fill_out[82]``, output, north, 311, M5, 37.356, 116.520
   ``req1_addr[26]``, input, north, 312, M7, 37.392, 116.520
   ``req1_addr[27]``, input, north, 313, M5, 37.548, 116.520
   ``req1_addr[28]``, input, north, 314, M7, 37.648, 116.520
   ``fill_out[83]``, output, north, 315, M7, 37.776, 116.520
   ``req1_addr[29]``, input, north, 316, M5, 37.884, 116.520
   ``req1_addr[30]``, input, north, 317, M7, 38.032, 116.520
   ``fill_out[84]``, output, north, 318, M5, 38.172, 116.520
   ``req1_addr[31]``, input, north, 319, M5, 38.268, 116.520
   ``req1_addr[32]``, input, north, 320, M7, 38.352, 116.520
   ``req1_addr[33]``, input, north, 321, M5, 38.508, 116.520
   ``fill_out[85]``, output, north, 322, M7, 38.608, 116.520
   ``req1_addr[34]``, input, north, 323, M7, 38.736, 116.520
   ``req1_addr[35]``, input, north, 324, M5, 38.796, 116.520
   ``req1_addr[36]``, input, north, 325, M7, 38.928, 116.520
   ``fill_out[86]``, output, north, 326, M5, 39.036, 116.520
   ``req1_addr[37]``, input, north, 327, M5, 39.132, 116.520
   ``req1_addr[38]``, input, north, 328, M7, 39.248, 116.520
   ``req1_addr[39]``, input, north, 329, M5, 39.420, 116.520
   ``fill_out[87]``, output, north, 330, M7, 39.440, 116.520
   ``req1_data[0]``, input, north, 331, M7, 39.568, 116.520
   ``req1_data[1]``, input, north, 332, M5, 39.708, 116.520
   ``req1_data[2]``, input, north, 333, M7, 39.888, 116.520
   ``fill_out[88]``, output, north, 334, M5, 39.900, 116.520
   ``req1_data[3]``, input, north, 335, M5, 40.044, 116.520
   ``req1_data[4]``, input, north, 336, M7, 40.208, 116.520
   ``req1_data[5]``, input, north, 337, M5, 40.332, 116.520
   ``fill_out[89]``, output, north, 338, M7, 40.336, 116.520
   ``req1_data[6]``, input, north, 339, M7, 40.464, 116.520
   ``req1_data[7]``, input, north, 340, M5, 40.668, 116.520
   ``fill_out[90]``, output, north, 341, M5, 40.764, 116.520
   ``req1_data[8]``, input, north, 342, M7, 40.784, 116.520
   ``req1_data[9]``, input, north, 343, M5, 40.956, 116.520
   ``req1_data[10]``, input, north, 344, M7, 41.040, 116.520
   ``fill_out[91]``, output, north, 345, M7, 41.168, 116.520
   ``req1_data[11]``, input, north, 346, M5, 41.244, 116.520
   ``req1_data[12]``, input, north, 347, M7, 41.424, 116.520
   ``fill_out[92]``, output, north, 348, M5, 41.580, 116.520
   ``req1_data[13]``, input, north, 349, M5, 41.676, 116.520
   ``req1_data[14]``, input, north, 350, M7, 41.744, 116.520
   ``req1_data[15]``, input, north, 351, M5, 41.868, 116.520
   ``fill_out[93]``, output, north, 352, M7, 42.000, 116.520
   ``req1_data[16]``, input, north, 353, M7, 42.128, 116.520
   ``req1_data[17]``, input, north, 354, M5, 42.204, 116.520
   ``req1_data[18]``, input, north, 355, M7, 42.320, 116.520
   ``fill_out[94]``, output, north, 356, M5, 42.444, 116.520
   ``req1_data[19]``, input, north, 357, M5, 42.540, 116.520
   ``req1_data[20]``, input, north, 358, M7, 42.640, 116.520
   ``req1_data[21]``, input, north, 359, M5, 42.828, 116.520
   ``fill_out[95]``, output, north, 360, M7, 42.896, 116.520
   ``req1_data[22]``, input, north, 361, M7, 43.024, 116.520
   ``req1_data[23]``, input, north, 362, M5, 43.116, 116.520
   ``req1_data[24]``, input, north, 363, M7, 43.280, 116.520
   ``fill_out[96]``, output, north, 364, M5, 43.308, 116.520
   ``req1_data[25]``, input, north, 365, M5, 43.404, 116.520
   ``req1_data[26]``, input, north, 366, M7, 43.600, 116.520
   ``fill_out[97]``, output, north, 367, M7, 43.728, 116.520
   ``req1_data[27]``, input, north, 368, M5, 43.740, 116.520
   ``req1_data[28]``, input, north, 369, M7, 43.920, 116.520
   ``req1_data[29]``, input, north, 370, M5, 44.028, 116.520
   ``fill_out[98]``, output, north, 371, M5, 44.172, 116.520
   ``req1_data[30]``, input, north, 372, M7, 44.176, 116.520
   ``req1_data[31]``, input, north, 373, M5, 44.364, 116.520
   ``req1_data[32]``, input, north, 374, M7, 44.432, 116.520
   ``fill_out[99]``, output, north, 375, M7, 44.560, 116.520
   ``req1_data[33]``, input, north, 376, M5, 44.652, 116.520
   ``req1_data[34]``, input, north, 377, M7, 44.816, 116.520
   ``fill_out[100]``, output, north, 378, M5, 44.988, 116.520
   ``req1_data[35]``, input, north, 379, M5, 45.084, 116.520
   ``req1_data[36]``, input, north, 380, M7, 45.136, 116.520
   ``req1_data[37]``, input, north, 381, M5, 45.276, 116.520
   ``fill_out[101]``, output, north, 382, M7, 45.456, 116.520
   ``req1_data[39]``, input, north, 383, M5, 45.564, 116.520
   ``req1_data[38]``, input, north, 384, M7, 45.584, 116.520
   ``req1_data[40]``, input, north, 385, M7, 45.712, 116.520
   ``fill_out[102]``, output, north, 386, M5, 45.852, 116.520
   ``req1_data[41]``, input, north, 387, M5, 45.948, 116.520
   ``req1_data[42]``, input, north, 388, M7, 46.032, 116.520
   ``req1_data[43]``, input, north, 389, M5, 46.188, 116.520
   ``fill_out[103]``, output, north, 390, M7, 46.288, 116.520
   ``req1_data[44]``, input, north, 391, M7, 46.416, 116.520
   ``req1_data[45]``, input, north, 392, M5, 46.524, 116.520
   ``req1_data[46]``, input, north, 393, M7, 46.672, 116.520
   ``fill_out[104]``, output, north, 394, M5, 46.716, 116.520
   ``req1_data[47]``, input, north, 395, M5, 46.812, 116.520
   ``req1_data[48]``, input, north, 396, M7, 46.992, 116.520
   ``fill_out[105]``, output, north, 397, M7, 47.120, 116.520
   ``req1_data[49]``, input, north, 398, M5, 47.148, 116.520
   ``req1_data[50]``, input, north, 399, M7, 47.312, 116.520
   ``req1_data[51]``, input, north, 400, M5, 47.436, 116.520
   ``req1_data[52]``, input, north, 401, M7, 47.568, 116.520
   ``fill_out[106]``, output, north, 402, M5, 47.580, 116.520
   ``req1_data[53]``, input, north, 403, M5, 47.724, 116.520
   ``req1_data[54]``, input, north, 404, M7, 47.888, 116.520
   ``fill_out[107]``, output, north, 405, M7, 48.016, 116.520
   ``req1_data[55]``, input, north, 406, M5, 48.060, 116.520
   ``req1_data[56]``, input, north, 407, M7, 48.208, 116.520
   ``req1_data[57]``, input, north, 408, M5, 48.348, 116.520
   ``fill_out[108]``, output, north, 409, M5, 48.444, 116.520
   ``req1_data[58]``, input, north, 410, M7, 48.528, 116.520
   ``req1_data[59]``, input, north, 411, M5, 48.684, 116.520
   ``fill_out[109]``, output, north, 412, M7, 48.848, 116.520
   ``req1_data[61]``, input, north, 413, M5, 48.972, 116.520
   ``req1_data[60]``, input, north, 414, M7, 48.976, 116.520
   ``req1_data[62]``, input, north, 415, M7, 49.104, 116.520
   ``fill_out[110]``, output, north, 416, M5, 49.260, 116.520
   ``req1_data[63]``, input, north, 417, M5, 49.356, 116.520
   ``req1_mask[0]``, input, north, 418, M7, 49.424, 116.520
   ``req1_mask[1]``, input, north, 419, M5, 49.596, 116.520
   ``fill_out[111]``, output, north, 420, M7, 49.680, 116.520
   ``req1_mask[2]``, input, north, 421, M7, 49.808, 116.520
   ``req1_mask[3]``, input, north, 422, M5, 49.884, 116.520
   ``req1_mask[4]``, input, north, 423, M7, 50.064, 116.520
   ``fill_out[112]``, output, north, 424, M5, 50.124, 116.520
   ``req1_mask[5]``, input, north, 425, M5, 50.220, 116.520
   ``req1_mask[6]``, input, north, 426, M7, 50.384, 116.520
   ``req1_mask[7]``, input, north, 427, M5, 50.508, 116.520
   ``fill_out[113]``, output, north, 428, M7, 50.576, 116.520
   ``req1_wait_en``, input, north, 429, M7, 50.704, 116.520
   ``req1_wait_token[0]``, input, north, 430, M5, 50.844, 116.520
   ``req1_wait_token[1]``, input, north, 431, M7, 50.960, 116.520
   ``fill_out[114]``, output, north, 432, M5, 50.988, 116.520
   ``req1_wait_token[2]``, input, north, 433, M5, 51.132, 116.520
   ``req1_wait_token[3]``, input, north, 434, M7, 51.280, 116.520
   ``fill_out[115]``, output, north, 435, M7, 51.408, 116.520
   ``req1_wait_token[4]``, input, north, 436, M5, 51.468, 116.520
   ``req1_wait_token[5]``, input, north, 437, M7, 51.600, 116.520
   ``req1_wait_token[6]``, input, north, 438, M5, 51.756, 116.520
   ``fill_out[116]``, output, north, 439, M5, 51.852, 116.520
   ``req1_wait_token[7]``, input, north, 440, M7, 51.920, 116.520
   ``req1_rel_en``, input, north, 441, M5, 52.044, 116.520
   ``fill_out[117]``, output, north, 442, M7, 52.240, 116.520
   ``req1_rel_token[0]``, input, north, 443, M7, 52.368, 116.520
   ``req1_rel_token[1]``, input, north, 444, M5, 52.380, 116.520
   ``req1_rel_token[2]``, input, north, 445, M7, 52.496, 116.520
   ``fill_out[118]``, output, north, 446, M5, 52.668, 116.520
   ``req1_rel_token[3]``, input, north, 447, M5, 52.764, 116.520
   ``req1_rel_token[4]``, input, north, 448, M7, 52.816, 116.520
   ``req1_rel_token[5]``, input, north, 449, M5, 53.004, 116.520
   ``fill_out[119]``, output, north, 450, M7, 53.136, 116.520
   ``req1_rel_token[6]``, input, north, 451, M7, 53.264, 116.520
   ``req1_rel_token[7]``, input, north, 452, M5, 53.292, 116.520
   ``rsp1_valid``, output, north, 453, M7, 53.456, 116.520
   ``fill_out[120]``, output, north, 454, M5, 53.532, 116.520
   ``rsp1_ready``, input, north, 455, M5, 53.628, 116.520
   ``rsp1_data[0]``, output, north, 456, M7, 53.776, 116.520
   ``rsp1_data[1]``, output, north, 457, M5, 53.916, 116.520
   ``fill_out[121]``, output, north, 458, M7, 53.968, 116.520
   ``rsp1_data[2]``, output, north, 459, M7, 54.096, 116.520
   ``rsp1_data[3]``, output, north, 460, M5, 54.204, 116.520
   ``rsp1_data[4]``, output, north, 461, M7, 54.352, 116.520
   ``fill_out[122]``, output, north, 462, M5, 54.396, 116.520
   ``rsp1_data[5]``, output, north, 463, M5, 54.540, 116.520
   ``rsp1_data[6]``, output, north, 464, M7, 54.672, 116.520
   ``fill_out[123]``, output, north, 465, M7, 54.800, 116.520
   ``rsp1_data[7]``, output, north, 466, M5, 54.828, 116.520
   ``rsp1_data[8]``, output, north, 467, M7, 54.992, 116.520
   ``rsp1_data[9]``, output, north, 468, M5, 55.164, 116.520
   ``fill_out[124]``, output, north, 469, M5, 55.260, 116.520
   ``rsp1_data[10]``, output, north, 470, M7, 55.312, 116.520
   ``rsp1_data[11]``, output, north, 471, M5, 55.452, 116.520
   ``rsp1_data[12]``, output, north, 472, M7, 55.568, 116.520
   ``fill_out[125]``, output, north, 473, M7, 55.696, 116.520
   ``rsp1_data[13]``, output, north, 474, M5, 55.788, 116.520
   ``rsp1_data[14]``, output, north, 475, M7, 55.952, 116.520
   ``fill_out[126]``, output, north, 476, M5, 56.076, 116.520
   ``rsp1_data[15]``, output, north, 477, M5, 56.172, 116.520
   ``rsp1_data[16]``, output, north, 478, M7, 56.208, 116.520
   ``rsp1_data[17]``, output, north, 479, M5, 56.364, 116.520
   ``fill_out[127]``, output, north, 480, M7, 56.528, 116.520
   ``rsp1_data[18]``, output, north, 481, M7, 56.656, 116.520
   ``rsp1_data[19]``, output, north, 482, M5, 56.700, 116.520
   ``rsp1_data[20]``, output, north, 483, M7, 56.848, 116.520
   ``fill_out[128]``, output, north, 484, M5, 56.940, 116.520
   ``rsp1_data[21]``, output, north, 485, M5, 57.036, 116.520
   ``rsp1_data[22]``, output, north, 486, M7, 57.168, 116.520
   ``rsp1_data[23]``, output, north, 487, M5, 57.324, 116.520
   ``fill_out[129]``, output, north, 488, M7, 57.360, 116.520
   ``rsp1_data[24]``, output, north, 489, M7, 57.488, 116.520
   ``rsp1_data[25]``, output, north, 490, M5, 57.612, 116.520
   ``rsp1_data[26]``, output, north, 491, M7, 57.744, 116.520
   ``fill_out[130]``, output, north, 492, M5, 57.804, 116.520
   ``rsp1_data[27]``, output, north, 493, M5, 57.948, 116.520
   ``rsp1_data[28]``, output, north, 494, M7, 58.064, 116.520
   ``rsp1_data[29]``, output, north, 495, M5, 58.236, 116.520
   ``fill_out[131]``, output, north, 496, M7, 58.256, 116.520
   ``rsp1_data[30]``, output, north, 497, M7, 58.384, 116.520
   ``rsp1_data[31]``, output, north, 498, M5, 58.524, 116.520
   ``fill_out[132]``, output, north, 499, M5, 58.668, 116.520
   ``rsp1_data[32]``, output, north, 500, M7, 58.704, 116.520
   ``rsp1_data[33]``, output, north, 501, M5, 58.860, 116.520
   ``rsp1_data[34]``, output, north, 502, M7, 58.960, 116.520
   ``fill_out[133]``, output, north, 503, M7, 59.088, 116.520
   ``rsp1_data[35]``, output, north, 504, M5, 59.148, 116.520
   ``rsp1_data[36]``, output, north, 505, M7, 59.344, 116.520
   ``fill_out[134]``, output, north, 506, M5, 59.484, 116.520
   ``rsp1_data[37]``, output, north, 507, M5, 59.580, 116.520
   ``rsp1_data[38]``, output, north, 508, M7, 59.600, 116.520
   ``rsp1_data[39]``, output, north, 509, M5, 59.772, 116.520
   ``fill_out[135]``, output, north, 510, M7, 59.920, 116.520
   ``rsp1_data[40]``, output, north, 511, M7, 60.048, 116.520
   ``rsp1_data[41]``, output, north, 512, M5, 60.108, 116.520
   ``rsp1_data[42]``, output, north, 513, M7, 60.240, 116.520
   ``fill_out[136]``, output, north, 514, M5, 60.348, 116.520
   ``rsp1_data[43]``, output, north, 515, M5, 60.444, 116.520
   ``rsp1_data[44]``, output, north, 516, M7, 60.560, 116.520
   ``rsp1_data[45]``, output, north, 517, M5, 60.684, 116.520
   ``fill_out[137]``, output, north, 518, M7, 60.816, 116.520
   ``rsp1_data[46]``, output, north, 519, M7, 60.944, 116.520
   ``rsp1_data[47]``, output, north, 520, M5, 61.020, 116.520
   ``rsp1_data[48]``, output, north, 521, M7, 61.136, 116.520
   ``fill_out[138]``, output, north, 522, M5, 61.212, 116.520
   ``rsp1_data[49]``, output, north, 523, M5, 61.308, 116.520
   ``rsp1_data[50]``, output, north, 524, M7, 61.456, 116.520
   ``rsp1_data[51]``, output, north, 525, M5, 61.644, 116.520
   ``fill_out[139]``, output, north, 526, M7, 61.648, 116.520
   ``rsp1_data[52]``, output, north, 527, M7, 61.776, 116.520
   ``rsp1_data[53]``, output, north, 528, M5, 61.932, 116.520
   ``fill_out[140]``, output, north, 529, M5, 62.076, 116.520
   ``rsp1_data[54]``, output, north, 530, M7, 62.096, 116.520
   ``rsp1_data[55]``, output, north, 531, M5, 62.268, 116.520
   ``rsp1_data[56]``, output, north, 532, M7, 62.352, 116.520
   ``fill_out[141]``, output, north, 533, M7, 62.480, 116.520
   ``rsp1_data[57]``, output, north, 534, M5, 62.556, 116.520
   ``rsp1_data[58]``, output, north, 535, M7, 62.736, 116.520
   ``rsp1_data[59]``, output, north, 536, M5, 62.844, 116.520
   ``fill_out[142]``, output, north, 537, M5, 62.940, 116.520
   ``rsp1_data[60]``, output, north, 538, M7, 62.992, 116.520
   ``rsp1_data[61]``, output, north, 539, M5, 63.180, 116.520
   ``rsp1_data[62]``, output, north, 540, M7, 63.248, 116.520
   ``fill_out[143]``, output, north, 541, M7, 63.376, 116.520
   ``rsp1_data[63]``, output, north, 542, M5, 63.468, 116.520
   ``req2_valid``, input, north, 543, M5, 63.612, 116.520
   ``fill_out[144]``, output, north, 544, M5, 63.756, 116.520
   ``req2_ready``, output, north, 545, M7, 63.760, 116.520
   ``req2_store``, input, north, 546, M5, 63.948, 116.520
   ``req2_addr[0]``, input, north, 547, M7, 64.080, 116.520
   ``fill_out[145]``, output, north, 548, M7, 64.208, 116.520
   ``req2_addr[1]``, input, north, 549, M5, 64.236, 116.520
   ``req2_addr[2]``, input, north, 550, M7, 64.400, 116.520
   ``req2_addr[3]``, input, north, 551, M5, 64.524, 116.520
   ``fill_out[146]``, output, north, 552, M5, 64.620, 116.520
   ``req2_addr[4]``, input, north, 553, M7, 64.720, 116.520
   ``req2_addr[5]``, input, north, 554, M5, 64.860, 116.520
   ``fill_out[147]``, output, north, 555, M7, 65.040, 116.520
   ``req2_addr[6]``, input, north, 556, M7, 65.168, 116.520
   ``req2_addr[7]``, input, north, 557, M5, 65.196, 116.520
   ``req2_addr[8]``, input, north, 558, M7, 65.360, 116.520
   ``fill_out[148]``, output, north, 559, M5, 65.484, 116.520
   ``req2_addr[9]``, input, north, 560, M5, 65.580, 116.520
   ``req2_addr[10]``, input, north, 561, M7, 65.616, 116.520
   ``req2_addr[11]``, input, north, 562, M5, 65.772, 116.520
   ``fill_out[149]``, output, north, 563, M7, 65.872, 116.520
   ``req2_addr[12]``, input, north, 564, M7, 66.000, 116.520
   ``req2_addr[13]``, input, north, 565, M5, 66.108, 116.520
   ``req2_addr[14]``, input, north, 566, M7, 66.256, 116.520
   ``fill_out[150]``, output, north, 567, M5, 66.348, 116.520
   ``req2_addr[15]``, input, north, 568, M5, 66.444, 116.520
   ``req2_addr[16]``, input, north, 569, M7, 66.576, 116.520
   ``req2_addr[17]``, input, north, 570, M5, 66.732, 116.520
   ``fill_out[151]``, output, north, 571, M7, 66.768, 116.520
   ``req2_addr[18]``, input, north, 572, M7, 66.896, 116.520
   ``req2_addr[19]``, input, north, 573, M5, 67.020, 116.520
   ``req2_addr[20]``, input, north, 574, M7, 67.152, 116.520
   ``fill_out[152]``, output, north, 575, M5, 67.164, 116.520
   ``req2_addr[21]``, input, north, 576, M5, 67.356, 116.520
   ``req2_addr[22]``, input, north, 577, M7, 67.472, 116.520
   ``fill_out[153]``, output, north, 578, M7, 67.600, 116.520
   ``req2_addr[23]``, input, north, 579, M5, 67.644, 116.520
   ``req2_addr[24]``, input, north, 580, M7, 67.792, 116.520
   ``req2_addr[25]``, input, north, 581, M5, 67.932, 116.520
   ``fill_out[154]``, output, north, 582, M5, 68.028, 116.520
   ``req2_addr[26]``, input, north, 583, M7, 68.112, 116.520
   ``req2_addr[27]``, input, north, 584, M5, 68.268, 116.520
   ``fill_out[155]``, output, north, 585, M7, 68.432, 116.520
   ``req2_addr[29]``, input, north, 586, M5, 68.556, 116.520
   ``req2_addr[28]``, input, north, 587, M7, 68.560, 116.520
   ``req2_addr[30]``, input, north, 588, M7, 68.752, 116.520
   ``fill_out[156]``, output, north, 589, M5, 68.892, 116.520
   ``req2_addr[31]``, input, north, 590, M5, 68.988, 116.520
   ``req2_addr[32]``, input, north, 591, M7, 69.008, 116.520
   ``req2_addr[33]``, input, north, 592, M5, 69.180, 116.520
   ``fill_out[157]``, output, north, 593, M7, 69.328, 116.520
   ``req2_addr[34]``, input, north, 594, M7, 69.456, 116.520
   ``req2_addr[35]``, input, north, 595, M5, 69.516, 116.520
   ``req2_addr[36]``, input, north, 596, M7, 69.648, 116.520
   ``fill_out[158]``, output, north, 597, M5, 69.756, 116.520
   ``req2_addr[37]``, input, north, 598, M5, 69.852, 116.520
   ``req2_addr[38]``, input, north, 599, M7, 69.968, 116.520
   ``req2_addr[39]``, input, north, 600, M5, 70.092, 116.520
   ``fill_out[159]``, output, north, 601, M7, 70.160, 116.520
   ``req2_data[0]``, input, north, 602, M7, 70.288, 116.520
   ``req2_data[1]``, input, north, 603, M5, 70.428, 116.520
   ``fill_out[160]``, output, north, 604, M5, 70.572, 116.520
   ``req2_data[2]``, input, north, 605, M7, 70.608, 116.520
   ``req2_data[3]``, input, north, 606, M5, 70.716, 116.520
   ``req2_data[4]``, input, north, 607, M7, 70.864, 116.520
   ``fill_out[161]``, output, north, 608, M7, 70.992, 116.520
   ``req2_data[5]``, input, north, 609, M5, 71.052, 116.520
   ``req2_data[6]``, input, north, 610, M7, 71.184, 116.520
   ``req2_data[7]``, input, north, 611, M5, 71.340, 116.520
   ``fill_out[162]``, output, north, 612, M5, 71.436, 116.520
   ``req2_data[8]``, input, north, 613, M7, 71.504, 116.520
   ``req2_data[9]``, input, north, 614, M5, 71.676, 116.520
   ``req2_data[10]``, input, north, 615, M7, 71.760, 116.520
   ``fill_out[163]``, output, north, 616, M7, 71.888, 116.520
   ``req2_data[11]``, input, north, 617, M5, 71.964, 116.520
   ``req2_data[12]``, input, north, 618, M7, 72.144, 116.520
   ``req2_data[13]``, input, north, 619, M5, 72.204, 116.520
   ``fill_out[164]``, output, north, 620, M5, 72.300, 116.520
   ``req2_data[14]``, input, north, 621, M7, 72.400, 116.520
   ``req2_data[15]``, input, north, 622, M5, 72.588, 116.520
   ``fill_out[165]``, output, north, 623, M7, 72.720, 116.520
   ``req2_data[16]``, input, north, 624, M7, 72.848, 116.520
   ``req2_data[17]``, input, north, 625, M5, 72.876, 116.520
   ``req2_data[18]``, input, north, 626, M7, 73.040, 116.520
   ``fill_out[166]``, output, north, 627, M5, 73.164, 116.520
   ``req2_data[19]``, input, north, 628, M5, 73.260, 116.520
   ``req2_data[20]``, input, north, 629, M7, 73.360, 116.520
   ``req2_data[21]``, input, north, 630, M5, 73.500, 116.520
   ``fill_out[167]``, output, north, 631, M7, 73.552, 116.520
   ``req2_data[22]``, input, north, 632, M7, 73.680, 116.520
   ``req2_data[23]``, input, north, 633, M5, 73.836, 116.520
   ``req2_data[24]``, input, north, 634, M7, 74.000, 116.520
   ``fill_out[168]``, output, north, 635, M5, 74.028, 116.520
   ``req2_data[25]``, input, north, 636, M5, 74.124, 116.520
   ``req2_data[26]``, input, north, 637, M7, 74.256, 116.520
   ``req2_data[27]``, input, north, 638, M5, 74.412, 116.520
   ``fill_out[169]``, output, north, 639, M7, 74.448, 116.520
   ``req2_data[28]``, input, north, 640, M7, 74.576, 116.520
   ``req2_data[29]``, input, north, 641, M5, 74.748, 116.520
   ``fill_out[170]``, output, north, 642, M5, 74.844, 116.520
   ``req2_data[30]``, input, north, 643, M7, 74.896, 116.520
   ``req2_data[31]``, input, north, 644, M5, 75.036, 116.520
   ``req2_data[32]``, input, north, 645, M7, 75.152, 116.520
   ``fill_out[171]``, output, north, 646, M7, 75.280, 116.520
   ``req2_data[33]``, input, north, 647, M5, 75.372, 116.520
   ``req2_data[34]``, input, north, 648, M7, 75.536, 116.520
   ``req2_data[35]``, input, north, 649, M5, 75.612, 116.520
   ``fill_out[172]``, output, north, 650, M5, 75.708, 116.520
   ``req2_data[36]``, input, north, 651, M7, 75.792, 116.520
   ``req2_data[37]``, input, north, 652, M5, 75.996, 116.520
   ``fill_out[173]``, output, north, 653, M7, 76.112, 116.520
   ``req2_data[38]``, input, north, 654, M7, 76.240, 116.520
   ``req2_data[39]``, input, north, 655, M5, 76.284, 116.520
   ``req2_data[40]``, input, north, 656, M7, 76.432, 116.520
   ``fill_out[174]``, output, north, 657, M5, 76.572, 116.520
   ``req2_data[41]``, input, north, 658, M5, 76.668, 116.520
   ``req2_data[42]``, input, north, 659, M7, 76.752, 116.520
   ``req2_data[43]``, input, north, 660, M5, 76.908, 116.520
   ``fill_out[175]``, output, north, 661, M7, 77.008, 116.520
   ``req2_data[44]``, input, north, 662, M7, 77.136, 116.520
   ``req2_data[45]``, input, north, 663, M5, 77.196, 116.520
   ``req2_data[46]``, input, north, 664, M7, 77.392, 116.520
   ``fill_out[176]``, output, north, 665, M5, 77.436, 116.520
   ``req2_data[47]``, input, north, 666, M5, 77.532, 116.520
   ``req2_data[48]``, input, north, 667, M7, 77.648, 116.520
   ``req2_data[49]``, input, north, 668, M5, 77.820, 116.520
   ``fill_out[177]``, output, north, 669, M7, 77.840, 116.520
   ``req2_data[50]``, input, north, 670, M7, 77.968, 116.520
   ``req2_data[51]``, input, north, 671, M5, 78.156, 116.520
   ``fill_out[178]``, output, north, 672, M5, 78.252, 116.520
   ``req2_data[52]``, input, north, 673, M7, 78.288, 116.520
   ``req2_data[53]``, input, north, 674, M5, 78.444, 116.520
   ``req2_data[54]``, input, north, 675, M7, 78.544, 116.520
   ``fill_out[179]``, output, north, 676, M7, 78.672, 116.520
   ``req2_data[55]``, input, north, 677, M5, 78.732, 116.520
   ``req2_data[56]``, input, north, 678, M7, 78.928, 116.520
   ``req2_data[57]``, input, north, 679, M5, 79.020, 116.520
   ``fill_out[180]``, output, north, 680, M5, 79.116, 116.520
   ``req2_data[58]``, input, north, 681, M7, 79.248, 116.520
   ``req2_data[59]``, input, north, 682, M5, 79.356, 116.520
   ``req2_data[60]``, input, north, 683, M7, 79.440, 116.520
   ``fill_out[181]``, output, north, 684, M7, 79.568, 116.520
   ``req2_data[61]``, input, north, 685, M5, 79.692, 116.520
   ``req2_data[62]``, input, north, 686, M7, 79.824, 116.520
   ``fill_out[182]``, output, north, 687, M5, 79.980, 116.520
   ``req2_data[63]``, input, north, 688, M5, 80.076, 116.520
   ``req2_mask[0]``, input, north, 689, M7, 80.144, 116.520
   ``req2_mask[1]``, input, north, 690, M5, 80.316, 116.520
   ``fill_out[183]``, output, north, 691, M7, 80.400, 116.520
   ``req2_mask[2]``, input, north, 692, M7, 80.528, 116.520
   ``req2_mask[3]``, input, north, 693, M5, 80.604, 116.520
   ``req2_mask[4]``, input, north, 694, M7, 80.784, 116.520
   ``fill_out[184]``, output, north, 695, M5, 80.844, 116.520
   ``req2_mask[5]``, input, north, 696, M5, 80.940, 116.520
   ``req2_mask[6]``, input, north, 697, M7, 81.040, 116.520
   ``req2_mask[7]``, input, north, 698, M5, 81.228, 116.520
   ``fill_out[185]``, output, north, 699, M7, 81.232, 116.520
   ``req2_wait_en``, input, north, 700, M7, 81.360, 116.520
   ``req2_wait_token[0]``, input, north, 701, M5, 81.516, 116.520
   ``fill_out[186]``, output, north, 702, M5, 81.660, 116.520
   ``req2_wait_token[1]``, input, north, 703, M7, 81.680, 116.520
   ``req2_wait_token[2]``, input, north, 704, M5, 81.852, 116.520
   ``req2_wait_token[3]``, input, north, 705, M7, 82.000, 116.520
   ``fill_out[187]``, output, north, 706, M7, 82.128, 116.520
   ``req2_wait_token[4]``, input, north, 707, M5, 82.140, 116.520
   ``req2_wait_token[5]``, input, north, 708, M7, 82.320, 116.520
   ``req2_wait_token[6]``, input, north, 709, M5, 82.428, 116.520
   ``fill_out[188]``, output, north, 710, M5, 82.524, 116.520
   ``req2_wait_token[7]``, input, north, 711, M7, 82.640, 116.520
   ``req2_rel_en``, input, north, 712, M5, 82.764, 116.520
   ``req2_rel_token[0]``, input, north, 713, M7, 82.832, 116.520
   ``fill_out[189]``, output, north, 714, M7, 82.960, 116.520
   ``req2_rel_token[1]``, input, north, 715, M5, 83.052, 116.520
   ``req2_rel_token[2]``, input, north, 716, M7, 83.216, 116.520
   ``fill_out[190]``, output, north, 717, M5, 83.388, 116.520
   ``req2_rel_token[3]``, input, north, 718, M5, 83.484, 116.520
   ``req2_rel_token[4]``, input, north, 719, M7, 83.536, 116.520
   ``req2_rel_token[5]``, input, north, 720, M5, 83.676, 116.520
   ``fill_out[191]``, output, north, 721, M7, 83.792, 116.520
   ``req2_rel_token[6]``, input, north, 722, M7, 83.920, 116.520
   ``req2_rel_token[7]``, input, north, 723, M5, 84.012, 116.520
   ``rsp2_valid``, output, north, 724, M7, 84.176, 116.520
   ``fill_out[192]``, output, north, 725, M5, 84.252, 116.520
   ``rsp2_ready``, input, north, 726, M5, 84.348, 116.520
   ``rsp2_data[0]``, output, north, 727, M7, 84.432, 116.520
   ``rsp2_data[1]``, output, north, 728, M5, 84.636, 116.520
   ``fill_out[193]``, output, north, 729, M7, 84.688, 116.520
   ``rsp2_data[2]``, output, north, 730, M7, 84.816, 116.520
   ``rsp2_data[3]``, output, north, 731, M5, 84.924, 116.520
   ``fill_out[194]``, output, north, 732, M5, 85.068, 116.520
   ``rsp2_data[4]``, output, north, 733, M7, 85.072, 116.520
   ``rsp2_data[5]``, output, north, 734, M5, 85.212, 116.520
   ``rsp2_data[6]``, output, north, 735, M7, 85.392, 116.520
   ``fill_out[195]``, output, north, 736, M7, 85.520, 116.520
   ``rsp2_data[7]``, output, north, 737, M5, 85.548, 116.520
   ``rsp2_data[8]``, output, north, 738, M7, 85.712, 116.520
   ``rsp2_data[9]``, output, north, 739, M5, 85.836, 116.520
   ``fill_out[196]``, output, north, 740, M5, 85.932, 116.520
   ``rsp2_data[10]``, output, north, 741, M7, 86.032, 116.520
   ``rsp2_data[11]``, output, north, 742, M5, 86.172, 116.520
   ``rsp2_data[12]``, output, north, 743, M7, 86.224, 116.520
   ``fill_out[197]``, output, north, 744, M7, 86.352, 116.520
   ``rsp2_data[13]``, output, north, 745, M5, 86.460, 116.520
   ``rsp2_data[14]``, output, north, 746, M7, 86.608, 116.520
   ``fill_out[198]``, output, north, 747, M5, 86.796, 116.520
   ``rsp2_data[15]``, output, north, 748, M5, 86.892, 116.520
   ``rsp2_data[16]``, output, north, 749, M7, 86.928, 116.520
   ``rsp2_data[17]``, output, north, 750, M5, 87.084, 116.520
   ``fill_out[199]``, output, north, 751, M7, 87.248, 116.520
   ``rsp2_data[19]``, output, north, 752, M5, 87.372, 116.520
   ``rsp2_data[18]``, output, north, 753, M7, 87.376, 116.520
   ``rsp2_data[20]``, output, north, 754, M7, 87.568, 116.520
   ``fill_out[200]``, output, north, 755, M5, 87.660, 116.520
   ``rsp2_data[21]``, output, north, 756, M5, 87.756, 116.520
   ``rsp2_data[22]``, output, north, 757, M7, 87.824, 116.520
   ``rsp2_data[23]``, output, north, 758, M5, 87.996, 116.520
   ``fill_out[201]``, output, north, 759, M7, 88.080, 116.520
   ``rsp2_data[24]``, output, north, 760, M7, 88.208, 116.520
   ``rsp2_data[25]``, output, north, 761, M5, 88.332, 116.520
   ``rsp2_data[26]``, output, north, 762, M7, 88.464, 116.520
   ``fill_out[202]``, output, north, 763, M5, 88.524, 116.520
   ``rsp2_data[27]``, output, north, 764, M5, 88.620, 116.520
   ``rsp2_data[28]``, output, north, 765, M7, 88.784, 116.520
   ``fill_out[203]``, output, north, 766, M7, 88.912, 116.520
   ``rsp2_data[29]``, output, north, 767, M5, 88.956, 116.520
   ``rsp2_data[30]``, output, north, 768, M7, 89.104, 116.520
   ``rsp2_data[31]``, output, north, 769, M5, 89.244, 116.520
   ``fill_out[204]``, output, north, 770, M5, 89.340, 116.520
   ``rsp2_data[32]``, output, north, 771, M7, 89.424, 116.520
   ``rsp2_data[33]``, output, north, 772, M5, 89.532, 116.520
   ``rsp2_data[34]``, output, north, 773, M7, 89.680, 116.520
   ``fill_out[205]``, output, north, 774, M7, 89.808, 116.520
   ``rsp2_data[35]``, output, north, 775, M5, 89.868, 116.520
   ``rsp2_data[36]``, output, north, 776, M7, 90.000, 116.520
   ``rsp2_data[37]``, output, north, 777, M5, 90.108, 116.520
   ``fill_out[206]``, output, north, 778, M5, 90.204, 116.520
   ``rsp2_data[38]``, output, north, 779, M7, 90.320, 116.520
   ``rsp2_data[39]``, output, north, 780, M5, 90.492, 116.520
   ``fill_out[207]``, output, north, 781, M7, 90.640, 116.520
   ``rsp2_data[40]``, output, north, 782, M7, 90.768, 116.520
   ``rsp2_data[41]``, output, north, 783, M5, 90.780, 116.520
   ``rsp2_data[42]``, output, north, 784, M7, 90.960, 116.520
   ``fill_out[208]``, output, north, 785, M5, 91.068, 116.520
   ``rsp2_data[43]``, output, north, 786, M5, 91.164, 116.520
   ``rsp2_data[44]``, output, north, 787, M7, 91.280, 116.520
   ``rsp2_data[45]``, output, north, 788, M5, 91.404, 116.520
   ``fill_out[209]``, output, north, 789, M7, 91.472, 116.520
   ``rsp2_data[46]``, output, north, 790, M7, 91.600, 116.520
   ``rsp2_data[47]``, output, north, 791, M5, 91.692, 116.520
   ``rsp2_data[48]``, output, north, 792, M7, 91.856, 116.520
   ``fill_out[210]``, output, north, 793, M5, 91.932, 116.520
   ``rsp2_data[49]``, output, north, 794, M5, 92.028, 116.520
   ``rsp2_data[50]``, output, north, 795, M7, 92.176, 116.520
   ``rsp2_data[51]``, output, north, 796, M5, 92.316, 116.520
   ``fill_out[211]``, output, north, 797, M7, 92.368, 116.520
   ``rsp2_data[52]``, output, north, 798, M7, 92.496, 116.520
   ``rsp2_data[53]``, output, north, 799, M5, 92.652, 116.520
   ``fill_out[212]``, output, north, 800, M5, 92.748, 116.520
   ``rsp2_data[54]``, output, north, 801, M7, 92.816, 116.520
   ``rsp2_data[55]``, output, north, 802, M5, 92.940, 116.520
   ``rsp2_data[56]``, output, north, 803, M7, 93.072, 116.520
   ``fill_out[213]``, output, north, 804, M7, 93.200, 116.520
   ``rsp2_data[57]``, output, north, 805, M5, 93.276, 116.520
   ``rsp2_data[58]``, output, north, 806, M7, 93.392, 116.520
   ``rsp2_data[59]``, output, north, 807, M5, 93.516, 116.520
   ``fill_out[214]``, output, north, 808, M5, 93.612, 116.520
   ``rsp2_data[60]``, output, north, 809, M7, 93.712, 116.520
   ``rsp2_data[61]``, output, north, 810, M5, 93.852, 116.520
   ``fill_out[215]``, output, north, 811, M7, 94.032, 116.520
   ``rsp2_data[62]``, output, north, 812, M7, 94.160, 116.520
   ``rsp2_data[63]``, output, north, 813, M5, 94.188, 116.520
   ``req3_valid``, input, north, 814, M5, 94.332, 116.520
   ``fill_out[216]``, output, north, 815, M5, 94.476, 116.520
   ``req3_ready``, output, north, 816, M7, 94.480, 116.520
   ``req3_store``, input, north, 817, M5, 94.620, 116.520
   ``req3_addr[0]``, input, north, 818, M7, 94.800, 116.520
   ``req3_addr[1]``, input, north, 819, M5, 94.908, 116.520
   ``fill_out[217]``, output, north, 820, M7, 94.928, 116.520
   ``req3_addr[2]``, input, north, 821, M7, 95.056, 116.520
   ``req3_addr[3]``, input, north, 822, M5, 95.196, 116.520
   ``fill_out[218]``, output, north, 823, M5, 95.340, 116.520
   ``req3_addr[4]``, input, north, 824, M7, 95.376, 116.520
   ``req3_addr[5]``, input, north, 825, M5, 95.484, 116.520
   ``req3_addr[6]``, input, north, 826, M7, 95.632, 116.520
   ``fill_out[219]``, output, north, 827, M7, 95.760, 116.520
   ``req3_addr[7]``, input, north, 828, M5, 95.820, 116.520
   ``req3_addr[8]``, input, north, 829, M7, 95.952, 116.520
   ``req3_addr[9]``, input, north, 830, M5, 96.060, 116.520
   ``fill_out[220]``, output, north, 831, M5, 96.156, 116.520
   ``req3_addr[10]``, input, north, 832, M7, 96.208, 116.520
   ``req3_addr[11]``, input, north, 833, M5, 96.396, 116.520
   ``req3_addr[12]``, input, north, 834, M7, 96.464, 116.520
   ``fill_out[221]``, output, north, 835, M7, 96.592, 116.520
   ``req3_addr[13]``, input, north, 836, M5, 96.684, 116.520
   ``req3_addr[14]``, input, north, 837, M7, 96.848, 116.520
   ``req3_addr[15]``, input, north, 838, M5, 96.924, 116.520
   ``fill_out[222]``, output, north, 839, M5, 97.020, 116.520
   ``req3_addr[16]``, input, north, 840, M7, 97.104, 116.520
   ``req3_addr[17]``, input, north, 841, M5, 97.260, 116.520
   ``fill_out[223]``, output, north, 842, M7, 97.424, 116.520
   ``req3_addr[19]``, input, north, 843, M5, 97.548, 116.520
   ``req3_addr[18]``, input, north, 844, M7, 97.552, 116.520
   ``req3_addr[20]``, input, north, 845, M7, 97.680, 116.520
   ``req3_addr[21]``, input, north, 846, M5, 97.788, 116.520
   ``fill_out[224]``, output, north, 847, M5, 97.884, 116.520
   ``req3_addr[22]``, input, north, 848, M7, 98.000, 116.520
   ``req3_addr[23]``, input, north, 849, M5, 98.172, 116.520
   ``fill_out[225]``, output, north, 850, M7, 98.320, 116.520
   ``req3_addr[24]``, input, north, 851, M7, 98.448, 116.520
   ``req3_addr[25]``, input, north, 852, M5, 98.460, 116.520
   ``req3_addr[26]``, input, north, 853, M7, 98.576, 116.520
   ``fill_out[226]``, output, north, 854, M5, 98.748, 116.520
   ``req3_addr[27]``, input, north, 855, M5, 98.844, 116.520
   ``req3_addr[28]``, input, north, 856, M7, 98.896, 116.520
   ``req3_addr[29]``, input, north, 857, M5, 99.036, 116.520
   ``fill_out[227]``, output, north, 858, M7, 99.152, 116.520
   ``req3_addr[30]``, input, north, 859, M7, 99.280, 116.520
   ``req3_addr[31]``, input, north, 860, M5, 99.324, 116.520
   ``req3_addr[32]``, input, north, 861, M7, 99.472, 116.520
   ``fill_out[228]``, output, north, 862, M5, 99.564, 116.520
   ``req3_addr[33]``, input, north, 863, M5, 99.660, 116.520
   ``req3_addr[34]``, input, north, 864, M7, 99.792, 116.520
   ``req3_addr[35]``, input, north, 865, M5, 99.900, 116.520
   ``fill_out[229]``, output, north, 866, M7, 99.984, 116.520
   ``req3_addr[36]``, input, north, 867, M7, 100.112, 116.520
   ``req3_addr[37]``, input, north, 868, M5, 100.188, 116.520
   ``req3_addr[38]``, input, north, 869, M7, 100.368, 116.520
   ``fill_out[230]``, output, north, 870, M5, 100.428, 116.520
   ``req3_addr[39]``, input, north, 871, M5, 100.524, 116.520
   ``req3_data[0]``, input, north, 872, M7, 100.624, 116.520
   ``req3_data[1]``, input, north, 873, M5, 100.812, 116.520
   ``fill_out[231]``, output, north, 874, M7, 100.880, 116.520
   ``req3_data[2]``, input, north, 875, M7, 101.008, 116.520
   ``req3_data[3]``, input, north, 876, M5, 101.100, 116.520
   ``req3_data[4]``, input, north, 877, M7, 101.264, 116.520
   ``fill_out[232]``, output, north, 878, M5, 101.292, 116.520
   ``req3_data[5]``, input, north, 879, M5, 101.388, 116.520
   ``req3_data[6]``, input, north, 880, M7, 101.520, 116.520
   ``req3_data[7]``, input, north, 881, M5, 101.676, 116.520
   ``fill_out[233]``, output, north, 882, M7, 101.712, 116.520
   ``req3_data[8]``, input, north, 883, M7, 101.840, 116.520
   ``req3_data[9]``, input, north, 884, M5, 101.964, 116.520
   ``req3_data[10]``, input, north, 885, M7, 102.096, 116.520
   ``fill_out[234]``, output, north, 886, M5, 102.156, 116.520
   ``req3_data[11]``, input, north, 887, M5, 102.252, 116.520
   ``req3_data[12]``, input, north, 888, M7, 102.416, 116.520
   ``req3_data[13]``, input, north, 889, M5, 102.540, 116.520
   ``fill_out[235]``, output, north, 890, M7, 102.544, 116.520
   ``req3_data[14]``, input, north, 891, M7, 102.672, 116.520
   ``req3_data[15]``, input, north, 892, M5, 102.828, 116.520
   ``req3_data[16]``, input, north, 893, M7, 102.992, 116.520
   ``fill_out[236]``, output, north, 894, M5, 103.020, 116.520
   ``req3_data[17]``, input, north, 895, M5, 103.164, 116.520
   ``req3_data[18]``, input, north, 896, M7, 103.312, 116.520
   ``fill_out[237]``, output, north, 897, M7, 103.440, 116.520
   ``req3_data[19]``, input, north, 898, M5, 103.452, 116.520
   ``req3_data[20]``, input, north, 899, M7, 103.568, 116.520
   ``req3_data[21]``, input, north, 900, M5, 103.740, 116.520
   ``fill_out[238]``, output, north, 901, M5, 103.836, 116.520
   ``req3_data[22]``, input, north, 902, M7, 103.888, 116.520
   ``req3_data[23]``, input, north, 903, M5, 104.028, 116.520
   ``req3_data[24]``, input, north, 904, M7, 104.144, 116.520
   ``fill_out[239]``, output, north, 905, M7, 104.272, 116.520
   ``req3_data[25]``, input, north, 906, M5, 104.316, 116.520
   ``req3_data[26]``, input, north, 907, M7, 104.464, 116.520
   ``req3_data[27]``, input, north, 908, M5, 104.604, 116.520
   ``fill_out[240]``, output, north, 909, M5, 104.700, 116.520
   ``req3_data[28]``, input, north, 910, M7, 104.784, 116.520
   ``req3_data[29]``, input, north, 911, M5, 104.892, 116.520
   ``req3_data[30]``, input, north, 912, M7, 104.976, 116.520
   ``fill_out[241]``, output, north, 913, M7, 105.104, 116.520
   ``req3_data[31]``, input, north, 914, M5, 105.180, 116.520
   ``req3_data[32]``, input, north, 915, M7, 105.360, 116.520
   ``req3_data[33]``, input, north, 916, M5, 105.468, 116.520
   ``fill_out[242]``, output, north, 917, M5, 105.564, 116.520
   ``req3_data[34]``, input, north, 918, M7, 105.616, 116.520
   ``req3_data[35]``, input, north, 919, M5, 105.804, 116.520
   ``req3_data[36]``, input, north, 920, M7, 105.872, 116.520
   ``fill_out[243]``, output, north, 921, M7, 106.000, 116.520
   ``req3_data[37]``, input, north, 922, M5, 106.092, 116.520
   ``req3_data[38]``, input, north, 923, M7, 106.256, 116.520
   ``req3_data[39]``, input, north, 924, M5, 106.332, 116.520
   ``fill_out[244]``, output, north, 925, M5, 106.428, 116.520
   ``req3_data[40]``, input, north, 926, M7, 106.512, 116.520
   ``req3_data[41]``, input, north, 927, M5, 106.668, 116.520
   ``fill_out[245]``, output, north, 928, M7, 106.832, 116.520
   ``req3_data[43]``, input, north, 929, M5, 106.956, 116.520
   ``req3_data[42]``, input, north, 930, M7, 106.960, 116.520
   ``req3_data[44]``, input, north, 931, M7, 107.088, 116.520
   ``fill_out[246]``, output, north, 932, M5, 107.244, 116.520
   ``req3_data[45]``, input, north, 933, M5, 107.340, 116.520
   ``req3_data[46]``, input, north, 934, M7, 107.408, 116.520
   ``req3_data[47]``, input, north, 935, M5, 107.532, 116.520
   ``fill_out[247]``, output, north, 936, M7, 107.664, 116.520
   ``req3_data[48]``, input, north, 937, M7, 107.792, 116.520
   ``req3_data[49]``, input, north, 938, M5, 107.820, 116.520
   ``req3_data[50]``, input, north, 939, M7, 107.984, 116.520
   ``fill_out[248]``, output, north, 940, M5, 108.108, 116.520
   ``req3_data[51]``, input, north, 941, M5, 108.204, 116.520
   ``req3_data[52]``, input, north, 942, M7, 108.304, 116.520
   ``req3_data[53]``, input, north, 943, M5, 108.444, 116.520
   ``fill_out[249]``, output, north, 944, M7, 108.560, 116.520
   ``req3_data[54]``, input, north, 945, M7, 108.688, 116.520
   ``req3_data[55]``, input, north, 946, M5, 108.732, 116.520
   ``req3_data[56]``, input, north, 947, M7, 108.880, 116.520
   ``fill_out[250]``, output, north, 948, M5, 108.972, 116.520
   ``req3_data[57]``, input, north, 949, M5, 109.068, 116.520
   ``req3_data[58]``, input, north, 950, M7, 109.136, 116.520
   ``req3_data[59]``, input, north, 951, M5, 109.308, 116.520
   ``fill_out[251]``, output, north, 952, M7, 109.392, 116.520
   ``req3_data[60]``, input, north, 953, M7, 109.520, 116.520
   ``req3_data[61]``, input, north, 954, M5, 109.596, 116.520
   ``req3_data[62]``, input, north, 955, M7, 109.776, 116.520
   ``fill_out[252]``, output, north, 956, M5, 109.836, 116.520
   ``req3_data[63]``, input, north, 957, M5, 109.932, 116.520
   ``req3_mask[0]``, input, north, 958, M7, 110.032, 116.520
   ``req3_mask[1]``, input, north, 959, M5, 110.172, 116.520
   ``fill_out[253]``, output, north, 960, M7, 110.224, 116.520
   ``req3_mask[2]``, input, north, 961, M7, 110.352, 116.520
   ``req3_mask[3]``, input, north, 962, M5, 110.508, 116.520
   ``req3_mask[4]``, input, north, 963, M7, 110.608, 116.520
   ``fill_out[254]``, output, north, 964, M5, 110.652, 116.520
   ``req3_mask[5]``, input, north, 965, M5, 110.796, 116.520
   ``req3_mask[6]``, input, north, 966, M7, 110.928, 116.520
   ``req3_mask[7]``, input, north, 967, M5, 111.084, 116.520
   ``fill_out[255]``, output, north, 968, M7, 111.120, 116.520
   ``req3_wait_en``, input, north, 969, M7, 111.248, 116.520
   ``req3_wait_token[0]``, input, north, 970, M5, 111.372, 116.520
   ``req3_wait_token[1]``, input, north, 971, M7, 111.504, 116.520
   ``fill_out[256]``, output, north, 972, M5, 111.516, 116.520
   ``req3_wait_token[2]``, input, north, 973, M5, 111.660, 116.520
   ``req3_wait_token[3]``, input, north, 974, M7, 111.824, 116.520
   ``req3_wait_token[4]``, input, north, 975, M5, 111.948, 116.520
   ``fill_out[257]``, output, north, 976, M7, 111.952, 116.520
   ``req3_wait_token[5]``, input, north, 977, M7, 112.080, 116.520
   ``req3_wait_token[6]``, input, north, 978, M5, 112.236, 116.520
   ``fill_out[258]``, output, north, 979, M5, 112.380, 116.520
   ``req3_wait_token[7]``, input, north, 980, M7, 112.400, 116.520
   ``req3_rel_en``, input, north, 981, M5, 112.524, 116.520
   ``req3_rel_token[0]``, input, north, 982, M7, 112.656, 116.520
   ``fill_out[259]``, output, north, 983, M7, 112.784, 116.520
   ``req3_rel_token[1]``, input, north, 984, M5, 112.860, 116.520
   ``req3_rel_token[2]``, input, north, 985, M7, 112.976, 116.520
   ``req3_rel_token[3]``, input, north, 986, M5, 113.148, 116.520
   ``fill_out[260]``, output, north, 987, M5, 113.244, 116.520
   ``req3_rel_token[4]``, input, north, 988, M7, 113.296, 116.520
   ``req3_rel_token[5]``, input, north, 989, M5, 113.436, 116.520
   ``req3_rel_token[6]``, input, north, 990, M7, 113.552, 116.520
   ``fill_out[261]``, output, north, 991, M7, 113.680, 116.520
   ``req3_rel_token[7]``, input, north, 992, M5, 113.724, 116.520
   ``rsp3_valid``, output, north, 993, M7, 113.872, 116.520
   ``rsp3_ready``, input, north, 994, M5, 113.964, 116.520
   ``fill_out[262]``, output, north, 995, M5, 114.060, 116.520
   ``rsp3_data[0]``, output, north, 996, M7, 114.128, 116.520
   ``rsp3_data[1]``, output, north, 997, M5, 114.300, 116.520
   ``rsp3_data[2]``, output, north, 998, M7, 114.384, 116.520
   ``fill_out[263]``, output, north, 999, M7, 114.512, 116.520
   ``rsp3_data[3]``, output, north, 1000, M5, 114.588, 116.520
   ``rsp3_data[4]``, output, north, 1001, M7, 114.768, 116.520
   ``rsp3_data[5]``, output, north, 1002, M5, 114.828, 116.520
   ``fill_out[264]``, output, north, 1003, M5, 114.924, 116.520
   ``rsp3_data[6]``, output, north, 1004, M7, 115.024, 116.520
   ``rsp3_data[7]``, output, north, 1005, M5, 115.212, 116.520
   ``fill_out[265]``, output, north, 1006, M7, 115.344, 116.520
   ``rsp3_data[8]``, output, north, 1007, M7, 115.472, 116.520
   ``rsp3_data[9]``, output, north, 1008, M5, 115.500, 116.520
   ``rsp3_data[10]``, output, north, 1009, M7, 115.600, 116.520
   ``fill_out[266]``, output, north, 1010, M5, 115.788, 116.520
   ``rsp3_data[11]``, output, north, 1011, M5, 115.884, 116.520
   ``rsp3_data[12]``, output, north, 1012, M7, 115.920, 116.520
   ``rsp3_data[13]``, output, north, 1013, M5, 116.076, 116.520
   ``fill_out[267]``, output, north, 1014, M7, 116.240, 116.520
   ``rsp3_data[15]``, output, north, 1015, M5, 116.364, 116.520
   ``rsp3_data[14]``, output, north, 1016, M7, 116.368, 116.520
   ``rsp3_data[16]``, output, north, 1017, M7, 116.496, 116.520
   ``fill_out[268]``, output, north, 1018, M5, 116.652, 116.520
   ``rsp3_data[17]``, output, north, 1019, M5, 116.748, 116.520
   ``rsp3_data[18]``, output, north, 1020, M7, 116.816, 116.520
   ``rsp3_data[19]``, output, north, 1021, M5, 116.940, 116.520
   ``fill_out[269]``, output, north, 1022, M7, 117.072, 116.520
   ``rsp3_data[20]``, output, north, 1023, M7, 117.200, 116.520
   ``rsp3_data[21]``, output, north, 1024, M5, 117.228, 116.520
   ``rsp3_data[22]``, output, north, 1025, M7, 117.392, 116.520
   ``fill_out[270]``, output, north, 1026, M5, 117.516, 116.520
   ``rsp3_data[23]``, output, north, 1027, M5, 117.612, 116.520
   ``rsp3_data[24]``, output, north, 1028, M7, 117.712, 116.520
   ``rsp3_data[25]``, output, north, 1029, M5, 117.852, 116.520
   ``fill_out[271]``, output, north, 1030, M7, 117.904, 116.520
   ``rsp3_data[26]``, output, north, 1031, M7, 118.032, 116.520
   ``rsp3_data[27]``, output, north, 1032, M5, 118.140, 116.520
   ``rsp3_data[28]``, output, north, 1033, M7, 118.288, 116.520
   ``fill_out[272]``, output, north, 1034, M5, 118.332, 116.520
   ``rsp3_data[29]``, output, north, 1035, M5, 118.428, 116.520
   ``rsp3_data[30]``, output, north, 1036, M7, 118.544, 116.520
   ``rsp3_data[31]``, output, north, 1037, M5, 118.716, 116.520
   ``fill_out[273]``, output, north, 1038, M7, 118.800, 116.520
   ``rsp3_data[32]``, output, north, 1039, M7, 118.928, 116.520
   ``rsp3_data[33]``, output, north, 1040, M5, 119.004, 116.520
   ``rsp3_data[34]``, output, north, 1041, M7, 119.184, 116.520
   ``fill_out[274]``, output, north, 1042, M5, 119.196, 116.520
   ``rsp3_data[35]``, output, north, 1043, M5, 119.292, 116.520
   ``rsp3_data[36]``, output, north, 1044, M7, 119.440, 116.520
   ``rsp3_data[37]``, output, north, 1045, M5, 119.580, 116.520
   ``fill_out[275]``, output, north, 1046, M7, 119.632, 116.520
   ``rsp3_data[38]``, output, north, 1047, M7, 119.760, 116.520
   ``rsp3_data[39]``, output, north, 1048, M5, 119.868, 116.520
   ``rsp3_data[40]``, output, north, 1049, M7, 120.016, 116.520
   ``fill_out[276]``, output, north, 1050, M5, 120.060, 116.520
   ``rsp3_data[41]``, output, north, 1051, M5, 120.204, 116.520
   ``rsp3_data[42]``, output, north, 1052, M7, 120.336, 116.520
   ``fill_out[277]``, output, north, 1053, M7, 120.464, 116.520
   ``rsp3_data[43]``, output, north, 1054, M5, 120.492, 116.520
   ``rsp3_data[44]``, output, north, 1055, M7, 120.592, 116.520
   ``rsp3_data[45]``, output, north, 1056, M5, 120.780, 116.520
   ``rsp3_data[46]``, output, north, 1057, M7, 120.912, 116.520
   ``fill_out[278]``, output, north, 1058, M5, 120.924, 116.520
   ``rsp3_data[47]``, output, north, 1059, M5, 121.068, 116.520
   ``rsp3_data[48]``, output, north, 1060, M7, 121.232, 116.520
   ``rsp3_data[49]``, output, north, 1061, M5, 121.356, 116.520
   ``fill_out[279]``, output, north, 1062, M7, 121.360, 116.520
   ``rsp3_data[50]``, output, north, 1063, M7, 121.488, 116.520
   ``rsp3_data[51]``, output, north, 1064, M5, 121.644, 116.520
   ``fill_out[280]``, output, north, 1065, M5, 121.740, 116.520
   ``rsp3_data[52]``, output, north, 1066, M7, 121.808, 116.520
   ``rsp3_data[53]``, output, north, 1067, M5, 121.932, 116.520
   ``rsp3_data[54]``, output, north, 1068, M7, 122.064, 116.520
   ``fill_out[281]``, output, north, 1069, M7, 122.192, 116.520
   ``rsp3_data[55]``, output, north, 1070, M5, 122.220, 116.520
   ``rsp3_data[56]``, output, north, 1071, M7, 122.384, 116.520
   ``rsp3_data[57]``, output, north, 1072, M5, 122.508, 116.520
   ``fill_out[282]``, output, north, 1073, M5, 122.604, 116.520
   ``rsp3_data[58]``, output, north, 1074, M7, 122.704, 116.520
   ``rsp3_data[59]``, output, north, 1075, M5, 122.844, 116.520
   ``rsp3_data[60]``, output, north, 1076, M7, 122.896, 116.520
   ``fill_out[283]``, output, north, 1077, M7, 123.024, 116.520
   ``rsp3_data[61]``, output, north, 1078, M5, 123.132, 116.520
   ``rsp3_data[62]``, output, north, 1079, M7, 123.280, 116.520
   ``rsp3_data[63]``, output, north, 1080, M5, 123.372, 116.520
   ``fill_out[284]``, output, north, 1081, M5, 123.468, 116.520
   ``tok0_valid``, input, north, 1082, M7, 123.536, 116.520
   ``tok0_ready``, output, north, 1083, M5, 123.708, 116.520
   ``tok0_id[0]``, input, north, 1084, M7, 123.792, 116.520
   ``fill_out[285]``, output, north, 1085, M7, 123.920, 116.520
   ``tok0_id[1]``, input, north, 1086, M5, 123.996, 116.520
   ``tok0_id[2]``, input, north, 1087, M7, 124.176, 116.520
   ``tok0_id[3]``, input, north, 1088, M5, 124.236, 116.520
   ``fill_out[286]``, output, north, 1089, M5, 124.332, 116.520
   ``tok0_id[4]``, input, north, 1090, M7, 124.432, 116.520
   ``tok0_id[5]``, input, north, 1091, M5, 124.572, 116.520
   ``fill_out[287]``, output, north, 1092, M7, 124.752, 116.520
   ``tok0_id[7]``, input, north, 1093, M5, 124.860, 116.520
   ``tok0_id[6]``, input, north, 1094, M7, 124.880, 116.520
   ``tok1_valid``, input, north, 1095, M5, 125.052, 116.520
   ``fill_out[288]``, output, north, 1096, M5, 125.148, 116.520
   ``tok1_ready``, output, north, 1097, M7, 125.200, 116.520
   ``tok1_id[0]``, input, north, 1098, M5, 125.340, 116.520
   ``tok1_id[1]``, input, north, 1099, M7, 125.456, 116.520
   ``fill_out[289]``, output, north, 1100, M7, 125.584, 116.520
   ``tok1_id[2]``, input, north, 1101, M5, 125.628, 116.520
   ``tok1_id[3]``, input, north, 1102, M7, 125.776, 116.520
   ``tok1_id[4]``, input, north, 1103, M5, 125.916, 116.520
   ``fill_out[290]``, output, north, 1104, M5, 126.012, 116.520
   ``tok1_id[5]``, input, north, 1105, M7, 126.032, 116.520
   ``tok1_id[6]``, input, north, 1106, M5, 126.204, 116.520
   ``tok1_id[7]``, input, north, 1107, M7, 126.352, 116.520
   ``fill_out[291]``, output, north, 1108, M7, 126.480, 116.520
   ``req4_valid``, input, north, 1109, M5, 126.492, 116.520
   ``req4_ready``, output, north, 1110, M7, 126.672, 116.520
   ``req4_store``, input, north, 1111, M5, 126.780, 116.520
   ``fill_out[292]``, output, north, 1112, M5, 126.876, 116.520
   ``req4_addr[0]``, input, north, 1113, M7, 126.928, 116.520
   ``req4_addr[1]``, input, north, 1114, M5, 127.068, 116.520
   ``req4_addr[2]``, input, north, 1115, M7, 127.184, 116.520
   ``fill_out[293]``, output, north, 1116, M7, 127.312, 116.520
   ``req4_addr[3]``, input, north, 1117, M5, 127.356, 116.520
   ``req4_addr[4]``, input, north, 1118, M7, 127.504, 116.520
   ``req4_addr[5]``, input, north, 1119, M5, 127.644, 116.520
   ``fill_out[294]``, output, north, 1120, M5, 127.740, 116.520
   ``req4_addr[6]``, input, north, 1121, M7, 127.824, 116.520
   ``req4_addr[7]``, input, north, 1122, M5, 127.980, 116.520
   ``fill_out[295]``, output, north, 1123, M7, 128.144, 116.520
   ``req4_addr[9]``, input, north, 1124, M5, 128.268, 116.520
   ``req4_addr[8]``, input, north, 1125, M7, 128.272, 116.520
   ``req4_addr[10]``, input, north, 1126, M7, 128.400, 116.520
   ``req4_addr[11]``, input, north, 1127, M5, 128.508, 116.520
   ``fill_out[296]``, output, north, 1128, M5, 128.604, 116.520
   ``req4_addr[12]``, input, north, 1129, M7, 128.720, 116.520
   ``req4_addr[13]``, input, north, 1130, M5, 128.844, 116.520
   ``fill_out[297]``, output, north, 1131, M7, 128.976, 116.520
   ``req4_addr[14]``, input, north, 1132, M7, 129.104, 116.520
   ``req4_addr[15]``, input, north, 1133, M5, 129.132, 116.520
   ``req4_addr[16]``, input, north, 1134, M7, 129.296, 116.520
   ``fill_out[298]``, output, north, 1135, M5, 129.420, 116.520
   ``req4_addr[17]``, input, north, 1136, M5, 129.516, 116.520
   ``req4_addr[18]``, input, north, 1137, M7, 129.552, 116.520
   ``req4_addr[19]``, input, north, 1138, M5, 129.708, 116.520
   ``fill_out[299]``, output, north, 1139, M7, 129.872, 116.520
   ``req4_addr[20]``, input, north, 1140, M7, 130.000, 116.520
   ``req4_addr[21]``, input, north, 1141, M5, 130.044, 116.520
   ``req4_addr[22]``, input, north, 1142, M7, 130.192, 116.520
   ``fill_out[300]``, output, north, 1143, M5, 130.284, 116.520
   ``req4_addr[23]``, input, north, 1144, M5, 130.380, 116.520
   ``req4_addr[24]``, input, north, 1145, M7, 130.448, 116.520
   ``req4_addr[25]``, input, north, 1146, M5, 130.620, 116.520
   ``fill_out[301]``, output, north, 1147, M7, 130.704, 116.520
   ``req4_addr[26]``, input, north, 1148, M7, 130.832, 116.520
   ``req4_addr[27]``, input, north, 1149, M5, 130.908, 116.520
   ``req4_addr[28]``, input, north, 1150, M7, 131.024, 116.520
   ``fill_out[302]``, output, north, 1151, M5, 131.148, 116.520
   ``req4_addr[29]``, input, north, 1152, M5, 131.244, 116.520
   ``req4_addr[30]``, input, north, 1153, M7, 131.344, 116.520
   ``req4_addr[31]``, input, north, 1154, M5, 131.484, 116.520
   ``fill_out[303]``, output, north, 1155, M7, 131.536, 116.520
   ``req4_addr[32]``, input, north, 1156, M7, 131.664, 116.520
   ``req4_addr[33]``, input, north, 1157, M5, 131.772, 116.520
   ``req4_addr[34]``, input, north, 1158, M7, 131.920, 116.520
   ``fill_out[304]``, output, north, 1159, M5, 132.012, 116.520
   ``req4_addr[35]``, input, north, 1160, M5, 132.108, 116.520
   ``req4_addr[36]``, input, north, 1161, M7, 132.240, 116.520
   ``req4_addr[37]``, input, north, 1162, M5, 132.396, 116.520
   ``fill_out[305]``, output, north, 1163, M7, 132.432, 116.520
   ``req4_addr[38]``, input, north, 1164, M7, 132.560, 116.520
   ``req4_addr[39]``, input, north, 1165, M5, 132.684, 116.520
   ``req4_data[0]``, input, north, 1166, M7, 132.816, 116.520
   ``fill_out[306]``, output, north, 1167, M5, 132.828, 116.520
   ``req4_data[1]``, input, north, 1168, M5, 132.972, 116.520
   ``req4_data[2]``, input, north, 1169, M7, 133.136, 116.520
   ``req4_data[3]``, input, north, 1170, M5, 133.260, 116.520
   ``fill_out[307]``, output, north, 1171, M7, 133.264, 116.520
   ``req4_data[4]``, input, north, 1172, M7, 133.392, 116.520
   ``req4_data[5]``, input, north, 1173, M5, 133.548, 116.520
   ``fill_out[308]``, output, north, 1174, M5, 133.692, 116.520
   ``req4_data[6]``, input, north, 1175, M7, 133.712, 116.520
   ``req4_data[7]``, input, north, 1176, M5, 133.836, 116.520
   ``req4_data[8]``, input, north, 1177, M7, 133.968, 116.520
   ``fill_out[309]``, output, north, 1178, M7, 134.096, 116.520
   ``req4_data[9]``, input, north, 1179, M5, 134.124, 116.520
   ``req4_data[10]``, input, north, 1180, M7, 134.288, 116.520
   ``req4_data[11]``, input, north, 1181, M5, 134.412, 116.520
   ``fill_out[310]``, output, north, 1182, M5, 134.556, 116.520
   ``req4_data[12]``, input, north, 1183, M7, 134.608, 116.520
   ``req4_data[13]``, input, north, 1184, M5, 134.700, 116.520
   ``req4_data[14]``, input, north, 1185, M7, 134.864, 116.520
   ``fill_out[311]``, output, north, 1186, M7, 134.992, 116.520
   ``req4_data[15]``, input, north, 1187, M5, 135.036, 116.520
   ``req4_data[16]``, input, north, 1188, M7, 135.184, 116.520
   ``req4_data[17]``, input, north, 1189, M5, 135.324, 116.520
   ``fill_out[312]``, output, north, 1190, M5, 135.420, 116.520
   ``req4_data[18]``, input, north, 1191, M7, 135.440, 116.520
   ``req4_data[19]``, input, north, 1192, M5, 135.612, 116.520
   ``req4_data[20]``, input, north, 1193, M7, 135.696, 116.520
   ``fill_out[313]``, output, north, 1194, M7, 135.824, 116.520
   ``req4_data[21]``, input, north, 1195, M5, 135.900, 116.520
   ``req4_data[22]``, input, north, 1196, M7, 136.016, 116.520
   ``req4_data[23]``, input, north, 1197, M5, 136.140, 116.520
   ``fill_out[314]``, output, north, 1198, M5, 136.236, 116.520
   ``req4_data[24]``, input, north, 1199, M7, 136.336, 116.520
   ``req4_data[25]``, input, north, 1200, M5, 136.476, 116.520
   ``fill_out[315]``, output, north, 1201, M7, 136.656, 116.520
   ``req4_data[27]``, input, north, 1202, M5, 136.764, 116.520
   ``req4_data[26]``, input, north, 1203, M7, 136.784, 116.520
   ``req4_data[28]``, input, north, 1204, M7, 136.912, 116.520
   ``req4_data[29]``, input, north, 1205, M5, 137.004, 116.520
   ``fill_out[316]``, output, north, 1206, M5, 137.100, 116.520
   ``req4_data[30]``, input, north, 1207, M7, 137.232, 116.520
   ``req4_data[31]``, input, north, 1208, M5, 137.388, 116.520
   ``req4_data[32]``, input, north, 1209, M7, 137.424, 116.520
   ``fill_out[317]``, output, north, 1210, M7, 137.552, 116.520
   ``req4_data[33]``, input, north, 1211, M5, 137.676, 116.520
   ``req4_data[34]``, input, north, 1212, M7, 137.808, 116.520
   ``fill_out[318]``, output, north, 1213, M5, 137.964, 116.520
   ``req4_data[35]``, input, north, 1214, M5, 138.060, 116.520
   ``req4_data[36]``, input, north, 1215, M7, 138.128, 116.520
   ``req4_data[37]``, input, north, 1216, M5, 138.252, 116.520
   ``fill_out[319]``, output, north, 1217, M7, 138.384, 116.520
   ``req4_data[38]``, input, north, 1218, M7, 138.512, 116.520
   ``req4_data[39]``, input, north, 1219, M5, 138.540, 116.520
   ``req4_data[40]``, input, north, 1220, M7, 138.704, 116.520
   ``fill_out[320]``, output, north, 1221, M5, 138.828, 116.520
   ``req4_data[41]``, input, north, 1222, M5, 138.924, 116.520
   ``req4_data[42]``, input, north, 1223, M7, 138.960, 116.520
   ``req4_data[43]``, input, north, 1224, M5, 139.116, 116.520
   ``fill_out[321]``, output, north, 1225, M7, 139.216, 116.520
   ``req4_data[44]``, input, north, 1226, M7, 139.344, 116.520
   ``req4_data[45]``, input, north, 1227, M5, 139.404, 116.520
   ``req4_data[46]``, input, north, 1228, M7, 139.600, 116.520
   ``fill_out[322]``, output, north, 1229, M5, 139.644, 116.520
   ``req4_data[47]``, input, north, 1230, M5, 139.740, 116.520
   ``req4_data[48]``, input, north, 1231, M7, 139.856, 116.520
   ``req4_data[49]``, input, north, 1232, M5, 140.028, 116.520
   ``fill_out[323]``, output, north, 1233, M7, 140.112, 116.520
   ``req4_data[50]``, input, north, 1234, M7, 140.240, 116.520
   ``req4_data[51]``, input, north, 1235, M5, 140.316, 116.520
   ``req4_data[52]``, input, north, 1236, M7, 140.432, 116.520
   ``fill_out[324]``, output, north, 1237, M5, 140.508, 116.520
   ``req4_data[53]``, input, north, 1238, M5, 140.604, 116.520
   ``req4_data[54]``, input, north, 1239, M7, 140.752, 116.520
   ``req4_data[55]``, input, north, 1240, M5, 140.892, 116.520
   ``fill_out[325]``, output, north, 1241, M7, 140.944, 116.520
   ``req4_data[56]``, input, north, 1242, M7, 141.072, 116.520
   ``req4_data[57]``, input, north, 1243, M5, 141.180, 116.520
   ``req4_data[58]``, input, north, 1244, M7, 141.328, 116.520
   ``fill_out[326]``, output, north, 1245, M5, 141.372, 116.520
   ``req4_data[59]``, input, north, 1246, M5, 141.468, 116.520
   ``req4_data[60]``, input, north, 1247, M7, 141.648, 116.520
   ``req4_data[61]``, input, north, 1248, M5, 141.756, 116.520
   ``fill_out[327]``, output, north, 1249, M7, 141.776, 116.520
   ``req4_data[62]``, input, north, 1250, M7, 141.904, 116.520
   ``req4_data[63]``, input, north, 1251, M5, 142.092, 116.520
   ``req4_mask[0]``, input, north, 1252, M7, 142.224, 116.520
   ``fill_out[328]``, output, north, 1253, M5, 142.236, 116.520
   ``req4_mask[1]``, input, north, 1254, M5, 142.380, 116.520
   ``req4_mask[2]``, input, north, 1255, M7, 142.480, 116.520
   ``req4_mask[3]``, input, north, 1256, M5, 142.668, 116.520
   ``fill_out[329]``, output, north, 1257, M7, 142.672, 116.520
   ``req4_mask[4]``, input, north, 1258, M7, 142.800, 116.520
   ``req4_mask[5]``, input, north, 1259, M5, 142.956, 116.520
   ``fill_out[330]``, output, north, 1260, M5, 143.100, 116.520
   ``req4_mask[6]``, input, north, 1261, M7, 143.120, 116.520
   ``req4_mask[7]``, input, north, 1262, M5, 143.244, 116.520
   ``req4_wait_en``, input, north, 1263, M7, 143.376, 116.520
   ``fill_out[331]``, output, north, 1264, M7, 143.504, 116.520
   ``req4_wait_token[0]``, input, north, 1265, M5, 143.532, 116.520
   ``req4_wait_token[1]``, input, north, 1266, M7, 143.696, 116.520
   ``req4_wait_token[2]``, input, north, 1267, M5, 143.820, 116.520
   ``fill_out[332]``, output, north, 1268, M5, 143.916, 116.520
   ``req4_wait_token[3]``, input, north, 1269, M7, 143.952, 116.520
   ``req4_wait_token[4]``, input, north, 1270, M5, 144.108, 116.520
   ``req4_wait_token[5]``, input, north, 1271, M7, 144.208, 116.520
   ``fill_out[333]``, output, north, 1272, M7, 144.336, 116.520
   ``req4_wait_token[6]``, input, north, 1273, M5, 144.396, 116.520
   ``req4_wait_token[7]``, input, north, 1274, M7, 144.592, 116.520
   ``req4_rel_en``, input, north, 1275, M5, 144.684, 116.520
   ``fill_out[334]``, output, north, 1276, M5, 144.780, 116.520
   ``req4_rel_token[0]``, input, north, 1277, M7, 144.848, 116.520
   ``req4_rel_token[1]``, input, north, 1278, M5, 145.020, 116.520
   ``req4_rel_token[2]``, input, north, 1279, M7, 145.104, 116.520
   ``fill_out[335]``, output, north, 1280, M7, 145.232, 116.520
   ``req4_rel_token[3]``, input, north, 1281, M5, 145.308, 116.520
   ``req4_rel_token[4]``, input, north, 1282, M7, 145.424, 116.520
   ``req4_rel_token[5]``, input, north, 1283, M5, 145.548, 116.520
   ``fill_out[336]``, output, north, 1284, M5, 145.644, 116.520
   ``req4_rel_token[6]``, input, north, 1285, M7, 145.744, 116.520
   ``req4_rel_token[7]``, input, north, 1286, M5, 145.884, 116.520
   ``fill_out[337]``, output, north, 1287, M7, 146.064, 116.520
   ``rsp4_ready``, input, north, 1288, M5, 146.172, 116.520
   ``rsp4_valid``, output, north, 1289, M7, 146.192, 116.520
   ``rsp4_data[0]``, output, north, 1290, M7, 146.320, 116.520
   ``rsp4_data[1]``, output, north, 1291, M5, 146.412, 116.520
   ``fill_out[338]``, output, north, 1292, M5, 146.508, 116.520
   ``rsp4_data[2]``, output, north, 1293, M7, 146.640, 116.520
   ``rsp4_data[3]``, output, north, 1294, M5, 146.748, 116.520
   ``fill_out[339]``, output, north, 1295, M7, 146.896, 116.520
   ``rsp4_data[4]``, output, north, 1296, M7, 147.024, 116.520
   ``rsp4_data[5]``, output, north, 1297, M5, 147.084, 116.520
   ``rsp4_data[6]``, output, north, 1298, M7, 147.216, 116.520
   ``fill_out[340]``, output, north, 1299, M5, 147.324, 116.520
   ``rsp4_data[7]``, output, north, 1300, M5, 147.420, 116.520
   ``rsp4_data[8]``, output, north, 1301, M7, 147.472, 116.520
   ``rsp4_data[9]``, output, north, 1302, M5, 147.660, 116.520
   ``fill_out[341]``, output, north, 1303, M7, 147.792, 116.520
   ``rsp4_data[10]``, output, north, 1304, M7, 147.920, 116.520
   ``rsp4_data[11]``, output, north, 1305, M5, 147.948, 116.520
   ``rsp4_data[12]``, output, north, 1306, M7, 148.112, 116.520
   ``fill_out[342]``, output, north, 1307, M5, 148.188, 116.520
   ``rsp4_data[13]``, output, north, 1308, M5, 148.284, 116.520
   ``rsp4_data[14]``, output, north, 1309, M7, 148.368, 116.520
   ``rsp4_data[15]``, output, north, 1310, M5, 148.524, 116.520
   ``fill_out[343]``, output, north, 1311, M7, 148.624, 116.520
   ``rsp4_data[16]``, output, north, 1312, M7, 148.752, 116.520
   ``rsp4_data[17]``, output, north, 1313, M5, 148.812, 116.520
   ``rsp4_data[18]``, output, north, 1314, M7, 148.944, 116.520
   ``fill_out[344]``, output, north, 1315, M5, 149.052, 116.520
   ``rsp4_data[19]``, output, north, 1316, M5, 149.148, 116.520
   ``rsp4_data[20]``, output, north, 1317, M7, 149.264, 116.520
   ``rsp4_data[21]``, output, north, 1318, M5, 149.436, 116.520
   ``fill_out[345]``, output, north, 1319, M7, 149.456, 116.520
   ``rsp4_data[22]``, output, north, 1320, M7, 149.584, 116.520
   ``rsp4_data[23]``, output, north, 1321, M5, 149.724, 116.520
   ``rsp4_data[24]``, output, north, 1322, M7, 149.840, 116.520
   ``fill_out[346]``, output, north, 1323, M5, 149.916, 116.520
   ``rsp4_data[25]``, output, north, 1324, M5, 150.012, 116.520
   ``rsp4_data[26]``, output, north, 1325, M7, 150.160, 116.520
   ``rsp4_data[27]``, output, north, 1326, M5, 150.300, 116.520
   ``fill_out[347]``, output, north, 1327, M7, 150.352, 116.520
   ``rsp4_data[28]``, output, north, 1328, M7, 150.480, 116.520
   ``rsp4_data[29]``, output, north, 1329, M5, 150.588, 116.520
   ``fill_out[348]``, output, north, 1330, M5, 150.732, 116.520
   ``rsp4_data[30]``, output, north, 1331, M7, 150.736, 116.520
   ``rsp4_data[31]``, output, north, 1332, M5, 150.876, 116.520
   ``rsp4_data[32]``, output, north, 1333, M7, 151.056, 116.520
   ``rsp4_data[33]``, output, north, 1334, M5, 151.164, 116.520
   ``fill_out[349]``, output, north, 1335, M7, 151.184, 116.520
   ``rsp4_data[34]``, output, north, 1336, M7, 151.312, 116.520
   ``rsp4_data[35]``, output, north, 1337, M5, 151.452, 116.520
   ``fill_out[350]``, output, north, 1338, M5, 151.596, 116.520
   ``rsp4_data[36]``, output, north, 1339, M7, 151.632, 116.520
   ``rsp4_data[37]``, output, north, 1340, M5, 151.740, 116.520
   ``rsp4_data[38]``, output, north, 1341, M7, 151.888, 116.520
   ``fill_out[351]``, output, north, 1342, M7, 152.016, 116.520
   ``rsp4_data[39]``, output, north, 1343, M5, 152.076, 116.520
   ``rsp4_data[40]``, output, north, 1344, M7, 152.208, 116.520
   ``rsp4_data[41]``, output, north, 1345, M5, 152.364, 116.520
   ``fill_out[352]``, output, north, 1346, M5, 152.460, 116.520
   ``rsp4_data[42]``, output, north, 1347, M7, 152.528, 116.520
   ``rsp4_data[43]``, output, north, 1348, M5, 152.652, 116.520
   ``rsp4_data[44]``, output, north, 1349, M7, 152.784, 116.520
   ``fill_out[353]``, output, north, 1350, M7, 152.912, 116.520
   ``rsp4_data[45]``, output, north, 1351, M5, 152.940, 116.520
   ``rsp4_data[46]``, output, north, 1352, M7, 153.104, 116.520
   ``rsp4_data[47]``, output, north, 1353, M5, 153.228, 116.520
   ``fill_out[354]``, output, north, 1354, M5, 153.324, 116.520
   ``rsp4_data[48]``, output, north, 1355, M7, 153.360, 116.520
   ``rsp4_data[49]``, output, north, 1356, M5, 153.516, 116.520
   ``rsp4_data[50]``, output, north, 1357, M7, 153.616, 116.520
   ``fill_out[355]``, output, north, 1358, M7, 153.744, 116.520
   ``rsp4_data[51]``, output, north, 1359, M5, 153.804, 116.520
   ``rsp4_data[52]``, output, north, 1360, M7, 153.936, 116.520
   ``rsp4_data[53]``, output, north, 1361, M5, 154.044, 116.520
   ``fill_out[356]``, output, north, 1362, M5, 154.140, 116.520
   ``rsp4_data[54]``, output, north, 1363, M7, 154.256, 116.520
   ``rsp4_data[55]``, output, north, 1364, M5, 154.428, 116.520
   ``fill_out[357]``, output, north, 1365, M7, 154.576, 116.520
   ``rsp4_data[56]``, output, north, 1366, M7, 154.704, 116.520
   ``rsp4_data[57]``, output, north, 1367, M5, 154.716, 116.520
   ``rsp4_data[58]``, output, north, 1368, M7, 154.832, 116.520
   ``fill_out[358]``, output, north, 1369, M5, 155.004, 116.520
   ``rsp4_data[59]``, output, north, 1370, M5, 155.100, 116.520
   ``rsp4_data[60]``, output, north, 1371, M7, 155.152, 116.520
   ``rsp4_data[61]``, output, north, 1372, M5, 155.292, 116.520
   ``rsp4_data[62]``, output, north, 1373, M7, 155.344, 116.520
   ``fill_out[359]``, output, north, 1374, M7, 155.472, 116.520
   ``rsp4_data[63]``, output, north, 1375, M5, 155.580, 116.520
   ``req5_valid``, input, north, 1376, M5, 155.724, 116.520
   ``req5_ready``, output, north, 1377, M7, 155.856, 116.520
   ``fill_out[360]``, output, north, 1378, M5, 155.868, 116.520
   ``req5_store``, input, north, 1379, M5, 156.060, 116.520
   ``req5_addr[0]``, input, north, 1380, M7, 156.176, 116.520
   ``fill_out[361]``, output, north, 1381, M7, 156.304, 116.520
   ``req5_addr[1]``, input, north, 1382, M5, 156.348, 116.520
   ``req5_addr[2]``, input, north, 1383, M7, 156.496, 116.520
   ``req5_addr[3]``, input, north, 1384, M5, 156.636, 116.520
   ``fill_out[362]``, output, north, 1385, M5, 156.732, 116.520
   ``req5_addr[4]``, input, north, 1386, M7, 156.816, 116.520
   ``req5_addr[5]``, input, north, 1387, M5, 156.972, 116.520
   ``fill_out[363]``, output, north, 1388, M7, 157.136, 116.520
   ``req5_addr[7]``, input, north, 1389, M5, 157.260, 116.520
   ``req5_addr[6]``, input, north, 1390, M7, 157.264, 116.520
   ``req5_addr[8]``, input, north, 1391, M7, 157.456, 116.520
   ``fill_out[364]``, output, north, 1392, M5, 157.596, 116.520
   ``req5_addr[9]``, input, north, 1393, M5, 157.692, 116.520
   ``req5_addr[10]``, input, north, 1394, M7, 157.712, 116.520
   ``req5_addr[11]``, input, north, 1395, M5, 157.884, 116.520
   ``fill_out[365]``, output, north, 1396, M7, 158.032, 116.520
   ``req5_addr[12]``, input, north, 1397, M7, 158.160, 116.520
   ``req5_addr[13]``, input, north, 1398, M5, 158.220, 116.520
   ``req5_addr[14]``, input, north, 1399, M7, 158.352, 116.520
   ``fill_out[366]``, output, north, 1400, M5, 158.412, 116.520
   ``req5_addr[15]``, input, north, 1401, M5, 158.508, 116.520
   ``req5_addr[16]``, input, north, 1402, M7, 158.672, 116.520
   ``req5_addr[17]``, input, north, 1403, M5, 158.796, 116.520
   ``fill_out[367]``, output, north, 1404, M7, 158.864, 116.520
   ``req5_addr[18]``, input, north, 1405, M7, 158.992, 116.520
   ``req5_addr[19]``, input, north, 1406, M5, 159.132, 116.520
   ``fill_out[368]``, output, north, 1407, M5, 159.276, 116.520
   ``req5_addr[20]``, input, north, 1408, M7, 159.312, 116.520
   ``req5_addr[21]``, input, north, 1409, M5, 159.420, 116.520
   ``req5_addr[22]``, input, north, 1410, M7, 159.568, 116.520
   ``fill_out[369]``, output, north, 1411, M7, 159.696, 116.520
   ``req5_addr[23]``, input, north, 1412, M5, 159.756, 116.520
   ``req5_addr[24]``, input, north, 1413, M7, 159.888, 116.520
   ``req5_addr[25]``, input, north, 1414, M5, 160.044, 116.520
   ``fill_out[370]``, output, north, 1415, M5, 160.140, 116.520
   ``req5_addr[26]``, input, north, 1416, M7, 160.208, 116.520
   ``req5_addr[27]``, input, north, 1417, M5, 160.380, 116.520
   ``fill_out[371]``, output, north, 1418, M7, 160.528, 116.520
   ``req5_addr[28]``, input, north, 1419, M7, 160.656, 116.520
   ``req5_addr[29]``, input, north, 1420, M5, 160.668, 116.520
   ``req5_addr[30]``, input, north, 1421, M7, 160.848, 116.520
   ``req5_addr[31]``, input, north, 1422, M5, 160.908, 116.520
   ``fill_out[372]``, output, north, 1423, M5, 161.004, 116.520
   ``req5_addr[32]``, input, north, 1424, M7, 161.104, 116.520
   ``req5_addr[33]``, input, north, 1425, M5, 161.292, 116.520
   ``fill_out[373]``, output, north, 1426, M7, 161.424, 116.520
   ``req5_addr[34]``, input, north, 1427, M7, 161.552, 116.520
   ``req5_addr[35]``, input, north, 1428, M5, 161.580, 116.520
   ``req5_addr[36]``, input, north, 1429, M7, 161.744, 116.520
   ``fill_out[374]``, output, north, 1430, M5, 161.820, 116.520
   ``req5_addr[37]``, input, north, 1431, M5, 161.916, 116.520
   ``req5_addr[38]``, input, north, 1432, M7, 162.064, 116.520
   ``req5_addr[39]``, input, north, 1433, M5, 162.204, 116.520
   ``fill_out[375]``, output, north, 1434, M7, 162.256, 116.520
   ``req5_data[0]``, input, north, 1435, M7, 162.384, 116.520
   ``req5_data[1]``, input, north, 1436, M5, 162.540, 116.520
   ``fill_out[376]``, output, north, 1437, M5, 162.684, 116.520
   ``req5_data[2]``, input, north, 1438, M7, 162.704, 116.520
   ``req5_data[3]``, input, north, 1439, M5, 162.828, 116.520
   ``req5_data[4]``, input, north, 1440, M7, 162.960, 116.520
   ``fill_out[377]``, output, north, 1441, M7, 163.088, 116.520
   ``req5_data[5]``, input, north, 1442, M5, 163.116, 116.520
   ``req5_data[6]``, input, north, 1443, M7, 163.280, 116.520
   ``req5_data[7]``, input, north, 1444, M5, 163.452, 116.520
   ``fill_out[378]``, output, north, 1445, M5, 163.548, 116.520
   ``req5_data[8]``, input, north, 1446, M7, 163.600, 116.520
   ``req5_data[9]``, input, north, 1447, M5, 163.740, 116.520
   ``req5_data[10]``, input, north, 1448, M7, 163.856, 116.520
   ``fill_out[379]``, output, north, 1449, M7, 163.984, 116.520
   ``req5_data[11]``, input, north, 1450, M5, 164.076, 116.520
   ``req5_data[12]``, input, north, 1451, M7, 164.240, 116.520
   ``req5_data[13]``, input, north, 1452, M5, 164.316, 116.520
   ``fill_out[380]``, output, north, 1453, M5, 164.412, 116.520
   ``req5_data[14]``, input, north, 1454, M7, 164.496, 116.520
   ``req5_data[15]``, input, north, 1455, M5, 164.700, 116.520
   ``fill_out[381]``, output, north, 1456, M7, 164.816, 116.520
   ``req5_data[16]``, input, north, 1457, M7, 164.944, 116.520
   ``req5_data[17]``, input, north, 1458, M5, 164.988, 116.520
   ``req5_data[18]``, input, north, 1459, M7, 165.136, 116.520
   ``fill_out[382]``, output, north, 1460, M5, 165.228, 116.520
   ``req5_data[19]``, input, north, 1461, M5, 165.324, 116.520
   ``req5_data[20]``, input, north, 1462, M7, 165.456, 116.520
   ``req5_data[21]``, input, north, 1463, M5, 165.612, 116.520
   ``fill_out[383]``, output, north, 1464, M7, 165.648, 116.520
   ``req5_data[22]``, input, north, 1465, M7, 165.776, 116.520
   ``req5_data[23]``, input, north, 1466, M5, 165.900, 116.520
   ``fill_out[384]``, output, north, 1467, M5, 166.092, 116.520
   ``req5_data[24]``, input, north, 1468, M7, 166.096, 116.520
   ``req5_data[25]``, input, north, 1469, M5, 166.236, 116.520
   ``req5_data[26]``, input, north, 1470, M7, 166.352, 116.520
   ``req5_data[27]``, input, north, 1471, M5, 166.524, 116.520
   ``fill_out[385]``, output, north, 1472, M7, 166.544, 116.520
   ``req5_data[28]``, input, north, 1473, M7, 166.672, 116.520
   ``req5_data[29]``, input, north, 1474, M5, 166.860, 116.520
   ``fill_out[386]``, output, north, 1475, M5, 166.956, 116.520
   ``req5_data[30]``, input, north, 1476, M7, 166.992, 116.520
   ``req5_data[31]``, input, north, 1477, M5, 167.148, 116.520
   ``req5_data[32]``, input, north, 1478, M7, 167.248, 116.520
   ``fill_out[387]``, output, north, 1479, M7, 167.376, 116.520
   ``req5_data[33]``, input, north, 1480, M5, 167.436, 116.520
   ``req5_data[34]``, input, north, 1481, M7, 167.632, 116.520
   ``req5_data[35]``, input, north, 1482, M5, 167.724, 116.520
   ``fill_out[388]``, output, north, 1483, M5, 167.820, 116.520
   ``req5_data[36]``, input, north, 1484, M7, 167.888, 116.520
   ``req5_data[37]``, input, north, 1485, M5, 168.060, 116.520
   ``fill_out[389]``, output, north, 1486, M7, 168.208, 116.520
   ``req5_data[38]``, input, north, 1487, M7, 168.336, 116.520
   ``req5_data[39]``, input, north, 1488, M5, 168.396, 116.520
   ``req5_data[40]``, input, north, 1489, M7, 168.528, 116.520
   ``fill_out[390]``, output, north, 1490, M5, 168.636, 116.520
   ``req5_data[41]``, input, north, 1491, M5, 168.732, 116.520
   ``req5_data[42]``, input, north, 1492, M7, 168.848, 116.520
   ``req5_data[43]``, input, north, 1493, M5, 169.020, 116.520
   ``fill_out[391]``, output, north, 1494, M7, 169.104, 116.520
   ``req5_data[44]``, input, north, 1495, M7, 169.232, 116.520
   ``req5_data[45]``, input, north, 1496, M5, 169.308, 116.520
   ``req5_data[46]``, input, north, 1497, M7, 169.488, 116.520
   ``fill_out[392]``, output, north, 1498, M5, 169.500, 116.520
   ``req5_data[47]``, input, north, 1499, M5, 169.596, 116.520
   ``req5_data[48]``, input, north, 1500, M7, 169.744, 116.520
   ``req5_data[49]``, input, north, 1501, M5, 169.932, 116.520
   ``fill_out[393]``, output, north, 1502, M7, 169.936, 116.520
   ``req5_data[50]``, input, north, 1503, M7, 170.064, 116.520
   ``req5_data[51]``, input, north, 1504, M5, 170.220, 116.520
   ``fill_out[394]``, output, north, 1505, M5, 170.364, 116.520
   ``req5_data[52]``, input, north, 1506, M7, 170.384, 116.520
   ``req5_data[53]``, input, north, 1507, M5, 170.556, 116.520
   ``req5_data[54]``, input, north, 1508, M7, 170.640, 116.520
   ``fill_out[395]``, output, north, 1509, M7, 170.768, 116.520
   ``req5_data[55]``, input, north, 1510, M5, 170.844, 116.520
   ``req5_data[56]``, input, north, 1511, M7, 171.024, 116.520
   ``req5_data[57]``, input, north, 1512, M5, 171.132, 116.520
   ``fill_out[396]``, output, north, 1513, M5, 171.228, 116.520
   ``req5_data[58]``, input, north, 1514, M7, 171.344, 116.520
   ``req5_data[59]``, input, north, 1515, M5, 171.468, 116.520
   ``req5_data[60]``, input, north, 1516, M7, 171.536, 116.520
   ``fill_out[397]``, output, north, 1517, M7, 171.664, 116.520
   ``req5_data[61]``, input, north, 1518, M5, 171.756, 116.520
   ``req5_data[62]``, input, north, 1519, M7, 171.920, 116.520
   ``fill_out[398]``, output, north, 1520, M5, 172.092, 116.520
   ``req5_data[63]``, input, north, 1521, M5, 172.188, 116.520
   ``req5_mask[0]``, input, north, 1522, M7, 172.240, 116.520
   ``req5_mask[1]``, input, north, 1523, M5, 172.380, 116.520
   ``fill_out[399]``, output, north, 1524, M7, 172.496, 116.520
   ``req5_mask[2]``, input, north, 1525, M7, 172.624, 116.520
   ``req5_mask[3]``, input, north, 1526, M5, 172.716, 116.520
   ``req5_mask[4]``, input, north, 1527, M7, 172.880, 116.520
   ``fill_out[400]``, output, north, 1528, M5, 172.908, 116.520
   ``req5_mask[5]``, input, north, 1529, M5, 173.004, 116.520
   ``req5_mask[6]``, input, north, 1530, M7, 173.136, 116.520
   ``fill_out[401]``, output, north, 1531, M7, 173.328, 116.520
   ``req5_mask[7]``, input, north, 1532, M5, 173.340, 116.520
   ``req5_wait_en``, input, north, 1533, M7, 173.456, 116.520
   ``req5_wait_token[0]``, input, north, 1534, M5, 173.628, 116.520
   ``fill_out[402]``, output, north, 1535, M5, 173.772, 116.520
   ``req5_wait_token[1]``, input, north, 1536, M7, 173.776, 116.520
   ``req5_wait_token[2]``, input, north, 1537, M5, 173.916, 116.520
   ``req5_wait_token[3]``, input, north, 1538, M7, 174.096, 116.520
   ``fill_out[403]``, output, north, 1539, M7, 174.224, 116.520
   ``req5_wait_token[4]``, input, north, 1540, M5, 174.252, 116.520
   ``req5_wait_token[5]``, input, north, 1541, M7, 174.416, 116.520
   ``req5_wait_token[6]``, input, north, 1542, M5, 174.540, 116.520
   ``fill_out[404]``, output, north, 1543, M5, 174.636, 116.520
   ``req5_wait_token[7]``, input, north, 1544, M7, 174.736, 116.520
   ``req5_rel_en``, input, north, 1545, M5, 174.876, 116.520
   ``req5_rel_token[0]``, input, north, 1546, M7, 174.928, 116.520
   ``fill_out[405]``, output, north, 1547, M7, 175.056, 116.520
   ``req5_rel_token[1]``, input, north, 1548, M5, 175.164, 116.520
   ``req5_rel_token[2]``, input, north, 1549, M7, 175.312, 116.520
   ``fill_out[406]``, output, north, 1550, M5, 175.500, 116.520
   ``req5_rel_token[3]``, input, north, 1551, M5, 175.596, 116.520
   ``req5_rel_token[4]``, input, north, 1552, M7, 175.632, 116.520
   ``req5_rel_token[5]``, input, north, 1553, M5, 175.788, 116.520
   ``fill_out[407]``, output, north, 1554, M7, 175.888, 116.520
   ``req5_rel_token[6]``, input, north, 1555, M7, 176.016, 116.520
   ``req5_rel_token[7]``, input, north, 1556, M5, 176.076, 116.520
   ``rsp5_valid``, output, north, 1557, M7, 176.272, 116.520
   ``fill_out[408]``, output, north, 1558, M5, 176.316, 116.520
   ``rsp5_ready``, input, north, 1559, M5, 176.412, 116.520
   ``rsp5_data[0]``, output, north, 1560, M7, 176.528, 116.520
   ``rsp5_data[1]``, output, north, 1561, M5, 176.700, 116.520
   ``fill_out[409]``, output, north, 1562, M7, 176.784, 116.520
   ``rsp5_data[2]``, output, north, 1563, M7, 176.912, 116.520
   ``rsp5_data[3]``, output, north, 1564, M5, 177.036, 116.520
   ``rsp5_data[4]``, output, north, 1565, M7, 177.168, 116.520
   ``fill_out[410]``, output, north, 1566, M5, 177.180, 116.520
   ``rsp5_data[5]``, output, north, 1567, M5, 177.324, 116.520
   ``rsp5_data[6]``, output, north, 1568, M7, 177.488, 116.520
   ``fill_out[411]``, output, north, 1569, M7, 177.616, 116.520
   ``rsp5_data[7]``, output, north, 1570, M5, 177.660, 116.520
   ``rsp5_data[8]``, output, north, 1571, M7, 177.808, 116.520
   ``rsp5_data[9]``, output, north, 1572, M5, 177.948, 116.520
   ``fill_out[412]``, output, north, 1573, M5, 178.044, 116.520
   ``rsp5_data[10]``, output, north, 1574, M7, 178.128, 116.520
   ``rsp5_data[11]``, output, north, 1575, M5, 178.236, 116.520
   ``rsp5_data[12]``, output, north, 1576, M7, 178.320, 116.520
   ``fill_out[413]``, output, north, 1577, M7, 178.448, 116.520
   ``rsp5_data[13]``, output, north, 1578, M5, 178.572, 116.520
   ``rsp5_data[14]``, output, north, 1579, M7, 178.704, 116.520
   ``rsp5_data[15]``, output, north, 1580, M5, 178.812, 116.520
   ``fill_out[414]``, output, north, 1581, M5, 178.908, 116.520
   ``rsp5_data[16]``, output, north, 1582, M7, 179.024, 116.520
   ``rsp5_data[17]``, output, north, 1583, M5, 179.196, 116.520
   ``fill_out[415]``, output, north, 1584, M7, 179.344, 116.520
   ``rsp5_data[18]``, output, north, 1585, M7, 179.472, 116.520
   ``rsp5_data[19]``, output, north, 1586, M5, 179.484, 116.520
   ``rsp5_data[20]``, output, north, 1587, M7, 179.664, 116.520
   ``fill_out[416]``, output, north, 1588, M5, 179.724, 116.520
   ``rsp5_data[21]``, output, north, 1589, M5, 179.820, 116.520
   ``rsp5_data[22]``, output, north, 1590, M7, 179.920, 116.520
   ``rsp5_data[23]``, output, north, 1591, M5, 180.108, 116.520
   ``fill_out[417]``, output, north, 1592, M7, 180.176, 116.520
   ``rsp5_data[24]``, output, north, 1593, M7, 180.304, 116.520
   ``rsp5_data[25]``, output, north, 1594, M5, 180.396, 116.520
   ``rsp5_data[26]``, output, north, 1595, M7, 180.560, 116.520
   ``fill_out[418]``, output, north, 1596, M5, 180.588, 116.520
   ``rsp5_data[27]``, output, north, 1597, M5, 180.732, 116.520
   ``rsp5_data[28]``, output, north, 1598, M7, 180.880, 116.520
   ``fill_out[419]``, output, north, 1599, M7, 181.008, 116.520
   ``rsp5_data[29]``, output, north, 1600, M5, 181.020, 116.520
   ``rsp5_data[30]``, output, north, 1601, M7, 181.200, 116.520
   ``rsp5_data[31]``, output, north, 1602, M5, 181.356, 116.520
   ``fill_out[420]``, output, north, 1603, M5, 181.452, 116.520
   ``rsp5_data[32]``, output, north, 1604, M7, 181.520, 116.520
   ``rsp5_data[33]``, output, north, 1605, M5, 181.644, 116.520
   ``rsp5_data[34]``, output, north, 1606, M7, 181.776, 116.520
   ``fill_out[421]``, output, north, 1607, M7, 181.904, 116.520
   ``rsp5_data[35]``, output, north, 1608, M5, 181.980, 116.520
   ``rsp5_data[36]``, output, north, 1609, M7, 182.096, 116.520
   ``rsp5_data[37]``, output, north, 1610, M5, 182.220, 116.520
   ``fill_out[422]``, output, north, 1611, M5, 182.316, 116.520
   ``rsp5_data[38]``, output, north, 1612, M7, 182.416, 116.520
   ``rsp5_data[39]``, output, north, 1613, M5, 182.556, 116.520
   ``fill_out[423]``, output, north, 1614, M7, 182.736, 116.520
   ``rsp5_data[40]``, output, north, 1615, M7, 182.864, 116.520
   ``rsp5_data[41]``, output, north, 1616, M5, 182.892, 116.520
   ``rsp5_data[42]``, output, north, 1617, M7, 183.056, 116.520
   ``fill_out[424]``, output, north, 1618, M5, 183.180, 116.520
   ``rsp5_data[43]``, output, north, 1619, M5, 183.276, 116.520
   ``rsp5_data[44]``, output, north, 1620, M7, 183.376, 116.520
   ``rsp5_data[45]``, output, north, 1621, M5, 183.516, 116.520
   ``fill_out[425]``, output, north, 1622, M7, 183.568, 116.520
   ``rsp5_data[46]``, output, north, 1623, M7, 183.696, 116.520
   ``rsp5_data[47]``, output, north, 1624, M5, 183.804, 116.520
   ``rsp5_data[48]``, output, north, 1625, M7, 183.952, 116.520
   ``fill_out[426]``, output, north, 1626, M5, 183.996, 116.520
   ``rsp5_data[49]``, output, north, 1627, M5, 184.140, 116.520
   ``rsp5_data[50]``, output, north, 1628, M7, 184.272, 116.520
   ``rsp5_data[51]``, output, north, 1629, M5, 184.428, 116.520
   ``fill_out[427]``, output, north, 1630, M7, 184.464, 116.520
   ``rsp5_data[52]``, output, north, 1631, M7, 184.592, 116.520
   ``rsp5_data[53]``, output, north, 1632, M5, 184.716, 116.520
   ``fill_out[428]``, output, north, 1633, M5, 184.860, 116.520
   ``rsp5_data[54]``, output, north, 1634, M7, 184.912, 116.520
   ``rsp5_data[55]``, output, north, 1635, M5, 185.052, 116.520
   ``rsp5_data[56]``, output, north, 1636, M7, 185.168, 116.520
   ``fill_out[429]``, output, north, 1637, M7, 185.296, 116.520
   ``rsp5_data[57]``, output, north, 1638, M5, 185.340, 116.520
   ``rsp5_data[58]``, output, north, 1639, M7, 185.488, 116.520
   ``rsp5_data[59]``, output, north, 1640, M5, 185.628, 116.520
   ``fill_out[430]``, output, north, 1641, M5, 185.724, 116.520
   ``rsp5_data[60]``, output, north, 1642, M7, 185.808, 116.520
   ``rsp5_data[61]``, output, north, 1643, M5, 185.964, 116.520
   ``fill_out[431]``, output, north, 1644, M7, 186.128, 116.520
   ``rsp5_data[62]``, output, north, 1645, M7, 186.256, 116.520
   ``rsp5_data[63]``, output, north, 1646, M5, 186.300, 116.520
   ``req6_valid``, input, north, 1647, M5, 186.444, 116.520
   ``req6_ready``, output, north, 1648, M7, 186.576, 116.520
   ``fill_out[432]``, output, north, 1649, M5, 186.588, 116.520
   ``req6_store``, input, north, 1650, M5, 186.732, 116.520
   ``req6_addr[0]``, input, north, 1651, M7, 186.896, 116.520
   ``fill_out[433]``, output, north, 1652, M7, 187.024, 116.520
   ``req6_addr[1]``, input, north, 1653, M5, 187.068, 116.520
   ``req6_addr[2]``, input, north, 1654, M7, 187.216, 116.520
   ``req6_addr[3]``, input, north, 1655, M5, 187.308, 116.520
   ``fill_out[434]``, output, north, 1656, M5, 187.404, 116.520
   ``req6_addr[4]``, input, north, 1657, M7, 187.536, 116.520
   ``req6_addr[5]``, input, north, 1658, M5, 187.644, 116.520
   ``req6_addr[6]``, input, north, 1659, M7, 187.728, 116.520
   ``fill_out[435]``, output, north, 1660, M7, 187.856, 116.520
   ``req6_addr[7]``, input, north, 1661, M5, 187.980, 116.520
   ``req6_addr[8]``, input, north, 1662, M7, 188.112, 116.520
   ``fill_out[436]``, output, north, 1663, M5, 188.268, 116.520
   ``req6_addr[9]``, input, north, 1664, M5, 188.364, 116.520
   ``req6_addr[10]``, input, north, 1665, M7, 188.432, 116.520
   ``req6_addr[11]``, input, north, 1666, M5, 188.604, 116.520
   ``fill_out[437]``, output, north, 1667, M7, 188.688, 116.520
   ``req6_addr[12]``, input, north, 1668, M7, 188.816, 116.520
   ``req6_addr[13]``, input, north, 1669, M5, 188.892, 116.520
   ``req6_addr[14]``, input, north, 1670, M7, 189.072, 116.520
   ``fill_out[438]``, output, north, 1671, M5, 189.132, 116.520
   ``req6_addr[15]``, input, north, 1672, M5, 189.228, 116.520
   ``req6_addr[16]``, input, north, 1673, M7, 189.392, 116.520
   ``req6_addr[17]``, input, north, 1674, M5, 189.516, 116.520
   ``fill_out[439]``, output, north, 1675, M7, 189.520, 116.520
   ``req6_addr[18]``, input, north, 1676, M7, 189.648, 116.520
   ``req6_addr[19]``, input, north, 1677, M5, 189.804, 116.520
   ``req6_addr[20]``, input, north, 1678, M7, 189.968, 116.520
   ``fill_out[440]``, output, north, 1679, M5, 189.996, 116.520
   ``req6_addr[21]``, input, north, 1680, M5, 190.140, 116.520
   ``req6_addr[22]``, input, north, 1681, M7, 190.288, 116.520
   ``fill_out[441]``, output, north, 1682, M7, 190.416, 116.520
   ``req6_addr[23]``, input, north, 1683, M5, 190.428, 116.520
   ``req6_addr[24]``, input, north, 1684, M7, 190.608, 116.520
   ``req6_addr[25]``, input, north, 1685, M5, 190.716, 116.520
   ``fill_out[442]``, output, north, 1686, M5, 190.812, 116.520
   ``req6_addr[26]``, input, north, 1687, M7, 190.928, 116.520
   ``req6_addr[27]``, input, north, 1688, M5, 191.052, 116.520
   ``req6_addr[28]``, input, north, 1689, M7, 191.120, 116.520
   ``fill_out[443]``, output, north, 1690, M7, 191.248, 116.520
   ``req6_addr[29]``, input, north, 1691, M5, 191.388, 116.520
   ``req6_addr[30]``, input, north, 1692, M7, 191.504, 116.520
   ``fill_out[444]``, output, north, 1693, M5, 191.676, 116.520
   ``req6_addr[31]``, input, north, 1694, M5, 191.772, 116.520
   ``req6_addr[32]``, input, north, 1695, M7, 191.824, 116.520
   ``req6_addr[33]``, input, north, 1696, M5, 191.964, 116.520
   ``fill_out[445]``, output, north, 1697, M7, 192.080, 116.520
   ``req6_addr[34]``, input, north, 1698, M7, 192.208, 116.520
   ``req6_addr[35]``, input, north, 1699, M5, 192.300, 116.520
   ``req6_addr[36]``, input, north, 1700, M7, 192.464, 116.520
   ``fill_out[446]``, output, north, 1701, M5, 192.540, 116.520
   ``req6_addr[37]``, input, north, 1702, M5, 192.636, 116.520
   ``req6_addr[38]``, input, north, 1703, M7, 192.784, 116.520
   ``req6_addr[39]``, input, north, 1704, M5, 192.924, 116.520
   ``fill_out[447]``, output, north, 1705, M7, 192.976, 116.520
   ``req6_data[0]``, input, north, 1706, M7, 193.104, 116.520
   ``req6_data[1]``, input, north, 1707, M5, 193.212, 116.520
   ``req6_data[2]``, input, north, 1708, M7, 193.360, 116.520
   ``fill_out[448]``, output, north, 1709, M5, 193.404, 116.520
   ``req6_data[3]``, input, north, 1710, M5, 193.548, 116.520
   ``req6_data[4]``, input, north, 1711, M7, 193.680, 116.520
   ``fill_out[449]``, output, north, 1712, M7, 193.808, 116.520
   ``req6_data[5]``, input, north, 1713, M5, 193.836, 116.520
   ``req6_data[6]``, input, north, 1714, M7, 194.000, 116.520
   ``req6_data[7]``, input, north, 1715, M5, 194.124, 116.520
   ``fill_out[450]``, output, north, 1716, M5, 194.220, 116.520
   ``req6_data[8]``, input, north, 1717, M7, 194.320, 116.520
   ``req6_data[9]``, input, north, 1718, M5, 194.460, 116.520
   ``req6_data[10]``, input, north, 1719, M7, 194.512, 116.520
   ``fill_out[451]``, output, north, 1720, M7, 194.640, 116.520
   ``req6_data[11]``, input, north, 1721, M5, 194.748, 116.520
   ``req6_data[12]``, input, north, 1722, M7, 194.896, 116.520
   ``fill_out[452]``, output, north, 1723, M5, 195.084, 116.520
   ``req6_data[13]``, input, north, 1724, M5, 195.180, 116.520
   ``req6_data[14]``, input, north, 1725, M7, 195.216, 116.520
   ``req6_data[15]``, input, north, 1726, M5, 195.372, 116.520
   ``fill_out[453]``, output, north, 1727, M7, 195.536, 116.520
   ``req6_data[16]``, input, north, 1728, M7, 195.664, 116.520
   ``req6_data[17]``, input, north, 1729, M5, 195.708, 116.520
   ``req6_data[18]``, input, north, 1730, M7, 195.856, 116.520
   ``fill_out[454]``, output, north, 1731, M5, 195.948, 116.520
   ``req6_data[19]``, input, north, 1732, M5, 196.044, 116.520
   ``req6_data[20]``, input, north, 1733, M7, 196.176, 116.520
   ``req6_data[21]``, input, north, 1734, M5, 196.284, 116.520
   ``fill_out[455]``, output, north, 1735, M7, 196.368, 116.520
   ``req6_data[22]``, input, north, 1736, M7, 196.496, 116.520
   ``req6_data[23]``, input, north, 1737, M5, 196.620, 116.520
   ``req6_data[24]``, input, north, 1738, M7, 196.752, 116.520
   ``fill_out[456]``, output, north, 1739, M5, 196.812, 116.520
   ``req6_data[25]``, input, north, 1740, M5, 196.908, 116.520
   ``req6_data[26]``, input, north, 1741, M7, 197.072, 116.520
   ``fill_out[457]``, output, north, 1742, M7, 197.200, 116.520
   ``req6_data[27]``, input, north, 1743, M5, 197.244, 116.520
   ``req6_data[28]``, input, north, 1744, M7, 197.392, 116.520
   ``req6_data[29]``, input, north, 1745, M5, 197.532, 116.520
   ``fill_out[458]``, output, north, 1746, M5, 197.676, 116.520
   ``req6_data[30]``, input, north, 1747, M7, 197.712, 116.520
   ``req6_data[31]``, input, north, 1748, M5, 197.868, 116.520
   ``req6_data[32]``, input, north, 1749, M7, 197.968, 116.520
   ``fill_out[459]``, output, north, 1750, M7, 198.096, 116.520
   ``req6_data[33]``, input, north, 1751, M5, 198.156, 116.520
   ``req6_data[34]``, input, north, 1752, M7, 198.288, 116.520
   ``req6_data[35]``, input, north, 1753, M5, 198.396, 116.520
   ``fill_out[460]``, output, north, 1754, M5, 198.492, 116.520
   ``req6_data[36]``, input, north, 1755, M7, 198.608, 116.520
   ``req6_data[37]``, input, north, 1756, M5, 198.780, 116.520
   ``fill_out[461]``, output, north, 1757, M7, 198.928, 116.520
   ``req6_data[38]``, input, north, 1758, M7, 199.056, 116.520
   ``req6_data[39]``, input, north, 1759, M5, 199.068, 116.520
   ``req6_data[40]``, input, north, 1760, M7, 199.248, 116.520
   ``fill_out[462]``, output, north, 1761, M5, 199.356, 116.520
   ``req6_data[41]``, input, north, 1762, M5, 199.452, 116.520
   ``req6_data[42]``, input, north, 1763, M7, 199.568, 116.520
   ``req6_data[43]``, input, north, 1764, M5, 199.692, 116.520
   ``fill_out[463]``, output, north, 1765, M7, 199.760, 116.520
   ``req6_data[44]``, input, north, 1766, M7, 199.888, 116.520
   ``req6_data[45]``, input, north, 1767, M5, 200.028, 116.520
   ``req6_data[46]``, input, north, 1768, M7, 200.144, 116.520
   ``fill_out[464]``, output, north, 1769, M5, 200.220, 116.520
   ``req6_data[47]``, input, north, 1770, M5, 200.316, 116.520
   ``req6_data[48]``, input, north, 1771, M7, 200.464, 116.520
   ``req6_data[49]``, input, north, 1772, M5, 200.604, 116.520
   ``fill_out[465]``, output, north, 1773, M7, 200.656, 116.520
   ``req6_data[50]``, input, north, 1774, M7, 200.784, 116.520
   ``req6_data[51]``, input, north, 1775, M5, 200.940, 116.520
   ``fill_out[466]``, output, north, 1776, M5, 201.084, 116.520
   ``req6_data[52]``, input, north, 1777, M7, 201.104, 116.520
   ``req6_data[53]``, input, north, 1778, M5, 201.228, 116.520
   ``req6_data[54]``, input, north, 1779, M7, 201.360, 116.520
   ``fill_out[467]``, output, north, 1780, M7, 201.488, 116.520
   ``req6_data[55]``, input, north, 1781, M5, 201.564, 116.520
   ``req6_data[56]``, input, north, 1782, M7, 201.680, 116.520
   ``req6_data[57]``, input, north, 1783, M5, 201.804, 116.520
   ``fill_out[468]``, output, north, 1784, M5, 201.900, 116.520
   ``req6_data[58]``, input, north, 1785, M7, 202.000, 116.520
   ``req6_data[59]``, input, north, 1786, M5, 202.188, 116.520
   ``fill_out[469]``, output, north, 1787, M7, 202.320, 116.520
   ``req6_data[60]``, input, north, 1788, M7, 202.448, 116.520
   ``req6_data[61]``, input, north, 1789, M5, 202.476, 116.520
   ``req6_data[62]``, input, north, 1790, M7, 202.640, 116.520
   ``fill_out[470]``, output, north, 1791, M5, 202.764, 116.520
   ``req6_data[63]``, input, north, 1792, M5, 202.860, 116.520
   ``req6_mask[0]``, input, north, 1793, M7, 202.960, 116.520
   ``req6_mask[1]``, input, north, 1794, M5, 203.100, 116.520
   ``fill_out[471]``, output, north, 1795, M7, 203.216, 116.520
   ``req6_mask[2]``, input, north, 1796, M7, 203.344, 116.520
   ``req6_mask[3]``, input, north, 1797, M5, 203.388, 116.520
   ``req6_mask[4]``, input, north, 1798, M7, 203.536, 116.520
   ``fill_out[472]``, output, north, 1799, M5, 203.628, 116.520
   ``req6_mask[5]``, input, north, 1800, M5, 203.724, 116.520
   ``req6_mask[6]``, input, north, 1801, M7, 203.856, 116.520
   ``req6_mask[7]``, input, north, 1802, M5, 204.012, 116.520
   ``fill_out[473]``, output, north, 1803, M7, 204.048, 116.520
   ``req6_wait_en``, input, north, 1804, M7, 204.176, 116.520
   ``req6_wait_token[0]``, input, north, 1805, M5, 204.348, 116.520
   ``fill_out[474]``, output, north, 1806, M5, 204.492, 116.520
   ``req6_wait_token[1]``, input, north, 1807, M7, 204.496, 116.520
   ``req6_wait_token[2]``, input, north, 1808, M5, 204.636, 116.520
   ``req6_wait_token[3]``, input, north, 1809, M7, 204.752, 116.520
   ``fill_out[475]``, output, north, 1810, M7, 204.880, 116.520
   ``req6_wait_token[4]``, input, north, 1811, M5, 204.924, 116.520
   ``req6_wait_token[5]``, input, north, 1812, M7, 205.072, 116.520
   ``req6_wait_token[6]``, input, north, 1813, M5, 205.212, 116.520
   ``fill_out[476]``, output, north, 1814, M5, 205.308, 116.520
   ``req6_wait_token[7]``, input, north, 1815, M7, 205.392, 116.520
   ``req6_rel_en``, input, north, 1816, M5, 205.548, 116.520
   ``req6_rel_token[0]``, input, north, 1817, M7, 205.648, 116.520
   ``fill_out[477]``, output, north, 1818, M7, 205.776, 116.520
   ``req6_rel_token[1]``, input, north, 1819, M5, 205.884, 116.520
   ``req6_rel_token[2]``, input, north, 1820, M7, 206.032, 116.520
   ``fill_out[478]``, output, north, 1821, M5, 206.172, 116.520
   ``req6_rel_token[3]``, input, north, 1822, M5, 206.268, 116.520
   ``req6_rel_token[4]``, input, north, 1823, M7, 206.352, 116.520
   ``req6_rel_token[5]``, input, north, 1824, M5, 206.508, 116.520
   ``fill_out[479]``, output, north, 1825, M7, 206.608, 116.520
   ``req6_rel_token[6]``, input, north, 1826, M7, 206.736, 116.520
   ``req6_rel_token[7]``, input, north, 1827, M5, 206.796, 116.520
   ``rsp6_valid``, output, north, 1828, M7, 206.928, 116.520
   ``fill_out[480]``, output, north, 1829, M5, 207.036, 116.520
   ``rsp6_ready``, input, north, 1830, M5, 207.132, 116.520
   ``rsp6_data[0]``, output, north, 1831, M7, 207.248, 116.520
   ``rsp6_data[1]``, output, north, 1832, M5, 207.420, 116.520
   ``fill_out[481]``, output, north, 1833, M7, 207.440, 116.520
   ``rsp6_data[2]``, output, north, 1834, M7, 207.568, 116.520
   ``rsp6_data[3]``, output, north, 1835, M5, 207.708, 116.520
   ``rsp6_data[4]``, output, north, 1836, M7, 207.888, 116.520
   ``fill_out[482]``, output, north, 1837, M5, 207.900, 116.520
   ``rsp6_data[5]``, output, north, 1838, M5, 208.044, 116.520
   ``rsp6_data[6]``, output, north, 1839, M7, 208.208, 116.520
   ``rsp6_data[7]``, output, north, 1840, M5, 208.332, 116.520
   ``fill_out[483]``, output, north, 1841, M7, 208.336, 116.520
   ``rsp6_data[8]``, output, north, 1842, M7, 208.464, 116.520
   ``rsp6_data[9]``, output, north, 1843, M5, 208.620, 116.520
   ``fill_out[484]``, output, north, 1844, M5, 208.716, 116.520
   ``rsp6_data[10]``, output, north, 1845, M7, 208.784, 116.520
   ``rsp6_data[11]``, output, north, 1846, M5, 208.956, 116.520
   ``rsp6_data[12]``, output, north, 1847, M7, 209.040, 116.520
   ``fill_out[485]``, output, north, 1848, M7, 209.168, 116.520
   ``rsp6_data[13]``, output, north, 1849, M5, 209.244, 116.520
   ``rsp6_data[14]``, output, north, 1850, M7, 209.424, 116.520
   ``fill_out[486]``, output, north, 1851, M5, 209.580, 116.520
   ``rsp6_data[15]``, output, north, 1852, M5, 209.676, 116.520
   ``rsp6_data[16]``, output, north, 1853, M7, 209.744, 116.520
   ``rsp6_data[17]``, output, north, 1854, M5, 209.868, 116.520
   ``fill_out[487]``, output, north, 1855, M7, 210.000, 116.520
   ``rsp6_data[18]``, output, north, 1856, M7, 210.128, 116.520
   ``rsp6_data[19]``, output, north, 1857, M5, 210.204, 116.520
   ``rsp6_data[20]``, output, north, 1858, M7, 210.320, 116.520
   ``fill_out[488]``, output, north, 1859, M5, 210.444, 116.520
   ``rsp6_data[21]``, output, north, 1860, M5, 210.540, 116.520
   ``rsp6_data[22]``, output, north, 1861, M7, 210.640, 116.520
   ``rsp6_data[23]``, output, north, 1862, M5, 210.828, 116.520
   ``fill_out[489]``, output, north, 1863, M7, 210.896, 116.520
   ``rsp6_data[24]``, output, north, 1864, M7, 211.024, 116.520
   ``rsp6_data[25]``, output, north, 1865, M5, 211.116, 116.520
   ``rsp6_data[26]``, output, north, 1866, M7, 211.280, 116.520
   ``fill_out[490]``, output, north, 1867, M5, 211.308, 116.520
   ``rsp6_data[27]``, output, north, 1868, M5, 211.404, 116.520
   ``rsp6_data[28]``, output, north, 1869, M7, 211.600, 116.520
   ``fill_out[491]``, output, north, 1870, M7, 211.728, 116.520
   ``rsp6_data[29]``, output, north, 1871, M5, 211.740, 116.520
   ``rsp6_data[30]``, output, north, 1872, M7, 211.856, 116.520
   ``rsp6_data[31]``, output, north, 1873, M5, 212.028, 116.520
   ``fill_out[492]``, output, north, 1874, M5, 212.172, 116.520
   ``rsp6_data[32]``, output, north, 1875, M7, 212.176, 116.520
   ``rsp6_data[33]``, output, north, 1876, M5, 212.364, 116.520
   ``rsp6_data[34]``, output, north, 1877, M7, 212.432, 116.520
   ``fill_out[493]``, output, north, 1878, M7, 212.560, 116.520
   ``rsp6_data[35]``, output, north, 1879, M5, 212.652, 116.520
   ``rsp6_data[36]``, output, north, 1880, M7, 212.816, 116.520
   ``fill_out[494]``, output, north, 1881, M5, 212.988, 116.520
   ``rsp6_data[37]``, output, north, 1882, M5, 213.084, 116.520
   ``rsp6_data[38]``, output, north, 1883, M7, 213.136, 116.520
   ``rsp6_data[39]``, output, north, 1884, M5, 213.276, 116.520
   ``fill_out[495]``, output, north, 1885, M7, 213.456, 116.520
   ``rsp6_data[41]``, output, north, 1886, M5, 213.564, 116.520
   ``rsp6_data[40]``, output, north, 1887, M7, 213.584, 116.520
   ``rsp6_data[42]``, output, north, 1888, M7, 213.712, 116.520
   ``fill_out[496]``, output, north, 1889, M5, 213.852, 116.520
   ``rsp6_data[43]``, output, north, 1890, M5, 213.948, 116.520
   ``rsp6_data[44]``, output, north, 1891, M7, 214.032, 116.520
   ``rsp6_data[45]``, output, north, 1892, M5, 214.188, 116.520
   ``fill_out[497]``, output, north, 1893, M7, 214.288, 116.520
   ``rsp6_data[46]``, output, north, 1894, M7, 214.416, 116.520
   ``rsp6_data[47]``, output, north, 1895, M5, 214.524, 116.520
   ``rsp6_data[48]``, output, north, 1896, M7, 214.672, 116.520
   ``fill_out[498]``, output, north, 1897, M5, 214.716, 116.520
   ``rsp6_data[49]``, output, north, 1898, M5, 214.812, 116.520
   ``rsp6_data[50]``, output, north, 1899, M7, 214.992, 116.520
   ``fill_out[499]``, output, north, 1900, M7, 215.120, 116.520
   ``rsp6_data[51]``, output, north, 1901, M5, 215.148, 116.520
   ``rsp6_data[52]``, output, north, 1902, M7, 215.248, 116.520
   ``rsp6_data[53]``, output, north, 1903, M5, 215.436, 116.520
   ``rsp6_data[54]``, output, north, 1904, M7, 215.568, 116.520
   ``fill_out[500]``, output, north, 1905, M5, 215.580, 116.520
   ``rsp6_data[55]``, output, north, 1906, M5, 215.724, 116.520
   ``rsp6_data[56]``, output, north, 1907, M7, 215.888, 116.520
   ``fill_out[501]``, output, north, 1908, M7, 216.016, 116.520
   ``rsp6_data[57]``, output, north, 1909, M5, 216.060, 116.520
   ``rsp6_data[58]``, output, north, 1910, M7, 216.208, 116.520
   ``rsp6_data[59]``, output, north, 1911, M5, 216.300, 116.520
   ``fill_out[502]``, output, north, 1912, M5, 216.396, 116.520
   ``rsp6_data[60]``, output, north, 1913, M7, 216.528, 116.520
   ``rsp6_data[61]``, output, north, 1914, M5, 216.684, 116.520
   ``fill_out[503]``, output, north, 1915, M7, 216.848, 116.520
   ``rsp6_data[63]``, output, north, 1916, M5, 216.972, 116.520
   ``rsp6_data[62]``, output, north, 1917, M7, 216.976, 116.520
   ``req7_valid``, input, north, 1918, M5, 217.116, 116.520
   ``fill_out[504]``, output, north, 1919, M5, 217.260, 116.520
   ``req7_ready``, output, north, 1920, M7, 217.296, 116.520
   ``req7_store``, input, north, 1921, M5, 217.452, 116.520
   ``req7_addr[0]``, input, north, 1922, M7, 217.552, 116.520
   ``fill_out[505]``, output, north, 1923, M7, 217.680, 116.520
   ``req7_addr[1]``, input, north, 1924, M5, 217.740, 116.520
   ``req7_addr[2]``, input, north, 1925, M7, 217.872, 116.520
   ``req7_addr[3]``, input, north, 1926, M5, 218.028, 116.520
   ``fill_out[506]``, output, north, 1927, M5, 218.124, 116.520
   ``req7_addr[4]``, input, north, 1928, M7, 218.192, 116.520
   ``req7_addr[5]``, input, north, 1929, M5, 218.364, 116.520
   ``req7_addr[6]``, input, north, 1930, M7, 218.448, 116.520
   ``fill_out[507]``, output, north, 1931, M7, 218.576, 116.520
   ``req7_addr[7]``, input, north, 1932, M5, 218.652, 116.520
   ``req7_addr[8]``, input, north, 1933, M7, 218.832, 116.520
   ``fill_out[508]``, output, north, 1934, M5, 218.988, 116.520
   ``req7_addr[9]``, input, north, 1935, M5, 219.084, 116.520
   ``req7_addr[10]``, input, north, 1936, M7, 219.152, 116.520
   ``req7_addr[11]``, input, north, 1937, M5, 219.276, 116.520
   ``fill_out[509]``, output, north, 1938, M7, 219.408, 116.520
   ``req7_addr[12]``, input, north, 1939, M7, 219.536, 116.520
   ``req7_addr[13]``, input, north, 1940, M5, 219.612, 116.520
   ``req7_addr[14]``, input, north, 1941, M7, 219.728, 116.520
   ``fill_out[510]``, output, north, 1942, M5, 219.804, 116.520
   ``req7_addr[15]``, input, north, 1943, M5, 219.900, 116.520
   ``req7_addr[16]``, input, north, 1944, M7, 220.048, 116.520
   ``req7_addr[17]``, input, north, 1945, M5, 220.236, 116.520
   ``fill_out[511]``, output, north, 1946, M7, 220.240, 116.520
   ``req7_addr[18]``, input, north, 1947, M7, 220.368, 116.520
   ``req7_addr[19]``, input, north, 1948, M5, 220.524, 116.520
   ``fill_out[512]``, output, north, 1949, M5, 220.668, 116.520
   ``req7_addr[20]``, input, north, 1950, M7, 220.688, 116.520
   ``req7_addr[21]``, input, north, 1951, M5, 220.812, 116.520
   ``req7_addr[22]``, input, north, 1952, M7, 220.944, 116.520
   ``fill_out[513]``, output, north, 1953, M7, 221.072, 116.520
   ``req7_addr[23]``, input, north, 1954, M5, 221.148, 116.520
   ``req7_addr[24]``, input, north, 1955, M7, 221.264, 116.520
   ``req7_addr[25]``, input, north, 1956, M5, 221.436, 116.520
   ``fill_out[514]``, output, north, 1957, M5, 221.532, 116.520
   ``req7_addr[26]``, input, north, 1958, M7, 221.584, 116.520
   ``req7_addr[27]``, input, north, 1959, M5, 221.772, 116.520
   ``req7_addr[28]``, input, north, 1960, M7, 221.840, 116.520
   ``fill_out[515]``, output, north, 1961, M7, 221.968, 116.520
   ``req7_addr[29]``, input, north, 1962, M5, 222.060, 116.520
   ``req7_addr[30]``, input, north, 1963, M7, 222.224, 116.520
   ``fill_out[516]``, output, north, 1964, M5, 222.396, 116.520
   ``req7_addr[31]``, input, north, 1965, M5, 222.492, 116.520
   ``req7_addr[32]``, input, north, 1966, M7, 222.544, 116.520
   ``req7_addr[33]``, input, north, 1967, M5, 222.684, 116.520
   ``fill_out[517]``, output, north, 1968, M7, 222.800, 116.520
   ``req7_addr[34]``, input, north, 1969, M7, 222.928, 116.520
   ``req7_addr[35]``, input, north, 1970, M5, 222.972, 116.520
   ``req7_addr[36]``, input, north, 1971, M7, 223.120, 116.520
   ``fill_out[518]``, output, north, 1972, M5, 223.212, 116.520
   ``req7_addr[37]``, input, north, 1973, M5, 223.308, 116.520
   ``req7_addr[38]``, input, north, 1974, M7, 223.440, 116.520
   ``req7_addr[39]``, input, north, 1975, M5, 223.596, 116.520
   ``fill_out[519]``, output, north, 1976, M7, 223.632, 116.520
   ``req7_data[0]``, input, north, 1977, M7, 223.760, 116.520
   ``req7_data[1]``, input, north, 1978, M5, 223.932, 116.520
   ``fill_out[520]``, output, north, 1979, M5, 224.076, 116.520
   ``req7_data[2]``, input, north, 1980, M7, 224.080, 116.520
   ``req7_data[3]``, input, north, 1981, M5, 224.220, 116.520
   ``req7_data[4]``, input, north, 1982, M7, 224.400, 116.520
   ``fill_out[521]``, output, north, 1983, M7, 224.528, 116.520
   ``req7_data[5]``, input, north, 1984, M5, 224.556, 116.520
   ``req7_data[6]``, input, north, 1985, M7, 224.720, 116.520
   ``req7_data[7]``, input, north, 1986, M5, 224.844, 116.520
   ``fill_out[522]``, output, north, 1987, M5, 224.940, 116.520
   ``req7_data[8]``, input, north, 1988, M7, 224.976, 116.520
   ``req7_data[9]``, input, north, 1989, M5, 225.132, 116.520
   ``req7_data[10]``, input, north, 1990, M7, 225.232, 116.520
   ``fill_out[523]``, output, north, 1991, M7, 225.360, 116.520
   ``req7_data[11]``, input, north, 1992, M5, 225.468, 116.520
   ``req7_data[12]``, input, north, 1993, M7, 225.616, 116.520
   ``req7_data[13]``, input, north, 1994, M5, 225.708, 116.520
   ``fill_out[524]``, output, north, 1995, M5, 225.804, 116.520
   ``req7_data[14]``, input, north, 1996, M7, 225.936, 116.520
   ``req7_data[15]``, input, north, 1997, M5, 226.092, 116.520
   ``fill_out[525]``, output, north, 1998, M7, 226.192, 116.520
   ``req7_data[16]``, input, north, 1999, M7, 226.320, 116.520
   ``req7_data[17]``, input, north, 2000, M5, 226.380, 116.520
   ``req7_data[18]``, input, north, 2001, M7, 226.512, 116.520
   ``fill_out[526]``, output, north, 2002, M5, 226.668, 116.520
   ``req7_data[19]``, input, north, 2003, M5, 226.764, 116.520
   ``req7_data[20]``, input, north, 2004, M7, 226.832, 116.520
   ``req7_data[21]``, input, north, 2005, M5, 227.004, 116.520
   ``fill_out[527]``, output, north, 2006, M7, 227.088, 116.520
   ``req7_data[22]``, input, north, 2007, M7, 227.216, 116.520
   ``req7_data[23]``, input, north, 2008, M5, 227.292, 116.520
   ``req7_data[24]``, input, north, 2009, M7, 227.472, 116.520
   ``fill_out[528]``, output, north, 2010, M5, 227.484, 116.520
   ``req7_data[25]``, input, north, 2011, M5, 227.628, 116.520
   ``req7_data[26]``, input, north, 2012, M7, 227.792, 116.520
   ``req7_data[27]``, input, north, 2013, M5, 227.916, 116.520
   ``fill_out[529]``, output, north, 2014, M7, 227.920, 116.520
   ``req7_data[28]``, input, north, 2015, M7, 228.112, 116.520
   ``req7_data[29]``, input, north, 2016, M5, 228.252, 116.520
   ``fill_out[530]``, output, north, 2017, M5, 228.348, 116.520
   ``req7_data[30]``, input, north, 2018, M7, 228.368, 116.520
   ``req7_data[31]``, input, north, 2019, M5, 228.540, 116.520
   ``req7_data[32]``, input, north, 2020, M7, 228.624, 116.520
   ``fill_out[531]``, output, north, 2021, M7, 228.752, 116.520
   ``req7_data[33]``, input, north, 2022, M5, 228.876, 116.520
   ``req7_data[34]``, input, north, 2023, M7, 229.008, 116.520
   ``req7_data[35]``, input, north, 2024, M5, 229.116, 116.520
   ``fill_out[532]``, output, north, 2025, M5, 229.212, 116.520
   ``req7_data[36]``, input, north, 2026, M7, 229.328, 116.520
   ``req7_data[37]``, input, north, 2027, M5, 229.452, 116.520
   ``fill_out[533]``, output, north, 2028, M7, 229.648, 116.520
   ``req7_data[38]``, input, north, 2029, M7, 229.776, 116.520
   ``req7_data[39]``, input, north, 2030, M5, 229.788, 116.520
   ``req7_data[40]``, input, north, 2031, M7, 229.904, 116.520
   ``fill_out[534]``, output, north, 2032, M5, 230.076, 116.520
   ``req7_data[41]``, input, north, 2033, M5, 230.172, 116.520
   ``req7_data[42]``, input, north, 2034, M7, 230.224, 116.520
   ``req7_data[43]``, input, north, 2035, M5, 230.412, 116.520
   ``fill_out[535]``, output, north, 2036, M7, 230.480, 116.520
   ``req7_data[44]``, input, north, 2037, M7, 230.608, 116.520
   ``req7_data[45]``, input, north, 2038, M5, 230.700, 116.520
   ``req7_data[46]``, input, north, 2039, M7, 230.864, 116.520
   ``fill_out[536]``, output, north, 2040, M5, 230.892, 116.520
   ``req7_data[47]``, input, north, 2041, M5, 231.036, 116.520
   ``req7_data[48]``, input, north, 2042, M7, 231.184, 116.520
   ``fill_out[537]``, output, north, 2043, M7, 231.312, 116.520
   ``req7_data[49]``, input, north, 2044, M5, 231.324, 116.520
   ``req7_data[50]``, input, north, 2045, M7, 231.504, 116.520
   ``req7_data[51]``, input, north, 2046, M5, 231.612, 116.520
   ``fill_out[538]``, output, north, 2047, M5, 231.756, 116.520
   ``req7_data[52]``, input, north, 2048, M7, 231.760, 116.520
   ``req7_data[53]``, input, north, 2049, M5, 231.948, 116.520
   ``req7_data[54]``, input, north, 2050, M7, 232.080, 116.520
   ``fill_out[539]``, output, north, 2051, M7, 232.208, 116.520
   ``req7_data[55]``, input, north, 2052, M5, 232.236, 116.520
   ``req7_data[56]``, input, north, 2053, M7, 232.400, 116.520
   ``req7_data[57]``, input, north, 2054, M5, 232.524, 116.520
   ``fill_out[540]``, output, north, 2055, M5, 232.620, 116.520
   ``req7_data[58]``, input, north, 2056, M7, 232.720, 116.520
   ``req7_data[59]``, input, north, 2057, M5, 232.860, 116.520
   ``fill_out[541]``, output, north, 2058, M7, 233.040, 116.520
   ``req7_data[60]``, input, north, 2059, M7, 233.168, 116.520
   ``req7_data[61]``, input, north, 2060, M5, 233.196, 116.520
   ``req7_data[62]``, input, north, 2061, M7, 233.360, 116.520
   ``fill_out[542]``, output, north, 2062, M5, 233.484, 116.520
   ``req7_data[63]``, input, north, 2063, M5, 233.580, 116.520
   ``req7_mask[0]``, input, north, 2064, M7, 233.616, 116.520
   ``req7_mask[1]``, input, north, 2065, M5, 233.772, 116.520
   ``fill_out[543]``, output, north, 2066, M7, 233.872, 116.520
   ``req7_mask[2]``, input, north, 2067, M7, 234.000, 116.520
   ``req7_mask[3]``, input, north, 2068, M5, 234.108, 116.520
   ``req7_mask[4]``, input, north, 2069, M7, 234.256, 116.520
   ``fill_out[544]``, output, north, 2070, M5, 234.300, 116.520
   ``req7_mask[5]``, input, north, 2071, M5, 234.396, 116.520
   ``req7_mask[6]``, input, north, 2072, M7, 234.576, 116.520
   ``req7_mask[7]``, input, north, 2073, M5, 234.732, 116.520
   ``fill_out[545]``, output, north, 2074, M7, 234.768, 116.520
   ``req7_wait_en``, input, north, 2075, M7, 234.896, 116.520
   ``req7_wait_token[0]``, input, north, 2076, M5, 235.020, 116.520
   ``req7_wait_token[1]``, input, north, 2077, M7, 235.152, 116.520
   ``fill_out[546]``, output, north, 2078, M5, 235.164, 116.520
   ``req7_wait_token[2]``, input, north, 2079, M5, 235.356, 116.520
   ``req7_wait_token[3]``, input, north, 2080, M7, 235.472, 116.520
   ``fill_out[547]``, output, north, 2081, M7, 235.600, 116.520
   ``req7_wait_token[4]``, input, north, 2082, M5, 235.644, 116.520
   ``req7_wait_token[5]``, input, north, 2083, M7, 235.792, 116.520
   ``req7_wait_token[6]``, input, north, 2084, M5, 235.932, 116.520
   ``fill_out[548]``, output, north, 2085, M5, 236.028, 116.520
   ``req7_wait_token[7]``, input, north, 2086, M7, 236.112, 116.520
   ``req7_rel_en``, input, north, 2087, M5, 236.268, 116.520
   ``fill_out[549]``, output, north, 2088, M7, 236.432, 116.520
   ``req7_rel_token[1]``, input, north, 2089, M5, 236.556, 116.520
   ``req7_rel_token[0]``, input, north, 2090, M7, 236.560, 116.520
   ``req7_rel_token[2]``, input, north, 2091, M7, 236.752, 116.520
   ``fill_out[550]``, output, north, 2092, M5, 236.892, 116.520
   ``req7_rel_token[3]``, input, north, 2093, M5, 236.988, 116.520
   ``req7_rel_token[4]``, input, north, 2094, M7, 237.008, 116.520
   ``req7_rel_token[5]``, input, north, 2095, M5, 237.180, 116.520
   ``fill_out[551]``, output, north, 2096, M7, 237.328, 116.520
   ``req7_rel_token[6]``, input, north, 2097, M7, 237.456, 116.520
   ``req7_rel_token[7]``, input, north, 2098, M5, 237.516, 116.520
   ``rsp7_valid``, output, north, 2099, M7, 237.648, 116.520
   ``fill_out[552]``, output, north, 2100, M5, 237.756, 116.520
   ``rsp7_ready``, input, north, 2101, M5, 237.852, 116.520
   ``rsp7_data[0]``, output, north, 2102, M7, 237.968, 116.520
   ``rsp7_data[1]``, output, north, 2103, M5, 238.092, 116.520
   ``fill_out[553]``, output, north, 2104, M7, 238.160, 116.520
   ``rsp7_data[2]``, output, north, 2105, M7, 238.288, 116.520
   ``rsp7_data[3]``, output, north, 2106, M5, 238.428, 116.520
   ``rsp7_data[4]``, output, north, 2107, M7, 238.544, 116.520
   ``fill_out[554]``, output, north, 2108, M5, 238.572, 116.520
   ``rsp7_data[5]``, output, north, 2109, M5, 238.716, 116.520
   ``rsp7_data[6]``, output, north, 2110, M7, 238.864, 116.520
   ``fill_out[555]``, output, north, 2111, M7, 238.992, 116.520
   ``rsp7_data[7]``, output, north, 2112, M5, 239.052, 116.520
   ``rsp7_data[8]``, output, north, 2113, M7, 239.184, 116.520
   ``rsp7_data[9]``, output, north, 2114, M5, 239.340, 116.520
   ``fill_out[556]``, output, north, 2115, M5, 239.436, 116.520
   ``rsp7_data[10]``, output, north, 2116, M7, 239.504, 116.520
   ``rsp7_data[11]``, output, north, 2117, M5, 239.676, 116.520
   ``rsp7_data[12]``, output, north, 2118, M7, 239.760, 116.520
   ``fill_out[557]``, output, north, 2119, M7, 239.888, 116.520
   ``rsp7_data[13]``, output, north, 2120, M5, 239.964, 116.520
   ``rsp7_data[14]``, output, north, 2121, M7, 240.144, 116.520
   ``rsp7_data[15]``, output, north, 2122, M5, 240.204, 116.520
   ``fill_out[558]``, output, north, 2123, M5, 240.300, 116.520
   ``rsp7_data[16]``, output, north, 2124, M7, 240.400, 116.520
   ``rsp7_data[17]``, output, north, 2125, M5, 240.588, 116.520
   ``fill_out[559]``, output, north, 2126, M7, 240.720, 116.520
   ``rsp7_data[18]``, output, north, 2127, M7, 240.848, 116.520
   ``rsp7_data[19]``, output, north, 2128, M5, 240.876, 116.520
   ``rsp7_data[20]``, output, north, 2129, M7, 241.040, 116.520
   ``fill_out[560]``, output, north, 2130, M5, 241.164, 116.520
   ``rsp7_data[21]``, output, north, 2131, M5, 241.260, 116.520
   ``rsp7_data[22]``, output, north, 2132, M7, 241.360, 116.520
   ``rsp7_data[23]``, output, north, 2133, M5, 241.500, 116.520
   ``fill_out[561]``, output, north, 2134, M7, 241.552, 116.520
   ``rsp7_data[24]``, output, north, 2135, M7, 241.680, 116.520
   ``rsp7_data[25]``, output, north, 2136, M5, 241.836, 116.520
   ``rsp7_data[26]``, output, north, 2137, M7, 241.936, 116.520
   ``fill_out[562]``, output, north, 2138, M5, 241.980, 116.520
   ``rsp7_data[27]``, output, north, 2139, M5, 242.124, 116.520
   ``rsp7_data[28]``, output, north, 2140, M7, 242.256, 116.520
   ``rsp7_data[29]``, output, north, 2141, M5, 242.412, 116.520
   ``fill_out[563]``, output, north, 2142, M7, 242.448, 116.520
   ``rsp7_data[30]``, output, north, 2143, M7, 242.576, 116.520
   ``rsp7_data[31]``, output, north, 2144, M5, 242.748, 116.520
   ``fill_out[564]``, output, north, 2145, M5, 242.844, 116.520
   ``rsp7_data[32]``, output, north, 2146, M7, 242.896, 116.520
   ``rsp7_data[33]``, output, north, 2147, M5, 243.036, 116.520
   ``rsp7_data[34]``, output, north, 2148, M7, 243.152, 116.520
   ``fill_out[565]``, output, north, 2149, M7, 243.280, 116.520
   ``rsp7_data[35]``, output, north, 2150, M5, 243.372, 116.520
   ``rsp7_data[36]``, output, north, 2151, M7, 243.536, 116.520
   ``rsp7_data[37]``, output, north, 2152, M5, 243.612, 116.520
   ``fill_out[566]``, output, north, 2153, M5, 243.708, 116.520
   ``rsp7_data[38]``, output, north, 2154, M7, 243.792, 116.520
   ``rsp7_data[39]``, output, north, 2155, M5, 243.996, 116.520
   ``fill_out[567]``, output, north, 2156, M7, 244.112, 116.520
   ``rsp7_data[40]``, output, north, 2157, M7, 244.240, 116.520
   ``rsp7_data[41]``, output, north, 2158, M5, 244.284, 116.520
   ``rsp7_data[42]``, output, north, 2159, M7, 244.432, 116.520
   ``fill_out[568]``, output, north, 2160, M5, 244.572, 116.520
   ``rsp7_data[43]``, output, north, 2161, M5, 244.668, 116.520
   ``rsp7_data[44]``, output, north, 2162, M7, 244.752, 116.520
   ``rsp7_data[45]``, output, north, 2163, M5, 244.908, 116.520
   ``fill_out[569]``, output, north, 2164, M7, 245.008, 116.520
   ``rsp7_data[46]``, output, north, 2165, M7, 245.136, 116.520
   ``rsp7_data[47]``, output, north, 2166, M5, 245.196, 116.520
   ``fill_out[570]``, output, north, 2167, M5, 245.388, 116.520
   ``rsp7_data[48]``, output, north, 2168, M7, 245.392, 116.520
   ``rsp7_data[49]``, output, north, 2169, M5, 245.532, 116.520
   ``rsp7_data[50]``, output, north, 2170, M7, 245.648, 116.520
   ``rsp7_data[51]``, output, north, 2171, M5, 245.820, 116.520
   ``fill_out[571]``, output, north, 2172, M7, 245.840, 116.520
   ``rsp7_data[52]``, output, north, 2173, M7, 245.968, 116.520
   ``rsp7_data[53]``, output, north, 2174, M5, 246.156, 116.520
   ``fill_out[572]``, output, north, 2175, M5, 246.252, 116.520
   ``rsp7_data[54]``, output, north, 2176, M7, 246.288, 116.520
   ``rsp7_data[55]``, output, north, 2177, M5, 246.444, 116.520
   ``rsp7_data[56]``, output, north, 2178, M7, 246.544, 116.520
   ``fill_out[573]``, output, north, 2179, M7, 246.672, 116.520
   ``rsp7_data[57]``, output, north, 2180, M5, 246.732, 116.520
   ``rsp7_data[58]``, output, north, 2181, M7, 246.928, 116.520
   ``rsp7_data[59]``, output, north, 2182, M5, 247.020, 116.520
   ``fill_out[574]``, output, north, 2183, M5, 247.116, 116.520
   ``rsp7_data[60]``, output, north, 2184, M7, 247.184, 116.520
   ``rsp7_data[61]``, output, north, 2185, M5, 247.356, 116.520
   ``rsp7_data[62]``, output, north, 2186, M7, 247.440, 116.520
   ``fill_out[575]``, output, north, 2187, M7, 247.568, 116.520
   ``rsp7_data[63]``, output, north, 2188, M5, 247.692, 116.520
   ``ch0_req_valid``, output, south, 1, M5, 2.268, 0.120
   ``fill_in[0]``, input, south, 2, M5, 2.364, 0.120
   ``ch0_req_ready``, input, south, 3, M7, 2.640, 0.120
   ``fill_in[1]``, input, south, 4, M7, 2.768, 0.120
   ``ch0_req_store``, output, south, 5, M5, 2.940, 0.120
   ``ch0_req_tag[0]``, output, south, 6, M7, 3.216, 0.120
   ``fill_in[2]``, input, south, 7, M5, 3.228, 0.120
   ``ch0_req_tag[1]``, output, south, 8, M5, 3.516, 0.120
   ``fill_in[3]``, input, south, 9, M7, 3.664, 0.120
   ``ch0_req_tag[2]``, output, south, 10, M7, 3.856, 0.120
   ``fill_in[4]``, input, south, 11, M5, 4.092, 0.120
   ``ch0_req_tag[3]``, output, south, 12, M5, 4.188, 0.120
   ``ch0_req_tag[4]``, output, south, 13, M7, 4.368, 0.120
   ``fill_in[5]``, input, south, 14, M7, 4.496, 0.120
   ``ch0_req_tag[5]``, output, south, 15, M5, 4.764, 0.120
   ``fill_in[6]``, input, south, 16, M5, 4.908, 0.120
   ``ch0_req_tag[6]``, output, south, 17, M7, 5.072, 0.120
   ``fill_in[7]``, input, south, 18, M7, 5.328, 0.120
   ``ch0_req_tag[7]``, output, south, 19, M5, 5.388, 0.120
   ``ch0_req_tag[8]``, output, south, 20, M7, 5.648, 0.120
   ``fill_in[8]``, input, south, 21, M5, 5.772, 0.120
   ``ch0_req_tag[9]``, output, south, 22, M5, 5.964, 0.120
   ``fill_in[9]``, input, south, 23, M7, 6.224, 0.120
   ``ch0_req_addr[0]``, output, south, 24, M7, 6.352, 0.120
   ``ch0_req_addr[1]``, output, south, 25, M5, 6.540, 0.120
   ``fill_in[10]``, input, south, 26, M5, 6.636, 0.120
   ``ch0_req_addr[2]``, output, south, 27, M7, 6.864, 0.120
   ``fill_in[11]``, input, south, 28, M7, 7.056, 0.120
   ``ch0_req_addr[3]``, output, south, 29, M5, 7.212, 0.120
   ``fill_in[12]``, input, south, 30, M5, 7.500, 0.120
   ``ch0_req_addr[4]``, output, south, 31, M7, 7.504, 0.120
   ``ch0_req_addr[5]``, output, south, 32, M5, 7.788, 0.120
   ``fill_in[13]``, input, south, 33, M7, 7.888, 0.120
   ``ch0_req_addr[6]``, output, south, 34, M7, 8.144, 0.120
   ``fill_in[14]``, input, south, 35, M5, 8.364, 0.120
   ``ch0_req_addr[7]``, output, south, 36, M5, 8.460, 0.120
   ``ch0_req_addr[8]``, output, south, 37, M7, 8.656, 0.120
   ``fill_in[15]``, input, south, 38, M7, 8.784, 0.120
   ``ch0_req_addr[9]``, output, south, 39, M5, 9.036, 0.120
   ``fill_in[16]``, input, south, 40, M5, 9.180, 0.120
   ``ch0_req_addr[10]``, output, south, 41, M7, 9.360, 0.120
   ``fill_in[17]``, input, south, 42, M7, 9.616, 0.120
   ``ch0_req_addr[11]``, output, south, 43, M5, 9.660, 0.120
   ``ch0_req_addr[12]``, output, south, 44, M7, 9.936, 0.120
   ``fill_in[18]``, input, south, 45, M5, 10.044, 0.120
   ``ch0_req_addr[13]``, output, south, 46, M5, 10.236, 0.120
   ``fill_in[19]``, input, south, 47, M7, 10.448, 0.120
   ``ch0_req_addr[14]``, output, south, 48, M7, 10.576, 0.120
   ``ch0_req_addr[15]``, output, south, 49, M5, 10.812, 0.120
   ``fill_in[20]``, input, south, 50, M5, 10.908, 0.120
   ``ch0_req_addr[16]``, output, south, 51, M7, 11.152, 0.120
   ``fill_in[21]``, input, south, 52, M7, 11.344, 0.120
   ``ch0_req_addr[17]``, output, south, 53, M5, 11.484, 0.120
   ``fill_in[22]``, input, south, 54, M5, 11.772, 0.120
   ``ch0_req_addr[18]``, output, south, 55, M7, 11.792, 0.120
   ``ch0_req_addr[19]``, output, south, 56, M5, 12.108, 0.120
   ``fill_in[23]``, input, south, 57, M7, 12.176, 0.120
   ``ch0_req_addr[20]``, output, south, 58, M7, 12.368, 0.120
   ``fill_in[24]``, input, south, 59, M5, 12.588, 0.120
   ``ch0_req_addr[21]``, output, south, 60, M5, 12.684, 0.120
   ``fill_in[25]``, input, south, 61, M7, 13.008, 0.120
   ``ch0_req_addr[22]``, output, south, 62, M7, 13.136, 0.120
   ``ch0_req_addr[23]``, output, south, 63, M5, 13.308, 0.120
   ``fill_in[26]``, input, south, 64, M5, 13.452, 0.120
   ``ch0_req_addr[24]``, output, south, 65, M7, 13.584, 0.120
   ``fill_in[27]``, input, south, 66, M7, 13.904, 0.120
   ``ch0_req_addr[25]``, output, south, 67, M5, 13.932, 0.120
   ``ch0_req_addr[26]``, output, south, 68, M7, 14.224, 0.120
   ``fill_in[28]``, input, south, 69, M5, 14.316, 0.120
   ``ch0_req_addr[27]``, output, south, 70, M5, 14.508, 0.120
   ``fill_in[29]``, input, south, 71, M7, 14.736, 0.120
   ``ch0_req_addr[28]``, output, south, 72, M7, 14.864, 0.120
   ``ch0_req_addr[29]``, output, south, 73, M5, 15.084, 0.120
   ``fill_in[30]``, input, south, 74, M5, 15.180, 0.120
   ``ch0_req_addr[30]``, output, south, 75, M7, 15.440, 0.120
   ``fill_in[31]``, input, south, 76, M7, 15.568, 0.120
   ``ch0_req_addr[31]``, output, south, 77, M5, 15.756, 0.120
   ``fill_in[32]``, input, south, 78, M5, 15.996, 0.120
   ``ch0_req_addr[32]``, output, south, 79, M7, 16.080, 0.120
   ``ch0_req_addr[33]``, output, south, 80, M5, 16.380, 0.120
   ``fill_in[33]``, input, south, 81, M7, 16.464, 0.120
   ``ch0_req_addr[34]``, output, south, 82, M7, 16.656, 0.120
   ``fill_in[34]``, input, south, 83, M5, 16.860, 0.120
   ``ch0_req_addr[35]``, output, south, 84, M5, 16.956, 0.120
   ``fill_in[35]``, input, south, 85, M7, 17.296, 0.120
   ``ch0_req_addr[36]``, output, south, 86, M7, 17.424, 0.120
   ``ch0_req_addr[37]``, output, south, 87, M5, 17.580, 0.120
   ``fill_in[36]``, input, south, 88, M5, 17.724, 0.120
   ``ch0_req_addr[38]``, output, south, 89, M7, 17.872, 0.120
   ``fill_in[37]``, input, south, 90, M7, 18.128, 0.120
   ``ch0_req_addr[39]``, output, south, 91, M5, 18.204, 0.120
   ``ch0_req_data[0]``, output, south, 92, M7, 18.512, 0.120
   ``fill_in[38]``, input, south, 93, M5, 18.588, 0.120
   ``ch0_req_data[1]``, output, south, 94, M5, 18.828, 0.120
   ``fill_in[39]``, input, south, 95, M7, 19.024, 0.120
   ``ch0_req_data[2]``, output, south, 96, M7, 19.152, 0.120
   ``ch0_req_data[3]``, output, south, 97, M5, 19.356, 0.120
   ``fill_in[40]``, input, south, 98, M5, 19.452, 0.120
   ``ch0_req_data[4]``, output, south, 99, M7, 19.728, 0.120
   ``fill_in[41]``, input, south, 100, M7, 19.856, 0.120
   ``ch0_req_data[5]``, output, south, 101, M5, 20.028, 0.120
   ``fill_in[42]``, input, south, 102, M5, 20.268, 0.120
   ``ch0_req_data[6]``, output, south, 103, M7, 20.304, 0.120
   ``ch0_req_data[7]``, output, south, 104, M5, 20.652, 0.120
   ``fill_in[43]``, input, south, 105, M7, 20.688, 0.120
   ``ch0_req_data[8]``, output, south, 106, M7, 20.944, 0.120
   ``fill_in[44]``, input, south, 107, M5, 21.132, 0.120
   ``ch0_req_data[9]``, output, south, 108, M5, 21.228, 0.120
   ``fill_in[45]``, input, south, 109, M7, 21.584, 0.120
   ``ch0_req_data[10]``, output, south, 110, M7, 21.712, 0.120
   ``ch0_req_data[11]``, output, south, 111, M5, 21.852, 0.120
   ``fill_in[46]``, input, south, 112, M5, 21.996, 0.120
   ``ch0_req_data[12]``, output, south, 113, M7, 22.160, 0.120
   ``fill_in[47]``, input, south, 114, M7, 22.416, 0.120
   ``ch0_req_data[13]``, output, south, 115, M5, 22.476, 0.120
   ``ch0_req_data[14]``, output, south, 116, M7, 22.800, 0.120
   ``fill_in[48]``, input, south, 117, M5, 22.860, 0.120
   ``ch0_req_data[15]``, output, south, 118, M5, 23.100, 0.120
   ``fill_in[49]``, input, south, 119, M7, 23.248, 0.120
   ``ch0_req_data[16]``, output, south, 120, M7, 23.376, 0.120
   ``fill_in[50]``, input, south, 121, M5, 23.676, 0.120
   ``ch0_req_data[17]``, output, south, 122, M5, 23.772, 0.120
   ``ch0_req_data[18]``, output, south, 123, M7, 24.016, 0.120
   ``fill_in[51]``, input, south, 124, M7, 24.144, 0.120
   ``ch0_req_data[19]``, output, south, 125, M5, 24.300, 0.120
   ``fill_in[52]``, input, south, 126, M5, 24.540, 0.120
   ``ch0_req_data[20]``, output, south, 127, M7, 24.592, 0.120
   ``ch0_req_data[21]``, output, south, 128, M5, 24.924, 0.120
   ``fill_in[53]``, input, south, 129, M7, 24.976, 0.120
   ``ch0_req_data[22]``, output, south, 130, M7, 25.232, 0.120
   ``fill_in[54]``, input, south, 131, M5, 25.404, 0.120
   ``ch0_req_data[23]``, output, south, 132, M5, 25.548, 0.120
   ``fill_in[55]``, input, south, 133, M7, 25.808, 0.120
   ``ch0_req_data[24]``, output, south, 134, M7, 25.936, 0.120
   ``ch0_req_data[25]``, output, south, 135, M5, 26.124, 0.120
   ``fill_in[56]``, input, south, 136, M5, 26.268, 0.120
   ``ch0_req_data[26]``, output, south, 137, M7, 26.448, 0.120
   ``fill_in[57]``, input, south, 138, M7, 26.704, 0.120
   ``ch0_req_data[27]``, output, south, 139, M5, 26.748, 0.120
   ``ch0_req_data[28]``, output, south, 140, M7, 27.024, 0.120
   ``fill_in[58]``, input, south, 141, M5, 27.084, 0.120
   ``ch0_req_data[29]``, output, south, 142, M5, 27.372, 0.120
   ``fill_in[59]``, input, south, 143, M7, 27.536, 0.120
   ``ch0_req_data[30]``, output, south, 144, M7, 27.664, 0.120
   ``fill_in[60]``, input, south, 145, M5, 27.948, 0.120
   ``ch0_req_data[31]``, output, south, 146, M5, 28.044, 0.120
   ``ch0_req_data[32]``, output, south, 147, M7, 28.240, 0.120
   ``fill_in[61]``, input, south, 148, M7, 28.368, 0.120
   ``ch0_req_data[33]``, output, south, 149, M5, 28.572, 0.120
   ``fill_in[62]``, input, south, 150, M5, 28.812, 0.120
   ``ch0_req_data[34]``, output, south, 151, M7, 28.880, 0.120
   ``ch0_req_data[35]``, output, south, 152, M5, 29.196, 0.120
   ``fill_in[63]``, input, south, 153, M7, 29.264, 0.120
   ``ch0_req_data[36]``, output, south, 154, M7, 29.520, 0.120
   ``fill_in[64]``, input, south, 155, M5, 29.676, 0.120
   ``ch0_req_data[37]``, output, south, 156, M5, 29.820, 0.120
   ``fill_in[65]``, input, south, 157, M7, 30.096, 0.120
   ``ch0_req_data[38]``, output, south, 158, M7, 30.224, 0.120
   ``ch0_req_data[39]``, output, south, 159, M5, 30.396, 0.120
   ``fill_in[66]``, input, south, 160, M5, 30.492, 0.120
   ``ch0_req_data[40]``, output, south, 161, M7, 30.736, 0.120
   ``fill_in[67]``, input, south, 162, M7, 30.928, 0.120
   ``ch0_req_data[41]``, output, south, 163, M5, 31.020, 0.120
   ``ch0_req_data[42]``, output, south, 164, M7, 31.312, 0.120
   ``fill_in[68]``, input, south, 165, M5, 31.356, 0.120
   ``ch0_req_data[43]``, output, south, 166, M5, 31.644, 0.120
   ``fill_in[69]``, input, south, 167, M7, 31.824, 0.120
   ``ch0_req_data[44]``, output, south, 168, M7, 31.952, 0.120
   ``fill_in[70]``, input, south, 169, M5, 32.220, 0.120
   ``ch0_req_data[45]``, output, south, 170, M5, 32.316, 0.120
   ``ch0_req_data[46]``, output, south, 171, M7, 32.528, 0.120
   ``fill_in[71]``, input, south, 172, M7, 32.656, 0.120
   ``ch0_req_data[47]``, output, south, 173, M5, 32.844, 0.120
   ``fill_in[72]``, input, south, 174, M5, 33.084, 0.120
   ``ch0_req_data[48]``, output, south, 175, M7, 33.168, 0.120
   ``ch0_req_data[49]``, output, south, 176, M5, 33.468, 0.120
   ``fill_in[73]``, input, south, 177, M7, 33.488, 0.120
   ``ch0_req_data[50]``, output, south, 178, M7, 33.744, 0.120
   ``fill_in[74]``, input, south, 179, M5, 33.948, 0.120
   ``ch0_req_data[51]``, output, south, 180, M5, 34.092, 0.120
   ``fill_in[75]``, input, south, 181, M7, 34.320, 0.120
   ``ch0_req_data[52]``, output, south, 182, M7, 34.448, 0.120
   ``ch0_req_data[53]``, output, south, 183, M5, 34.668, 0.120
   ``fill_in[76]``, input, south, 184, M5, 34.764, 0.120
   ``ch0_req_data[54]``, output, south, 185, M7, 35.024, 0.120
   ``fill_in[77]``, input, south, 186, M7, 35.216, 0.120
   ``ch0_req_data[55]``, output, south, 187, M5, 35.292, 0.120
   ``ch0_req_data[56]``, output, south, 188, M7, 35.600, 0.120
   ``fill_in[78]``, input, south, 189, M5, 35.628, 0.120
   ``ch0_req_data[57]``, output, south, 190, M5, 35.916, 0.120
   ``fill_in[79]``, input, south, 191, M7, 36.048, 0.120
   ``ch0_req_data[58]``, output, south, 192, M7, 36.240, 0.120
   ``fill_in[80]``, input, south, 193, M5, 36.492, 0.120
   ``ch0_req_data[59]``, output, south, 194, M5, 36.588, 0.120
   ``ch0_req_data[60]``, output, south, 195, M7, 36.752, 0.120
   ``fill_in[81]``, input, south, 196, M7, 36.880, 0.120
   ``ch0_req_data[61]``, output, south, 197, M5, 37.116, 0.120
   ``fill_in[82]``, input, south, 198, M5, 37.356, 0.120
   ``ch0_req_data[62]``, output, south, 199, M7, 37.456, 0.120
   ``ch0_req_data[63]``, output, south, 200, M5, 37.740, 0.120
   ``fill_in[83]``, input, south, 201, M7, 37.776, 0.120
   ``ch0_req_mask[0]``, output, south, 202, M7, 38.032, 0.120
   ``fill_in[84]``, input, south, 203, M5, 38.172, 0.120
   ``ch0_req_mask[1]``, output, south, 204, M5, 38.364, 0.120
   ``fill_in[85]``, input, south, 205, M7, 38.608, 0.120
   ``ch0_req_mask[2]``, output, south, 206, M7, 38.736, 0.120
   ``ch0_req_mask[3]``, output, south, 207, M5, 38.940, 0.120
   ``fill_in[86]``, input, south, 208, M5, 39.036, 0.120
   ``ch0_req_mask[4]``, output, south, 209, M7, 39.248, 0.120
   ``fill_in[87]``, input, south, 210, M7, 39.440, 0.120
   ``ch0_req_mask[5]``, output, south, 211, M5, 39.564, 0.120
   ``ch0_req_mask[6]``, output, south, 212, M7, 39.888, 0.120
   ``fill_in[88]``, input, south, 213, M5, 39.900, 0.120
   ``ch0_req_mask[7]``, output, south, 214, M5, 40.188, 0.120
   ``fill_in[89]``, input, south, 215, M7, 40.336, 0.120
   ``ch0_rsp_valid``, input, south, 216, M7, 40.464, 0.120
   ``fill_in[90]``, input, south, 217, M5, 40.764, 0.120
   ``ch0_rsp_ready``, output, south, 218, M5, 40.860, 0.120
   ``ch0_rsp_tag[0]``, input, south, 219, M7, 41.040, 0.120
   ``fill_in[91]``, input, south, 220, M7, 41.168, 0.120
   ``ch0_rsp_tag[1]``, input, south, 221, M5, 41.388, 0.120
   ``fill_in[92]``, input, south, 222, M5, 41.580, 0.120
   ``ch0_rsp_tag[2]``, input, south, 223, M7, 41.744, 0.120
   ``fill_in[93]``, input, south, 224, M7, 42.000, 0.120
   ``ch0_rsp_tag[3]``, input, south, 225, M5, 42.012, 0.120
   ``ch0_rsp_tag[4]``, input, south, 226, M7, 42.320, 0.120
   ``fill_in[94]``, input, south, 227, M5, 42.444, 0.120
   ``ch0_rsp_tag[5]``, input, south, 228, M5, 42.636, 0.120
   ``fill_in[95]``, input, south, 229, M7, 42.896, 0.120
   ``ch0_rsp_tag[6]``, input, south, 230, M7, 43.024, 0.120
   ``ch0_rsp_tag[7]``, input, south, 231, M5, 43.212, 0.120
   ``fill_in[96]``, input, south, 232, M5, 43.308, 0.120
   ``ch0_rsp_tag[8]``, input, south, 233, M7, 43.536, 0.120
   ``fill_in[97]``, input, south, 234, M7, 43.728, 0.120
   ``ch0_rsp_tag[9]``, input, south, 235, M5, 43.836, 0.120
   ``fill_in[98]``, input, south, 236, M5, 44.172, 0.120
   ``ch0_rsp_data[0]``, input, south, 237, M7, 44.176, 0.120
   ``ch0_rsp_data[1]``, input, south, 238, M5, 44.460, 0.120
   ``fill_in[99]``, input, south, 239, M7, 44.560, 0.120
   ``ch0_rsp_data[2]``, input, south, 240, M7, 44.752, 0.120
   ``fill_in[100]``, input, south, 241, M5, 44.988, 0.120
   ``ch0_rsp_data[3]``, input, south, 242, M5, 45.084, 0.120
   ``ch0_rsp_data[4]``, input, south, 243, M7, 45.328, 0.120
   ``fill_in[101]``, input, south, 244, M7, 45.456, 0.120
   ``ch0_rsp_data[5]``, input, south, 245, M5, 45.708, 0.120
   ``fill_in[102]``, input, south, 246, M5, 45.852, 0.120
   ``ch0_rsp_data[6]``, input, south, 247, M7, 45.968, 0.120
   ``ch0_rsp_data[7]``, input, south, 248, M5, 46.284, 0.120
   ``fill_in[103]``, input, south, 249, M7, 46.288, 0.120
   ``ch0_rsp_data[8]``, input, south, 250, M7, 46.608, 0.120
   ``fill_in[104]``, input, south, 251, M5, 46.716, 0.120
   ``ch0_rsp_data[9]``, input, south, 252, M5, 46.908, 0.120
   ``fill_in[105]``, input, south, 253, M7, 47.120, 0.120
   ``ch0_rsp_data[10]``, input, south, 254, M7, 47.248, 0.120
   ``ch0_rsp_data[11]``, input, south, 255, M5, 47.484, 0.120
   ``fill_in[106]``, input, south, 256, M5, 47.580, 0.120
   ``ch0_rsp_data[12]``, input, south, 257, M7, 47.824, 0.120
   ``fill_in[107]``, input, south, 258, M7, 48.016, 0.120
   ``ch0_rsp_data[13]``, input, south, 259, M5, 48.156, 0.120
   ``fill_in[108]``, input, south, 260, M5, 48.444, 0.120
   ``ch0_rsp_data[14]``, input, south, 261, M7, 48.464, 0.120
   ``ch0_rsp_data[15]``, input, south, 262, M5, 48.732, 0.120
   ``fill_in[109]``, input, south, 263, M7, 48.848, 0.120
   ``ch0_rsp_data[16]``, input, south, 264, M7, 49.040, 0.120
   ``fill_in[110]``, input, south, 265, M5, 49.260, 0.120
   ``ch0_rsp_data[17]``, input, south, 266, M5, 49.356, 0.120
   ``fill_in[111]``, input, south, 267, M7, 49.680, 0.120
   ``ch0_rsp_data[18]``, input, south, 268, M7, 49.808, 0.120
   ``ch0_rsp_data[19]``, input, south, 269, M5, 49.980, 0.120
   ``fill_in[112]``, input, south, 270, M5, 50.124, 0.120
   ``ch0_rsp_data[20]``, input, south, 271, M7, 50.256, 0.120
   ``ch0_rsp_data[21]``, input, south, 272, M5, 50.556, 0.120
   ``fill_in[113]``, input, south, 273, M7, 50.576, 0.120
   ``ch0_rsp_data[22]``, input, south, 274, M7, 50.896, 0.120
   ``fill_in[114]``, input, south, 275, M5, 50.988, 0.120
   ``ch0_rsp_data[23]``, input, south, 276, M5, 51.180, 0.120
   ``fill_in[115]``, input, south, 277, M7, 51.408, 0.120
   ``ch0_rsp_data[24]``, input, south, 278, M7, 51.536, 0.120
   ``ch0_rsp_data[25]``, input, south, 279, M5, 51.756, 0.120
   ``fill_in[116]``, input, south, 280, M5, 51.852, 0.120
   ``ch0_rsp_data[26]``, input, south, 281, M7, 52.112, 0.120
   ``fill_in[117]``, input, south, 282, M7, 52.240, 0.120
   ``ch0_rsp_data[27]``, input, south, 283, M5, 52.428, 0.120
   ``fill_in[118]``, input, south, 284, M5, 52.668, 0.120
   ``ch0_rsp_data[28]``, input, south, 285, M7, 52.688, 0.120
   ``ch0_rsp_data[29]``, input, south, 286, M5, 53.004, 0.120
   ``fill_in[119]``, input, south, 287, M7, 53.136, 0.120
   ``ch0_rsp_data[30]``, input, south, 288, M7, 53.328, 0.120
   ``fill_in[120]``, input, south, 289, M5, 53.532, 0.120
   ``ch0_rsp_data[31]``, input, south, 290, M5, 53.628, 0.120
   ``ch0_rsp_data[32]``, input, south, 291, M7, 53.840, 0.120
   ``fill_in[121]``, input, south, 292, M7, 53.968, 0.120
   ``ch0_rsp_data[33]``, input, south, 293, M5, 54.252, 0.120
   ``fill_in[122]``, input, south, 294, M5, 54.396, 0.120
   ``ch0_rsp_data[34]``, input, south, 295, M7, 54.544, 0.120
   ``fill_in[123]``, input, south, 296, M7, 54.800, 0.120
   ``ch0_rsp_data[35]``, input, south, 297, M5, 54.876, 0.120
   ``ch0_rsp_data[36]``, input, south, 298, M7, 55.184, 0.120
   ``fill_in[124]``, input, south, 299, M5, 55.260, 0.120
   ``ch0_rsp_data[37]``, input, south, 300, M5, 55.452, 0.120
   ``fill_in[125]``, input, south, 301, M7, 55.696, 0.120
   ``ch0_rsp_data[38]``, input, south, 302, M7, 55.824, 0.120
   ``fill_in[126]``, input, south, 303, M5, 56.076, 0.120
   ``ch0_rsp_data[39]``, input, south, 304, M5, 56.172, 0.120
   ``ch0_rsp_data[40]``, input, south, 305, M7, 56.400, 0.120
   ``fill_in[127]``, input, south, 306, M7, 56.528, 0.120
   ``ch0_rsp_data[41]``, input, south, 307, M5, 56.700, 0.120
   ``fill_in[128]``, input, south, 308, M5, 56.940, 0.120
   ``ch0_rsp_data[42]``, input, south, 309, M7, 56.976, 0.120
   ``ch0_rsp_data[43]``, input, south, 310, M5, 57.276, 0.120
   ``fill_in[129]``, input, south, 311, M7, 57.360, 0.120
   ``ch0_rsp_data[44]``, input, south, 312, M7, 57.616, 0.120
   ``fill_in[130]``, input, south, 313, M5, 57.804, 0.120
   ``ch0_rsp_data[45]``, input, south, 314, M5, 57.900, 0.120
   ``ch0_rsp_data[46]``, input, south, 315, M7, 58.128, 0.120
   ``fill_in[131]``, input, south, 316, M7, 58.256, 0.120
   ``ch0_rsp_data[47]``, input, south, 317, M5, 58.524, 0.120
   ``fill_in[132]``, input, south, 318, M5, 58.668, 0.120
   ``ch0_rsp_data[48]``, input, south, 319, M7, 58.832, 0.120
   ``fill_in[133]``, input, south, 320, M7, 59.088, 0.120
   ``ch0_rsp_data[49]``, input, south, 321, M5, 59.148, 0.120
   ``ch0_rsp_data[50]``, input, south, 322, M7, 59.408, 0.120
   ``fill_in[134]``, input, south, 323, M5, 59.484, 0.120
   ``ch0_rsp_data[51]``, input, south, 324, M5, 59.724, 0.120
   ``fill_in[135]``, input, south, 325, M7, 59.920, 0.120
   ``ch0_rsp_data[52]``, input, south, 326, M7, 60.048, 0.120
   ``fill_in[136]``, input, south, 327, M5, 60.348, 0.120
   ``ch0_rsp_data[53]``, input, south, 328, M5, 60.444, 0.120
   ``ch0_rsp_data[54]``, input, south, 329, M7, 60.688, 0.120
   ``fill_in[137]``, input, south, 330, M7, 60.816, 0.120
   ``ch0_rsp_data[55]``, input, south, 331, M5, 60.972, 0.120
   ``fill_in[138]``, input, south, 332, M5, 61.212, 0.120
   ``ch0_rsp_data[56]``, input, south, 333, M7, 61.264, 0.120
   ``ch0_rsp_data[57]``, input, south, 334, M5, 61.596, 0.120
   ``fill_in[139]``, input, south, 335, M7, 61.648, 0.120
   ``ch0_rsp_data[58]``, input, south, 336, M7, 61.904, 0.120
   ``fill_in[140]``, input, south, 337, M5, 62.076, 0.120
   ``ch0_rsp_data[59]``, input, south, 338, M5, 62.172, 0.120
   ``fill_in[141]``, input, south, 339, M7, 62.480, 0.120
   ``ch0_rsp_data[60]``, input, south, 340, M7, 62.608, 0.120
   ``ch0_rsp_data[61]``, input, south, 341, M5, 62.796, 0.120
   ``fill_in[142]``, input, south, 342, M5, 62.940, 0.120
   ``ch0_rsp_data[62]``, input, south, 343, M7, 63.120, 0.120
   ``fill_in[143]``, input, south, 344, M7, 63.376, 0.120
   ``ch0_rsp_data[63]``, input, south, 345, M5, 63.420, 0.120
   ``ch1_req_valid``, output, south, 346, M5, 63.660, 0.120
   ``fill_in[144]``, input, south, 347, M5, 63.756, 0.120
   ``ch1_req_ready``, input, south, 348, M7, 64.016, 0.120
   ``fill_in[145]``, input, south, 349, M7, 64.208, 0.120
   ``ch1_req_store``, output, south, 350, M5, 64.332, 0.120
   ``fill_in[146]``, input, south, 351, M5, 64.620, 0.120
   ``ch1_req_tag[0]``, output, south, 352, M7, 64.656, 0.120
   ``ch1_req_tag[1]``, output, south, 353, M5, 64.956, 0.120
   ``fill_in[147]``, input, south, 354, M7, 65.040, 0.120
   ``ch1_req_tag[2]``, output, south, 355, M7, 65.232, 0.120
   ``fill_in[148]``, input, south, 356, M5, 65.484, 0.120
   ``ch1_req_tag[3]``, output, south, 357, M5, 65.580, 0.120
   ``fill_in[149]``, input, south, 358, M7, 65.872, 0.120
   ``ch1_req_tag[4]``, output, south, 359, M7, 66.000, 0.120
   ``ch1_req_tag[5]``, output, south, 360, M5, 66.156, 0.120
   ``fill_in[150]``, input, south, 361, M5, 66.348, 0.120
   ``ch1_req_tag[6]``, output, south, 362, M7, 66.448, 0.120
   ``fill_in[151]``, input, south, 363, M7, 66.768, 0.120
   ``ch1_req_tag[7]``, output, south, 364, M5, 66.780, 0.120
   ``ch1_req_tag[8]``, output, south, 365, M7, 67.088, 0.120
   ``fill_in[152]``, input, south, 366, M5, 67.164, 0.120
   ``ch1_req_tag[9]``, output, south, 367, M5, 67.356, 0.120
   ``fill_in[153]``, input, south, 368, M7, 67.600, 0.120
   ``ch1_req_addr[0]``, output, south, 369, M7, 67.728, 0.120
   ``ch1_req_addr[1]``, output, south, 370, M5, 67.932, 0.120
   ``fill_in[154]``, input, south, 371, M5, 68.028, 0.120
   ``ch1_req_addr[2]``, output, south, 372, M7, 68.304, 0.120
   ``fill_in[155]``, input, south, 373, M7, 68.432, 0.120
   ``ch1_req_addr[3]``, output, south, 374, M5, 68.604, 0.120
   ``ch1_req_addr[4]``, output, south, 375, M7, 68.880, 0.120
   ``fill_in[156]``, input, south, 376, M5, 68.892, 0.120
   ``ch1_req_addr[5]``, output, south, 377, M5, 69.228, 0.120
   ``fill_in[157]``, input, south, 378, M7, 69.328, 0.120
   ``ch1_req_addr[6]``, output, south, 379, M7, 69.520, 0.120
   ``fill_in[158]``, input, south, 380, M5, 69.756, 0.120
   ``ch1_req_addr[7]``, output, south, 381, M5, 69.852, 0.120
   ``ch1_req_addr[8]``, output, south, 382, M7, 70.032, 0.120
   ``fill_in[159]``, input, south, 383, M7, 70.160, 0.120
   ``ch1_req_addr[9]``, output, south, 384, M5, 70.428, 0.120
   ``fill_in[160]``, input, south, 385, M5, 70.572, 0.120
   ``ch1_req_addr[10]``, output, south, 386, M7, 70.736, 0.120
   ``fill_in[161]``, input, south, 387, M7, 70.992, 0.120
   ``ch1_req_addr[11]``, output, south, 388, M5, 71.052, 0.120
   ``ch1_req_addr[12]``, output, south, 389, M7, 71.376, 0.120
   ``fill_in[162]``, input, south, 390, M5, 71.436, 0.120
   ``ch1_req_addr[13]``, output, south, 391, M5, 71.676, 0.120
   ``fill_in[163]``, input, south, 392, M7, 71.888, 0.120
   ``ch1_req_addr[14]``, output, south, 393, M7, 72.016, 0.120
   ``ch1_req_addr[15]``, output, south, 394, M5, 72.204, 0.120
   ``fill_in[164]``, input, south, 395, M5, 72.300, 0.120
   ``ch1_req_addr[16]``, output, south, 396, M7, 72.592, 0.120
   ``fill_in[165]``, input, south, 397, M7, 72.720, 0.120
   ``ch1_req_addr[17]``, output, south, 398, M5, 72.876, 0.120
   ``fill_in[166]``, input, south, 399, M5, 73.164, 0.120
   ``ch1_req_addr[18]``, output, south, 400, M7, 73.168, 0.120
   ``ch1_req_addr[19]``, output, south, 401, M5, 73.500, 0.120
   ``fill_in[167]``, input, south, 402, M7, 73.552, 0.120
   ``ch1_req_addr[20]``, output, south, 403, M7, 73.808, 0.120
   ``fill_in[168]``, input, south, 404, M5, 74.028, 0.120
   ``ch1_req_addr[21]``, output, south, 405, M5, 74.124, 0.120
   ``ch1_req_addr[22]``, output, south, 406, M7, 74.320, 0.120
   ``fill_in[169]``, input, south, 407, M7, 74.448, 0.120
   ``ch1_req_addr[23]``, output, south, 408, M5, 74.700, 0.120
   ``fill_in[170]``, input, south, 409, M5, 74.844, 0.120
   ``ch1_req_addr[24]``, output, south, 410, M7, 75.024, 0.120
   ``fill_in[171]``, input, south, 411, M7, 75.280, 0.120
   ``ch1_req_addr[25]``, output, south, 412, M5, 75.324, 0.120
   ``ch1_req_addr[26]``, output, south, 413, M7, 75.600, 0.120
   ``fill_in[172]``, input, south, 414, M5, 75.708, 0.120
   ``ch1_req_addr[27]``, output, south, 415, M5, 75.948, 0.120
   ``fill_in[173]``, input, south, 416, M7, 76.112, 0.120
   ``ch1_req_addr[28]``, output, south, 417, M7, 76.240, 0.120
   ``ch1_req_addr[29]``, output, south, 418, M5, 76.476, 0.120
   ``fill_in[174]``, input, south, 419, M5, 76.572, 0.120
   ``ch1_req_addr[30]``, output, south, 420, M7, 76.816, 0.120
   ``fill_in[175]``, input, south, 421, M7, 77.008, 0.120
   ``ch1_req_addr[31]``, output, south, 422, M5, 77.148, 0.120
   ``fill_in[176]``, input, south, 423, M5, 77.436, 0.120
   ``ch1_req_addr[32]``, output, south, 424, M7, 77.456, 0.120
   ``ch1_req_addr[33]``, output, south, 425, M5, 77.772, 0.120
   ``fill_in[177]``, input, south, 426, M7, 77.840, 0.120
   ``ch1_req_addr[34]``, output, south, 427, M7, 78.096, 0.120
   ``fill_in[178]``, input, south, 428, M5, 78.252, 0.120
   ``ch1_req_addr[35]``, output, south, 429, M5, 78.396, 0.120
   ``fill_in[179]``, input, south, 430, M7, 78.672, 0.120
   ``ch1_req_addr[36]``, output, south, 431, M7, 78.800, 0.120
   ``ch1_req_addr[37]``, output, south, 432, M5, 78.972, 0.120
   ``fill_in[180]``, input, south, 433, M5, 79.116, 0.120
   ``ch1_req_addr[38]``, output, south, 434, M7, 79.312, 0.120
   ``fill_in[181]``, input, south, 435, M7, 79.568, 0.120
   ``ch1_req_addr[39]``, output, south, 436, M5, 79.596, 0.120
   ``ch1_req_data[0]``, output, south, 437, M7, 79.888, 0.120
   ``fill_in[182]``, input, south, 438, M5, 79.980, 0.120
   ``ch1_req_data[1]``, output, south, 439, M5, 80.220, 0.120
   ``fill_in[183]``, input, south, 440, M7, 80.400, 0.120
   ``ch1_req_data[2]``, output, south, 441, M7, 80.528, 0.120
   ``ch1_req_data[3]``, output, south, 442, M5, 80.748, 0.120
   ``fill_in[184]``, input, south, 443, M5, 80.844, 0.120
   ``ch1_req_data[4]``, output, south, 444, M7, 81.104, 0.120
   ``fill_in[185]``, input, south, 445, M7, 81.232, 0.120
   ``ch1_req_data[5]``, output, south, 446, M5, 81.420, 0.120
   ``fill_in[186]``, input, south, 447, M5, 81.660, 0.120
   ``ch1_req_data[6]``, output, south, 448, M7, 81.744, 0.120
   ``ch1_req_data[7]``, output, south, 449, M5, 82.044, 0.120
   ``fill_in[187]``, input, south, 450, M7, 82.128, 0.120
   ``ch1_req_data[8]``, output, south, 451, M7, 82.320, 0.120
   ``fill_in[188]``, input, south, 452, M5, 82.524, 0.120
   ``ch1_req_data[9]``, output, south, 453, M5, 82.668, 0.120
   ``fill_in[189]``, input, south, 454, M7, 82.960, 0.120
   ``ch1_req_data[10]``, output, south, 455, M7, 83.088, 0.120
   ``ch1_req_data[11]``, output, south, 456, M5, 83.244, 0.120
   ``fill_in[190]``, input, south, 457, M5, 83.388, 0.120
   ``ch1_req_data[12]``, output, south, 458, M7, 83.536, 0.120
   ``fill_in[191]``, input, south, 459, M7, 83.792, 0.120
   ``ch1_req_data[13]``, output, south, 460, M5, 83.868, 0.120
   ``ch1_req_data[14]``, output, south, 461, M7, 84.176, 0.120
   ``fill_in[192]``, input, south, 462, M5, 84.252, 0.120
   ``ch1_req_data[15]``, output, south, 463, M5, 84.492, 0.120
   ``fill_in[193]``, input, south, 464, M7, 84.688, 0.120
   ``ch1_req_data[16]``, output, south, 465, M7, 84.816, 0.120
   ``fill_in[194]``, input, south, 466, M5, 85.068, 0.120
   ``ch1_req_data[17]``, output, south, 467, M5, 85.164, 0.120
   ``ch1_req_data[18]``, output, south, 468, M7, 85.392, 0.120
   ``fill_in[195]``, input, south, 469, M7, 85.520, 0.120
   ``ch1_req_data[19]``, output, south, 470, M5, 85.692, 0.120
   ``fill_in[196]``, input, south, 471, M5, 85.932, 0.120
   ``ch1_req_data[20]``, output, south, 472, M7, 86.032, 0.120
   ``ch1_req_data[21]``, output, south, 473, M5, 86.316, 0.120
   ``fill_in[197]``, input, south, 474, M7, 86.352, 0.120
   ``ch1_req_data[22]``, output, south, 475, M7, 86.608, 0.120
   ``fill_in[198]``, input, south, 476, M5, 86.796, 0.120
   ``ch1_req_data[23]``, output, south, 477, M5, 86.940, 0.120
   ``fill_in[199]``, input, south, 478, M7, 87.248, 0.120
   ``ch1_req_data[24]``, output, south, 479, M7, 87.376, 0.120
   ``ch1_req_data[25]``, output, south, 480, M5, 87.516, 0.120
   ``fill_in[200]``, input, south, 481, M5, 87.660, 0.120
   ``ch1_req_data[26]``, output, south, 482, M7, 87.824, 0.120
   ``fill_in[201]``, input, south, 483, M7, 88.080, 0.120
   ``ch1_req_data[27]``, output, south, 484, M5, 88.140, 0.120
   ``ch1_req_data[28]``, output, south, 485, M7, 88.464, 0.120
   ``fill_in[202]``, input, south, 486, M5, 88.524, 0.120
   ``ch1_req_data[29]``, output, south, 487, M5, 88.764, 0.120
   ``fill_in[203]``, input, south, 488, M7, 88.912, 0.120
   ``ch1_req_data[30]``, output, south, 489, M7, 89.040, 0.120
   ``fill_in[204]``, input, south, 490, M5, 89.340, 0.120
   ``ch1_req_data[31]``, output, south, 491, M5, 89.436, 0.120
   ``ch1_req_data[32]``, output, south, 492, M7, 89.680, 0.120
   ``fill_in[205]``, input, south, 493, M7, 89.808, 0.120
   ``ch1_req_data[33]``, output, south, 494, M5, 89.964, 0.120
   ``fill_in[206]``, input, south, 495, M5, 90.204, 0.120
   ``ch1_req_data[34]``, output, south, 496, M7, 90.256, 0.120
   ``ch1_req_data[35]``, output, south, 497, M5, 90.588, 0.120
   ``fill_in[207]``, input, south, 498, M7, 90.640, 0.120
   ``ch1_req_data[36]``, output, south, 499, M7, 90.896, 0.120
   ``fill_in[208]``, input, south, 500, M5, 91.068, 0.120
   ``ch1_req_data[37]``, output, south, 501, M5, 91.212, 0.120
   ``fill_in[209]``, input, south, 502, M7, 91.472, 0.120
   ``ch1_req_data[38]``, output, south, 503, M7, 91.600, 0.120
   ``ch1_req_data[39]``, output, south, 504, M5, 91.836, 0.120
   ``fill_in[210]``, input, south, 505, M5, 91.932, 0.120
   ``ch1_req_data[40]``, output, south, 506, M7, 92.112, 0.120
   ``fill_in[211]``, input, south, 507, M7, 92.368, 0.120
   ``ch1_req_data[41]``, output, south, 508, M5, 92.412, 0.120
   ``fill_in[212]``, input, south, 509, M5, 92.748, 0.120
   ``ch1_req_data[42]``, output, south, 510, M7, 92.752, 0.120
   ``ch1_req_data[43]``, output, south, 511, M5, 93.036, 0.120
   ``fill_in[213]``, input, south, 512, M7, 93.200, 0.120
   ``ch1_req_data[44]``, output, south, 513, M7, 93.328, 0.120
   ``fill_in[214]``, input, south, 514, M5, 93.612, 0.120
   ``ch1_req_data[45]``, output, south, 515, M5, 93.708, 0.120
   ``ch1_req_data[46]``, output, south, 516, M7, 93.904, 0.120
   ``fill_in[215]``, input, south, 517, M7, 94.032, 0.120
   ``ch1_req_data[47]``, output, south, 518, M5, 94.236, 0.120
   ``fill_in[216]``, input, south, 519, M5, 94.476, 0.120
   ``ch1_req_data[48]``, output, south, 520, M7, 94.544, 0.120
   ``ch1_req_data[49]``, output, south, 521, M5, 94.860, 0.120
   ``fill_in[217]``, input, south, 522, M7, 94.928, 0.120
   ``ch1_req_data[50]``, output, south, 523, M7, 95.184, 0.120
   ``fill_in[218]``, input, south, 524, M5, 95.340, 0.120
   ``ch1_req_data[51]``, output, south, 525, M5, 95.484, 0.120
   ``fill_in[219]``, input, south, 526, M7, 95.760, 0.120
   ``ch1_req_data[52]``, output, south, 527, M7, 95.888, 0.120
   ``ch1_req_data[53]``, output, south, 528, M5, 96.060, 0.120
   ``fill_in[220]``, input, south, 529, M5, 96.156, 0.120
   ``ch1_req_data[54]``, output, south, 530, M7, 96.400, 0.120
   ``fill_in[221]``, input, south, 531, M7, 96.592, 0.120
   ``ch1_req_data[55]``, output, south, 532, M5, 96.684, 0.120
   ``ch1_req_data[56]``, output, south, 533, M7, 96.976, 0.120
   ``fill_in[222]``, input, south, 534, M5, 97.020, 0.120
   ``ch1_req_data[57]``, output, south, 535, M5, 97.308, 0.120
   ``fill_in[223]``, input, south, 536, M7, 97.424, 0.120
   ``ch1_req_data[58]``, output, south, 537, M7, 97.616, 0.120
   ``fill_in[224]``, input, south, 538, M5, 97.884, 0.120
   ``ch1_req_data[59]``, output, south, 539, M5, 97.980, 0.120
   ``ch1_req_data[60]``, output, south, 540, M7, 98.192, 0.120
   ``fill_in[225]``, input, south, 541, M7, 98.320, 0.120
   ``ch1_req_data[61]``, output, south, 542, M5, 98.556, 0.120
   ``fill_in[226]``, input, south, 543, M5, 98.748, 0.120
   ``ch1_req_data[62]``, output, south, 544, M7, 98.832, 0.120
   ``ch1_req_data[63]``, output, south, 545, M5, 99.132, 0.120
   ``fill_in[227]``, input, south, 546, M7, 99.152, 0.120
   ``ch1_req_mask[0]``, output, south, 547, M7, 99.472, 0.120
   ``fill_in[228]``, input, south, 548, M5, 99.564, 0.120
   ``ch1_req_mask[1]``, output, south, 549, M5, 99.756, 0.120
   ``fill_in[229]``, input, south, 550, M7, 99.984, 0.120
   ``ch1_req_mask[2]``, output, south, 551, M7, 100.112, 0.120
   ``ch1_req_mask[3]``, output, south, 552, M5, 100.332, 0.120
   ``fill_in[230]``, input, south, 553, M5, 100.428, 0.120
   ``ch1_req_mask[4]``, output, south, 554, M7, 100.688, 0.120
   ``fill_in[231]``, input, south, 555, M7, 100.880, 0.120
   ``ch1_req_mask[5]``, output, south, 556, M5, 100.956, 0.120
   ``ch1_req_mask[6]``, output, south, 557, M7, 101.264, 0.120
   ``fill_in[232]``, input, south, 558, M5, 101.292, 0.120
   ``ch1_req_mask[7]``, output, south, 559, M5, 101.580, 0.120
   ``fill_in[233]``, input, south, 560, M7, 101.712, 0.120
   ``ch1_rsp_valid``, input, south, 561, M7, 101.904, 0.120
   ``fill_in[234]``, input, south, 562, M5, 102.156, 0.120
   ``ch1_rsp_ready``, output, south, 563, M5, 102.252, 0.120
   ``ch1_rsp_tag[0]``, input, south, 564, M7, 102.416, 0.120
   ``fill_in[235]``, input, south, 565, M7, 102.544, 0.120
   ``ch1_rsp_tag[1]``, input, south, 566, M5, 102.828, 0.120
   ``fill_in[236]``, input, south, 567, M5, 103.020, 0.120
   ``ch1_rsp_tag[2]``, input, south, 568, M7, 103.120, 0.120
   ``ch1_rsp_tag[3]``, input, south, 569, M5, 103.404, 0.120
   ``fill_in[237]``, input, south, 570, M7, 103.440, 0.120
   ``ch1_rsp_tag[4]``, input, south, 571, M7, 103.696, 0.120
   ``fill_in[238]``, input, south, 572, M5, 103.836, 0.120
   ``ch1_rsp_tag[5]``, input, south, 573, M5, 104.028, 0.120
   ``fill_in[239]``, input, south, 574, M7, 104.272, 0.120
   ``ch1_rsp_tag[6]``, input, south, 575, M7, 104.400, 0.120
   ``ch1_rsp_tag[7]``, input, south, 576, M5, 104.604, 0.120
   ``fill_in[240]``, input, south, 577, M5, 104.700, 0.120
   ``ch1_rsp_tag[8]``, input, south, 578, M7, 104.976, 0.120
   ``fill_in[241]``, input, south, 579, M7, 105.104, 0.120
   ``ch1_rsp_tag[9]``, input, south, 580, M5, 105.276, 0.120
   ``ch1_rsp_data[0]``, input, south, 581, M7, 105.552, 0.120
   ``fill_in[242]``, input, south, 582, M5, 105.564, 0.120
   ``ch1_rsp_data[1]``, input, south, 583, M5, 105.852, 0.120
   ``fill_in[243]``, input, south, 584, M7, 106.000, 0.120
   ``ch1_rsp_data[2]``, input, south, 585, M7, 106.192, 0.120
   ``fill_in[244]``, input, south, 586, M5, 106.428, 0.120
   ``ch1_rsp_data[3]``, input, south, 587, M5, 106.524, 0.120
   ``ch1_rsp_data[4]``, input, south, 588, M7, 106.704, 0.120
   ``fill_in[245]``, input, south, 589, M7, 106.832, 0.120
   ``ch1_rsp_data[5]``, input, south, 590, M5, 107.100, 0.120
   ``fill_in[246]``, input, south, 591, M5, 107.244, 0.120
   ``ch1_rsp_data[6]``, input, south, 592, M7, 107.408, 0.120
   ``fill_in[247]``, input, south, 593, M7, 107.664, 0.120
   ``ch1_rsp_data[7]``, input, south, 594, M5, 107.676, 0.120
   ``ch1_rsp_data[8]``, input, south, 595, M7, 107.984, 0.120
   ``fill_in[248]``, input, south, 596, M5, 108.108, 0.120
   ``ch1_rsp_data[9]``, input, south, 597, M5, 108.300, 0.120
   ``fill_in[249]``, input, south, 598, M7, 108.560, 0.120
   ``ch1_rsp_data[10]``, input, south, 599, M7, 108.688, 0.120
   ``ch1_rsp_data[11]``, input, south, 600, M5, 108.876, 0.120
   ``fill_in[250]``, input, south, 601, M5, 108.972, 0.120
   ``ch1_rsp_data[12]``, input, south, 602, M7, 109.200, 0.120
   ``fill_in[251]``, input, south, 603, M7, 109.392, 0.120
   ``ch1_rsp_data[13]``, input, south, 604, M5, 109.548, 0.120
   ``fill_in[252]``, input, south, 605, M5, 109.836, 0.120
   ``ch1_rsp_data[14]``, input, south, 606, M7, 109.840, 0.120
   ``ch1_rsp_data[15]``, input, south, 607, M5, 110.124, 0.120
   ``fill_in[253]``, input, south, 608, M7, 110.224, 0.120
   ``ch1_rsp_data[16]``, input, south, 609, M7, 110.416, 0.120
   ``fill_in[254]``, input, south, 610, M5, 110.652, 0.120
   ``ch1_rsp_data[17]``, input, south, 611, M5, 110.748, 0.120
   ``ch1_rsp_data[18]``, input, south, 612, M7, 110.992, 0.120
   ``fill_in[255]``, input, south, 613, M7, 111.120, 0.120
   ``ch1_rsp_data[19]``, input, south, 614, M5, 111.372, 0.120
   ``fill_in[256]``, input, south, 615, M5, 111.516, 0.120
   ``ch1_rsp_data[20]``, input, south, 616, M7, 111.696, 0.120
   ``fill_in[257]``, input, south, 617, M7, 111.952, 0.120
   ``ch1_rsp_data[21]``, input, south, 618, M5, 111.996, 0.120
   ``ch1_rsp_data[22]``, input, south, 619, M7, 112.272, 0.120
   ``fill_in[258]``, input, south, 620, M5, 112.380, 0.120
   ``ch1_rsp_data[23]``, input, south, 621, M5, 112.572, 0.120
   ``fill_in[259]``, input, south, 622, M7, 112.784, 0.120
   ``ch1_rsp_data[24]``, input, south, 623, M7, 112.912, 0.120
   ``ch1_rsp_data[25]``, input, south, 624, M5, 113.148, 0.120
   ``fill_in[260]``, input, south, 625, M5, 113.244, 0.120
   ``ch1_rsp_data[26]``, input, south, 626, M7, 113.488, 0.120
   ``fill_in[261]``, input, south, 627, M7, 113.680, 0.120
   ``ch1_rsp_data[27]``, input, south, 628, M5, 113.820, 0.120
   ``fill_in[262]``, input, south, 629, M5, 114.060, 0.120
   ``ch1_rsp_data[28]``, input, south, 630, M7, 114.128, 0.120
   ``ch1_rsp_data[29]``, input, south, 631, M5, 114.396, 0.120
   ``fill_in[263]``, input, south, 632, M7, 114.512, 0.120
   ``ch1_rsp_data[30]``, input, south, 633, M7, 114.704, 0.120
   ``fill_in[264]``, input, south, 634, M5, 114.924, 0.120
   ``ch1_rsp_data[31]``, input, south, 635, M5, 115.020, 0.120
   ``fill_in[265]``, input, south, 636, M7, 115.344, 0.120
   ``ch1_rsp_data[32]``, input, south, 637, M7, 115.472, 0.120
   ``ch1_rsp_data[33]``, input, south, 638, M5, 115.644, 0.120
   ``fill_in[266]``, input, south, 639, M5, 115.788, 0.120
   ``ch1_rsp_data[34]``, input, south, 640, M7, 115.920, 0.120
   ``fill_in[267]``, input, south, 641, M7, 116.240, 0.120
   ``ch1_rsp_data[35]``, input, south, 642, M5, 116.268, 0.120
   ``ch1_rsp_data[36]``, input, south, 643, M7, 116.560, 0.120
   ``fill_in[268]``, input, south, 644, M5, 116.652, 0.120
   ``ch1_rsp_data[37]``, input, south, 645, M5, 116.844, 0.120
   ``fill_in[269]``, input, south, 646, M7, 117.072, 0.120
   ``ch1_rsp_data[38]``, input, south, 647, M7, 117.200, 0.120
   ``ch1_rsp_data[39]``, input, south, 648, M5, 117.420, 0.120
   ``fill_in[270]``, input, south, 649, M5, 117.516, 0.120
   ``ch1_rsp_data[40]``, input, south, 650, M7, 117.776, 0.120
   ``fill_in[271]``, input, south, 651, M7, 117.904, 0.120
   ``ch1_rsp_data[41]``, input, south, 652, M5, 118.092, 0.120
   ``fill_in[272]``, input, south, 653, M5, 118.332, 0.120
   ``ch1_rsp_data[42]``, input, south, 654, M7, 118.416, 0.120
   ``ch1_rsp_data[43]``, input, south, 655, M5, 118.716, 0.120
   ``fill_in[273]``, input, south, 656, M7, 118.800, 0.120
   ``ch1_rsp_data[44]``, input, south, 657, M7, 118.992, 0.120
   ``fill_in[274]``, input, south, 658, M5, 119.196, 0.120
   ``ch1_rsp_data[45]``, input, south, 659, M5, 119.292, 0.120
   ``fill_in[275]``, input, south, 660, M7, 119.632, 0.120
   ``ch1_rsp_data[46]``, input, south, 661, M7, 119.760, 0.120
   ``ch1_rsp_data[47]``, input, south, 662, M5, 119.916, 0.120
   ``fill_in[276]``, input, south, 663, M5, 120.060, 0.120
   ``ch1_rsp_data[48]``, input, south, 664, M7, 120.208, 0.120
   ``fill_in[277]``, input, south, 665, M7, 120.464, 0.120
   ``ch1_rsp_data[49]``, input, south, 666, M5, 120.540, 0.120
   ``ch1_rsp_data[50]``, input, south, 667, M7, 120.848, 0.120
   ``fill_in[278]``, input, south, 668, M5, 120.924, 0.120
   ``ch1_rsp_data[51]``, input, south, 669, M5, 121.116, 0.120
   ``fill_in[279]``, input, south, 670, M7, 121.360, 0.120
   ``ch1_rsp_data[52]``, input, south, 671, M7, 121.488, 0.120
   ``fill_in[280]``, input, south, 672, M5, 121.740, 0.120
   ``ch1_rsp_data[53]``, input, south, 673, M5, 121.836, 0.120
   ``ch1_rsp_data[54]``, input, south, 674, M7, 122.064, 0.120
   ``fill_in[281]``, input, south, 675, M7, 122.192, 0.120
   ``ch1_rsp_data[55]``, input, south, 676, M5, 122.364, 0.120
   ``fill_in[282]``, input, south, 677, M5, 122.604, 0.120
   ``ch1_rsp_data[56]``, input, south, 678, M7, 122.640, 0.120
   ``ch1_rsp_data[57]``, input, south, 679, M5, 122.988, 0.120
   ``fill_in[283]``, input, south, 680, M7, 123.024, 0.120
   ``ch1_rsp_data[58]``, input, south, 681, M7, 123.280, 0.120
   ``fill_in[284]``, input, south, 682, M5, 123.468, 0.120
   ``ch1_rsp_data[59]``, input, south, 683, M5, 123.564, 0.120
   ``ch1_rsp_data[60]``, input, south, 684, M7, 123.792, 0.120
   ``fill_in[285]``, input, south, 685, M7, 123.920, 0.120
   ``ch1_rsp_data[61]``, input, south, 686, M5, 124.188, 0.120
   ``fill_in[286]``, input, south, 687, M5, 124.332, 0.120
   ``ch1_rsp_data[62]``, input, south, 688, M7, 124.496, 0.120
   ``fill_in[287]``, input, south, 689, M7, 124.752, 0.120
   ``ch1_rsp_data[63]``, input, south, 690, M5, 124.812, 0.120
   ``ch2_req_valid``, output, south, 691, M5, 125.052, 0.120
   ``fill_in[288]``, input, south, 692, M5, 125.148, 0.120
   ``ch2_req_ready``, input, south, 693, M7, 125.392, 0.120
   ``fill_in[289]``, input, south, 694, M7, 125.584, 0.120
   ``ch2_req_store``, output, south, 695, M5, 125.724, 0.120
   ``fill_in[290]``, input, south, 696, M5, 126.012, 0.120
   ``ch2_req_tag[0]``, output, south, 697, M7, 126.032, 0.120
   ``ch2_req_tag[1]``, output, south, 698, M5, 126.348, 0.120
   ``fill_in[291]``, input, south, 699, M7, 126.480, 0.120
   ``ch2_req_tag[2]``, output, south, 700, M7, 126.608, 0.120
   ``fill_in[292]``, input, south, 701, M5, 126.876, 0.120
   ``ch2_req_tag[3]``, output, south, 702, M5, 126.972, 0.120
   ``ch2_req_tag[4]``, output, south, 703, M7, 127.184, 0.120
   ``fill_in[293]``, input, south, 704, M7, 127.312, 0.120
   ``ch2_req_tag[5]``, output, south, 705, M5, 127.548, 0.120
   ``fill_in[294]``, input, south, 706, M5, 127.740, 0.120
   ``ch2_req_tag[6]``, output, south, 707, M7, 127.888, 0.120
   ``fill_in[295]``, input, south, 708, M7, 128.144, 0.120
   ``ch2_req_tag[7]``, output, south, 709, M5, 128.172, 0.120
   ``ch2_req_tag[8]``, output, south, 710, M7, 128.464, 0.120
   ``fill_in[296]``, input, south, 711, M5, 128.604, 0.120
   ``ch2_req_tag[9]``, output, south, 712, M5, 128.796, 0.120
   ``fill_in[297]``, input, south, 713, M7, 128.976, 0.120
   ``ch2_req_addr[0]``, output, south, 714, M7, 129.104, 0.120
   ``ch2_req_addr[1]``, output, south, 715, M5, 129.324, 0.120
   ``fill_in[298]``, input, south, 716, M5, 129.420, 0.120
   ``ch2_req_addr[2]``, output, south, 717, M7, 129.680, 0.120
   ``fill_in[299]``, input, south, 718, M7, 129.872, 0.120
   ``ch2_req_addr[3]``, output, south, 719, M5, 129.996, 0.120
   ``fill_in[300]``, input, south, 720, M5, 130.284, 0.120
   ``ch2_req_addr[4]``, output, south, 721, M7, 130.320, 0.120
   ``ch2_req_addr[5]``, output, south, 722, M5, 130.620, 0.120
   ``fill_in[301]``, input, south, 723, M7, 130.704, 0.120
   ``ch2_req_addr[6]``, output, south, 724, M7, 130.896, 0.120
   ``fill_in[302]``, input, south, 725, M5, 131.148, 0.120
   ``ch2_req_addr[7]``, output, south, 726, M5, 131.244, 0.120
   ``fill_in[303]``, input, south, 727, M7, 131.536, 0.120
   ``ch2_req_addr[8]``, output, south, 728, M7, 131.664, 0.120
   ``ch2_req_addr[9]``, output, south, 729, M5, 131.820, 0.120
   ``fill_in[304]``, input, south, 730, M5, 132.012, 0.120
   ``ch2_req_addr[10]``, output, south, 731, M7, 132.112, 0.120
   ``fill_in[305]``, input, south, 732, M7, 132.432, 0.120
   ``ch2_req_addr[11]``, output, south, 733, M5, 132.444, 0.120
   ``ch2_req_addr[12]``, output, south, 734, M7, 132.752, 0.120
   ``fill_in[306]``, input, south, 735, M5, 132.828, 0.120
   ``ch2_req_addr[13]``, output, south, 736, M5, 133.068, 0.120
   ``fill_in[307]``, input, south, 737, M7, 133.264, 0.120
   ``ch2_req_addr[14]``, output, south, 738, M7, 133.392, 0.120
   ``ch2_req_addr[15]``, output, south, 739, M5, 133.596, 0.120
   ``fill_in[308]``, input, south, 740, M5, 133.692, 0.120
   ``ch2_req_addr[16]``, output, south, 741, M7, 133.968, 0.120
   ``fill_in[309]``, input, south, 742, M7, 134.096, 0.120
   ``ch2_req_addr[17]``, output, south, 743, M5, 134.268, 0.120
   ``fill_in[310]``, input, south, 744, M5, 134.556, 0.120
   ``ch2_req_addr[18]``, output, south, 745, M7, 134.608, 0.120
   ``ch2_req_addr[19]``, output, south, 746, M5, 134.892, 0.120
   ``fill_in[311]``, input, south, 747, M7, 134.992, 0.120
   ``ch2_req_addr[20]``, output, south, 748, M7, 135.184, 0.120
   ``fill_in[312]``, input, south, 749, M5, 135.420, 0.120
   ``ch2_req_addr[21]``, output, south, 750, M5, 135.516, 0.120
   ``fill_in[313]``, input, south, 751, M7, 135.824, 0.120
   ``ch2_req_addr[22]``, output, south, 752, M7, 135.952, 0.120
   ``ch2_req_addr[23]``, output, south, 753, M5, 136.092, 0.120
   ``fill_in[314]``, input, south, 754, M5, 136.236, 0.120
   ``ch2_req_addr[24]``, output, south, 755, M7, 136.400, 0.120
   ``fill_in[315]``, input, south, 756, M7, 136.656, 0.120
   ``ch2_req_addr[25]``, output, south, 757, M5, 136.716, 0.120
   ``ch2_req_addr[26]``, output, south, 758, M7, 137.040, 0.120
   ``fill_in[316]``, input, south, 759, M5, 137.100, 0.120
   ``ch2_req_addr[27]``, output, south, 760, M5, 137.340, 0.120
   ``fill_in[317]``, input, south, 761, M7, 137.552, 0.120
   ``ch2_req_addr[28]``, output, south, 762, M7, 137.680, 0.120
   ``ch2_req_addr[29]``, output, south, 763, M5, 137.868, 0.120
   ``fill_in[318]``, input, south, 764, M5, 137.964, 0.120
   ``ch2_req_addr[30]``, output, south, 765, M7, 138.256, 0.120
   ``fill_in[319]``, input, south, 766, M7, 138.384, 0.120
   ``ch2_req_addr[31]``, output, south, 767, M5, 138.540, 0.120
   ``fill_in[320]``, input, south, 768, M5, 138.828, 0.120
   ``ch2_req_addr[32]``, output, south, 769, M7, 138.832, 0.120
   ``ch2_req_addr[33]``, output, south, 770, M5, 139.164, 0.120
   ``fill_in[321]``, input, south, 771, M7, 139.216, 0.120
   ``ch2_req_addr[34]``, output, south, 772, M7, 139.472, 0.120
   ``fill_in[322]``, input, south, 773, M5, 139.644, 0.120
   ``ch2_req_addr[35]``, output, south, 774, M5, 139.788, 0.120
   ``ch2_req_addr[36]``, output, south, 775, M7, 139.984, 0.120
   ``fill_in[323]``, input, south, 776, M7, 140.112, 0.120
   ``ch2_req_addr[37]``, output, south, 777, M5, 140.364, 0.120
   ``fill_in[324]``, input, south, 778, M5, 140.508, 0.120
   ``ch2_req_addr[38]``, output, south, 779, M7, 140.688, 0.120
   ``fill_in[325]``, input, south, 780, M7, 140.944, 0.120
   ``ch2_req_addr[39]``, output, south, 781, M5, 140.988, 0.120
   ``ch2_req_data[0]``, output, south, 782, M7, 141.328, 0.120
   ``fill_in[326]``, input, south, 783, M5, 141.372, 0.120
   ``ch2_req_data[1]``, output, south, 784, M5, 141.612, 0.120
   ``fill_in[327]``, input, south, 785, M7, 141.776, 0.120
   ``ch2_req_data[2]``, output, south, 786, M7, 141.904, 0.120
   ``fill_in[328]``, input, south, 787, M5, 142.236, 0.120
   ``ch2_req_data[3]``, output, south, 788, M5, 142.332, 0.120
   ``ch2_req_data[4]``, output, south, 789, M7, 142.544, 0.120
   ``fill_in[329]``, input, south, 790, M7, 142.672, 0.120
   ``ch2_req_data[5]``, output, south, 791, M5, 142.812, 0.120
   ``fill_in[330]``, input, south, 792, M5, 143.100, 0.120
   ``ch2_req_data[6]``, output, south, 793, M7, 143.120, 0.120
   ``ch2_req_data[7]``, output, south, 794, M5, 143.436, 0.120
   ``fill_in[331]``, input, south, 795, M7, 143.504, 0.120
   ``ch2_req_data[8]``, output, south, 796, M7, 143.760, 0.120
   ``fill_in[332]``, input, south, 797, M5, 143.916, 0.120
   ``ch2_req_data[9]``, output, south, 798, M5, 144.060, 0.120
   ``fill_in[333]``, input, south, 799, M7, 144.336, 0.120
   ``ch2_req_data[10]``, output, south, 800, M7, 144.464, 0.120
   ``ch2_req_data[11]``, output, south, 801, M5, 144.636, 0.120
   ``fill_in[334]``, input, south, 802, M5, 144.780, 0.120
   ``ch2_req_data[12]``, output, south, 803, M7, 144.976, 0.120
   ``fill_in[335]``, input, south, 804, M7, 145.232, 0.120
   ``ch2_req_data[13]``, output, south, 805, M5, 145.260, 0.120
   ``ch2_req_data[14]``, output, south, 806, M7, 145.552, 0.120
   ``fill_in[336]``, input, south, 807, M5, 145.644, 0.120
   ``ch2_req_data[15]``, output, south, 808, M5, 145.884, 0.120
   ``fill_in[337]``, input, south, 809, M7, 146.064, 0.120
   ``ch2_req_data[16]``, output, south, 810, M7, 146.192, 0.120
   ``fill_in[338]``, input, south, 811, M5, 146.508, 0.120
   ``ch2_req_data[17]``, output, south, 812, M5, 146.604, 0.120
   ``ch2_req_data[18]``, output, south, 813, M7, 146.768, 0.120
   ``fill_in[339]``, input, south, 814, M7, 146.896, 0.120
   ``ch2_req_data[19]``, output, south, 815, M5, 147.084, 0.120
   ``fill_in[340]``, input, south, 816, M5, 147.324, 0.120
   ``ch2_req_data[20]``, output, south, 817, M7, 147.408, 0.120
   ``ch2_req_data[21]``, output, south, 818, M5, 147.708, 0.120
   ``fill_in[341]``, input, south, 819, M7, 147.792, 0.120
   ``ch2_req_data[22]``, output, south, 820, M7, 148.048, 0.120
   ``fill_in[342]``, input, south, 821, M5, 148.188, 0.120
   ``ch2_req_data[23]``, output, south, 822, M5, 148.332, 0.120
   ``fill_in[343]``, input, south, 823, M7, 148.624, 0.120
   ``ch2_req_data[24]``, output, south, 824, M7, 148.752, 0.120
   ``ch2_req_data[25]``, output, south, 825, M5, 148.956, 0.120
   ``fill_in[344]``, input, south, 826, M5, 149.052, 0.120
   ``ch2_req_data[26]``, output, south, 827, M7, 149.264, 0.120
   ``fill_in[345]``, input, south, 828, M7, 149.456, 0.120
   ``ch2_req_data[27]``, output, south, 829, M5, 149.532, 0.120
   ``ch2_req_data[28]``, output, south, 830, M7, 149.840, 0.120
   ``fill_in[346]``, input, south, 831, M5, 149.916, 0.120
   ``ch2_req_data[29]``, output, south, 832, M5, 150.156, 0.120
   ``fill_in[347]``, input, south, 833, M7, 150.352, 0.120
   ``ch2_req_data[30]``, output, south, 834, M7, 150.480, 0.120
   ``fill_in[348]``, input, south, 835, M5, 150.732, 0.120
   ``ch2_req_data[31]``, output, south, 836, M5, 150.828, 0.120
   ``ch2_req_data[32]``, output, south, 837, M7, 151.056, 0.120
   ``fill_in[349]``, input, south, 838, M7, 151.184, 0.120
   ``ch2_req_data[33]``, output, south, 839, M5, 151.356, 0.120
   ``fill_in[350]``, input, south, 840, M5, 151.596, 0.120
   ``ch2_req_data[34]``, output, south, 841, M7, 151.696, 0.120
   ``ch2_req_data[35]``, output, south, 842, M5, 151.980, 0.120
   ``fill_in[351]``, input, south, 843, M7, 152.016, 0.120
   ``ch2_req_data[36]``, output, south, 844, M7, 152.272, 0.120
   ``fill_in[352]``, input, south, 845, M5, 152.460, 0.120
   ``ch2_req_data[37]``, output, south, 846, M5, 152.604, 0.120
   ``fill_in[353]``, input, south, 847, M7, 152.912, 0.120
   ``ch2_req_data[38]``, output, south, 848, M7, 153.040, 0.120
   ``ch2_req_data[39]``, output, south, 849, M5, 153.228, 0.120
   ``fill_in[354]``, input, south, 850, M5, 153.324, 0.120
   ``ch2_req_data[40]``, output, south, 851, M7, 153.488, 0.120
   ``fill_in[355]``, input, south, 852, M7, 153.744, 0.120
   ``ch2_req_data[41]``, output, south, 853, M5, 153.804, 0.120
   ``ch2_req_data[42]``, output, south, 854, M7, 154.128, 0.120
   ``fill_in[356]``, input, south, 855, M5, 154.140, 0.120
   ``ch2_req_data[43]``, output, south, 856, M5, 154.428, 0.120
   ``fill_in[357]``, input, south, 857, M7, 154.576, 0.120
   ``ch2_req_data[44]``, output, south, 858, M7, 154.768, 0.120
   ``fill_in[358]``, input, south, 859, M5, 155.004, 0.120
   ``ch2_req_data[45]``, output, south, 860, M5, 155.100, 0.120
   ``ch2_req_data[46]``, output, south, 861, M7, 155.344, 0.120
   ``fill_in[359]``, input, south, 862, M7, 155.472, 0.120
   ``ch2_req_data[47]``, output, south, 863, M5, 155.676, 0.120
   ``fill_in[360]``, input, south, 864, M5, 155.868, 0.120
   ``ch2_req_data[48]``, output, south, 865, M7, 155.984, 0.120
   ``ch2_req_data[49]``, output, south, 866, M5, 156.252, 0.120
   ``fill_in[361]``, input, south, 867, M7, 156.304, 0.120
   ``ch2_req_data[50]``, output, south, 868, M7, 156.560, 0.120
   ``fill_in[362]``, input, south, 869, M5, 156.732, 0.120
   ``ch2_req_data[51]``, output, south, 870, M5, 156.876, 0.120
   ``fill_in[363]``, input, south, 871, M7, 157.136, 0.120
   ``ch2_req_data[52]``, output, south, 872, M7, 157.264, 0.120
   ``ch2_req_data[53]``, output, south, 873, M5, 157.500, 0.120
   ``fill_in[364]``, input, south, 874, M5, 157.596, 0.120
   ``ch2_req_data[54]``, output, south, 875, M7, 157.776, 0.120
   ``fill_in[365]``, input, south, 876, M7, 158.032, 0.120
   ``ch2_req_data[55]``, output, south, 877, M5, 158.076, 0.120
   ``fill_in[366]``, input, south, 878, M5, 158.412, 0.120
   ``ch2_req_data[56]``, output, south, 879, M7, 158.416, 0.120
   ``ch2_req_data[57]``, output, south, 880, M5, 158.700, 0.120
   ``fill_in[367]``, input, south, 881, M7, 158.864, 0.120
   ``ch2_req_data[58]``, output, south, 882, M7, 158.992, 0.120
   ``fill_in[368]``, input, south, 883, M5, 159.276, 0.120
   ``ch2_req_data[59]``, output, south, 884, M5, 159.372, 0.120
   ``ch2_req_data[60]``, output, south, 885, M7, 159.568, 0.120
   ``fill_in[369]``, input, south, 886, M7, 159.696, 0.120
   ``ch2_req_data[61]``, output, south, 887, M5, 159.948, 0.120
   ``fill_in[370]``, input, south, 888, M5, 160.140, 0.120
   ``ch2_req_data[62]``, output, south, 889, M7, 160.208, 0.120
   ``ch2_req_data[63]``, output, south, 890, M5, 160.524, 0.120
   ``fill_in[371]``, input, south, 891, M7, 160.528, 0.120
   ``ch2_req_mask[0]``, output, south, 892, M7, 160.848, 0.120
   ``fill_in[372]``, input, south, 893, M5, 161.004, 0.120
   ``ch2_req_mask[1]``, output, south, 894, M5, 161.148, 0.120
   ``fill_in[373]``, input, south, 895, M7, 161.424, 0.120
   ``ch2_req_mask[2]``, output, south, 896, M7, 161.552, 0.120
   ``ch2_req_mask[3]``, output, south, 897, M5, 161.724, 0.120
   ``fill_in[374]``, input, south, 898, M5, 161.820, 0.120
   ``ch2_req_mask[4]``, output, south, 899, M7, 162.064, 0.120
   ``fill_in[375]``, input, south, 900, M7, 162.256, 0.120
   ``ch2_req_mask[5]``, output, south, 901, M5, 162.396, 0.120
   ``fill_in[376]``, input, south, 902, M5, 162.684, 0.120
   ``ch2_req_mask[6]``, output, south, 903, M7, 162.704, 0.120
   ``ch2_req_mask[7]``, output, south, 904, M5, 162.972, 0.120
   ``fill_in[377]``, input, south, 905, M7, 163.088, 0.120
   ``ch2_rsp_valid``, input, south, 906, M7, 163.280, 0.120
   ``fill_in[378]``, input, south, 907, M5, 163.548, 0.120
   ``ch2_rsp_ready``, output, south, 908, M5, 163.644, 0.120
   ``ch2_rsp_tag[0]``, input, south, 909, M7, 163.856, 0.120
   ``fill_in[379]``, input, south, 910, M7, 163.984, 0.120
   ``ch2_rsp_tag[1]``, input, south, 911, M5, 164.220, 0.120
   ``fill_in[380]``, input, south, 912, M5, 164.412, 0.120
   ``ch2_rsp_tag[2]``, input, south, 913, M7, 164.496, 0.120
   ``ch2_rsp_tag[3]``, input, south, 914, M5, 164.796, 0.120
   ``fill_in[381]``, input, south, 915, M7, 164.816, 0.120
   ``ch2_rsp_tag[4]``, input, south, 916, M7, 165.136, 0.120
   ``fill_in[382]``, input, south, 917, M5, 165.228, 0.120
   ``ch2_rsp_tag[5]``, input, south, 918, M5, 165.420, 0.120
   ``fill_in[383]``, input, south, 919, M7, 165.648, 0.120
   ``ch2_rsp_tag[6]``, input, south, 920, M7, 165.776, 0.120
   ``ch2_rsp_tag[7]``, input, south, 921, M5, 165.996, 0.120
   ``fill_in[384]``, input, south, 922, M5, 166.092, 0.120
   ``ch2_rsp_tag[8]``, input, south, 923, M7, 166.352, 0.120
   ``fill_in[385]``, input, south, 924, M7, 166.544, 0.120
   ``ch2_rsp_tag[9]``, input, south, 925, M5, 166.668, 0.120
   ``ch2_rsp_data[0]``, input, south, 926, M7, 166.928, 0.120
   ``fill_in[386]``, input, south, 927, M5, 166.956, 0.120
   ``ch2_rsp_data[1]``, input, south, 928, M5, 167.244, 0.120
   ``fill_in[387]``, input, south, 929, M7, 167.376, 0.120
   ``ch2_rsp_data[2]``, input, south, 930, M7, 167.568, 0.120
   ``fill_in[388]``, input, south, 931, M5, 167.820, 0.120
   ``ch2_rsp_data[3]``, input, south, 932, M5, 167.916, 0.120
   ``fill_in[389]``, input, south, 933, M7, 168.208, 0.120
   ``ch2_rsp_data[4]``, input, south, 934, M7, 168.336, 0.120
   ``ch2_rsp_data[5]``, input, south, 935, M5, 168.492, 0.120
   ``fill_in[390]``, input, south, 936, M5, 168.636, 0.120
   ``ch2_rsp_data[6]``, input, south, 937, M7, 168.784, 0.120
   ``fill_in[391]``, input, south, 938, M7, 169.104, 0.120
   ``ch2_rsp_data[7]``, input, south, 939, M5, 169.116, 0.120
   ``ch2_rsp_data[8]``, input, south, 940, M7, 169.424, 0.120
   ``fill_in[392]``, input, south, 941, M5, 169.500, 0.120
   ``ch2_rsp_data[9]``, input, south, 942, M5, 169.692, 0.120
   ``fill_in[393]``, input, south, 943, M7, 169.936, 0.120
   ``ch2_rsp_data[10]``, input, south, 944, M7, 170.064, 0.120
   ``ch2_rsp_data[11]``, input, south, 945, M5, 170.268, 0.120
   ``fill_in[394]``, input, south, 946, M5, 170.364, 0.120
   ``ch2_rsp_data[12]``, input, south, 947, M7, 170.640, 0.120
   ``fill_in[395]``, input, south, 948, M7, 170.768, 0.120
   ``ch2_rsp_data[13]``, input, south, 949, M5, 170.940, 0.120
   ``ch2_rsp_data[14]``, input, south, 950, M7, 171.216, 0.120
   ``fill_in[396]``, input, south, 951, M5, 171.228, 0.120
   ``ch2_rsp_data[15]``, input, south, 952, M5, 171.516, 0.120
   ``fill_in[397]``, input, south, 953, M7, 171.664, 0.120
   ``ch2_rsp_data[16]``, input, south, 954, M7, 171.856, 0.120
   ``fill_in[398]``, input, south, 955, M5, 172.092, 0.120
   ``ch2_rsp_data[17]``, input, south, 956, M5, 172.188, 0.120
   ``ch2_rsp_data[18]``, input, south, 957, M7, 172.368, 0.120
   ``fill_in[399]``, input, south, 958, M7, 172.496, 0.120
   ``ch2_rsp_data[19]``, input, south, 959, M5, 172.764, 0.120
   ``fill_in[400]``, input, south, 960, M5, 172.908, 0.120
   ``ch2_rsp_data[20]``, input, south, 961, M7, 173.072, 0.120
   ``fill_in[401]``, input, south, 962, M7, 173.328, 0.120
   ``ch2_rsp_data[21]``, input, south, 963, M5, 173.388, 0.120
   ``ch2_rsp_data[22]``, input, south, 964, M7, 173.648, 0.120
   ``fill_in[402]``, input, south, 965, M5, 173.772, 0.120
   ``ch2_rsp_data[23]``, input, south, 966, M5, 173.964, 0.120
   ``fill_in[403]``, input, south, 967, M7, 174.224, 0.120
   ``ch2_rsp_data[24]``, input, south, 968, M7, 174.352, 0.120
   ``ch2_rsp_data[25]``, input, south, 969, M5, 174.540, 0.120
   ``fill_in[404]``, input, south, 970, M5, 174.636, 0.120
   ``ch2_rsp_data[26]``, input, south, 971, M7, 174.928, 0.120
   ``fill_in[405]``, input, south, 972, M7, 175.056, 0.120
   ``ch2_rsp_data[27]``, input, south, 973, M5, 175.212, 0.120
   ``fill_in[406]``, input, south, 974, M5, 175.500, 0.120
   ``ch2_rsp_data[28]``, input, south, 975, M7, 175.504, 0.120
   ``ch2_rsp_data[29]``, input, south, 976, M5, 175.836, 0.120
   ``fill_in[407]``, input, south, 977, M7, 175.888, 0.120
   ``ch2_rsp_data[30]``, input, south, 978, M7, 176.144, 0.120
   ``fill_in[408]``, input, south, 979, M5, 176.316, 0.120
   ``ch2_rsp_data[31]``, input, south, 980, M5, 176.412, 0.120
   ``ch2_rsp_data[32]``, input, south, 981, M7, 176.656, 0.120
   ``fill_in[409]``, input, south, 982, M7, 176.784, 0.120
   ``ch2_rsp_data[33]``, input, south, 983, M5, 177.036, 0.120
   ``fill_in[410]``, input, south, 984, M5, 177.180, 0.120
   ``ch2_rsp_data[34]``, input, south, 985, M7, 177.360, 0.120
   ``fill_in[411]``, input, south, 986, M7, 177.616, 0.120
   ``ch2_rsp_data[35]``, input, south, 987, M5, 177.660, 0.120
   ``ch2_rsp_data[36]``, input, south, 988, M7, 177.936, 0.120
   ``fill_in[412]``, input, south, 989, M5, 178.044, 0.120
   ``ch2_rsp_data[37]``, input, south, 990, M5, 178.236, 0.120
   ``fill_in[413]``, input, south, 991, M7, 178.448, 0.120
   ``ch2_rsp_data[38]``, input, south, 992, M7, 178.576, 0.120
   ``ch2_rsp_data[39]``, input, south, 993, M5, 178.812, 0.120
   ``fill_in[414]``, input, south, 994, M5, 178.908, 0.120
   ``ch2_rsp_data[40]``, input, south, 995, M7, 179.152, 0.120
   ``fill_in[415]``, input, south, 996, M7, 179.344, 0.120
   ``ch2_rsp_data[41]``, input, south, 997, M5, 179.484, 0.120
   ``fill_in[416]``, input, south, 998, M5, 179.724, 0.120
   ``ch2_rsp_data[42]``, input, south, 999, M7, 179.792, 0.120
   ``ch2_rsp_data[43]``, input, south, 1000, M5, 180.108, 0.120
   ``fill_in[417]``, input, south, 1001, M7, 180.176, 0.120
   ``ch2_rsp_data[44]``, input, south, 1002, M7, 180.368, 0.120
   ``fill_in[418]``, input, south, 1003, M5, 180.588, 0.120
   ``ch2_rsp_data[45]``, input, south, 1004, M5, 180.684, 0.120
   ``fill_in[419]``, input, south, 1005, M7, 181.008, 0.120
   ``ch2_rsp_data[46]``, input, south, 1006, M7, 181.136, 0.120
   ``ch2_rsp_data[47]``, input, south, 1007, M5, 181.308, 0.120
   ``fill_in[420]``, input, south, 1008, M5, 181.452, 0.120
   ``ch2_rsp_data[48]``, input, south, 1009, M7, 181.648, 0.120
   ``fill_in[421]``, input, south, 1010, M7, 181.904, 0.120
   ``ch2_rsp_data[49]``, input, south, 1011, M5, 181.932, 0.120
   ``ch2_rsp_data[50]``, input, south, 1012, M7, 182.224, 0.120
   ``fill_in[422]``, input, south, 1013, M5, 182.316, 0.120
   ``ch2_rsp_data[51]``, input, south, 1014, M5, 182.556, 0.120
   ``fill_in[423]``, input, south, 1015, M7, 182.736, 0.120
   ``ch2_rsp_data[52]``, input, south, 1016, M7, 182.864, 0.120
   ``ch2_rsp_data[53]``, input, south, 1017, M5, 183.084, 0.120
   ``fill_in[424]``, input, south, 1018, M5, 183.180, 0.120
   ``ch2_rsp_data[54]``, input, south, 1019, M7, 183.440, 0.120
   ``fill_in[425]``, input, south, 1020, M7, 183.568, 0.120
   ``ch2_rsp_data[55]``, input, south, 1021, M5, 183.756, 0.120
   ``fill_in[426]``, input, south, 1022, M5, 183.996, 0.120
   ``ch2_rsp_data[56]``, input, south, 1023, M7, 184.080, 0.120
   ``ch2_rsp_data[57]``, input, south, 1024, M5, 184.380, 0.120
   ``fill_in[427]``, input, south, 1025, M7, 184.464, 0.120
   ``ch2_rsp_data[58]``, input, south, 1026, M7, 184.656, 0.120
   ``fill_in[428]``, input, south, 1027, M5, 184.860, 0.120
   ``ch2_rsp_data[59]``, input, south, 1028, M5, 184.956, 0.120
   ``fill_in[429]``, input, south, 1029, M7, 185.296, 0.120
   ``ch2_rsp_data[60]``, input, south, 1030, M7, 185.424, 0.120
   ``ch2_rsp_data[61]``, input, south, 1031, M5, 185.580, 0.120
   ``fill_in[430]``, input, south, 1032, M5, 185.724, 0.120
   ``ch2_rsp_data[62]``, input, south, 1033, M7, 185.872, 0.120
   ``fill_in[431]``, input, south, 1034, M7, 186.128, 0.120
   ``ch2_rsp_data[63]``, input, south, 1035, M5, 186.204, 0.120
   ``ch3_req_valid``, output, south, 1036, M5, 186.492, 0.120
   ``fill_in[432]``, input, south, 1037, M5, 186.588, 0.120
   ``ch3_req_ready``, input, south, 1038, M7, 186.832, 0.120
   ``fill_in[433]``, input, south, 1039, M7, 187.024, 0.120
   ``ch3_req_store``, output, south, 1040, M5, 187.116, 0.120
   ``fill_in[434]``, input, south, 1041, M5, 187.404, 0.120
   ``ch3_req_tag[0]``, output, south, 1042, M7, 187.408, 0.120
   ``ch3_req_tag[1]``, output, south, 1043, M5, 187.740, 0.120
   ``fill_in[435]``, input, south, 1044, M7, 187.856, 0.120
   ``ch3_req_tag[2]``, output, south, 1045, M7, 188.048, 0.120
   ``fill_in[436]``, input, south, 1046, M5, 188.268, 0.120
   ``ch3_req_tag[3]``, output, south, 1047, M5, 188.364, 0.120
   ``ch3_req_tag[4]``, output, south, 1048, M7, 188.560, 0.120
   ``fill_in[437]``, input, south, 1049, M7, 188.688, 0.120
   ``ch3_req_tag[5]``, output, south, 1050, M5, 188.940, 0.120
   ``fill_in[438]``, input, south, 1051, M5, 189.132, 0.120
   ``ch3_req_tag[6]``, output, south, 1052, M7, 189.264, 0.120
   ``fill_in[439]``, input, south, 1053, M7, 189.520, 0.120
   ``ch3_req_tag[7]``, output, south, 1054, M5, 189.564, 0.120
   ``ch3_req_tag[8]``, output, south, 1055, M7, 189.840, 0.120
   ``fill_in[440]``, input, south, 1056, M5, 189.996, 0.120
   ``ch3_req_tag[9]``, output, south, 1057, M5, 190.188, 0.120
   ``fill_in[441]``, input, south, 1058, M7, 190.416, 0.120
   ``ch3_req_addr[0]``, output, south, 1059, M7, 190.544, 0.120
   ``ch3_req_addr[1]``, output, south, 1060, M5, 190.716, 0.120
   ``fill_in[442]``, input, south, 1061, M5, 190.812, 0.120
   ``ch3_req_addr[2]``, output, south, 1062, M7, 191.120, 0.120
   ``fill_in[443]``, input, south, 1063, M7, 191.248, 0.120
   ``ch3_req_addr[3]``, output, south, 1064, M5, 191.388, 0.120
   ``fill_in[444]``, input, south, 1065, M5, 191.676, 0.120
   ``ch3_req_addr[4]``, output, south, 1066, M7, 191.696, 0.120
   ``ch3_req_addr[5]``, output, south, 1067, M5, 192.012, 0.120
   ``fill_in[445]``, input, south, 1068, M7, 192.080, 0.120
   ``ch3_req_addr[6]``, output, south, 1069, M7, 192.336, 0.120
   ``fill_in[446]``, input, south, 1070, M5, 192.540, 0.120
   ``ch3_req_addr[7]``, output, south, 1071, M5, 192.636, 0.120
   ``ch3_req_addr[8]``, output, south, 1072, M7, 192.848, 0.120
   ``fill_in[447]``, input, south, 1073, M7, 192.976, 0.120
   ``ch3_req_addr[9]``, output, south, 1074, M5, 193.212, 0.120
   ``fill_in[448]``, input, south, 1075, M5, 193.404, 0.120
   ``ch3_req_addr[10]``, output, south, 1076, M7, 193.552, 0.120
   ``fill_in[449]``, input, south, 1077, M7, 193.808, 0.120
   ``ch3_req_addr[11]``, output, south, 1078, M5, 193.836, 0.120
   ``ch3_req_addr[12]``, output, south, 1079, M7, 194.128, 0.120
   ``fill_in[450]``, input, south, 1080, M5, 194.220, 0.120
   ``ch3_req_addr[13]``, output, south, 1081, M5, 194.460, 0.120
   ``fill_in[451]``, input, south, 1082, M7, 194.640, 0.120
   ``ch3_req_addr[14]``, output, south, 1083, M7, 194.768, 0.120
   ``ch3_req_addr[15]``, output, south, 1084, M5, 194.988, 0.120
   ``fill_in[452]``, input, south, 1085, M5, 195.084, 0.120
   ``ch3_req_addr[16]``, output, south, 1086, M7, 195.344, 0.120
   ``fill_in[453]``, input, south, 1087, M7, 195.536, 0.120
   ``ch3_req_addr[17]``, output, south, 1088, M5, 195.660, 0.120
   ``fill_in[454]``, input, south, 1089, M5, 195.948, 0.120
   ``ch3_req_addr[18]``, output, south, 1090, M7, 195.984, 0.120
   ``ch3_req_addr[19]``, output, south, 1091, M5, 196.284, 0.120
   ``fill_in[455]``, input, south, 1092, M7, 196.368, 0.120
   ``ch3_req_addr[20]``, output, south, 1093, M7, 196.560, 0.120
   ``fill_in[456]``, input, south, 1094, M5, 196.812, 0.120
   ``ch3_req_addr[21]``, output, south, 1095, M5, 196.908, 0.120
   ``fill_in[457]``, input, south, 1096, M7, 197.200, 0.120
   ``ch3_req_addr[22]``, output, south, 1097, M7, 197.328, 0.120
   ``ch3_req_addr[23]``, output, south, 1098, M5, 197.484, 0.120
   ``fill_in[458]``, input, south, 1099, M5, 197.676, 0.120
   ``ch3_req_addr[24]``, output, south, 1100, M7, 197.840, 0.120
   ``fill_in[459]``, input, south, 1101, M7, 198.096, 0.120
   ``ch3_req_addr[25]``, output, south, 1102, M5, 198.108, 0.120
   ``ch3_req_addr[26]``, output, south, 1103, M7, 198.416, 0.120
   ``fill_in[460]``, input, south, 1104, M5, 198.492, 0.120
   ``ch3_req_addr[27]``, output, south, 1105, M5, 198.732, 0.120
   ``fill_in[461]``, input, south, 1106, M7, 198.928, 0.120
   ``ch3_req_addr[28]``, output, south, 1107, M7, 199.056, 0.120
   ``fill_in[462]``, input, south, 1108, M5, 199.356, 0.120
   ``ch3_req_addr[29]``, output, south, 1109, M5, 199.452, 0.120
   ``ch3_req_addr[30]``, output, south, 1110, M7, 199.632, 0.120
   ``fill_in[463]``, input, south, 1111, M7, 199.760, 0.120
   ``ch3_req_addr[31]``, output, south, 1112, M5, 199.932, 0.120
   ``fill_in[464]``, input, south, 1113, M5, 200.220, 0.120
   ``ch3_req_addr[32]``, output, south, 1114, M7, 200.272, 0.120
   ``ch3_req_addr[33]``, output, south, 1115, M5, 200.556, 0.120
   ``fill_in[465]``, input, south, 1116, M7, 200.656, 0.120
   ``ch3_req_addr[34]``, output, south, 1117, M7, 200.848, 0.120
   ``fill_in[466]``, input, south, 1118, M5, 201.084, 0.120
   ``ch3_req_addr[35]``, output, south, 1119, M5, 201.180, 0.120
   ``fill_in[467]``, input, south, 1120, M7, 201.488, 0.120
   ``ch3_req_addr[36]``, output, south, 1121, M7, 201.616, 0.120
   ``ch3_req_addr[37]``, output, south, 1122, M5, 201.756, 0.120
   ``fill_in[468]``, input, south, 1123, M5, 201.900, 0.120
   ``ch3_req_addr[38]``, output, south, 1124, M7, 202.064, 0.120
   ``fill_in[469]``, input, south, 1125, M7, 202.320, 0.120
   ``ch3_req_addr[39]``, output, south, 1126, M5, 202.380, 0.120
   ``ch3_req_data[0]``, output, south, 1127, M7, 202.704, 0.120
   ``fill_in[470]``, input, south, 1128, M5, 202.764, 0.120
   ``ch3_req_data[1]``, output, south, 1129, M5, 203.004, 0.120
   ``fill_in[471]``, input, south, 1130, M7, 203.216, 0.120
   ``ch3_req_data[2]``, output, south, 1131, M7, 203.344, 0.120
   ``fill_in[472]``, input, south, 1132, M5, 203.628, 0.120
   ``ch3_req_data[3]``, output, south, 1133, M5, 203.724, 0.120
   ``ch3_req_data[4]``, output, south, 1134, M7, 203.920, 0.120
   ``fill_in[473]``, input, south, 1135, M7, 204.048, 0.120
   ``ch3_req_data[5]``, output, south, 1136, M5, 204.204, 0.120
   ``fill_in[474]``, input, south, 1137, M5, 204.492, 0.120
   ``ch3_req_data[6]``, output, south, 1138, M7, 204.560, 0.120
   ``ch3_req_data[7]``, output, south, 1139, M5, 204.828, 0.120
   ``fill_in[475]``, input, south, 1140, M7, 204.880, 0.120
   ``ch3_req_data[8]``, output, south, 1141, M7, 205.136, 0.120
   ``fill_in[476]``, input, south, 1142, M5, 205.308, 0.120
   ``ch3_req_data[9]``, output, south, 1143, M5, 205.452, 0.120
   ``fill_in[477]``, input, south, 1144, M7, 205.776, 0.120
   ``ch3_req_data[10]``, output, south, 1145, M7, 205.904, 0.120
   ``ch3_req_data[11]``, output, south, 1146, M5, 206.076, 0.120
   ``fill_in[478]``, input, south, 1147, M5, 206.172, 0.120
   ``ch3_req_data[12]``, output, south, 1148, M7, 206.352, 0.120
   ``fill_in[479]``, input, south, 1149, M7, 206.608, 0.120
   ``ch3_req_data[13]``, output, south, 1150, M5, 206.652, 0.120
   ``ch3_req_data[14]``, output, south, 1151, M7, 206.992, 0.120
   ``fill_in[480]``, input, south, 1152, M5, 207.036, 0.120
   ``ch3_req_data[15]``, output, south, 1153, M5, 207.276, 0.120
   ``fill_in[481]``, input, south, 1154, M7, 207.440, 0.120
   ``ch3_req_data[16]``, output, south, 1155, M7, 207.568, 0.120
   ``fill_in[482]``, input, south, 1156, M5, 207.900, 0.120
   ``ch3_req_data[17]``, output, south, 1157, M5, 207.996, 0.120
   ``ch3_req_data[18]``, output, south, 1158, M7, 208.208, 0.120
   ``fill_in[483]``, input, south, 1159, M7, 208.336, 0.120
   ``ch3_req_data[19]``, output, south, 1160, M5, 208.524, 0.120
   ``fill_in[484]``, input, south, 1161, M5, 208.716, 0.120
   ``ch3_req_data[20]``, output, south, 1162, M7, 208.784, 0.120
   ``ch3_req_data[21]``, output, south, 1163, M5, 209.100, 0.120
   ``fill_in[485]``, input, south, 1164, M7, 209.168, 0.120
   ``ch3_req_data[22]``, output, south, 1165, M7, 209.424, 0.120
   ``fill_in[486]``, input, south, 1166, M5, 209.580, 0.120
   ``ch3_req_data[23]``, output, south, 1167, M5, 209.724, 0.120
   ``fill_in[487]``, input, south, 1168, M7, 210.000, 0.120
   ``ch3_req_data[24]``, output, south, 1169, M7, 210.128, 0.120
   ``ch3_req_data[25]``, output, south, 1170, M5, 210.348, 0.120
   ``fill_in[488]``, input, south, 1171, M5, 210.444, 0.120
   ``ch3_req_data[26]``, output, south, 1172, M7, 210.640, 0.120
   ``fill_in[489]``, input, south, 1173, M7, 210.896, 0.120
   ``ch3_req_data[27]``, output, south, 1174, M5, 210.924, 0.120
   ``ch3_req_data[28]``, output, south, 1175, M7, 211.280, 0.120
   ``fill_in[490]``, input, south, 1176, M5, 211.308, 0.120
   ``ch3_req_data[29]``, output, south, 1177, M5, 211.548, 0.120
   ``fill_in[491]``, input, south, 1178, M7, 211.728, 0.120
   ``ch3_req_data[30]``, output, south, 1179, M7, 211.856, 0.120
   ``fill_in[492]``, input, south, 1180, M5, 212.172, 0.120
   ``ch3_req_data[31]``, output, south, 1181, M5, 212.268, 0.120
   ``ch3_req_data[32]``, output, south, 1182, M7, 212.432, 0.120
   ``fill_in[493]``, input, south, 1183, M7, 212.560, 0.120
   ``ch3_req_data[33]``, output, south, 1184, M5, 212.796, 0.120
   ``fill_in[494]``, input, south, 1185, M5, 212.988, 0.120
   ``ch3_req_data[34]``, output, south, 1186, M7, 213.072, 0.120
   ``ch3_req_data[35]``, output, south, 1187, M5, 213.372, 0.120
   ``fill_in[495]``, input, south, 1188, M7, 213.456, 0.120
   ``ch3_req_data[36]``, output, south, 1189, M7, 213.712, 0.120
   ``fill_in[496]``, input, south, 1190, M5, 213.852, 0.120
   ``ch3_req_data[37]``, output, south, 1191, M5, 213.996, 0.120
   ``fill_in[497]``, input, south, 1192, M7, 214.288, 0.120
   ``ch3_req_data[38]``, output, south, 1193, M7, 214.416, 0.120
   ``ch3_req_data[39]``, output, south, 1194, M5, 214.620, 0.120
   ``fill_in[498]``, input, south, 1195, M5, 214.716, 0.120
   ``ch3_req_data[40]``, output, south, 1196, M7, 214.928, 0.120
   ``fill_in[499]``, input, south, 1197, M7, 215.120, 0.120
   ``ch3_req_data[41]``, output, south, 1198, M5, 215.244, 0.120
   ``ch3_req_data[42]``, output, south, 1199, M7, 215.504, 0.120
   ``fill_in[500]``, input, south, 1200, M5, 215.580, 0.120
   ``ch3_req_data[43]``, output, south, 1201, M5, 215.820, 0.120
   ``fill_in[501]``, input, south, 1202, M7, 216.016, 0.120
   ``ch3_req_data[44]``, output, south, 1203, M7, 216.144, 0.120
   ``fill_in[502]``, input, south, 1204, M5, 216.396, 0.120
   ``ch3_req_data[45]``, output, south, 1205, M5, 216.492, 0.120
   ``ch3_req_data[46]``, output, south, 1206, M7, 216.720, 0.120
   ``fill_in[503]``, input, south, 1207, M7, 216.848, 0.120
   ``ch3_req_data[47]``, output, south, 1208, M5, 217.068, 0.120
   ``fill_in[504]``, input, south, 1209, M5, 217.260, 0.120
   ``ch3_req_data[48]``, output, south, 1210, M7, 217.360, 0.120
   ``ch3_req_data[49]``, output, south, 1211, M5, 217.644, 0.120
   ``fill_in[505]``, input, south, 1212, M7, 217.680, 0.120
   ``ch3_req_data[50]``, output, south, 1213, M7, 218.000, 0.120
   ``fill_in[506]``, input, south, 1214, M5, 218.124, 0.120
   ``ch3_req_data[51]``, output, south, 1215, M5, 218.268, 0.120
   ``fill_in[507]``, input, south, 1216, M7, 218.576, 0.120
   ``ch3_req_data[52]``, output, south, 1217, M7, 218.704, 0.120
   ``ch3_req_data[53]``, output, south, 1218, M5, 218.892, 0.120
   ``fill_in[508]``, input, south, 1219, M5, 218.988, 0.120
   ``ch3_req_data[54]``, output, south, 1220, M7, 219.216, 0.120
   ``fill_in[509]``, input, south, 1221, M7, 219.408, 0.120
   ``ch3_req_data[55]``, output, south, 1222, M5, 219.516, 0.120
   ``ch3_req_data[56]``, output, south, 1223, M7, 219.792, 0.120
   ``fill_in[510]``, input, south, 1224, M5, 219.804, 0.120
   ``ch3_req_data[57]``, output, south, 1225, M5, 220.092, 0.120
   ``fill_in[511]``, input, south, 1226, M7, 220.240, 0.120
   ``ch3_req_data[58]``, output, south, 1227, M7, 220.432, 0.120
   ``fill_in[512]``, input, south, 1228, M5, 220.668, 0.120
   ``ch3_req_data[59]``, output, south, 1229, M5, 220.764, 0.120
   ``ch3_req_data[60]``, output, south, 1230, M7, 220.944, 0.120
   ``fill_in[513]``, input, south, 1231, M7, 221.072, 0.120
   ``ch3_req_data[61]``, output, south, 1232, M5, 221.340, 0.120
   ``fill_in[514]``, input, south, 1233, M5, 221.532, 0.120
   ``ch3_req_data[62]``, output, south, 1234, M7, 221.648, 0.120
   ``ch3_req_data[63]``, output, south, 1235, M5, 221.964, 0.120
   ``fill_in[515]``, input, south, 1236, M7, 221.968, 0.120
   ``ch3_req_mask[0]``, output, south, 1237, M7, 222.224, 0.120
   ``fill_in[516]``, input, south, 1238, M5, 222.396, 0.120
   ``ch3_req_mask[1]``, output, south, 1239, M5, 222.540, 0.120
   ``fill_in[517]``, input, south, 1240, M7, 222.800, 0.120
   ``ch3_req_mask[2]``, output, south, 1241, M7, 222.928, 0.120
   ``ch3_req_mask[3]``, output, south, 1242, M5, 223.116, 0.120
   ``fill_in[518]``, input, south, 1243, M5, 223.212, 0.120
   ``ch3_req_mask[4]``, output, south, 1244, M7, 223.440, 0.120
   ``fill_in[519]``, input, south, 1245, M7, 223.632, 0.120
   ``ch3_req_mask[5]``, output, south, 1246, M5, 223.788, 0.120
   ``fill_in[520]``, input, south, 1247, M5, 224.076, 0.120
   ``ch3_req_mask[6]``, output, south, 1248, M7, 224.080, 0.120
   ``ch3_req_mask[7]``, output, south, 1249, M5, 224.364, 0.120
   ``fill_in[521]``, input, south, 1250, M7, 224.528, 0.120
   ``ch3_rsp_valid``, input, south, 1251, M7, 224.720, 0.120
   ``fill_in[522]``, input, south, 1252, M5, 224.940, 0.120
   ``ch3_rsp_ready``, output, south, 1253, M5, 225.036, 0.120
   ``ch3_rsp_tag[0]``, input, south, 1254, M7, 225.232, 0.120
   ``fill_in[523]``, input, south, 1255, M7, 225.360, 0.120
   ``ch3_rsp_tag[1]``, input, south, 1256, M5, 225.612, 0.120
   ``fill_in[524]``, input, south, 1257, M5, 225.804, 0.120
   ``ch3_rsp_tag[2]``, input, south, 1258, M7, 225.936, 0.120
   ``fill_in[525]``, input, south, 1259, M7, 226.192, 0.120
   ``ch3_rsp_tag[3]``, input, south, 1260, M5, 226.236, 0.120
   ``ch3_rsp_tag[4]``, input, south, 1261, M7, 226.512, 0.120
   ``fill_in[526]``, input, south, 1262, M5, 226.668, 0.120
   ``ch3_rsp_tag[5]``, input, south, 1263, M5, 226.812, 0.120
   ``fill_in[527]``, input, south, 1264, M7, 227.088, 0.120
   ``ch3_rsp_tag[6]``, input, south, 1265, M7, 227.216, 0.120
   ``ch3_rsp_tag[7]``, input, south, 1266, M5, 227.388, 0.120
   ``fill_in[528]``, input, south, 1267, M5, 227.484, 0.120
   ``ch3_rsp_tag[8]``, input, south, 1268, M7, 227.728, 0.120
   ``fill_in[529]``, input, south, 1269, M7, 227.920, 0.120
   ``ch3_rsp_tag[9]``, input, south, 1270, M5, 228.060, 0.120
   ``fill_in[530]``, input, south, 1271, M5, 228.348, 0.120
   ``ch3_rsp_data[0]``, input, south, 1272, M7, 228.368, 0.120
   ``ch3_rsp_data[1]``, input, south, 1273, M5, 228.684, 0.120
   ``fill_in[531]``, input, south, 1274, M7, 228.752, 0.120
   ``ch3_rsp_data[2]``, input, south, 1275, M7, 228.944, 0.120
   ``fill_in[532]``, input, south, 1276, M5, 229.212, 0.120
   ``ch3_rsp_data[3]``, input, south, 1277, M5, 229.308, 0.120
   ``ch3_rsp_data[4]``, input, south, 1278, M7, 229.520, 0.120
   ``fill_in[533]``, input, south, 1279, M7, 229.648, 0.120
   ``ch3_rsp_data[5]``, input, south, 1280, M5, 229.884, 0.120
   ``fill_in[534]``, input, south, 1281, M5, 230.076, 0.120
   ``ch3_rsp_data[6]``, input, south, 1282, M7, 230.160, 0.120
   ``fill_in[535]``, input, south, 1283, M7, 230.480, 0.120
   ``ch3_rsp_data[7]``, input, south, 1284, M5, 230.508, 0.120
   ``ch3_rsp_data[8]``, input, south, 1285, M7, 230.800, 0.120
   ``fill_in[536]``, input, south, 1286, M5, 230.892, 0.120
   ``ch3_rsp_data[9]``, input, south, 1287, M5, 231.084, 0.120
   ``fill_in[537]``, input, south, 1288, M7, 231.312, 0.120
   ``ch3_rsp_data[10]``, input, south, 1289, M7, 231.440, 0.120
   ``ch3_rsp_data[11]``, input, south, 1290, M5, 231.660, 0.120
   ``fill_in[538]``, input, south, 1291, M5, 231.756, 0.120
   ``ch3_rsp_data[12]``, input, south, 1292, M7, 232.016, 0.120
   ``fill_in[539]``, input, south, 1293, M7, 232.208, 0.120
   ``ch3_rsp_data[13]``, input, south, 1294, M5, 232.332, 0.120
   ``fill_in[540]``, input, south, 1295, M5, 232.620, 0.120
   ``ch3_rsp_data[14]``, input, south, 1296, M7, 232.656, 0.120
   ``ch3_rsp_data[15]``, input, south, 1297, M5, 232.956, 0.120
   ``fill_in[541]``, input, south, 1298, M7, 233.040, 0.120
   ``ch3_rsp_data[16]``, input, south, 1299, M7, 233.232, 0.120
   ``fill_in[542]``, input, south, 1300, M5, 233.484, 0.120
   ``ch3_rsp_data[17]``, input, south, 1301, M5, 233.580, 0.120
   ``fill_in[543]``, input, south, 1302, M7, 233.872, 0.120
   ``ch3_rsp_data[18]``, input, south, 1303, M7, 234.000, 0.120
   ``ch3_rsp_data[19]``, input, south, 1304, M5, 234.156, 0.120
   ``fill_in[544]``, input, south, 1305, M5, 234.300, 0.120
   ``ch3_rsp_data[20]``, input, south, 1306, M7, 234.448, 0.120
   ``fill_in[545]``, input, south, 1307, M7, 234.768, 0.120
   ``ch3_rsp_data[21]``, input, south, 1308, M5, 234.780, 0.120
   ``ch3_rsp_data[22]``, input, south, 1309, M7, 235.088, 0.120
   ``fill_in[546]``, input, south, 1310, M5, 235.164, 0.120
   ``ch3_rsp_data[23]``, input, south, 1311, M5, 235.404, 0.120
   ``fill_in[547]``, input, south, 1312, M7, 235.600, 0.120
   ``ch3_rsp_data[24]``, input, south, 1313, M7, 235.728, 0.120
   ``ch3_rsp_data[25]``, input, south, 1314, M5, 235.932, 0.120
   ``fill_in[548]``, input, south, 1315, M5, 236.028, 0.120
   ``ch3_rsp_data[26]``, input, south, 1316, M7, 236.304, 0.120
   ``fill_in[549]``, input, south, 1317, M7, 236.432, 0.120
   ``ch3_rsp_data[27]``, input, south, 1318, M5, 236.604, 0.120
   ``ch3_rsp_data[28]``, input, south, 1319, M7, 236.880, 0.120
   ``fill_in[550]``, input, south, 1320, M5, 236.892, 0.120
   ``ch3_rsp_data[29]``, input, south, 1321, M5, 237.228, 0.120
   ``fill_in[551]``, input, south, 1322, M7, 237.328, 0.120
   ``ch3_rsp_data[30]``, input, south, 1323, M7, 237.520, 0.120
   ``fill_in[552]``, input, south, 1324, M5, 237.756, 0.120
   ``ch3_rsp_data[31]``, input, south, 1325, M5, 237.852, 0.120
   ``fill_in[553]``, input, south, 1326, M7, 238.160, 0.120
   ``ch3_rsp_data[32]``, input, south, 1327, M7, 238.288, 0.120
   ``ch3_rsp_data[33]``, input, south, 1328, M5, 238.428, 0.120
   ``fill_in[554]``, input, south, 1329, M5, 238.572, 0.120
   ``ch3_rsp_data[34]``, input, south, 1330, M7, 238.736, 0.120
   ``fill_in[555]``, input, south, 1331, M7, 238.992, 0.120
   ``ch3_rsp_data[35]``, input, south, 1332, M5, 239.052, 0.120
   ``ch3_rsp_data[36]``, input, south, 1333, M7, 239.376, 0.120
   ``fill_in[556]``, input, south, 1334, M5, 239.436, 0.120
   ``ch3_rsp_data[37]``, input, south, 1335, M5, 239.676, 0.120
   ``fill_in[557]``, input, south, 1336, M7, 239.888, 0.120
   ``ch3_rsp_data[38]``, input, south, 1337, M7, 240.016, 0.120
   ``ch3_rsp_data[39]``, input, south, 1338, M5, 240.204, 0.120
   ``fill_in[558]``, input, south, 1339, M5, 240.300, 0.120
   ``ch3_rsp_data[40]``, input, south, 1340, M7, 240.592, 0.120
   ``fill_in[559]``, input, south, 1341, M7, 240.720, 0.120
   ``ch3_rsp_data[41]``, input, south, 1342, M5, 240.876, 0.120
   ``fill_in[560]``, input, south, 1343, M5, 241.164, 0.120
   ``ch3_rsp_data[42]``, input, south, 1344, M7, 241.168, 0.120
   ``ch3_rsp_data[43]``, input, south, 1345, M5, 241.500, 0.120
   ``fill_in[561]``, input, south, 1346, M7, 241.552, 0.120
   ``ch3_rsp_data[44]``, input, south, 1347, M7, 241.808, 0.120
   ``fill_in[562]``, input, south, 1348, M5, 241.980, 0.120
   ``ch3_rsp_data[45]``, input, south, 1349, M5, 242.124, 0.120
   ``ch3_rsp_data[46]``, input, south, 1350, M7, 242.320, 0.120
   ``fill_in[563]``, input, south, 1351, M7, 242.448, 0.120
   ``ch3_rsp_data[47]``, input, south, 1352, M5, 242.700, 0.120
   ``fill_in[564]``, input, south, 1353, M5, 242.844, 0.120
   ``ch3_rsp_data[48]``, input, south, 1354, M7, 243.024, 0.120
   ``fill_in[565]``, input, south, 1355, M7, 243.280, 0.120
   ``ch3_rsp_data[49]``, input, south, 1356, M5, 243.324, 0.120
   ``ch3_rsp_data[50]``, input, south, 1357, M7, 243.600, 0.120
   ``fill_in[566]``, input, south, 1358, M5, 243.708, 0.120
   ``ch3_rsp_data[51]``, input, south, 1359, M5, 243.948, 0.120
   ``fill_in[567]``, input, south, 1360, M7, 244.112, 0.120
   ``ch3_rsp_data[52]``, input, south, 1361, M7, 244.240, 0.120
   ``ch3_rsp_data[53]``, input, south, 1362, M5, 244.476, 0.120
   ``fill_in[568]``, input, south, 1363, M5, 244.572, 0.120
   ``ch3_rsp_data[54]``, input, south, 1364, M7, 244.880, 0.120
   ``fill_in[569]``, input, south, 1365, M7, 245.008, 0.120
   ``ch3_rsp_data[55]``, input, south, 1366, M5, 245.148, 0.120
   ``fill_in[570]``, input, south, 1367, M5, 245.388, 0.120
   ``ch3_rsp_data[56]``, input, south, 1368, M7, 245.456, 0.120
   ``ch3_rsp_data[57]``, input, south, 1369, M5, 245.772, 0.120
   ``fill_in[571]``, input, south, 1370, M7, 245.840, 0.120
   ``ch3_rsp_data[58]``, input, south, 1371, M7, 246.096, 0.120
   ``fill_in[572]``, input, south, 1372, M5, 246.252, 0.120
   ``ch3_rsp_data[59]``, input, south, 1373, M5, 246.396, 0.120
   ``fill_in[573]``, input, south, 1374, M7, 246.672, 0.120
   ``ch3_rsp_data[60]``, input, south, 1375, M7, 246.800, 0.120
   ``ch3_rsp_data[61]``, input, south, 1376, M5, 246.972, 0.120
   ``fill_in[574]``, input, south, 1377, M5, 247.116, 0.120
   ``ch3_rsp_data[62]``, input, south, 1378, M7, 247.312, 0.120
   ``fill_in[575]``, input, south, 1379, M7, 247.568, 0.120
   ``ch3_rsp_data[63]``, input, south, 1380, M5, 247.596, 0.120
   ``scan_in[0]``, input, west, 1, M4, 0.120, 2.508
   ``scan_in[1]``, input, west, 2, M6, 0.120, 3.280
   ``scan_in[2]``, input, west, 3, M4, 0.120, 3.996
   ``scan_in[3]``, input, west, 4, M6, 0.120, 4.752
   ``scan_in[4]``, input, west, 5, M4, 0.120, 5.484
   ``scan_in[5]``, input, west, 6, M6, 0.120, 6.224
   ``scan_in[6]``, input, west, 7, M4, 0.120, 6.972
   ``scan_in[7]``, input, west, 8, M6, 0.120, 7.696
   ``scan_in[8]``, input, west, 9, M4, 0.120, 8.460
   ``scan_in[9]``, input, west, 10, M6, 0.120, 9.168
   ``scan_in[10]``, input, west, 11, M4, 0.120, 9.900
   ``scan_in[11]``, input, west, 12, M6, 0.120, 10.640
   ``scan_in[12]``, input, west, 13, M4, 0.120, 11.388
   ``scan_in[13]``, input, west, 14, M6, 0.120, 12.112
   ``scan_in[14]``, input, west, 15, M4, 0.120, 12.876
   ``scan_in[15]``, input, west, 16, M6, 0.120, 13.584
   ``scan_in[16]``, input, west, 17, M4, 0.120, 14.364
   ``scan_in[17]``, input, west, 18, M6, 0.120, 15.120
   ``scan_in[18]``, input, west, 19, M4, 0.120, 15.852
   ``scan_in[19]``, input, west, 20, M6, 0.120, 16.592
   ``scan_in[20]``, input, west, 21, M4, 0.120, 17.292
   ``scan_in[21]``, input, west, 22, M6, 0.120, 18.064
   ``scan_in[22]``, input, west, 23, M4, 0.120, 18.780
   ``scan_in[23]``, input, west, 24, M6, 0.120, 19.536
   ``scan_in[24]``, input, west, 25, M4, 0.120, 20.268
   ``scan_in[25]``, input, west, 26, M6, 0.120, 21.008
   ``scan_in[26]``, input, west, 27, M4, 0.120, 21.756
   ``scan_in[27]``, input, west, 28, M6, 0.120, 22.480
   ``scan_in[28]``, input, west, 29, M4, 0.120, 23.244
   ``scan_in[29]``, input, west, 30, M6, 0.120, 23.952
   ``scan_in[30]``, input, west, 31, M4, 0.120, 24.684
   ``scan_in[31]``, input, west, 32, M6, 0.120, 25.424
   ``scan_in[32]``, input, west, 33, M4, 0.120, 26.172
   ``scan_en``, input, west, 34, M6, 0.120, 26.896
   ``rst_n``, input, west, 35, M4, 0.120, 27.660
   ``clk``, input, west, 36, M6, 0.120, 28.368
   ``pclk``, input, west, 37, M4, 0.120, 29.148
   ``presetn``, input, west, 38, M6, 0.120, 29.840
   ``apb_psel``, input, west, 39, M4, 0.120, 30.588
   ``apb_penable``, input, west, 40, M6, 0.120, 31.376
   ``apb_pwrite``, input, west, 41, M4, 0.120, 32.076
   ``apb_paddr[0]``, input, west, 42, M6, 0.120, 32.848
   ``apb_paddr[1]``, input, west, 43, M4, 0.120, 33.564
   ``apb_paddr[2]``, input, west, 44, M6, 0.120, 34.320
   ``apb_paddr[3]``, input, west, 45, M4, 0.120, 35.052
   ``apb_paddr[4]``, input, west, 46, M6, 0.120, 35.792
   ``apb_paddr[5]``, input, west, 47, M4, 0.120, 36.540
   ``apb_paddr[6]``, input, west, 48, M6, 0.120, 37.264
   ``apb_paddr[7]``, input, west, 49, M4, 0.120, 37.980
   ``apb_paddr[8]``, input, west, 50, M6, 0.120, 38.736
   ``apb_paddr[9]``, input, west, 51, M4, 0.120, 39.468
   ``apb_paddr[10]``, input, west, 52, M6, 0.120, 40.208
   ``apb_paddr[11]``, input, west, 53, M4, 0.120, 40.956
   ``apb_pwdata[0]``, input, west, 54, M6, 0.120, 41.680
   ``apb_pwdata[1]``, input, west, 55, M4, 0.120, 42.444
   ``apb_pwdata[2]``, input, west, 56, M6, 0.120, 43.152
   ``apb_pwdata[3]``, input, west, 57, M4, 0.120, 43.932
   ``apb_pwdata[4]``, input, west, 58, M6, 0.120, 44.624
   ``apb_pwdata[5]``, input, west, 59, M4, 0.120, 45.372
   ``apb_pwdata[6]``, input, west, 60, M6, 0.120, 46.096
   ``apb_pwdata[7]``, input, west, 61, M4, 0.120, 46.860
   ``apb_pwdata[8]``, input, west, 62, M6, 0.120, 47.632
   ``apb_pwdata[9]``, input, west, 63, M4, 0.120, 48.348
   ``apb_pwdata[10]``, input, west, 64, M6, 0.120, 49.104
   ``apb_pwdata[11]``, input, west, 65, M4, 0.120, 49.836
   ``apb_pwdata[12]``, input, west, 66, M6, 0.120, 50.576
   ``apb_pwdata[13]``, input, west, 67, M4, 0.120, 51.324
   ``apb_pwdata[14]``, input, west, 68, M6, 0.120, 52.048
   ``apb_pwdata[15]``, input, west, 69, M4, 0.120, 52.764
   ``apb_pwdata[16]``, input, west, 70, M6, 0.120, 53.520
   ``apb_pwdata[17]``, input, west, 71, M4, 0.120, 54.252
   ``apb_pwdata[18]``, input, west, 72, M6, 0.120, 54.992
   ``apb_pwdata[19]``, input, west, 73, M4, 0.120, 55.740
   ``apb_pwdata[20]``, input, west, 74, M6, 0.120, 56.464
   ``apb_pwdata[21]``, input, west, 75, M4, 0.120, 57.228
   ``apb_pwdata[22]``, input, west, 76, M6, 0.120, 57.936
   ``apb_pwdata[23]``, input, west, 77, M4, 0.120, 58.668
   ``apb_pwdata[24]``, input, west, 78, M6, 0.120, 59.408
   ``apb_pwdata[25]``, input, west, 79, M4, 0.120, 60.156
   ``apb_pwdata[26]``, input, west, 80, M6, 0.120, 60.880
   ``apb_pwdata[27]``, input, west, 81, M4, 0.120, 61.644
   ``apb_pwdata[28]``, input, west, 82, M6, 0.120, 62.416
   ``apb_pwdata[29]``, input, west, 83, M4, 0.120, 63.132
   ``apb_pwdata[30]``, input, west, 84, M6, 0.120, 63.888
   ``apb_pwdata[31]``, input, west, 85, M4, 0.120, 64.620
   ``apb_prdata[0]``, output, west, 86, M6, 0.120, 65.360
   ``apb_prdata[1]``, output, west, 87, M4, 0.120, 66.060
   ``apb_prdata[2]``, output, west, 88, M6, 0.120, 66.832
   ``apb_prdata[3]``, output, west, 89, M4, 0.120, 67.548
   ``apb_prdata[4]``, output, west, 90, M6, 0.120, 68.304
   ``apb_prdata[5]``, output, west, 91, M4, 0.120, 69.036
   ``apb_prdata[6]``, output, west, 92, M6, 0.120, 69.776
   ``apb_prdata[7]``, output, west, 93, M4, 0.120, 70.524
   ``apb_prdata[8]``, output, west, 94, M6, 0.120, 71.248
   ``apb_prdata[9]``, output, west, 95, M4, 0.120, 72.012
   ``apb_prdata[10]``, output, west, 96, M6, 0.120, 72.720
   ``apb_prdata[11]``, output, west, 97, M4, 0.120, 73.452
   ``apb_prdata[12]``, output, west, 98, M6, 0.120, 74.192
   ``apb_prdata[13]``, output, west, 99, M4, 0.120, 74.940
   ``apb_prdata[14]``, output, west, 100, M6, 0.120, 75.664
   ``apb_prdata[15]``, output, west, 101, M4, 0.120, 76.428
   ``apb_prdata[16]``, output, west, 102, M6, 0.120, 77.136
   ``apb_prdata[17]``, output, west, 103, M4, 0.120, 77.916
   ``apb_prdata[18]``, output, west, 104, M6, 0.120, 78.672
   ``apb_prdata[19]``, output, west, 105, M4, 0.120, 79.404
   ``apb_prdata[20]``, output, west, 106, M6, 0.120, 80.144
   ``apb_prdata[21]``, output, west, 107, M4, 0.120, 80.844
   ``apb_prdata[22]``, output, west, 108, M6, 0.120, 81.616
   ``apb_prdata[23]``, output, west, 109, M4, 0.120, 82.332
   ``apb_prdata[24]``, output, west, 110, M6, 0.120, 83.088
   ``apb_prdata[25]``, output, west, 111, M4, 0.120, 83.820
   ``apb_prdata[26]``, output, west, 112, M6, 0.120, 84.560
   ``apb_prdata[27]``, output, west, 113, M4, 0.120, 85.308
   ``apb_prdata[28]``, output, west, 114, M6, 0.120, 86.032
   ``apb_prdata[29]``, output, west, 115, M4, 0.120, 86.748
   ``apb_prdata[30]``, output, west, 116, M6, 0.120, 87.504
   ``apb_prdata[31]``, output, west, 117, M4, 0.120, 88.236
   ``apb_pready``, output, west, 118, M6, 0.120, 88.976
   ``apb_pslverr``, output, west, 119, M4, 0.120, 89.724
   ``scan_out[0]``, output, west, 120, M6, 0.120, 90.448
   ``scan_out[1]``, output, west, 121, M4, 0.120, 91.212
   ``scan_out[2]``, output, west, 122, M6, 0.120, 91.920
   ``scan_out[3]``, output, west, 123, M4, 0.120, 92.700
   ``scan_out[4]``, output, west, 124, M6, 0.120, 93.392
   ``scan_out[5]``, output, west, 125, M4, 0.120, 94.140
   ``scan_out[6]``, output, west, 126, M6, 0.120, 94.928
   ``scan_out[7]``, output, west, 127, M4, 0.120, 95.628
   ``scan_out[8]``, output, west, 128, M6, 0.120, 96.400
   ``scan_out[9]``, output, west, 129, M4, 0.120, 97.116
   ``scan_out[10]``, output, west, 130, M6, 0.120, 97.872
   ``scan_out[11]``, output, west, 131, M4, 0.120, 98.604
   ``scan_out[12]``, output, west, 132, M6, 0.120, 99.344
   ``scan_out[13]``, output, west, 133, M4, 0.120, 100.092
   ``scan_out[14]``, output, west, 134, M6, 0.120, 100.816
   ``scan_out[15]``, output, west, 135, M4, 0.120, 101.532
   ``scan_out[16]``, output, west, 136, M6, 0.120, 102.288
   ``scan_out[17]``, output, west, 137, M4, 0.120, 103.020
   ``scan_out[18]``, output, west, 138, M6, 0.120, 103.760
   ``scan_out[19]``, output, west, 139, M4, 0.120, 104.508
   ``scan_out[20]``, output, west, 140, M6, 0.120, 105.232
   ``scan_out[21]``, output, west, 141, M4, 0.120, 105.996
   ``scan_out[22]``, output, west, 142, M6, 0.120, 106.704
   ``scan_out[23]``, output, west, 143, M4, 0.120, 107.484
   ``scan_out[24]``, output, west, 144, M6, 0.120, 108.176
   ``scan_out[25]``, output, west, 145, M4, 0.120, 108.924
   ``scan_out[26]``, output, west, 146, M6, 0.120, 109.648
   ``scan_out[27]``, output, west, 147, M4, 0.120, 110.412
   ``scan_out[28]``, output, west, 148, M6, 0.120, 111.184
   ``scan_out[29]``, output, west, 149, M4, 0.120, 111.900
   ``scan_out[30]``, output, west, 150, M6, 0.120, 112.656
   ``scan_out[31]``, output, west, 151, M4, 0.120, 113.388
   ``scan_out[32]``, output, west, 152, M6, 0.120, 114.128
   ``VDD``, inout, above, 1, M9, 4.167, 58.655
   ``VSS``, inout, above, 2, M9, 6.945, 58.320
   ``VDD``, inout, above, 3, M9, 9.723, 58.655
   ``VSS``, inout, above, 4, M9, 12.501, 58.320
   ``VDD``, inout, above, 5, M9, 15.279, 58.655
   ``VSS``, inout, above, 6, M9, 18.057, 58.320
   ``VDD``, inout, above, 7, M9, 20.835, 58.655
   ``VSS``, inout, above, 8, M9, 23.613, 58.320
   ``VDD``, inout, above, 9, M9, 26.391, 58.655
   ``VSS``, inout, above, 10, M9, 29.169, 58.320
   ``VDD``, inout, above, 11, M9, 31.947, 58.655
   ``VSS``, inout, above, 12, M9, 34.725, 58.320
   ``VDD``, inout, above, 13, M9, 37.503, 58.655
   ``VSS``, inout, above, 14, M9, 40.281, 58.320
   ``VDD``, inout, above, 15, M9, 43.059, 58.655
   ``VSS``, inout, above, 16, M9, 45.837, 58.320
   ``VDD``, inout, above, 17, M9, 48.615, 58.655
   ``VSS``, inout, above, 18, M9, 51.393, 58.320
   ``VDD``, inout, above, 19, M9, 54.171, 58.655
   ``VSS``, inout, above, 20, M9, 56.949, 58.320
   ``VDD``, inout, above, 21, M9, 59.727, 58.655
   ``VSS``, inout, above, 22, M9, 62.505, 58.320
   ``VDD``, inout, above, 23, M9, 65.283, 58.655
   ``VSS``, inout, above, 24, M9, 68.061, 58.320
   ``VDD``, inout, above, 25, M9, 70.839, 58.655
   ``VSS``, inout, above, 26, M9, 73.617, 58.320
   ``VDD``, inout, above, 27, M9, 76.395, 58.655
   ``VSS``, inout, above, 28, M9, 79.173, 58.320
   ``VDD``, inout, above, 29, M9, 81.951, 58.655
   ``VSS``, inout, above, 30, M9, 84.729, 58.320
   ``VDD``, inout, above, 31, M9, 87.507, 58.655
   ``VSS``, inout, above, 32, M9, 90.285, 58.320
   ``VDD``, inout, above, 33, M9, 93.063, 58.655
   ``VSS``, inout, above, 34, M9, 95.841, 58.320
   ``VDD``, inout, above, 35, M9, 98.619, 58.655
   ``VSS``, inout, above, 36, M9, 101.397, 58.320
   ``VDD``, inout, above, 37, M9, 104.175, 58.655
   ``VSS``, inout, above, 38, M9, 106.953, 58.320
   ``VDD``, inout, above, 39, M9, 109.731, 58.655
   ``VSS``, inout, above, 40, M9, 112.509, 58.320
   ``VDD``, inout, above, 41, M9, 115.287, 58.655
   ``VSS``, inout, above, 42, M9, 118.065, 58.320
   ``VDD``, inout, above, 43, M9, 120.843, 58.655
   ``VSS``, inout, above, 44, M9, 123.621, 58.320
   ``VDD``, inout, above, 45, M9, 126.399, 58.655
   ``VSS``, inout, above, 46, M9, 129.177, 58.320
   ``VDD``, inout, above, 47, M9, 131.955, 58.655
   ``VSS``, inout, above, 48, M9, 134.733, 58.320
   ``VDD``, inout, above, 49, M9, 137.511, 58.655
   ``VSS``, inout, above, 50, M9, 140.289, 58.320
   ``VDD``, inout, above, 51, M9, 143.067, 58.655
   ``VSS``, inout, above, 52, M9, 145.845, 58.320
   ``VDD``, inout, above, 53, M9, 148.623, 58.655
   ``VSS``, inout, above, 54, M9, 151.401, 58.320
   ``VDD``, inout, above, 55, M9, 154.179, 58.655
   ``VSS``, inout, above, 56, M9, 156.957, 58.320
   ``VDD``, inout, above, 57, M9, 159.735, 58.655
   ``VSS``, inout, above, 58, M9, 162.513, 58.320
   ``VDD``, inout, above, 59, M9, 165.291, 58.655
   ``VSS``, inout, above, 60, M9, 168.069, 58.320
   ``VDD``, inout, above, 61, M9, 170.847, 58.655
   ``VSS``, inout, above, 62, M9, 173.625, 58.320
   ``VDD``, inout, above, 63, M9, 176.403, 58.655
   ``VSS``, inout, above, 64, M9, 179.181, 58.320
   ``VDD``, inout, above, 65, M9, 181.959, 58.655
   ``VSS``, inout, above, 66, M9, 184.737, 58.320
   ``VDD``, inout, above, 67, M9, 187.515, 58.655
   ``VSS``, inout, above, 68, M9, 190.293, 58.320
   ``VDD``, inout, above, 69, M9, 193.071, 58.655
   ``VSS``, inout, above, 70, M9, 195.849, 58.320
   ``VDD``, inout, above, 71, M9, 198.627, 58.655
   ``VSS``, inout, above, 72, M9, 201.405, 58.320
   ``VDD``, inout, above, 73, M9, 204.183, 58.655
   ``VSS``, inout, above, 74, M9, 206.961, 58.320
   ``VDD``, inout, above, 75, M9, 209.739, 58.655
   ``VSS``, inout, above, 76, M9, 212.517, 58.320
   ``VDD``, inout, above, 77, M9, 215.295, 58.655
   ``VSS``, inout, above, 78, M9, 218.073, 58.320
   ``VDD``, inout, above, 79, M9, 220.851, 58.655
   ``VSS``, inout, above, 80, M9, 223.629, 58.320
   ``VDD``, inout, above, 81, M9, 226.407, 58.655
   ``VSS``, inout, above, 82, M9, 229.185, 58.320
   ``VDD``, inout, above, 83, M9, 231.963, 58.655
   ``VSS``, inout, above, 84, M9, 234.741, 58.320
   ``VDD``, inout, above, 85, M9, 237.519, 58.655
   ``VSS``, inout, above, 86, M9, 240.297, 58.320
   ``VDD``, inout, above, 87, M9, 243.075, 58.655
   ``VSS``, inout, above, 88, M9, 245.853, 58.320
