.. ============================================================================
.. pin_map.rst
.. Signal pins of the routed abstract by edge
.. ============================================================================
.. Written by make w256-integration-tables, not by hand.
.. Source: build/w256/layout/final/dwc_engine_w256.lef (SHA-256 895fe592845d)

The macro is 239.814 um wide and 61.56 um tall. Each signal pin is a
single rectangle on its edge, 0.024 um wide along the edge and 0.084 um deep.
The following table gives the pins on each edge and the span of their
centres along it.

=====  ====  =====  ==========  =========  =====
Edge   Pins  Layer  First (um)  Last (um)  Ports
=====  ====  =====  ==========  =========  =====
north  68    M5     96.012      143.916    5
south  68    M5     97.164      143.916    5
west   130   M4     0.780       60.732     18
=====  ====  =====  ==========  =========  =====

The following table lists the pins of the north edge from west to east,
with the x coordinate of each pin centre.

================  =========  =====  =======
Pin               Direction  Layer  x (um)
================  =========  =====  =======
s_axis_tdata[16]  input      M5     96.012
s_axis_tdata[19]  input      M5     96.108
s_axis_tlast      input      M5     96.204
s_axis_tready     output     M5     96.300
s_axis_tuser      input      M5     96.396
s_axis_tvalid     input      M5     96.492
s_axis_tdata[17]  input      M5     99.372
s_axis_tdata[20]  input      M5     103.692
s_axis_tdata[21]  input      M5     108.108
s_axis_tdata[23]  input      M5     112.524
s_axis_tdata[55]  input      M5     117.132
s_axis_tdata[60]  input      M5     117.228
s_axis_tdata[51]  input      M5     117.324
s_axis_tdata[48]  input      M5     117.420
s_axis_tdata[52]  input      M5     117.516
s_axis_tdata[49]  input      M5     117.612
s_axis_tdata[18]  input      M5     117.708
s_axis_tdata[50]  input      M5     117.804
s_axis_tdata[53]  input      M5     117.900
s_axis_tdata[25]  input      M5     118.092
s_axis_tdata[24]  input      M5     118.188
s_axis_tdata[22]  input      M5     118.284
s_axis_tdata[61]  input      M5     118.476
s_axis_tdata[54]  input      M5     118.572
s_axis_tdata[56]  input      M5     118.668
s_axis_tdata[59]  input      M5     119.052
s_axis_tdata[58]  input      M5     119.148
s_axis_tdata[26]  input      M5     119.244
s_axis_tdata[57]  input      M5     119.436
s_axis_tdata[29]  input      M5     119.532
s_axis_tdata[28]  input      M5     119.724
s_axis_tdata[62]  input      M5     119.820
s_axis_tdata[63]  input      M5     119.916
s_axis_tdata[27]  input      M5     120.108
s_axis_tdata[31]  input      M5     120.396
s_axis_tdata[11]  input      M5     120.492
s_axis_tdata[13]  input      M5     120.588
s_axis_tdata[30]  input      M5     120.684
s_axis_tdata[10]  input      M5     120.780
s_axis_tdata[33]  input      M5     120.972
s_axis_tdata[32]  input      M5     121.164
s_axis_tdata[35]  input      M5     121.356
s_axis_tdata[2]   input      M5     121.452
s_axis_tdata[36]  input      M5     121.740
s_axis_tdata[34]  input      M5     121.836
s_axis_tdata[3]   input      M5     121.932
s_axis_tdata[47]  input      M5     122.028
s_axis_tdata[14]  input      M5     122.124
s_axis_tdata[12]  input      M5     122.220
s_axis_tdata[44]  input      M5     122.316
s_axis_tdata[0]   input      M5     122.412
s_axis_tdata[41]  input      M5     122.508
s_axis_tdata[42]  input      M5     122.796
s_axis_tdata[46]  input      M5     122.988
s_axis_tdata[15]  input      M5     123.852
s_axis_tdata[4]   input      M5     127.116
s_axis_tdata[1]   input      M5     130.380
s_axis_tdata[39]  input      M5     133.452
s_axis_tdata[37]  input      M5     136.236
s_axis_tdata[40]  input      M5     138.828
s_axis_tdata[43]  input      M5     140.940
s_axis_tdata[38]  input      M5     142.956
s_axis_tdata[9]   input      M5     143.436
s_axis_tdata[8]   input      M5     143.532
s_axis_tdata[7]   input      M5     143.628
s_axis_tdata[6]   input      M5     143.724
s_axis_tdata[5]   input      M5     143.820
s_axis_tdata[45]  input      M5     143.916
================  =========  =====  =======

The following table lists the pins of the south edge from west to east,
with the x coordinate of each pin centre.

