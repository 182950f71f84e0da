VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dwc_engine
  FOREIGN dwc_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 287.28 BY 73.44 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.448 0.084 44.472 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.936 0.084 27.96 ;
    END
  END core_rst_n
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.616 0 167.64 0.084 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.52 0 167.544 0.084 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.424 0 167.448 0.084 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.328 0 167.352 0.084 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.232 0 167.256 0.084 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.136 0 167.16 0.084 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.04 0 167.064 0.084 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.944 0 166.968 0.084 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.848 0 166.872 0.084 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.752 0 166.776 0.084 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.656 0 166.68 0.084 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.56 0 166.584 0.084 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.464 0 166.488 0.084 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.368 0 166.392 0.084 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.272 0 166.296 0.084 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.176 0 166.2 0.084 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.08 0 166.104 0.084 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.984 0 166.008 0.084 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.888 0 165.912 0.084 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.792 0 165.816 0.084 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.696 0 165.72 0.084 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.6 0 165.624 0.084 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.504 0 165.528 0.084 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.408 0 165.432 0.084 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.312 0 165.336 0.084 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.216 0 165.24 0.084 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.12 0 165.144 0.084 ;
    END
  END m_axis_tdata[33]
  PIN m_axis_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.024 0 165.048 0.084 ;
    END
  END m_axis_tdata[34]
  PIN m_axis_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.928 0 164.952 0.084 ;
    END
  END m_axis_tdata[35]
  PIN m_axis_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.832 0 164.856 0.084 ;
    END
  END m_axis_tdata[36]
  PIN m_axis_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.736 0 164.76 0.084 ;
    END
  END m_axis_tdata[37]
  PIN m_axis_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.64 0 164.664 0.084 ;
    END
  END m_axis_tdata[38]
  PIN m_axis_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.544 0 164.568 0.084 ;
    END
  END m_axis_tdata[39]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.448 0 164.472 0.084 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.352 0 164.376 0.084 ;
    END
  END m_axis_tdata[40]
  PIN m_axis_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.256 0 164.28 0.084 ;
    END
  END m_axis_tdata[41]
  PIN m_axis_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.16 0 164.184 0.084 ;
    END
  END m_axis_tdata[42]
  PIN m_axis_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.064 0 164.088 0.084 ;
    END
  END m_axis_tdata[43]
  PIN m_axis_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.968 0 163.992 0.084 ;
    END
  END m_axis_tdata[44]
  PIN m_axis_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.872 0 163.896 0.084 ;
    END
  END m_axis_tdata[45]
  PIN m_axis_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.776 0 163.8 0.084 ;
    END
  END m_axis_tdata[46]
  PIN m_axis_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.68 0 163.704 0.084 ;
    END
  END m_axis_tdata[47]
  PIN m_axis_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.584 0 163.608 0.084 ;
    END
  END m_axis_tdata[48]
  PIN m_axis_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.488 0 163.512 0.084 ;
    END
  END m_axis_tdata[49]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.392 0 163.416 0.084 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.296 0 163.32 0.084 ;
    END
  END m_axis_tdata[50]
  PIN m_axis_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.2 0 163.224 0.084 ;
    END
  END m_axis_tdata[51]
  PIN m_axis_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.104 0 163.128 0.084 ;
    END
  END m_axis_tdata[52]
  PIN m_axis_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.008 0 163.032 0.084 ;
    END
  END m_axis_tdata[53]
  PIN m_axis_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.912 0 162.936 0.084 ;
    END
  END m_axis_tdata[54]
  PIN m_axis_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.816 0 162.84 0.084 ;
    END
  END m_axis_tdata[55]
  PIN m_axis_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.72 0 162.744 0.084 ;
    END
  END m_axis_tdata[56]
  PIN m_axis_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.624 0 162.648 0.084 ;
    END
  END m_axis_tdata[57]
  PIN m_axis_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.528 0 162.552 0.084 ;
    END
  END m_axis_tdata[58]
  PIN m_axis_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.432 0 162.456 0.084 ;
    END
  END m_axis_tdata[59]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.336 0 162.36 0.084 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.24 0 162.264 0.084 ;
    END
  END m_axis_tdata[60]
  PIN m_axis_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.144 0 162.168 0.084 ;
    END
  END m_axis_tdata[61]
  PIN m_axis_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.048 0 162.072 0.084 ;
    END
  END m_axis_tdata[62]
  PIN m_axis_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.952 0 161.976 0.084 ;
    END
  END m_axis_tdata[63]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.856 0 161.88 0.084 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.76 0 161.784 0.084 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.664 0 161.688 0.084 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.568 0 161.592 0.084 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.472 0 161.496 0.084 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.376 0 161.4 0.084 ;
    END
  END m_axis_tready
  PIN m_axis_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.28 0 161.304 0.084 ;
    END
  END m_axis_tuser
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.864 0 120.888 0.084 ;
    END
  END m_axis_tvalid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.256 0.084 20.28 ;
    END
  END ring_clk
  PIN ring_in_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.64 0.084 20.664 ;
    END
  END ring_in_addr[0]
  PIN ring_in_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.024 0.084 21.048 ;
    END
  END ring_in_addr[1]
  PIN ring_in_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.544 0.084 20.568 ;
    END
  END ring_in_addr[2]
  PIN ring_in_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.448 0.084 20.472 ;
    END
  END ring_in_addr[3]
  PIN ring_in_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.352 0.084 20.376 ;
    END
  END ring_in_addr[4]
  PIN ring_in_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.968 0.084 19.992 ;
    END
  END ring_in_addr[5]
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.12 0.084 21.144 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.064 0.084 8.088 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.624 0.084 6.648 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.24 0.084 6.264 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.392 0.084 7.416 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.856 0.084 5.88 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.568 0.084 5.592 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.968 0.084 7.992 ;
    END
  END ring_in_data[16]
  PIN ring_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.352 0.084 8.376 ;
    END
  END ring_in_data[17]
  PIN ring_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.008 0.084 7.032 ;
    END
  END ring_in_data[18]
  PIN ring_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.432 0.084 6.456 ;
    END
  END ring_in_data[19]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.216 0.084 21.24 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.104 0.084 7.128 ;
    END
  END ring_in_data[20]
  PIN ring_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.16 0.084 8.184 ;
    END
  END ring_in_data[21]
  PIN ring_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.336 0.084 6.36 ;
    END
  END ring_in_data[22]
  PIN ring_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.912 0.084 6.936 ;
    END
  END ring_in_data[23]
  PIN ring_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.208 0.084 26.232 ;
    END
  END ring_in_data[24]
  PIN ring_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.824 0.084 25.848 ;
    END
  END ring_in_data[25]
  PIN ring_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.112 0.084 26.136 ;
    END
  END ring_in_data[26]
  PIN ring_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.496 0.084 26.52 ;
    END
  END ring_in_data[27]
  PIN ring_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.016 0.084 26.04 ;
    END
  END ring_in_data[28]
  PIN ring_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.92 0.084 25.944 ;
    END
  END ring_in_data[29]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.584 0.084 19.608 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.4 0.084 26.424 ;
    END
  END ring_in_data[30]
  PIN ring_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.344 0.084 25.368 ;
    END
  END ring_in_data[31]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.912 0.084 18.936 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.528 0.084 18.552 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.896 0.084 16.92 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.664 0.084 17.688 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.28 0.084 17.304 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.848 0.084 10.872 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.888 0.084 9.912 ;
    END
  END ring_in_data[9]
  PIN ring_in_hop[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.424 0.084 23.448 ;
    END
  END ring_in_hop[0]
  PIN ring_in_hop[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.52 0.084 23.544 ;
    END
  END ring_in_hop[1]
  PIN ring_in_hop[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.232 0.084 23.256 ;
    END
  END ring_in_hop[2]
  PIN ring_in_kind[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.792 0.084 21.816 ;
    END
  END ring_in_kind[0]
  PIN ring_in_kind[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.656 0.084 22.68 ;
    END
  END ring_in_kind[1]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.952 0.084 17.976 ;
    END
  END ring_in_valid
  PIN ring_out_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.736 0.084 20.76 ;
    END
  END ring_out_addr[0]
  PIN ring_out_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.832 0.084 20.856 ;
    END
  END ring_out_addr[1]
  PIN ring_out_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.16 0.084 20.184 ;
    END
  END ring_out_addr[2]
  PIN ring_out_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.064 0.084 20.088 ;
    END
  END ring_out_addr[3]
  PIN ring_out_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.872 0.084 19.896 ;
    END
  END ring_out_addr[4]
  PIN ring_out_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.776 0.084 19.8 ;
    END
  END ring_out_addr[5]
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.928 0.084 20.952 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.312 0.084 9.336 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.696 0.084 9.72 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.408 0.084 9.432 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.216 0.084 9.24 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.928 0.084 8.952 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.64 0.084 8.664 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.04 0.084 11.064 ;
    END
  END ring_out_data[16]
  PIN ring_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.096 0.084 12.12 ;
    END
  END ring_out_data[17]
  PIN ring_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.176 0.084 10.2 ;
    END
  END ring_out_data[18]
  PIN ring_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.504 0.084 9.528 ;
    END
  END ring_out_data[19]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.68 0.084 19.704 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.656 0.084 10.68 ;
    END
  END ring_out_data[20]
  PIN ring_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.808 0.084 11.832 ;
    END
  END ring_out_data[21]
  PIN ring_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.12 0.084 9.144 ;
    END
  END ring_out_data[22]
  PIN ring_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.6 0.084 9.624 ;
    END
  END ring_out_data[23]
  PIN ring_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.288 0.084 24.312 ;
    END
  END ring_out_data[24]
  PIN ring_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.192 0.084 24.216 ;
    END
  END ring_out_data[25]
  PIN ring_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.904 0.084 23.928 ;
    END
  END ring_out_data[26]
  PIN ring_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24 0.084 24.024 ;
    END
  END ring_out_data[27]
  PIN ring_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.096 0.084 24.12 ;
    END
  END ring_out_data[28]
  PIN ring_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.384 0.084 24.408 ;
    END
  END ring_out_data[29]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.488 0.084 19.512 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.808 0.084 23.832 ;
    END
  END ring_out_data[30]
  PIN ring_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.616 0.084 23.64 ;
    END
  END ring_out_data[31]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.624 0.084 18.648 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.184 0.084 17.208 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.168 0.084 15.192 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.32 0.084 16.344 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.648 0.084 15.672 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.248 0.084 13.272 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.752 0.084 10.776 ;
    END
  END ring_out_data[9]
  PIN ring_out_hop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.328 0.084 23.352 ;
    END
  END ring_out_hop[0]
  PIN ring_out_hop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.136 0.084 23.16 ;
    END
  END ring_out_hop[1]
  PIN ring_out_hop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.04 0.084 23.064 ;
    END
  END ring_out_hop[2]
  PIN ring_out_kind[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.6 0.084 21.624 ;
    END
  END ring_out_kind[0]
  PIN ring_out_kind[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.272 0.084 22.296 ;
    END
  END ring_out_kind[1]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.304 0.084 26.328 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.648 0.084 27.672 ;
    END
  END ring_rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.112 73.356 146.136 73.44 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.48 73.356 144.504 73.44 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.192 73.356 144.216 73.44 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.92 73.356 145.944 73.44 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.288 73.356 144.312 73.44 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.824 73.356 145.848 73.44 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.552 73.356 147.576 73.44 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 73.356 119.736 73.44 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.072 73.356 123.096 73.44 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.408 73.356 141.432 73.44 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.808 73.356 119.832 73.44 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.08 73.356 154.104 73.44 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.392 73.356 127.416 73.44 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.808 73.356 131.832 73.44 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 73.356 142.008 73.44 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.224 73.356 136.248 73.44 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.888 73.356 141.912 73.44 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 73.356 141.816 73.44 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.944 73.356 142.968 73.44 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.808 73.356 143.832 73.44 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.424 73.356 143.448 73.44 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.232 73.356 143.256 73.44 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.152 73.356 145.176 73.44 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.384 73.356 144.408 73.44 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.096 73.356 144.12 73.44 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.864 73.356 144.888 73.44 ;
    END
  END s_axis_tdata[32]
  PIN s_axis_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 73.356 144.696 73.44 ;
    END
  END s_axis_tdata[33]
  PIN s_axis_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.536 73.356 145.56 73.44 ;
    END
  END s_axis_tdata[34]
  PIN s_axis_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.056 73.356 145.08 73.44 ;
    END
  END s_axis_tdata[35]
  PIN s_axis_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.44 73.356 145.464 73.44 ;
    END
  END s_axis_tdata[36]
  PIN s_axis_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.936 73.356 159.96 73.44 ;
    END
  END s_axis_tdata[37]
  PIN s_axis_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.656 73.356 166.68 73.44 ;
    END
  END s_axis_tdata[38]
  PIN s_axis_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.152 73.356 157.176 73.44 ;
    END
  END s_axis_tdata[39]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.632 73.356 145.656 73.44 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.528 73.356 162.552 73.44 ;
    END
  END s_axis_tdata[40]
  PIN s_axis_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.208 73.356 146.232 73.44 ;
    END
  END s_axis_tdata[41]
  PIN s_axis_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.496 73.356 146.52 73.44 ;
    END
  END s_axis_tdata[42]
  PIN s_axis_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.64 73.356 164.664 73.44 ;
    END
  END s_axis_tdata[43]
  PIN s_axis_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.016 73.356 146.04 73.44 ;
    END
  END s_axis_tdata[44]
  PIN s_axis_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.616 73.356 167.64 73.44 ;
    END
  END s_axis_tdata[45]
  PIN s_axis_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.688 73.356 146.712 73.44 ;
    END
  END s_axis_tdata[46]
  PIN s_axis_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.728 73.356 145.752 73.44 ;
    END
  END s_axis_tdata[47]
  PIN s_axis_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 73.356 141.144 73.44 ;
    END
  END s_axis_tdata[48]
  PIN s_axis_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.312 73.356 141.336 73.44 ;
    END
  END s_axis_tdata[49]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.816 73.356 150.84 73.44 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.504 73.356 141.528 73.44 ;
    END
  END s_axis_tdata[50]
  PIN s_axis_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.024 73.356 141.048 73.44 ;
    END
  END s_axis_tdata[51]
  PIN s_axis_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.216 73.356 141.24 73.44 ;
    END
  END s_axis_tdata[52]
  PIN s_axis_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.6 73.356 141.624 73.44 ;
    END
  END s_axis_tdata[53]
  PIN s_axis_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 73.356 142.296 73.44 ;
    END
  END s_axis_tdata[54]
  PIN s_axis_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 73.356 140.856 73.44 ;
    END
  END s_axis_tdata[55]
  PIN s_axis_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.368 73.356 142.392 73.44 ;
    END
  END s_axis_tdata[56]
  PIN s_axis_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 73.356 143.16 73.44 ;
    END
  END s_axis_tdata[57]
  PIN s_axis_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.848 73.356 142.872 73.44 ;
    END
  END s_axis_tdata[58]
  PIN s_axis_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.752 73.356 142.776 73.44 ;
    END
  END s_axis_tdata[59]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.52 73.356 167.544 73.44 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.928 73.356 140.952 73.44 ;
    END
  END s_axis_tdata[60]
  PIN s_axis_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 73.356 142.2 73.44 ;
    END
  END s_axis_tdata[61]
  PIN s_axis_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.52 73.356 143.544 73.44 ;
    END
  END s_axis_tdata[62]
  PIN s_axis_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.616 73.356 143.64 73.44 ;
    END
  END s_axis_tdata[63]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.424 73.356 167.448 73.44 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.328 73.356 167.352 73.44 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.232 73.356 167.256 73.44 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.136 73.356 167.16 73.44 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.904 73.356 119.928 73.44 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120 73.356 120.024 73.44 ;
    END
  END s_axis_tready
  PIN s_axis_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.096 73.356 120.12 73.44 ;
    END
  END s_axis_tuser
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 73.356 120.216 73.44 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.696 0.084 21.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.576 0.084 72.6 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.48 0.084 72.504 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.384 0.084 72.408 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.288 0.084 72.312 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.192 0.084 72.216 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.096 0.084 72.12 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72 0.084 72.024 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.904 0.084 71.928 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.808 0.084 71.832 ;
    END
  END scan_in[17]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.712 0.084 71.736 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.44 0.084 1.464 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.344 0.084 1.368 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.248 0.084 1.272 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.152 0.084 1.176 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.056 0.084 1.08 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.96 0.084 0.984 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.864 0.084 0.888 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.768 0.084 0.792 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.84 0.084 27.864 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.976 0.084 15 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.544 0.084 8.568 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.016 0.084 14.04 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.056 0.084 13.08 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.448 0.084 8.472 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.256 0.084 8.28 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.44 0.084 13.464 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.56 0.084 10.584 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.272 0.084 10.296 ;
    END
  END scan_out[17]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.832 0.084 8.856 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.792 0.084 9.816 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.616 0.084 11.64 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.736 0.084 8.76 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.96 0.084 12.984 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.024 0.084 9.048 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12 0.084 12.024 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.232 0.084 11.256 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.688 0.084 14.712 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  269.48 73.4 271.08 73.44 ;
        RECT  269.48 0 271.08 0.04 ;
        RECT  269.48 0 271.08 73.44 ;
        RECT  249.48 73.4 251.08 73.44 ;
        RECT  249.48 0 251.08 0.04 ;
        RECT  249.48 0 251.08 73.44 ;
        RECT  229.48 73.4 231.08 73.44 ;
        RECT  229.48 0 231.08 0.04 ;
        RECT  229.48 0 231.08 73.44 ;
        RECT  209.48 73.4 211.08 73.44 ;
        RECT  209.48 0 211.08 0.04 ;
        RECT  209.48 0 211.08 73.44 ;
        RECT  189.48 73.4 191.08 73.44 ;
        RECT  189.48 0 191.08 0.04 ;
        RECT  189.48 0 191.08 73.44 ;
        RECT  169.48 73.4 171.08 73.44 ;
        RECT  169.48 0 171.08 0.04 ;
        RECT  169.48 0 171.08 73.44 ;
        RECT  149.48 73.4 151.08 73.44 ;
        RECT  149.48 0 151.08 0.04 ;
        RECT  149.48 0 151.08 73.44 ;
        RECT  129.48 73.4 131.08 73.44 ;
        RECT  129.48 0 131.08 0.04 ;
        RECT  129.48 0 131.08 73.44 ;
        RECT  109.48 73.4 111.08 73.44 ;
        RECT  109.48 0 111.08 0.04 ;
        RECT  109.48 0 111.08 73.44 ;
        RECT  89.48 73.4 91.08 73.44 ;
        RECT  89.48 0 91.08 0.04 ;
        RECT  89.48 0 91.08 73.44 ;
        RECT  69.48 73.4 71.08 73.44 ;
        RECT  69.48 0 71.08 0.04 ;
        RECT  69.48 0 71.08 73.44 ;
        RECT  49.48 73.4 51.08 73.44 ;
        RECT  49.48 0 51.08 0.04 ;
        RECT  49.48 0 51.08 73.44 ;
        RECT  29.48 73.4 31.08 73.44 ;
        RECT  29.48 0 31.08 0.04 ;
        RECT  29.48 0 31.08 73.44 ;
        RECT  9.48 73.4 11.08 73.44 ;
        RECT  9.48 0 11.08 0.04 ;
        RECT  9.48 0 11.08 73.44 ;
      LAYER M8 ;
        RECT  287.24 71.48 287.28 73.08 ;
        RECT  0 71.48 0.04 73.08 ;
        RECT  0 71.48 287.28 73.08 ;
        RECT  287.24 55.48 287.28 57.08 ;
        RECT  0 55.48 0.04 57.08 ;
        RECT  0 55.48 287.28 57.08 ;
        RECT  287.24 39.48 287.28 41.08 ;
        RECT  0 39.48 0.04 41.08 ;
        RECT  0 39.48 287.28 41.08 ;
        RECT  287.24 23.48 287.28 25.08 ;
        RECT  0 23.48 0.04 25.08 ;
        RECT  0 23.48 287.28 25.08 ;
        RECT  287.24 7.48 287.28 9.08 ;
        RECT  0 7.48 0.04 9.08 ;
        RECT  0 7.48 287.28 9.08 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  266.28 73.4 267.88 73.44 ;
        RECT  266.28 0 267.88 0.04 ;
        RECT  266.28 0 267.88 73.44 ;
        RECT  246.28 73.4 247.88 73.44 ;
        RECT  246.28 0 247.88 0.04 ;
        RECT  246.28 0 247.88 73.44 ;
        RECT  226.28 73.4 227.88 73.44 ;
        RECT  226.28 0 227.88 0.04 ;
        RECT  226.28 0 227.88 73.44 ;
        RECT  206.28 73.4 207.88 73.44 ;
        RECT  206.28 0 207.88 0.04 ;
        RECT  206.28 0 207.88 73.44 ;
        RECT  186.28 73.4 187.88 73.44 ;
        RECT  186.28 0 187.88 0.04 ;
        RECT  186.28 0 187.88 73.44 ;
        RECT  166.28 73.4 167.88 73.44 ;
        RECT  166.28 0 167.88 0.04 ;
        RECT  166.28 0 167.88 73.44 ;
        RECT  146.28 73.4 147.88 73.44 ;
        RECT  146.28 0 147.88 0.04 ;
        RECT  146.28 0 147.88 73.44 ;
        RECT  126.28 73.4 127.88 73.44 ;
        RECT  126.28 0 127.88 0.04 ;
        RECT  126.28 0 127.88 73.44 ;
        RECT  106.28 73.4 107.88 73.44 ;
        RECT  106.28 0 107.88 0.04 ;
        RECT  106.28 0 107.88 73.44 ;
        RECT  86.28 73.4 87.88 73.44 ;
        RECT  86.28 0 87.88 0.04 ;
        RECT  86.28 0 87.88 73.44 ;
        RECT  66.28 73.4 67.88 73.44 ;
        RECT  66.28 0 67.88 0.04 ;
        RECT  66.28 0 67.88 73.44 ;
        RECT  46.28 73.4 47.88 73.44 ;
        RECT  46.28 0 47.88 0.04 ;
        RECT  46.28 0 47.88 73.44 ;
        RECT  26.28 73.4 27.88 73.44 ;
        RECT  26.28 0 27.88 0.04 ;
        RECT  26.28 0 27.88 73.44 ;
        RECT  6.28 73.4 7.88 73.44 ;
        RECT  6.28 0 7.88 0.04 ;
        RECT  6.28 0 7.88 73.44 ;
      LAYER M8 ;
        RECT  287.24 68.28 287.28 69.88 ;
        RECT  0 68.28 0.04 69.88 ;
        RECT  0 68.28 287.28 69.88 ;
        RECT  287.24 52.28 287.28 53.88 ;
        RECT  0 52.28 0.04 53.88 ;
        RECT  0 52.28 287.28 53.88 ;
        RECT  287.24 36.28 287.28 37.88 ;
        RECT  0 36.28 0.04 37.88 ;
        RECT  0 36.28 287.28 37.88 ;
        RECT  287.24 20.28 287.28 21.88 ;
        RECT  0 20.28 0.04 21.88 ;
        RECT  0 20.28 287.28 21.88 ;
        RECT  287.24 4.28 287.28 5.88 ;
        RECT  0 4.28 0.04 5.88 ;
        RECT  0 4.28 287.28 5.88 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 287.28 73.44 ;
    LAYER LVTP ;
     RECT  0 0 287.28 73.44 ;
    LAYER RVTN ;
     RECT  0 0 287.28 73.44 ;
    LAYER RVTP ;
     RECT  0 0 287.28 73.44 ;
    LAYER SLVTN ;
     RECT  0 0 287.28 73.44 ;
    LAYER SLVTP ;
     RECT  0 0 287.28 73.44 ;
    LAYER M1 ;
     RECT  0 0 287.28 73.44 ;
    LAYER M2 ;
     RECT  0 0 287.28 73.44 ;
    LAYER M3 ;
     RECT  0 0 287.28 73.44 ;
    LAYER M4 ;
     RECT  0 0 287.28 73.44 ;
    LAYER M5 ;
     RECT  0 0 287.28 73.44 ;
    LAYER M6 ;
     RECT  0 0 287.28 73.44 ;
    LAYER M7 ;
     RECT  0 0 287.28 73.44 ;
    LAYER M8 ;
     RECT  0 0 287.28 73.44 ;
    LAYER M9 ;
     RECT  0 0 287.28 73.44 ;
  END
END dwc_engine
END LIBRARY
