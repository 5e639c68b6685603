# Written by make views (tools/write_views.tcl) from build/flow/results/ihp-sg13g2/bedstraw_pde/eco/6_final.odb, changed revision
# Pin orders of bedstraw_pde, south to north and west to east on each edge.
# Position is the pin centre along its edge, in um from the block origin.
edge   order  name            direction  layer       position
west       0  scan_in[0]      input      Metal3       248.640
west       1  scan_in[1]      input      Metal5       252.840
west       2  scan_in[2]      input      Metal3       257.040
west       3  scan_in[3]      input      Metal5       261.240
west       4  scan_in[4]      input      Metal3       265.440
west       5  scan_in[5]      input      Metal5       269.640
west       6  scan_in[6]      input      Metal3       273.840
west       7  scan_in[7]      input      Metal5       278.040
west       8  scan_out[0]     output     Metal3       282.240
west       9  scan_out[1]     output     Metal5       286.440
west      10  scan_out[2]     output     Metal3       290.640
west      11  scan_out[3]     output     Metal5       294.840
west      12  scan_out[4]     output     Metal3       299.040
west      13  scan_out[5]     output     Metal5       303.240
west      14  scan_out[6]     output     Metal3       307.440
west      15  scan_out[7]     output     Metal5       311.640
west      16  scan_en         input      Metal3       315.840
west      17  test_mode       input      Metal5       320.040
west      18  rst_fmt_n       input      Metal3       324.240
west      19  rst_core_n      input      Metal5       328.440
west      20  in_valid        input      Metal3       332.640
west      21  in_ready        output     Metal5       336.840
west      22  in_data[0]      input      Metal3       341.040
west      23  in_data[1]      input      Metal5       345.240
west      24  in_data[2]      input      Metal3       349.440
west      25  in_data[3]      input      Metal5       353.640
west      26  in_data[4]      input      Metal3       357.840
west      27  in_data[5]      input      Metal5       362.040
west      28  in_data[6]      input      Metal3       366.240
west      29  in_data[7]      input      Metal5       370.440
west      30  in_data[8]      input      Metal3       374.640
west      31  in_data[9]      input      Metal5       378.840
west      32  in_data[10]     input      Metal3       383.040
west      33  in_data[11]     input      Metal5       387.240
west      34  in_data[12]     input      Metal3       391.440
west      35  in_data[13]     input      Metal5       395.640
west      36  in_data[14]     input      Metal3       399.840
west      37  in_data[15]     input      Metal5       404.040
west      38  in_data[16]     input      Metal3       408.240
west      39  in_data[17]     input      Metal5       412.440
west      40  in_data[18]     input      Metal3       416.640
west      41  in_data[19]     input      Metal5       420.840
west      42  in_data[20]     input      Metal3       425.040
west      43  in_data[21]     input      Metal5       429.240
west      44  in_data[22]     input      Metal3       433.440
west      45  in_data[23]     input      Metal5       437.640
west      46  in_data[24]     input      Metal3       441.840
west      47  clk_core        input      Metal5       446.040
west      48  in_data[25]     input      Metal3       450.240
west      49  in_data[26]     input      Metal5       454.440
west      50  in_data[27]     input      Metal3       458.640
west      51  in_data[28]     input      Metal5       462.840
west      52  in_data[29]     input      Metal3       467.040
west      53  in_data[30]     input      Metal5       471.240
west      54  in_data[31]     input      Metal3       475.440
west      55  in_data[32]     input      Metal5       479.640
west      56  in_data[33]     input      Metal3       483.840
west      57  in_data[34]     input      Metal5       488.040
west      58  in_data[35]     input      Metal3       492.240
west      59  in_data[36]     input      Metal5       496.440
west      60  in_data[37]     input      Metal3       500.640
west      61  in_data[38]     input      Metal5       504.840
west      62  in_data[39]     input      Metal3       509.040
west      63  in_data[40]     input      Metal5       513.240
west      64  in_data[41]     input      Metal3       517.440
west      65  in_data[42]     input      Metal5       521.640
west      66  in_data[43]     input      Metal3       525.840
west      67  in_data[44]     input      Metal5       530.040
west      68  in_data[45]     input      Metal3       534.240
west      69  in_data[46]     input      Metal5       538.440
west      70  in_data[47]     input      Metal3       542.640
west      71  in_data[48]     input      Metal5       546.840
west      72  in_data[49]     input      Metal3       551.040
west      73  in_data[50]     input      Metal5       555.240
west      74  in_data[51]     input      Metal3       559.440
west      75  in_data[52]     input      Metal5       563.640
west      76  in_data[53]     input      Metal3       567.840
west      77  in_data[54]     input      Metal5       572.040
west      78  in_data[55]     input      Metal3       576.240
west      79  in_data[56]     input      Metal5       580.440
west      80  in_data[57]     input      Metal3       584.640
west      81  in_data[58]     input      Metal5       588.840
west      82  in_data[59]     input      Metal3       593.040
west      83  in_data[60]     input      Metal5       597.240
west      84  in_data[61]     input      Metal3       601.440
west      85  in_data[62]     input      Metal5       605.640
west      86  in_data[63]     input      Metal3       609.840
west      87  in_data[64]     input      Metal5       614.040
west      88  in_data[65]     input      Metal3       618.240
west      89  in_data[66]     input      Metal5       622.440
west      90  in_data[67]     input      Metal3       626.640
west      91  in_data[68]     input      Metal5       630.840
west      92  in_data[69]     input      Metal3       635.040
west      93  in_data[70]     input      Metal5       639.240
west      94  in_data[71]     input      Metal3       643.440
east       0  out_valid       output     Metal3       299.040
east       1  out_ready       input      Metal5       303.240
east       2  out_data[0]     output     Metal3       307.440
east       3  out_data[1]     output     Metal5       311.640
east       4  out_data[2]     output     Metal3       315.840
east       5  out_data[3]     output     Metal5       320.040
east       6  out_data[4]     output     Metal3       324.240
east       7  out_data[5]     output     Metal5       328.440
east       8  out_data[6]     output     Metal3       332.640
east       9  out_data[7]     output     Metal5       336.840
east      10  out_data[8]     output     Metal3       341.040
east      11  out_data[9]     output     Metal5       345.240
east      12  out_data[10]    output     Metal3       349.440
east      13  out_data[11]    output     Metal5       353.640
east      14  out_data[12]    output     Metal3       357.840
east      15  out_data[13]    output     Metal5       362.040
east      16  out_data[14]    output     Metal3       366.240
east      17  out_data[15]    output     Metal5       370.440
east      18  out_data[16]    output     Metal3       374.640
east      19  out_data[17]    output     Metal5       378.840
east      20  out_data[18]    output     Metal3       383.040
east      21  out_data[19]    output     Metal5       387.240
east      22  out_data[20]    output     Metal3       391.440
east      23  out_data[21]    output     Metal5       395.640
east      24  out_data[22]    output     Metal3       399.840
east      25  out_data[23]    output     Metal5       404.040
east      26  out_data[24]    output     Metal3       408.240
east      27  out_data[25]    output     Metal5       412.440
east      28  out_data[26]    output     Metal3       416.640
east      29  out_data[27]    output     Metal5       420.840
east      30  out_data[28]    output     Metal3       425.040
east      31  out_data[29]    output     Metal5       429.240
east      32  out_data[30]    output     Metal3       433.440
east      33  out_data[31]    output     Metal5       437.640
east      34  out_data[32]    output     Metal3       441.840
east      35  clk_fmt         input      Metal5       446.040
east      36  out_data[33]    output     Metal3       450.240
east      37  out_data[34]    output     Metal5       454.440
east      38  out_data[35]    output     Metal3       458.640
east      39  out_data[36]    output     Metal5       462.840
east      40  out_data[37]    output     Metal3       467.040
east      41  out_data[38]    output     Metal5       471.240
east      42  out_data[39]    output     Metal3       475.440
east      43  out_data[40]    output     Metal5       479.640
east      44  out_data[41]    output     Metal3       483.840
east      45  out_data[42]    output     Metal5       488.040
east      46  out_data[43]    output     Metal3       492.240
east      47  out_data[44]    output     Metal5       496.440
east      48  out_data[45]    output     Metal3       500.640
east      49  out_data[46]    output     Metal5       504.840
east      50  out_data[47]    output     Metal3       509.040
east      51  out_data[48]    output     Metal5       513.240
east      52  out_data[49]    output     Metal3       517.440
east      53  out_data[50]    output     Metal5       521.640
east      54  out_data[51]    output     Metal3       525.840
east      55  out_data[52]    output     Metal5       530.040
east      56  out_data[53]    output     Metal3       534.240
east      57  out_data[54]    output     Metal5       538.440
east      58  out_data[55]    output     Metal3       542.640
east      59  out_data[56]    output     Metal5       546.840
east      60  out_data[57]    output     Metal3       551.040
east      61  out_data[58]    output     Metal5       555.240
east      62  out_data[59]    output     Metal3       559.440
east      63  out_data[60]    output     Metal5       563.640
east      64  out_data[61]    output     Metal3       567.840
east      65  out_data[62]    output     Metal5       572.040
east      66  out_data[63]    output     Metal3       576.240
east      67  out_data[64]    output     Metal5       580.440
east      68  out_data[65]    output     Metal3       584.640
east      69  out_data[66]    output     Metal5       588.840
east      70  out_data[67]    output     Metal3       593.040
