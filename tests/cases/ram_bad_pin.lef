# Bad pin case for flow/macros/check_views.py
# Copy of views/ram_128x64_1r1w.lef with dout1[5] moved two M4 tracks down,
# 0.048 um from dout1[4]. The check must reject it.
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ram_128x64_1r1w
  CLASS BLOCK ;
  FOREIGN ram_128x64_1r1w 0 0 ;
  ORIGIN 0 0 ;
  SIZE 19.008 BY 30.240 ;
  SYMMETRY X Y ;
  PIN dout1[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.144 0.096 0.168 ;
    END
  END dout1[0]
  PIN dout1[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.288 0.096 0.312 ;
    END
  END dout1[1]
  PIN dout1[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.528 0.096 0.552 ;
    END
  END dout1[2]
  PIN dout1[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.672 0.096 0.696 ;
    END
  END dout1[3]
  PIN dout1[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.912 0.096 0.936 ;
    END
  END dout1[4]
  PIN dout1[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.960 0.096 0.984 ;
    END
  END dout1[5]
  PIN dout1[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.296 0.096 1.320 ;
    END
  END dout1[6]
  PIN dout1[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.440 0.096 1.464 ;
    END
  END dout1[7]
  PIN dout1[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.680 0.096 1.704 ;
    END
  END dout1[8]
  PIN dout1[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.824 0.096 1.848 ;
    END
  END dout1[9]
  PIN dout1[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.064 0.096 2.088 ;
    END
  END dout1[10]
  PIN dout1[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.208 0.096 2.232 ;
    END
  END dout1[11]
  PIN dout1[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.448 0.096 2.472 ;
    END
  END dout1[12]
  PIN dout1[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.592 0.096 2.616 ;
    END
  END dout1[13]
  PIN dout1[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.832 0.096 2.856 ;
    END
  END dout1[14]
  PIN dout1[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.976 0.096 3.000 ;
    END
  END dout1[15]
  PIN dout1[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.216 0.096 3.240 ;
    END
  END dout1[16]
  PIN dout1[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.360 0.096 3.384 ;
    END
  END dout1[17]
  PIN dout1[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.600 0.096 3.624 ;
    END
  END dout1[18]
  PIN dout1[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.744 0.096 3.768 ;
    END
  END dout1[19]
  PIN dout1[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.984 0.096 4.008 ;
    END
  END dout1[20]
  PIN dout1[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.128 0.096 4.152 ;
    END
  END dout1[21]
  PIN dout1[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.368 0.096 4.392 ;
    END
  END dout1[22]
  PIN dout1[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.512 0.096 4.536 ;
    END
  END dout1[23]
  PIN dout1[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.752 0.096 4.776 ;
    END
  END dout1[24]
  PIN dout1[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.896 0.096 4.920 ;
    END
  END dout1[25]
  PIN dout1[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.136 0.096 5.160 ;
    END
  END dout1[26]
  PIN dout1[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.280 0.096 5.304 ;
    END
  END dout1[27]
  PIN dout1[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.520 0.096 5.544 ;
    END
  END dout1[28]
  PIN dout1[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.664 0.096 5.688 ;
    END
  END dout1[29]
  PIN dout1[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.904 0.096 5.928 ;
    END
  END dout1[30]
  PIN dout1[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.048 0.096 6.072 ;
    END
  END dout1[31]
  PIN dout1[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.288 0.096 6.312 ;
    END
  END dout1[32]
  PIN dout1[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.432 0.096 6.456 ;
    END
  END dout1[33]
  PIN dout1[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.672 0.096 6.696 ;
    END
  END dout1[34]
  PIN dout1[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.816 0.096 6.840 ;
    END
  END dout1[35]
  PIN dout1[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.056 0.096 7.080 ;
    END
  END dout1[36]
  PIN dout1[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.200 0.096 7.224 ;
    END
  END dout1[37]
  PIN dout1[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.440 0.096 7.464 ;
    END
  END dout1[38]
  PIN dout1[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.584 0.096 7.608 ;
    END
  END dout1[39]
  PIN dout1[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.824 0.096 7.848 ;
    END
  END dout1[40]
  PIN dout1[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.968 0.096 7.992 ;
    END
  END dout1[41]
  PIN dout1[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.208 0.096 8.232 ;
    END
  END dout1[42]
  PIN dout1[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.352 0.096 8.376 ;
    END
  END dout1[43]
  PIN dout1[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.592 0.096 8.616 ;
    END
  END dout1[44]
  PIN dout1[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.736 0.096 8.760 ;
    END
  END dout1[45]
  PIN dout1[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.976 0.096 9.000 ;
    END
  END dout1[46]
  PIN dout1[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.120 0.096 9.144 ;
    END
  END dout1[47]
  PIN dout1[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.360 0.096 9.384 ;
    END
  END dout1[48]
  PIN dout1[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.504 0.096 9.528 ;
    END
  END dout1[49]
  PIN dout1[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.744 0.096 9.768 ;
    END
  END dout1[50]
  PIN dout1[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.888 0.096 9.912 ;
    END
  END dout1[51]
  PIN dout1[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.128 0.096 10.152 ;
    END
  END dout1[52]
  PIN dout1[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.272 0.096 10.296 ;
    END
  END dout1[53]
  PIN dout1[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.512 0.096 10.536 ;
    END
  END dout1[54]
  PIN dout1[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.656 0.096 10.680 ;
    END
  END dout1[55]
  PIN dout1[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.896 0.096 10.920 ;
    END
  END dout1[56]
  PIN dout1[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.040 0.096 11.064 ;
    END
  END dout1[57]
  PIN dout1[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.280 0.096 11.304 ;
    END
  END dout1[58]
  PIN dout1[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.424 0.096 11.448 ;
    END
  END dout1[59]
  PIN dout1[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.664 0.096 11.688 ;
    END
  END dout1[60]
  PIN dout1[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.808 0.096 11.832 ;
    END
  END dout1[61]
  PIN dout1[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.048 0.096 12.072 ;
    END
  END dout1[62]
  PIN dout1[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.192 0.096 12.216 ;
    END
  END dout1[63]
  PIN addr1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.816 0.096 12.840 ;
    END
  END addr1[0]
  PIN addr1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.960 0.096 12.984 ;
    END
  END addr1[1]
  PIN addr1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.200 0.096 13.224 ;
    END
  END addr1[2]
  PIN addr1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.344 0.096 13.368 ;
    END
  END addr1[3]
  PIN addr1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.584 0.096 13.608 ;
    END
  END addr1[4]
  PIN addr1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.728 0.096 13.752 ;
    END
  END addr1[5]
  PIN addr1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.968 0.096 13.992 ;
    END
  END addr1[6]
  PIN csb1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.112 0.096 14.136 ;
    END
  END csb1
  PIN clk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.352 0.096 14.376 ;
    END
  END clk1
  PIN clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.648 0.096 15.672 ;
    END
  END clk0
  PIN csb0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.888 0.096 15.912 ;
    END
  END csb0
  PIN addr0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.032 0.096 16.056 ;
    END
  END addr0[0]
  PIN addr0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.272 0.096 16.296 ;
    END
  END addr0[1]
  PIN addr0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.416 0.096 16.440 ;
    END
  END addr0[2]
  PIN addr0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.656 0.096 16.680 ;
    END
  END addr0[3]
  PIN addr0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.800 0.096 16.824 ;
    END
  END addr0[4]
  PIN addr0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.040 0.096 17.064 ;
    END
  END addr0[5]
  PIN addr0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.184 0.096 17.208 ;
    END
  END addr0[6]
  PIN din0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.808 0.096 17.832 ;
    END
  END din0[0]
  PIN din0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.952 0.096 17.976 ;
    END
  END din0[1]
  PIN din0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.192 0.096 18.216 ;
    END
  END din0[2]
  PIN din0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.336 0.096 18.360 ;
    END
  END din0[3]
  PIN din0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.576 0.096 18.600 ;
    END
  END din0[4]
  PIN din0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.720 0.096 18.744 ;
    END
  END din0[5]
  PIN din0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.960 0.096 18.984 ;
    END
  END din0[6]
  PIN din0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.104 0.096 19.128 ;
    END
  END din0[7]
  PIN din0[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.344 0.096 19.368 ;
    END
  END din0[8]
  PIN din0[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.488 0.096 19.512 ;
    END
  END din0[9]
  PIN din0[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.728 0.096 19.752 ;
    END
  END din0[10]
  PIN din0[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.872 0.096 19.896 ;
    END
  END din0[11]
  PIN din0[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.112 0.096 20.136 ;
    END
  END din0[12]
  PIN din0[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.256 0.096 20.280 ;
    END
  END din0[13]
  PIN din0[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.496 0.096 20.520 ;
    END
  END din0[14]
  PIN din0[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.640 0.096 20.664 ;
    END
  END din0[15]
  PIN din0[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.880 0.096 20.904 ;
    END
  END din0[16]
  PIN din0[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.024 0.096 21.048 ;
    END
  END din0[17]
  PIN din0[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.264 0.096 21.288 ;
    END
  END din0[18]
  PIN din0[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.408 0.096 21.432 ;
    END
  END din0[19]
  PIN din0[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.648 0.096 21.672 ;
    END
  END din0[20]
  PIN din0[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.792 0.096 21.816 ;
    END
  END din0[21]
  PIN din0[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.032 0.096 22.056 ;
    END
  END din0[22]
  PIN din0[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.176 0.096 22.200 ;
    END
  END din0[23]
  PIN din0[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.416 0.096 22.440 ;
    END
  END din0[24]
  PIN din0[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.560 0.096 22.584 ;
    END
  END din0[25]
  PIN din0[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.800 0.096 22.824 ;
    END
  END din0[26]
  PIN din0[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.944 0.096 22.968 ;
    END
  END din0[27]
  PIN din0[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.184 0.096 23.208 ;
    END
  END din0[28]
  PIN din0[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.328 0.096 23.352 ;
    END
  END din0[29]
  PIN din0[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.568 0.096 23.592 ;
    END
  END din0[30]
  PIN din0[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.712 0.096 23.736 ;
    END
  END din0[31]
  PIN din0[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.952 0.096 23.976 ;
    END
  END din0[32]
  PIN din0[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.096 0.096 24.120 ;
    END
  END din0[33]
  PIN din0[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.336 0.096 24.360 ;
    END
  END din0[34]
  PIN din0[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.480 0.096 24.504 ;
    END
  END din0[35]
  PIN din0[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.720 0.096 24.744 ;
    END
  END din0[36]
  PIN din0[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.864 0.096 24.888 ;
    END
  END din0[37]
  PIN din0[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.104 0.096 25.128 ;
    END
  END din0[38]
  PIN din0[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.248 0.096 25.272 ;
    END
  END din0[39]
  PIN din0[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.488 0.096 25.512 ;
    END
  END din0[40]
  PIN din0[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.632 0.096 25.656 ;
    END
  END din0[41]
  PIN din0[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.872 0.096 25.896 ;
    END
  END din0[42]
  PIN din0[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.016 0.096 26.040 ;
    END
  END din0[43]
  PIN din0[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.256 0.096 26.280 ;
    END
  END din0[44]
  PIN din0[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.400 0.096 26.424 ;
    END
  END din0[45]
  PIN din0[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.640 0.096 26.664 ;
    END
  END din0[46]
  PIN din0[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.784 0.096 26.808 ;
    END
  END din0[47]
  PIN din0[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.024 0.096 27.048 ;
    END
  END din0[48]
  PIN din0[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.168 0.096 27.192 ;
    END
  END din0[49]
  PIN din0[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.408 0.096 27.432 ;
    END
  END din0[50]
  PIN din0[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.552 0.096 27.576 ;
    END
  END din0[51]
  PIN din0[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.792 0.096 27.816 ;
    END
  END din0[52]
  PIN din0[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.936 0.096 27.960 ;
    END
  END din0[53]
  PIN din0[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.176 0.096 28.200 ;
    END
  END din0[54]
  PIN din0[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.320 0.096 28.344 ;
    END
  END din0[55]
  PIN din0[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.560 0.096 28.584 ;
    END
  END din0[56]
  PIN din0[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.704 0.096 28.728 ;
    END
  END din0[57]
  PIN din0[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.944 0.096 28.968 ;
    END
  END din0[58]
  PIN din0[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.088 0.096 29.112 ;
    END
  END din0[59]
  PIN din0[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.328 0.096 29.352 ;
    END
  END din0[60]
  PIN din0[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.472 0.096 29.496 ;
    END
  END din0[61]
  PIN din0[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.712 0.096 29.736 ;
    END
  END din0[62]
  PIN din0[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.856 0.096 29.880 ;
    END
  END din0[63]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.168 0.384 18.960 0.480 ;
        RECT 0.168 1.152 18.960 1.248 ;
        RECT 0.168 1.920 18.960 2.016 ;
        RECT 0.168 2.688 18.960 2.784 ;
        RECT 0.168 3.456 18.960 3.552 ;
        RECT 0.168 4.224 18.960 4.320 ;
        RECT 0.168 4.992 18.960 5.088 ;
        RECT 0.168 5.760 18.960 5.856 ;
        RECT 0.168 6.528 18.960 6.624 ;
        RECT 0.168 7.296 18.960 7.392 ;
        RECT 0.168 8.064 18.960 8.160 ;
        RECT 0.168 8.832 18.960 8.928 ;
        RECT 0.168 9.600 18.960 9.696 ;
        RECT 0.168 10.368 18.960 10.464 ;
        RECT 0.168 11.136 18.960 11.232 ;
        RECT 0.168 11.904 18.960 12.000 ;
        RECT 0.168 12.672 18.960 12.768 ;
        RECT 0.168 13.440 18.960 13.536 ;
        RECT 0.168 14.208 18.960 14.304 ;
        RECT 0.168 14.976 18.960 15.072 ;
        RECT 0.168 15.744 18.960 15.840 ;
        RECT 0.168 16.512 18.960 16.608 ;
        RECT 0.168 17.280 18.960 17.376 ;
        RECT 0.168 18.048 18.960 18.144 ;
        RECT 0.168 18.816 18.960 18.912 ;
        RECT 0.168 19.584 18.960 19.680 ;
        RECT 0.168 20.352 18.960 20.448 ;
        RECT 0.168 21.120 18.960 21.216 ;
        RECT 0.168 21.888 18.960 21.984 ;
        RECT 0.168 22.656 18.960 22.752 ;
        RECT 0.168 23.424 18.960 23.520 ;
        RECT 0.168 24.192 18.960 24.288 ;
        RECT 0.168 24.960 18.960 25.056 ;
        RECT 0.168 25.728 18.960 25.824 ;
        RECT 0.168 26.496 18.960 26.592 ;
        RECT 0.168 27.264 18.960 27.360 ;
        RECT 0.168 28.032 18.960 28.128 ;
        RECT 0.168 28.800 18.960 28.896 ;
        RECT 0.168 29.568 18.960 29.664 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.168 0.000 18.960 0.096 ;
        RECT 0.168 0.768 18.960 0.864 ;
        RECT 0.168 1.536 18.960 1.632 ;
        RECT 0.168 2.304 18.960 2.400 ;
        RECT 0.168 3.072 18.960 3.168 ;
        RECT 0.168 3.840 18.960 3.936 ;
        RECT 0.168 4.608 18.960 4.704 ;
        RECT 0.168 5.376 18.960 5.472 ;
        RECT 0.168 6.144 18.960 6.240 ;
        RECT 0.168 6.912 18.960 7.008 ;
        RECT 0.168 7.680 18.960 7.776 ;
        RECT 0.168 8.448 18.960 8.544 ;
        RECT 0.168 9.216 18.960 9.312 ;
        RECT 0.168 9.984 18.960 10.080 ;
        RECT 0.168 10.752 18.960 10.848 ;
        RECT 0.168 11.520 18.960 11.616 ;
        RECT 0.168 12.288 18.960 12.384 ;
        RECT 0.168 13.056 18.960 13.152 ;
        RECT 0.168 13.824 18.960 13.920 ;
        RECT 0.168 14.592 18.960 14.688 ;
        RECT 0.168 15.360 18.960 15.456 ;
        RECT 0.168 16.128 18.960 16.224 ;
        RECT 0.168 16.896 18.960 16.992 ;
        RECT 0.168 17.664 18.960 17.760 ;
        RECT 0.168 18.432 18.960 18.528 ;
        RECT 0.168 19.200 18.960 19.296 ;
        RECT 0.168 19.968 18.960 20.064 ;
        RECT 0.168 20.736 18.960 20.832 ;
        RECT 0.168 21.504 18.960 21.600 ;
        RECT 0.168 22.272 18.960 22.368 ;
        RECT 0.168 23.040 18.960 23.136 ;
        RECT 0.168 23.808 18.960 23.904 ;
        RECT 0.168 24.576 18.960 24.672 ;
        RECT 0.168 25.344 18.960 25.440 ;
        RECT 0.168 26.112 18.960 26.208 ;
        RECT 0.168 26.880 18.960 26.976 ;
        RECT 0.168 27.648 18.960 27.744 ;
        RECT 0.168 28.416 18.960 28.512 ;
        RECT 0.168 29.184 18.960 29.280 ;
        RECT 0.168 29.952 18.960 30.048 ;
    END
  END VSS
  OBS
    LAYER M1 ;
        RECT 0.000 0.000 19.008 30.240 ;
    LAYER M2 ;
        RECT 0.000 0.000 19.008 30.240 ;
    LAYER M3 ;
        RECT 0.000 0.000 19.008 30.240 ;
    LAYER M4 ;
        RECT 0.000 0.000 0.168 0.072 ;
        RECT 0.000 0.384 0.168 0.456 ;
        RECT 0.000 0.768 0.168 0.840 ;
        RECT 0.000 1.152 0.168 1.224 ;
        RECT 0.000 1.536 0.168 1.608 ;
        RECT 0.000 1.920 0.168 1.992 ;
        RECT 0.000 2.304 0.168 2.376 ;
        RECT 0.000 2.688 0.168 2.760 ;
        RECT 0.000 3.072 0.168 3.144 ;
        RECT 0.000 3.456 0.168 3.528 ;
        RECT 0.000 3.840 0.168 3.912 ;
        RECT 0.000 4.224 0.168 4.296 ;
        RECT 0.000 4.608 0.168 4.680 ;
        RECT 0.000 4.992 0.168 5.064 ;
        RECT 0.000 5.376 0.168 5.448 ;
        RECT 0.000 5.760 0.168 5.832 ;
        RECT 0.000 6.144 0.168 6.216 ;
        RECT 0.000 6.528 0.168 6.600 ;
        RECT 0.000 6.912 0.168 6.984 ;
        RECT 0.000 7.296 0.168 7.368 ;
        RECT 0.000 7.680 0.168 7.752 ;
        RECT 0.000 8.064 0.168 8.136 ;
        RECT 0.000 8.448 0.168 8.520 ;
        RECT 0.000 8.832 0.168 8.904 ;
        RECT 0.000 9.216 0.168 9.288 ;
        RECT 0.000 9.600 0.168 9.672 ;
        RECT 0.000 9.984 0.168 10.056 ;
        RECT 0.000 10.368 0.168 10.440 ;
        RECT 0.000 10.752 0.168 10.824 ;
        RECT 0.000 11.136 0.168 11.208 ;
        RECT 0.000 11.520 0.168 11.592 ;
        RECT 0.000 11.904 0.168 11.976 ;
        RECT 0.000 12.288 0.168 12.744 ;
        RECT 0.000 13.056 0.168 13.128 ;
        RECT 0.000 13.440 0.168 13.512 ;
        RECT 0.000 13.824 0.168 13.896 ;
        RECT 0.000 14.208 0.168 14.280 ;
        RECT 0.000 14.448 0.168 15.576 ;
        RECT 0.000 15.744 0.168 15.816 ;
        RECT 0.000 16.128 0.168 16.200 ;
        RECT 0.000 16.512 0.168 16.584 ;
        RECT 0.000 16.896 0.168 16.968 ;
        RECT 0.000 17.280 0.168 17.736 ;
        RECT 0.000 18.048 0.168 18.120 ;
        RECT 0.000 18.432 0.168 18.504 ;
        RECT 0.000 18.816 0.168 18.888 ;
        RECT 0.000 19.200 0.168 19.272 ;
        RECT 0.000 19.584 0.168 19.656 ;
        RECT 0.000 19.968 0.168 20.040 ;
        RECT 0.000 20.352 0.168 20.424 ;
        RECT 0.000 20.736 0.168 20.808 ;
        RECT 0.000 21.120 0.168 21.192 ;
        RECT 0.000 21.504 0.168 21.576 ;
        RECT 0.000 21.888 0.168 21.960 ;
        RECT 0.000 22.272 0.168 22.344 ;
        RECT 0.000 22.656 0.168 22.728 ;
        RECT 0.000 23.040 0.168 23.112 ;
        RECT 0.000 23.424 0.168 23.496 ;
        RECT 0.000 23.808 0.168 23.880 ;
        RECT 0.000 24.192 0.168 24.264 ;
        RECT 0.000 24.576 0.168 24.648 ;
        RECT 0.000 24.960 0.168 25.032 ;
        RECT 0.000 25.344 0.168 25.416 ;
        RECT 0.000 25.728 0.168 25.800 ;
        RECT 0.000 26.112 0.168 26.184 ;
        RECT 0.000 26.496 0.168 26.568 ;
        RECT 0.000 26.880 0.168 26.952 ;
        RECT 0.000 27.264 0.168 27.336 ;
        RECT 0.000 27.648 0.168 27.720 ;
        RECT 0.000 28.032 0.168 28.104 ;
        RECT 0.000 28.416 0.168 28.488 ;
        RECT 0.000 28.800 0.168 28.872 ;
        RECT 0.000 29.184 0.168 29.256 ;
        RECT 0.000 29.568 0.168 29.640 ;
        RECT 0.000 29.952 0.168 30.240 ;
        RECT 0.168 0.096 19.008 0.384 ;
        RECT 0.168 0.480 19.008 0.768 ;
        RECT 0.168 0.864 19.008 1.152 ;
        RECT 0.168 1.248 19.008 1.536 ;
        RECT 0.168 1.632 19.008 1.920 ;
        RECT 0.168 2.016 19.008 2.304 ;
        RECT 0.168 2.400 19.008 2.688 ;
        RECT 0.168 2.784 19.008 3.072 ;
        RECT 0.168 3.168 19.008 3.456 ;
        RECT 0.168 3.552 19.008 3.840 ;
        RECT 0.168 3.936 19.008 4.224 ;
        RECT 0.168 4.320 19.008 4.608 ;
        RECT 0.168 4.704 19.008 4.992 ;
        RECT 0.168 5.088 19.008 5.376 ;
        RECT 0.168 5.472 19.008 5.760 ;
        RECT 0.168 5.856 19.008 6.144 ;
        RECT 0.168 6.240 19.008 6.528 ;
        RECT 0.168 6.624 19.008 6.912 ;
        RECT 0.168 7.008 19.008 7.296 ;
        RECT 0.168 7.392 19.008 7.680 ;
        RECT 0.168 7.776 19.008 8.064 ;
        RECT 0.168 8.160 19.008 8.448 ;
        RECT 0.168 8.544 19.008 8.832 ;
        RECT 0.168 8.928 19.008 9.216 ;
        RECT 0.168 9.312 19.008 9.600 ;
        RECT 0.168 9.696 19.008 9.984 ;
        RECT 0.168 10.080 19.008 10.368 ;
        RECT 0.168 10.464 19.008 10.752 ;
        RECT 0.168 10.848 19.008 11.136 ;
        RECT 0.168 11.232 19.008 11.520 ;
        RECT 0.168 11.616 19.008 11.904 ;
        RECT 0.168 12.000 19.008 12.288 ;
        RECT 0.168 12.384 19.008 12.672 ;
        RECT 0.168 12.768 19.008 13.056 ;
        RECT 0.168 13.152 19.008 13.440 ;
        RECT 0.168 13.536 19.008 13.824 ;
        RECT 0.168 13.920 19.008 14.208 ;
        RECT 0.168 14.304 19.008 14.592 ;
        RECT 0.168 14.688 19.008 14.976 ;
        RECT 0.168 15.072 19.008 15.360 ;
        RECT 0.168 15.456 19.008 15.744 ;
        RECT 0.168 15.840 19.008 16.128 ;
        RECT 0.168 16.224 19.008 16.512 ;
        RECT 0.168 16.608 19.008 16.896 ;
        RECT 0.168 16.992 19.008 17.280 ;
        RECT 0.168 17.376 19.008 17.664 ;
        RECT 0.168 17.760 19.008 18.048 ;
        RECT 0.168 18.144 19.008 18.432 ;
        RECT 0.168 18.528 19.008 18.816 ;
        RECT 0.168 18.912 19.008 19.200 ;
        RECT 0.168 19.296 19.008 19.584 ;
        RECT 0.168 19.680 19.008 19.968 ;
        RECT 0.168 20.064 19.008 20.352 ;
        RECT 0.168 20.448 19.008 20.736 ;
        RECT 0.168 20.832 19.008 21.120 ;
        RECT 0.168 21.216 19.008 21.504 ;
        RECT 0.168 21.600 19.008 21.888 ;
        RECT 0.168 21.984 19.008 22.272 ;
        RECT 0.168 22.368 19.008 22.656 ;
        RECT 0.168 22.752 19.008 23.040 ;
        RECT 0.168 23.136 19.008 23.424 ;
        RECT 0.168 23.520 19.008 23.808 ;
        RECT 0.168 23.904 19.008 24.192 ;
        RECT 0.168 24.288 19.008 24.576 ;
        RECT 0.168 24.672 19.008 24.960 ;
        RECT 0.168 25.056 19.008 25.344 ;
        RECT 0.168 25.440 19.008 25.728 ;
        RECT 0.168 25.824 19.008 26.112 ;
        RECT 0.168 26.208 19.008 26.496 ;
        RECT 0.168 26.592 19.008 26.880 ;
        RECT 0.168 26.976 19.008 27.264 ;
        RECT 0.168 27.360 19.008 27.648 ;
        RECT 0.168 27.744 19.008 28.032 ;
        RECT 0.168 28.128 19.008 28.416 ;
        RECT 0.168 28.512 19.008 28.800 ;
        RECT 0.168 28.896 19.008 29.184 ;
        RECT 0.168 29.280 19.008 29.568 ;
        RECT 0.168 29.664 19.008 29.952 ;
        RECT 0.168 30.048 19.008 30.240 ;
        RECT 18.960 0.000 19.008 30.240 ;
  END
END ram_128x64_1r1w

END LIBRARY