================  =========  =====  =======
Pin               Direction  Layer  x (um)
================  =========  =====  =======
m_axis_tvalid     output     M5     97.164
m_axis_tuser      output     M5     137.580
m_axis_tready     input      M5     137.676
m_axis_tlast      output     M5     137.772
m_axis_tdata[9]   output     M5     137.868
m_axis_tdata[8]   output     M5     137.964
m_axis_tdata[7]   output     M5     138.060
m_axis_tdata[6]   output     M5     138.156
m_axis_tdata[63]  output     M5     138.252
m_axis_tdata[62]  output     M5     138.348
m_axis_tdata[61]  output     M5     138.444
m_axis_tdata[60]  output     M5     138.540
m_axis_tdata[5]   output     M5     138.636
m_axis_tdata[59]  output     M5     138.732
m_axis_tdata[58]  output     M5     138.828
m_axis_tdata[57]  output     M5     138.924
m_axis_tdata[56]  output     M5     139.020
m_axis_tdata[55]  output     M5     139.116
m_axis_tdata[54]  output     M5     139.212
m_axis_tdata[53]  output     M5     139.308
m_axis_tdata[52]  output     M5     139.404
m_axis_tdata[51]  output     M5     139.500
m_axis_tdata[50]  output     M5     139.596
m_axis_tdata[4]   output     M5     139.692
m_axis_tdata[49]  output     M5     139.788
m_axis_tdata[48]  output     M5     139.884
m_axis_tdata[47]  output     M5     139.980
m_axis_tdata[46]  output     M5     140.076
m_axis_tdata[45]  output     M5     140.172
m_axis_tdata[44]  output     M5     140.268
m_axis_tdata[43]  output     M5     140.364
m_axis_tdata[42]  output     M5     140.460
m_axis_tdata[41]  output     M5     140.556
m_axis_tdata[40]  output     M5     140.652
m_axis_tdata[3]   output     M5     140.748
m_axis_tdata[39]  output     M5     140.844
m_axis_tdata[38]  output     M5     140.940
m_axis_tdata[37]  output     M5     141.036
m_axis_tdata[36]  output     M5     141.132
m_axis_tdata[35]  output     M5     141.228
m_axis_tdata[34]  output     M5     141.324
m_axis_tdata[33]  output     M5     141.420
m_axis_tdata[32]  output     M5     141.516
m_axis_tdata[31]  output     M5     141.612
m_axis_tdata[30]  output     M5     141.708
m_axis_tdata[2]   output     M5     141.804
m_axis_tdata[29]  output     M5     141.900
m_axis_tdata[28]  output     M5     141.996
m_axis_tdata[27]  output     M5     142.092
m_axis_tdata[26]  output     M5     142.188
m_axis_tdata[25]  output     M5     142.284
m_axis_tdata[24]  output     M5     142.380
m_axis_tdata[23]  output     M5     142.476
m_axis_tdata[22]  output     M5     142.572
m_axis_tdata[21]  output     M5     142.668
m_axis_tdata[20]  output     M5     142.764
m_axis_tdata[1]   output     M5     142.860
m_axis_tdata[19]  output     M5     142.956
m_axis_tdata[18]  output     M5     143.052
m_axis_tdata[17]  output     M5     143.148
m_axis_tdata[16]  output     M5     143.244
m_axis_tdata[15]  output     M5     143.340
m_axis_tdata[14]  output     M5     143.436
m_axis_tdata[13]  output     M5     143.532
m_axis_tdata[12]  output     M5     143.628
m_axis_tdata[11]  output     M5     143.724
m_axis_tdata[10]  output     M5     143.820
m_axis_tdata[0]   output     M5     143.916
================  =========  =====  =======

The following table lists the pins of the west edge from south to north,
with the y coordinate of each pin centre.

