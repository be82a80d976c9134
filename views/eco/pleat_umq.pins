# edge order pin layer x_um y_um, counterclockwise from the southwest corner
south 0 core_clk M5 5.868 0.042
south 1 core_rst_n M5 5.964 0.042
south 2 csr_wdata[13] M5 114.924 0.042
south 3 csr_wdata[14] M5 115.020 0.042
south 4 csr_wdata[11] M5 115.116 0.042
south 5 csr_wdata[12] M5 115.212 0.042
south 6 csr_wdata[10] M5 115.308 0.042
south 7 csr_wdata[9] M5 115.404 0.042
south 8 csr_wdata[8] M5 115.500 0.042
south 9 csr_wdata[15] M5 115.596 0.042
south 10 csr_rdata[13] M5 115.692 0.042
south 11 csr_rdata[11] M5 115.788 0.042
south 12 csr_rdata[12] M5 115.884 0.042
south 13 csr_rdata[10] M5 115.980 0.042
south 14 csr_wdata[16] M5 116.076 0.042
south 15 csr_rdata[14] M5 116.172 0.042
south 16 csr_wdata[6] M5 116.268 0.042
south 17 csr_rdata[15] M5 116.364 0.042
south 18 csr_rdata[9] M5 116.460 0.042
south 19 csr_wdata[7] M5 116.556 0.042
south 20 csr_rdata[8] M5 116.652 0.042
south 21 csr_wdata[5] M5 116.748 0.042
south 22 csr_rdata[16] M5 116.844 0.042
south 23 csr_wdata[17] M5 116.940 0.042
south 24 csr_rdata[17] M5 117.036 0.042
south 25 csr_rdata[6] M5 117.132 0.042
south 26 csr_wdata[4] M5 117.228 0.042
south 27 csr_rdata[7] M5 117.324 0.042
south 28 csr_rdata[18] M5 117.420 0.042
south 29 csr_rdata[5] M5 117.516 0.042
south 30 csr_wdata[3] M5 117.612 0.042
south 31 csr_rdata[4] M5 117.708 0.042
south 32 csr_wdata[18] M5 117.804 0.042
south 33 csr_rdata[0] M5 117.900 0.042
south 34 csr_wdata[2] M5 117.996 0.042
south 35 csr_wdata[1] M5 118.092 0.042
south 36 csr_rdata[2] M5 118.188 0.042
south 37 csr_rdata[3] M5 118.284 0.042
south 38 csr_wdata[19] M5 118.380 0.042
south 39 csr_wdata[0] M5 118.476 0.042
south 40 csr_rdata[1] M5 118.572 0.042
south 41 csr_rdata[20] M5 118.668 0.042
south 42 csr_addr[0] M5 118.764 0.042
south 43 csr_wdata[20] M5 118.860 0.042
south 44 csr_addr[7] M5 118.956 0.042
south 45 csr_addr[1] M5 119.052 0.042
south 46 csr_clk M5 119.148 0.042
south 47 csr_addr[3] M5 119.244 0.042
south 48 csr_addr[6] M5 119.340 0.042
south 49 csr_addr[2] M5 119.436 0.042
south 50 csr_addr[5] M5 119.532 0.042
south 51 csr_wdata[21] M5 119.628 0.042
south 52 csr_addr[4] M5 119.724 0.042
south 53 csr_rdata[19] M5 119.820 0.042
south 54 csr_wdata[22] M5 119.916 0.042
south 55 csr_wdata[23] M5 120.012 0.042
south 56 csr_rdata[21] M5 120.108 0.042
south 57 csr_wdata[24] M5 120.204 0.042
south 58 csr_rdata[22] M5 120.300 0.042
south 59 csr_wdata[25] M5 120.396 0.042
south 60 csr_rdata[23] M5 120.492 0.042
south 61 csr_rdata[24] M5 120.588 0.042
south 62 csr_wdata[28] M5 120.684 0.042
south 63 csr_wdata[30] M5 120.780 0.042
south 64 csr_rdata[28] M5 120.876 0.042
south 65 csr_wdata[26] M5 120.972 0.042
south 66 csr_rdata[30] M5 121.068 0.042
south 67 csr_rdata[25] M5 121.164 0.042
south 68 csr_wdata[31] M5 121.260 0.042
south 69 csr_wdata[29] M5 121.356 0.042
south 70 csr_wdata[27] M5 121.452 0.042
south 71 csr_rdata[31] M5 121.548 0.042
south 72 csr_write M5 121.644 0.042
south 73 csr_rdata[26] M5 121.740 0.042
south 74 csr_rdata[27] M5 121.836 0.042
south 75 csr_req M5 121.932 0.042
south 76 csr_rdata[29] M5 122.028 0.042
south 77 csr_rst_n M5 122.124 0.042
south 78 csr_ack M5 122.220 0.042
south 79 scan_en M5 122.316 0.042
south 80 scan_in[0] M5 122.412 0.042
south 81 scan_out[0] M5 122.508 0.042
south 82 scan_in[1] M5 122.604 0.042
south 83 scan_out[1] M5 122.700 0.042
south 84 scan_in[2] M5 122.796 0.042
south 85 scan_out[2] M5 122.892 0.042
south 86 scan_in[3] M5 122.988 0.042
south 87 scan_out[3] M5 123.084 0.042
south 88 scan_in[4] M5 123.180 0.042
south 89 scan_out[4] M5 123.276 0.042
south 90 scan_in[5] M5 123.372 0.042
south 91 scan_out[5] M5 123.468 0.042
south 92 scan_in[6] M5 123.564 0.042
south 93 scan_out[6] M5 123.660 0.042
south 94 scan_in[7] M5 123.756 0.042
south 95 scan_out[7] M5 123.852 0.042
east 96 req_data[56] M4 244.416 0.780
east 97 req_data[54] M4 244.416 0.876
east 98 req_data[53] M4 244.416 0.972
east 99 req_data[47] M4 244.416 1.068
east 100 req_data[45] M4 244.416 1.164
east 101 req_data[39] M4 244.416 1.260
east 102 req_data[38] M4 244.416 1.356
east 103 req_data[30] M4 244.416 1.452
east 104 req_data[27] M4 244.416 1.548
east 105 req_data[26] M4 244.416 1.644
east 106 req_data[24] M4 244.416 1.740
east 107 req_data[23] M4 244.416 1.836
east 108 req_data[18] M4 244.416 1.932
east 109 req_data[13] M4 244.416 2.028
east 110 req_data[12] M4 244.416 2.124
east 111 req_data[0] M4 244.416 2.220
east 112 req_data[64] M4 244.416 2.316
east 113 req_data[21] M4 244.416 2.412
east 114 req_data[11] M4 244.416 2.508
east 115 req_data[10] M4 244.416 2.604
east 116 req_data[15] M4 244.416 2.700
east 117 req_data[14] M4 244.416 2.796
east 118 req_data[16] M4 244.416 2.892
east 119 req_data[17] M4 244.416 2.988
east 120 req_data[19] M4 244.416 3.084
east 121 req_data[1] M4 244.416 3.180
east 122 req_data[20] M4 244.416 3.276
east 123 req_data[22] M4 244.416 3.372
east 124 req_data[25] M4 244.416 3.468
east 125 req_data[28] M4 244.416 3.564
east 126 req_data[29] M4 244.416 3.660
east 127 req_data[31] M4 244.416 3.756
east 128 req_data[32] M4 244.416 3.852
east 129 req_data[33] M4 244.416 3.948
east 130 req_data[34] M4 244.416 4.044
east 131 req_data[35] M4 244.416 4.140
east 132 req_data[36] M4 244.416 4.236
east 133 req_data[37] M4 244.416 4.332
east 134 req_data[3] M4 244.416 4.428
east 135 req_data[40] M4 244.416 4.524
east 136 req_data[41] M4 244.416 4.620
east 137 req_data[42] M4 244.416 4.716
east 138 req_data[44] M4 244.416 4.812
east 139 req_data[46] M4 244.416 4.908
east 140 req_data[48] M4 244.416 5.004
east 141 req_data[49] M4 244.416 5.100
east 142 req_data[4] M4 244.416 5.196
east 143 req_data[50] M4 244.416 5.292
east 144 req_data[51] M4 244.416 5.388
east 145 req_data[52] M4 244.416 5.484
east 146 req_data[55] M4 244.416 5.580
east 147 req_data[57] M4 244.416 5.676
east 148 req_data[58] M4 244.416 5.772
east 149 req_data[59] M4 244.416 5.868
east 150 req_data[5] M4 244.416 5.964
east 151 req_data[60] M4 244.416 6.060
east 152 req_data[43] M4 244.416 6.156
east 153 req_data[61] M4 244.416 6.252
east 154 req_data[62] M4 244.416 6.348
east 155 req_data[63] M4 244.416 6.444
east 156 req_data[65] M4 244.416 6.540
east 157 req_data[66] M4 244.416 6.636
east 158 req_data[67] M4 244.416 6.732
east 159 req_data[68] M4 244.416 6.828
east 160 req_data[69] M4 244.416 6.924
east 161 req_data[2] M4 244.416 7.020
east 162 req_data[6] M4 244.416 7.116
east 163 req_data[70] M4 244.416 7.212
east 164 req_data[71] M4 244.416 7.308
east 165 req_data[72] M4 244.416 7.404
east 166 req_data[73] M4 244.416 7.500
east 167 req_data[74] M4 244.416 7.596
east 168 req_data[75] M4 244.416 7.692
east 169 req_data[76] M4 244.416 7.788
east 170 req_data[77] M4 244.416 7.884
east 171 req_data[78] M4 244.416 7.980
east 172 req_data[79] M4 244.416 8.076
east 173 req_data[7] M4 244.416 8.172
east 174 req_data[80] M4 244.416 8.268
east 175 req_data[81] M4 244.416 8.364
east 176 req_data[82] M4 244.416 8.460
east 177 req_data[83] M4 244.416 8.556
east 178 req_data[8] M4 244.416 8.652
east 179 req_data[9] M4 244.416 8.748
east 180 req_ready M4 244.416 8.844
east 181 req_valid M4 244.416 8.940
north 182 res_data[136] M5 240.684 138.198
north 183 res_data[135] M5 240.444 138.198
north 184 res_data[134] M5 239.820 138.198
north 185 res_data[133] M5 239.580 138.198
north 186 res_data[132] M5 239.340 138.198
north 187 res_data[131] M5 239.100 138.198
north 188 res_data[130] M5 238.860 138.198
north 189 res_data[129] M5 238.620 138.198
north 190 res_data[128] M5 238.380 138.198
north 191 res_data[127] M5 238.140 138.198
north 192 res_data[126] M5 237.900 138.198
north 193 res_data[125] M5 237.660 138.198
north 194 res_data[124] M5 237.420 138.198
north 195 res_data[123] M5 237.180 138.198
north 196 res_data[122] M5 236.940 138.198
north 197 res_data[121] M5 236.700 138.198
north 198 res_data[120] M5 236.460 138.198
north 199 res_data[119] M5 236.220 138.198
north 200 res_data[118] M5 235.980 138.198
north 201 res_data[117] M5 235.740 138.198
north 202 res_data[116] M5 235.500 138.198
north 203 res_data[115] M5 235.260 138.198
north 204 res_data[114] M5 235.020 138.198
north 205 res_data[113] M5 234.444 138.198
north 206 res_data[112] M5 234.204 138.198
north 207 res_data[111] M5 233.964 138.198
north 208 res_data[110] M5 233.724 138.198
north 209 res_data[109] M5 233.484 138.198
north 210 res_data[108] M5 233.244 138.198
north 211 res_data[107] M5 233.004 138.198
north 212 res_data[106] M5 232.764 138.198
north 213 res_data[105] M5 232.524 138.198
north 214 res_data[104] M5 232.284 138.198
north 215 res_data[103] M5 232.044 138.198
north 216 res_data[102] M5 231.804 138.198
north 217 res_data[101] M5 231.564 138.198
north 218 res_data[100] M5 231.324 138.198
north 219 res_data[99] M5 231.084 138.198
north 220 res_data[98] M5 230.844 138.198
north 221 res_data[97] M5 230.604 138.198
north 222 res_data[96] M5 230.364 138.198
north 223 res_data[95] M5 230.124 138.198
north 224 res_data[94] M5 229.884 138.198
north 225 res_data[93] M5 229.644 138.198
north 226 res_data[92] M5 229.020 138.198
north 227 res_data[91] M5 228.780 138.198
north 228 res_data[90] M5 228.540 138.198
north 229 res_data[89] M5 228.300 138.198
north 230 res_data[88] M5 228.060 138.198
north 231 res_data[87] M5 227.820 138.198
north 232 res_data[86] M5 227.580 138.198
north 233 res_data[85] M5 227.340 138.198
north 234 res_data[84] M5 227.100 138.198
north 235 res_data[83] M5 226.860 138.198
north 236 res_data[82] M5 226.620 138.198
north 237 res_data[81] M5 226.380 138.198
north 238 res_data[80] M5 226.140 138.198
north 239 res_data[79] M5 225.900 138.198
north 240 res_data[78] M5 225.660 138.198
north 241 res_data[77] M5 225.420 138.198
north 242 res_data[76] M5 225.180 138.198
north 243 res_data[75] M5 224.940 138.198
north 244 res_data[74] M5 224.700 138.198
north 245 res_data[73] M5 224.460 138.198
north 246 res_data[72] M5 224.220 138.198
north 247 res_data[71] M5 223.644 138.198
north 248 res_data[70] M5 223.404 138.198
north 249 res_data[69] M5 223.164 138.198
north 250 res_data[68] M5 222.924 138.198
north 251 res_data[67] M5 222.684 138.198
north 252 res_data[66] M5 222.444 138.198
north 253 res_data[65] M5 222.204 138.198
north 254 res_data[64] M5 221.964 138.198
north 255 res_data[63] M5 221.724 138.198
north 256 res_data[62] M5 221.484 138.198
north 257 res_data[61] M5 221.244 138.198
north 258 res_data[60] M5 221.004 138.198
north 259 res_data[59] M5 220.764 138.198
north 260 res_data[58] M5 220.524 138.198
north 261 res_data[57] M5 220.284 138.198
north 262 res_data[56] M5 220.044 138.198
north 263 res_data[55] M5 219.804 138.198
north 264 res_data[54] M5 219.564 138.198
north 265 res_data[53] M5 219.324 138.198
north 266 res_data[52] M5 219.084 138.198
north 267 res_data[51] M5 218.844 138.198
north 268 res_data[50] M5 218.220 138.198
north 269 res_data[49] M5 217.980 138.198
north 270 res_data[48] M5 217.740 138.198
north 271 res_data[47] M5 217.500 138.198
north 272 res_data[46] M5 217.260 138.198
north 273 res_data[45] M5 217.020 138.198
north 274 res_data[44] M5 216.780 138.198
north 275 res_data[43] M5 216.540 138.198
north 276 res_data[42] M5 216.300 138.198
north 277 res_data[41] M5 216.060 138.198
north 278 res_data[40] M5 215.820 138.198
north 279 res_data[39] M5 215.580 138.198
north 280 res_data[38] M5 215.340 138.198
north 281 res_data[37] M5 215.100 138.198
north 282 res_data[36] M5 214.860 138.198
north 283 res_data[35] M5 214.620 138.198
north 284 res_data[34] M5 214.380 138.198
north 285 res_data[33] M5 214.140 138.198
north 286 res_data[32] M5 213.900 138.198
north 287 res_data[31] M5 213.660 138.198
north 288 res_data[30] M5 213.420 138.198
north 289 res_data[29] M5 212.844 138.198
north 290 res_data[28] M5 212.604 138.198
north 291 res_data[27] M5 212.364 138.198
north 292 res_data[26] M5 212.124 138.198
north 293 res_data[25] M5 211.884 138.198
north 294 res_data[24] M5 211.644 138.198
north 295 res_data[23] M5 211.404 138.198
north 296 res_data[22] M5 211.164 138.198
north 297 res_data[21] M5 210.924 138.198
north 298 res_data[20] M5 210.684 138.198
north 299 res_data[19] M5 210.444 138.198
north 300 res_data[18] M5 210.204 138.198
north 301 res_data[17] M5 209.964 138.198
north 302 res_data[16] M5 209.724 138.198
north 303 res_data[15] M5 209.484 138.198
north 304 res_data[14] M5 209.244 138.198
north 305 res_data[13] M5 209.004 138.198
north 306 res_data[12] M5 208.764 138.198
north 307 res_data[11] M5 208.524 138.198
north 308 res_data[10] M5 208.284 138.198
north 309 res_data[9] M5 208.044 138.198
north 310 res_data[8] M5 207.276 138.198
north 311 res_data[7] M5 207.036 138.198
north 312 res_data[6] M5 206.796 138.198
north 313 res_data[5] M5 206.556 138.198
north 314 res_data[4] M5 206.316 138.198
north 315 res_data[3] M5 206.076 138.198
north 316 res_data[2] M5 205.836 138.198
north 317 res_data[1] M5 205.596 138.198
north 318 res_data[0] M5 205.356 138.198
north 319 res_ready M5 205.116 138.198
north 320 res_valid M5 204.876 138.198
west 321 hdr_data[51] M4 0.042 112.812
west 322 hdr_data[39] M4 0.042 112.716
west 323 hdr_data[42] M4 0.042 112.620
west 324 hdr_data[22] M4 0.042 112.524
west 325 hdr_data[35] M4 0.042 112.428
west 326 hdr_data[36] M4 0.042 112.332
west 327 hdr_data[50] M4 0.042 112.140
west 328 hdr_data[48] M4 0.042 111.756
west 329 hdr_data[46] M4 0.042 111.180
west 330 hdr_data[45] M4 0.042 110.988
west 331 hdr_data[47] M4 0.042 110.028
west 332 hdr_data[12] M4 0.042 107.820
west 333 hdr_data[52] M4 0.042 107.244
west 334 hdr_data[19] M4 0.042 106.764
west 335 hdr_data[23] M4 0.042 106.668
west 336 hdr_data[29] M4 0.042 105.900
west 337 hdr_data[33] M4 0.042 105.804
west 338 hdr_data[43] M4 0.042 105.708
west 339 hdr_data[53] M4 0.042 104.940
west 340 hdr_data[34] M4 0.042 104.844
west 341 hdr_data[32] M4 0.042 104.268
west 342 hdr_data[38] M4 0.042 103.884
west 343 hdr_data[16] M4 0.042 103.308
west 344 hdr_data[41] M4 0.042 103.212
west 345 hdr_data[55] M4 0.042 102.540
west 346 hdr_data[28] M4 0.042 102.444
west 347 hdr_data[24] M4 0.042 101.676
west 348 hdr_data[14] M4 0.042 101.580
west 349 hdr_data[31] M4 0.042 101.292
west 350 hdr_data[21] M4 0.042 100.524
west 351 hdr_data[40] M4 0.042 100.428
west 352 hdr_data[44] M4 0.042 99.852
west 353 hdr_data[30] M4 0.042 99.564
west 354 hdr_data[54] M4 0.042 99.180
west 355 hdr_data[25] M4 0.042 98.796
west 356 hdr_data[3] M4 0.042 98.412
west 357 hdr_data[1] M4 0.042 97.932
west 358 hdr_data[49] M4 0.042 97.452
west 359 hdr_data[18] M4 0.042 62.892
west 360 hdr_data[37] M4 0.042 59.820
west 361 hdr_data[7] M4 0.042 53.868
west 362 hdr_data[15] M4 0.042 49.740
west 363 hdr_data[9] M4 0.042 43.020
west 364 hdr_data[17] M4 0.042 41.196
west 365 hdr_data[26] M4 0.042 40.908
west 366 hdr_data[27] M4 0.042 40.332
west 367 hdr_data[8] M4 0.042 39.852
west 368 hdr_data[13] M4 0.042 39.276
west 369 hdr_data[4] M4 0.042 38.988
west 370 hdr_data[20] M4 0.042 38.220
west 371 hdr_data[6] M4 0.042 38.124
west 372 hdr_data[5] M4 0.042 37.164
west 373 hdr_data[0] M4 0.042 37.068
west 374 hdr_data[11] M4 0.042 36.684
west 375 hdr_data[10] M4 0.042 35.052
west 376 hdr_data[72] M4 0.042 34.956
west 377 hdr_data[79] M4 0.042 34.860
west 378 hdr_data[2] M4 0.042 34.092
west 379 hdr_data[73] M4 0.042 33.996
west 380 hdr_data[80] M4 0.042 33.900
west 381 hdr_data[87] M4 0.042 33.804
west 382 hdr_data[76] M4 0.042 33.036
west 383 hdr_data[83] M4 0.042 31.788
west 384 hdr_data[86] M4 0.042 29.292
west 385 hdr_data[84] M4 0.042 24.396
west 386 hdr_data[65] M4 0.042 7.596
west 387 hdr_data[56] M4 0.042 7.020
west 388 hdr_data[59] M4 0.042 6.924
west 389 hdr_ready M4 0.042 6.828
west 390 hdr_data[58] M4 0.042 6.732
west 391 hdr_data[99] M4 0.042 6.540
west 392 hdr_data[98] M4 0.042 6.444
west 393 hdr_data[96] M4 0.042 6.348
west 394 hdr_data[70] M4 0.042 6.252
west 395 hdr_data[92] M4 0.042 6.156
west 396 hdr_data[89] M4 0.042 6.060
west 397 hdr_data[66] M4 0.042 5.964
west 398 hdr_data[64] M4 0.042 5.868
west 399 hdr_data[85] M4 0.042 5.772
west 400 hdr_data[78] M4 0.042 5.676
west 401 hdr_data[71] M4 0.042 5.580
west 402 hdr_data[108] M4 0.042 5.484
west 403 hdr_data[62] M4 0.042 5.388
west 404 hdr_data[106] M4 0.042 5.292
west 405 hdr_data[57] M4 0.042 5.196
west 406 hdr_data[119] M4 0.042 5.100
west 407 hdr_data[117] M4 0.042 5.004
west 408 hdr_data[111] M4 0.042 4.908
west 409 hdr_data[110] M4 0.042 4.812
west 410 hdr_data[101] M4 0.042 4.716
west 411 hdr_data[102] M4 0.042 4.620
west 412 hdr_data[69] M4 0.042 4.524
west 413 hdr_data[68] M4 0.042 4.428
west 414 hdr_data[124] M4 0.042 4.332
west 415 hdr_data[105] M4 0.042 4.236
west 416 hdr_data[123] M4 0.042 4.140
west 417 hdr_data[114] M4 0.042 4.044
west 418 hdr_data[109] M4 0.042 3.948
west 419 hdr_data[107] M4 0.042 3.852
west 420 hdr_data[104] M4 0.042 3.756
west 421 hdr_data[94] M4 0.042 3.660
west 422 hdr_data[112] M4 0.042 3.564
west 423 hdr_data[113] M4 0.042 3.468
west 424 hdr_data[115] M4 0.042 3.372
west 425 hdr_data[125] M4 0.042 3.276
west 426 hdr_data[126] M4 0.042 3.180
west 427 hdr_data[127] M4 0.042 3.084
west 428 hdr_data[60] M4 0.042 2.988
west 429 hdr_data[61] M4 0.042 2.892
west 430 hdr_data[63] M4 0.042 2.796
west 431 hdr_data[77] M4 0.042 2.700
west 432 hdr_data[120] M4 0.042 2.604
west 433 hdr_data[122] M4 0.042 2.508
west 434 hdr_data[100] M4 0.042 2.412
west 435 hdr_data[67] M4 0.042 2.316
west 436 hdr_data[103] M4 0.042 2.220
west 437 hdr_data[116] M4 0.042 2.124
west 438 hdr_data[118] M4 0.042 2.028
west 439 hdr_data[121] M4 0.042 1.932
west 440 hdr_data[74] M4 0.042 1.836
west 441 hdr_data[75] M4 0.042 1.740
west 442 hdr_data[81] M4 0.042 1.644
west 443 hdr_data[82] M4 0.042 1.548
west 444 hdr_data[88] M4 0.042 1.452
west 445 hdr_data[90] M4 0.042 1.356
west 446 hdr_data[91] M4 0.042 1.260
west 447 hdr_data[93] M4 0.042 1.164
west 448 hdr_data[95] M4 0.042 1.068
west 449 hdr_data[97] M4 0.042 0.972
west 450 hdr_valid M4 0.042 0.876