=================  =========  =====  ======
Pin                Direction  Layer  y (um)
=================  =========  =====  ======
scan_in[9]         input      M4     0.780
scan_in[8]         input      M4     0.876
scan_in[7]         input      M4     0.972
scan_in[6]         input      M4     1.068
scan_in[5]         input      M4     1.164
scan_in[4]         input      M4     1.260
scan_in[3]         input      M4     1.356
scan_in[2]         input      M4     1.452
ring_in_data[15]   input      M4     5.580
ring_in_data[14]   input      M4     5.868
ring_in_data[12]   input      M4     6.252
ring_in_data[22]   input      M4     6.348
ring_in_data[19]   input      M4     6.444
ring_in_data[11]   input      M4     6.636
ring_in_data[23]   input      M4     6.924
ring_in_data[18]   input      M4     7.020
ring_in_data[20]   input      M4     7.116
ring_in_data[13]   input      M4     7.404
ring_in_data[16]   input      M4     7.980
ring_in_data[10]   input      M4     8.076
ring_in_data[21]   input      M4     8.172
scan_out[14]       output     M4     8.268
ring_in_data[17]   input      M4     8.364
scan_out[13]       output     M4     8.460
scan_out[10]       output     M4     8.556
ring_out_data[15]  output     M4     8.652
scan_out[4]        output     M4     8.748
scan_out[1]        output     M4     8.844
ring_out_data[14]  output     M4     8.940
scan_out[6]        output     M4     9.036
ring_out_data[22]  output     M4     9.132
ring_out_data[13]  output     M4     9.228
ring_out_data[10]  output     M4     9.324
ring_out_data[12]  output     M4     9.420
ring_out_data[19]  output     M4     9.516
ring_out_data[23]  output     M4     9.612
ring_out_data[11]  output     M4     9.708
scan_out[2]        output     M4     9.804
ring_in_data[9]    input      M4     9.900
ring_out_data[18]  output     M4     10.188
scan_out[17]       output     M4     10.284
scan_out[16]       output     M4     10.572
ring_out_data[20]  output     M4     10.668
ring_out_data[9]   output     M4     10.764
ring_in_data[8]    input      M4     10.860
ring_out_data[16]  output     M4     11.052
scan_out[8]        output     M4     11.244
scan_out[3]        output     M4     11.628
ring_out_data[21]  output     M4     11.820
scan_out[7]        output     M4     12.012
ring_out_data[17]  output     M4     12.108
scan_out[5]        output     M4     12.972
scan_out[12]       output     M4     13.068
ring_out_data[8]   output     M4     13.260
scan_out[15]       output     M4     13.452
scan_out[11]       output     M4     14.028
scan_out[9]        output     M4     14.700
scan_out[0]        output     M4     14.988
ring_out_data[5]   output     M4     15.180
ring_out_data[7]   output     M4     15.660
ring_out_data[6]   output     M4     16.332
ring_in_data[5]    input      M4     16.908
ring_out_data[4]   output     M4     17.196
ring_in_data[7]    input      M4     17.292
ring_in_data[6]    input      M4     17.676
ring_in_valid      input      M4     17.964
ring_in_data[4]    input      M4     18.540
ring_out_data[3]   output     M4     18.636
ring_in_data[3]    input      M4     18.924
ring_out_data[2]   output     M4     19.500
ring_in_data[2]    input      M4     19.596
ring_out_data[1]   output     M4     19.692
ring_out_addr[5]   output     M4     19.788
ring_out_addr[4]   output     M4     19.884
ring_in_addr[5]    input      M4     19.980
ring_out_addr[3]   output     M4     20.076
ring_out_addr[2]   output     M4     20.172
ring_clk           input      M4     20.268
ring_in_addr[4]    input      M4     20.364
ring_in_addr[3]    input      M4     20.460
ring_in_addr[2]    input      M4     20.556
ring_in_addr[0]    input      M4     20.652
ring_out_addr[0]   output     M4     20.748
ring_out_addr[1]   output     M4     20.844
ring_out_data[0]   output     M4     20.940
ring_in_addr[1]    input      M4     21.036
ring_in_data[0]    input      M4     21.132
ring_in_data[1]    input      M4     21.228
ring_out_kind[0]   output     M4     21.612
scan_en            input      M4     21.708
ring_in_kind[0]    input      M4     21.804
ring_out_kind[1]   output     M4     22.284
ring_in_kind[1]    input      M4     22.668
ring_out_hop[2]    output     M4     23.052
ring_out_hop[1]    output     M4     23.148
ring_in_hop[2]     input      M4     23.244
ring_out_hop[0]    output     M4     23.340
ring_in_hop[0]     input      M4     23.436
ring_in_hop[1]     input      M4     23.532
ring_out_data[31]  output     M4     23.628
ring_out_data[30]  output     M4     23.820
ring_out_data[26]  output     M4     23.916
ring_out_data[27]  output     M4     24.012
ring_out_data[28]  output     M4     24.108
ring_out_data[25]  output     M4     24.204
ring_out_data[24]  output     M4     24.300
ring_out_data[29]  output     M4     24.396
ring_in_data[31]   input      M4     25.356
ring_in_data[25]   input      M4     25.836
ring_in_data[29]   input      M4     25.932
ring_in_data[28]   input      M4     26.028
ring_in_data[26]   input      M4     26.124
ring_in_data[24]   input      M4     26.220
ring_out_valid     output     M4     26.316
ring_in_data[30]   input      M4     26.412
ring_in_data[27]   input      M4     26.508
ring_rst_n         input      M4     27.660
scan_mode          input      M4     27.852
core_rst_n         input      M4     27.948
core_clk           input      M4     32.604
scan_in[1]         input      M4     59.868
scan_in[17]        input      M4     59.964
scan_in[16]        input      M4     60.060
scan_in[15]        input      M4     60.156
scan_in[14]        input      M4     60.252
scan_in[13]        input      M4     60.348
scan_in[12]        input      M4     60.444
scan_in[11]        input      M4     60.540
scan_in[10]        input      M4     60.636
scan_in[0]         input      M4     60.732
=================  =========  =====  ======
