# generated-by: laypnr 0.25.0 source=a6fef608b6be
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hornbill_occ
  FOREIGN hornbill_occ 0 0 ;
  CLASS BLOCK ;
  SIZE 237.114 BY 149.85 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.84 149.766 111.864 149.85 ;
    END
  END clk
  PIN qry_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.584 149.766 127.608 149.85 ;
    END
  END qry_data[0]
  PIN qry_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.888 149.766 129.912 149.85 ;
    END
  END qry_data[10]
  PIN qry_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.792 149.766 129.816 149.85 ;
    END
  END qry_data[11]
  PIN qry_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.008 149.766 127.032 149.85 ;
    END
  END qry_data[12]
  PIN qry_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.912 149.766 126.936 149.85 ;
    END
  END qry_data[13]
  PIN qry_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.2 149.766 127.224 149.85 ;
    END
  END qry_data[14]
  PIN qry_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.104 149.766 127.128 149.85 ;
    END
  END qry_data[15]
  PIN qry_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.296 149.766 127.32 149.85 ;
    END
  END qry_data[16]
  PIN qry_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.696 149.766 129.72 149.85 ;
    END
  END qry_data[17]
  PIN qry_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.6 149.766 129.624 149.85 ;
    END
  END qry_data[18]
  PIN qry_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.504 149.766 129.528 149.85 ;
    END
  END qry_data[19]
  PIN qry_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.624 149.766 126.648 149.85 ;
    END
  END qry_data[1]
  PIN qry_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.408 149.766 129.432 149.85 ;
    END
  END qry_data[20]
  PIN qry_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.312 149.766 129.336 149.85 ;
    END
  END qry_data[21]
  PIN qry_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.216 149.766 129.24 149.85 ;
    END
  END qry_data[22]
  PIN qry_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.12 149.766 129.144 149.85 ;
    END
  END qry_data[23]
  PIN qry_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.816 149.766 126.84 149.85 ;
    END
  END qry_data[24]
  PIN qry_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.72 149.766 126.744 149.85 ;
    END
  END qry_data[25]
  PIN qry_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.528 149.766 126.552 149.85 ;
    END
  END qry_data[26]
  PIN qry_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 149.766 129.048 149.85 ;
    END
  END qry_data[27]
  PIN qry_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.68 149.766 127.704 149.85 ;
    END
  END qry_data[28]
  PIN qry_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.488 149.766 127.512 149.85 ;
    END
  END qry_data[29]
  PIN qry_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.432 149.766 126.456 149.85 ;
    END
  END qry_data[2]
  PIN qry_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.928 149.766 128.952 149.85 ;
    END
  END qry_data[30]
  PIN qry_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.832 149.766 128.856 149.85 ;
    END
  END qry_data[31]
  PIN qry_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.736 149.766 128.76 149.85 ;
    END
  END qry_data[32]
  PIN qry_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.64 149.766 128.664 149.85 ;
    END
  END qry_data[33]
  PIN qry_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.544 149.766 128.568 149.85 ;
    END
  END qry_data[34]
  PIN qry_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.448 149.766 128.472 149.85 ;
    END
  END qry_data[35]
  PIN qry_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.392 149.766 127.416 149.85 ;
    END
  END qry_data[36]
  PIN qry_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.336 149.766 126.36 149.85 ;
    END
  END qry_data[37]
  PIN qry_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.24 149.766 126.264 149.85 ;
    END
  END qry_data[38]
  PIN qry_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.144 149.766 126.168 149.85 ;
    END
  END qry_data[39]
  PIN qry_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.048 149.766 126.072 149.85 ;
    END
  END qry_data[3]
  PIN qry_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.952 149.766 125.976 149.85 ;
    END
  END qry_data[40]
  PIN qry_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.352 149.766 128.376 149.85 ;
    END
  END qry_data[41]
  PIN qry_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.76 149.766 125.784 149.85 ;
    END
  END qry_data[42]
  PIN qry_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.664 149.766 125.688 149.85 ;
    END
  END qry_data[43]
  PIN qry_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.856 149.766 125.88 149.85 ;
    END
  END qry_data[44]
  PIN qry_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.568 149.766 125.592 149.85 ;
    END
  END qry_data[45]
  PIN qry_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.472 149.766 125.496 149.85 ;
    END
  END qry_data[46]
  PIN qry_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.376 149.766 125.4 149.85 ;
    END
  END qry_data[47]
  PIN qry_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.28 149.766 125.304 149.85 ;
    END
  END qry_data[48]
  PIN qry_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.184 149.766 125.208 149.85 ;
    END
  END qry_data[49]
  PIN qry_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.088 149.766 125.112 149.85 ;
    END
  END qry_data[4]
  PIN qry_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.992 149.766 125.016 149.85 ;
    END
  END qry_data[50]
  PIN qry_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.896 149.766 124.92 149.85 ;
    END
  END qry_data[51]
  PIN qry_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108 149.766 108.024 149.85 ;
    END
  END qry_data[52]
  PIN qry_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.904 149.766 107.928 149.85 ;
    END
  END qry_data[53]
  PIN qry_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 149.766 107.832 149.85 ;
    END
  END qry_data[54]
  PIN qry_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.712 149.766 107.736 149.85 ;
    END
  END qry_data[55]
  PIN qry_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.616 149.766 107.64 149.85 ;
    END
  END qry_data[56]
  PIN qry_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.52 149.766 107.544 149.85 ;
    END
  END qry_data[57]
  PIN qry_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.424 149.766 107.448 149.85 ;
    END
  END qry_data[58]
  PIN qry_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.328 149.766 107.352 149.85 ;
    END
  END qry_data[59]
  PIN qry_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.256 149.766 128.28 149.85 ;
    END
  END qry_data[5]
  PIN qry_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.16 149.766 128.184 149.85 ;
    END
  END qry_data[60]
  PIN qry_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.064 149.766 128.088 149.85 ;
    END
  END qry_data[61]
  PIN qry_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.968 149.766 127.992 149.85 ;
    END
  END qry_data[62]
  PIN qry_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.872 149.766 127.896 149.85 ;
    END
  END qry_data[63]
  PIN qry_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.776 149.766 127.8 149.85 ;
    END
  END qry_data[6]
  PIN qry_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.8 149.766 124.824 149.85 ;
    END
  END qry_data[7]
  PIN qry_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.704 149.766 124.728 149.85 ;
    END
  END qry_data[8]
  PIN qry_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.608 149.766 124.632 149.85 ;
    END
  END qry_data[9]
  PIN qry_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.512 149.766 124.536 149.85 ;
    END
  END qry_ready
  PIN qry_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.416 149.766 124.44 149.85 ;
    END
  END qry_valid
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.648 0 171.672 0.084 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.44 0 169.464 0.084 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.536 0 169.56 0.084 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.192 0 168.216 0.084 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.864 0 168.888 0.084 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.328 0 167.352 0.084 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168 0 168.024 0.084 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.368 0 166.392 0.084 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.272 0 166.296 0.084 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.408 0 165.432 0.084 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.312 0 165.336 0.084 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.088 0 173.112 0.084 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.432 0 162.456 0.084 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.064 0 164.088 0.084 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.472 0 161.496 0.084 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.512 0 160.536 0.084 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.008 0 163.032 0.084 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.72 0 162.744 0.084 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.352 0 164.376 0.084 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.872 0 163.896 0.084 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.8 0 160.824 0.084 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.568 0 161.592 0.084 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.28 0 173.304 0.084 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.032 0 160.056 0.084 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.168 0 159.192 0.084 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.6 0 153.624 0.084 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.424 0 167.448 0.084 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.384 0 156.408 0.084 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156 0 156.024 0.084 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.56 0 118.584 0.084 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.656 0 118.68 0.084 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 0 118.776 0.084 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.848 0 118.872 0.084 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.32 0 172.344 0.084 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.944 0 118.968 0.084 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.04 0 119.064 0.084 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 0 119.352 0.084 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.52 0 119.544 0.084 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 0 119.736 0.084 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120 0 120.024 0.084 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.096 0 120.12 0.084 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 0 120.216 0.084 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.12 0 153.144 0.084 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.776 0 151.8 0.084 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.456 0 171.48 0.084 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.928 0 152.952 0.084 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.584 0 151.608 0.084 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.448 0 152.472 0.084 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.488 0 151.512 0.084 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.16 0 152.184 0.084 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.296 0 151.32 0.084 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.544 0 152.568 0.084 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.68 0 151.704 0.084 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.64 0 152.664 0.084 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.872 0 151.896 0.084 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.896 0 172.92 0.084 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.968 0 151.992 0.084 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.392 0 151.416 0.084 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.064 0 152.088 0.084 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.696 0 153.72 0.084 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.608 0 172.632 0.084 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.128 0 172.152 0.084 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.496 0 170.52 0.084 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.4 0 170.424 0.084 ;
    END
  END res_data[9]
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.528 0 150.552 0.084 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 0 139.704 0.084 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.32 149.766 124.344 149.85 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.696 0.084 45.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.248 0.084 61.272 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.152 0.084 61.176 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.688 0.084 2.712 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.592 0.084 2.616 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.496 0.084 2.52 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.4 0.084 2.424 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.304 0.084 2.328 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.208 0.084 2.232 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.84 0.084 3.864 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.648 0.084 3.672 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.36 0.084 3.384 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.456 0.084 3.48 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.224 0.084 4.248 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.416 0.084 4.44 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.032 0.084 4.056 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.512 0.084 4.536 ;
    END
  END scan_out[7]
  PIN tex_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.032 149.766 112.056 149.85 ;
    END
  END tex_data[0]
  PIN tex_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.136 149.766 119.16 149.85 ;
    END
  END tex_data[100]
  PIN tex_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.824 149.766 121.848 149.85 ;
    END
  END tex_data[101]
  PIN tex_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.296 149.766 115.32 149.85 ;
    END
  END tex_data[102]
  PIN tex_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 149.766 119.352 149.85 ;
    END
  END tex_data[103]
  PIN tex_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.808 149.766 119.832 149.85 ;
    END
  END tex_data[104]
  PIN tex_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.848 149.766 118.872 149.85 ;
    END
  END tex_data[105]
  PIN tex_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.44 149.766 121.464 149.85 ;
    END
  END tex_data[106]
  PIN tex_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.92 149.766 121.944 149.85 ;
    END
  END tex_data[107]
  PIN tex_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.56 149.766 118.584 149.85 ;
    END
  END tex_data[108]
  PIN tex_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.248 149.766 121.272 149.85 ;
    END
  END tex_data[109]
  PIN tex_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.016 149.766 110.04 149.85 ;
    END
  END tex_data[10]
  PIN tex_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.784 149.766 122.808 149.85 ;
    END
  END tex_data[110]
  PIN tex_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.344 149.766 121.368 149.85 ;
    END
  END tex_data[111]
  PIN tex_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.288 149.766 120.312 149.85 ;
    END
  END tex_data[112]
  PIN tex_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.984 149.766 118.008 149.85 ;
    END
  END tex_data[113]
  PIN tex_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.384 149.766 120.408 149.85 ;
    END
  END tex_data[114]
  PIN tex_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.728 149.766 121.752 149.85 ;
    END
  END tex_data[115]
  PIN tex_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.88 149.766 122.904 149.85 ;
    END
  END tex_data[116]
  PIN tex_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.976 149.766 123 149.85 ;
    END
  END tex_data[117]
  PIN tex_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.36 149.766 123.384 149.85 ;
    END
  END tex_data[118]
  PIN tex_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 149.766 122.232 149.85 ;
    END
  END tex_data[119]
  PIN tex_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.344 149.766 109.368 149.85 ;
    END
  END tex_data[11]
  PIN tex_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.48 149.766 120.504 149.85 ;
    END
  END tex_data[120]
  PIN tex_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 149.766 121.176 149.85 ;
    END
  END tex_data[121]
  PIN tex_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.888 149.766 117.912 149.85 ;
    END
  END tex_data[122]
  PIN tex_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.016 149.766 122.04 149.85 ;
    END
  END tex_data[123]
  PIN tex_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.576 149.766 120.6 149.85 ;
    END
  END tex_data[124]
  PIN tex_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.112 149.766 122.136 149.85 ;
    END
  END tex_data[125]
  PIN tex_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.072 149.766 123.096 149.85 ;
    END
  END tex_data[126]
  PIN tex_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.168 149.766 123.192 149.85 ;
    END
  END tex_data[127]
  PIN tex_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.232 149.766 107.256 149.85 ;
    END
  END tex_data[12]
  PIN tex_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.128 149.766 112.152 149.85 ;
    END
  END tex_data[13]
  PIN tex_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.112 149.766 110.136 149.85 ;
    END
  END tex_data[14]
  PIN tex_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.92 149.766 109.944 149.85 ;
    END
  END tex_data[15]
  PIN tex_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.416 149.766 112.44 149.85 ;
    END
  END tex_data[16]
  PIN tex_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.168 149.766 111.192 149.85 ;
    END
  END tex_data[17]
  PIN tex_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.896 149.766 112.92 149.85 ;
    END
  END tex_data[18]
  PIN tex_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.744 149.766 111.768 149.85 ;
    END
  END tex_data[19]
  PIN tex_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.184 149.766 113.208 149.85 ;
    END
  END tex_data[1]
  PIN tex_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.496 149.766 110.52 149.85 ;
    END
  END tex_data[20]
  PIN tex_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.072 149.766 111.096 149.85 ;
    END
  END tex_data[21]
  PIN tex_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.512 149.766 112.536 149.85 ;
    END
  END tex_data[22]
  PIN tex_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.704 149.766 112.728 149.85 ;
    END
  END tex_data[23]
  PIN tex_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.992 149.766 113.016 149.85 ;
    END
  END tex_data[24]
  PIN tex_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.8 149.766 112.824 149.85 ;
    END
  END tex_data[25]
  PIN tex_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.936 149.766 111.96 149.85 ;
    END
  END tex_data[26]
  PIN tex_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.76 149.766 113.784 149.85 ;
    END
  END tex_data[27]
  PIN tex_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.72 149.766 114.744 149.85 ;
    END
  END tex_data[28]
  PIN tex_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.856 149.766 113.88 149.85 ;
    END
  END tex_data[29]
  PIN tex_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.264 149.766 111.288 149.85 ;
    END
  END tex_data[2]
  PIN tex_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.376 149.766 113.4 149.85 ;
    END
  END tex_data[30]
  PIN tex_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.88 149.766 110.904 149.85 ;
    END
  END tex_data[31]
  PIN tex_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.472 149.766 113.496 149.85 ;
    END
  END tex_data[32]
  PIN tex_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.064 149.766 116.088 149.85 ;
    END
  END tex_data[33]
  PIN tex_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.952 149.766 113.976 149.85 ;
    END
  END tex_data[34]
  PIN tex_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.872 149.766 115.896 149.85 ;
    END
  END tex_data[35]
  PIN tex_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.776 149.766 115.8 149.85 ;
    END
  END tex_data[36]
  PIN tex_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.68 149.766 115.704 149.85 ;
    END
  END tex_data[37]
  PIN tex_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.488 149.766 115.512 149.85 ;
    END
  END tex_data[38]
  PIN tex_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.544 149.766 116.568 149.85 ;
    END
  END tex_data[39]
  PIN tex_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.568 149.766 113.592 149.85 ;
    END
  END tex_data[3]
  PIN tex_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.088 149.766 113.112 149.85 ;
    END
  END tex_data[40]
  PIN tex_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.392 149.766 115.416 149.85 ;
    END
  END tex_data[41]
  PIN tex_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.792 149.766 117.816 149.85 ;
    END
  END tex_data[42]
  PIN tex_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.024 149.766 117.048 149.85 ;
    END
  END tex_data[43]
  PIN tex_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.272 149.766 118.296 149.85 ;
    END
  END tex_data[44]
  PIN tex_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 149.766 114.456 149.85 ;
    END
  END tex_data[45]
  PIN tex_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.16 149.766 116.184 149.85 ;
    END
  END tex_data[46]
  PIN tex_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.336 149.766 114.36 149.85 ;
    END
  END tex_data[47]
  PIN tex_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.664 149.766 113.688 149.85 ;
    END
  END tex_data[48]
  PIN tex_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.696 149.766 117.72 149.85 ;
    END
  END tex_data[49]
  PIN tex_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.32 149.766 112.344 149.85 ;
    END
  END tex_data[4]
  PIN tex_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.736 149.766 116.76 149.85 ;
    END
  END tex_data[50]
  PIN tex_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.64 149.766 116.664 149.85 ;
    END
  END tex_data[51]
  PIN tex_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.816 149.766 114.84 149.85 ;
    END
  END tex_data[52]
  PIN tex_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 149.766 117.624 149.85 ;
    END
  END tex_data[53]
  PIN tex_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.2 149.766 115.224 149.85 ;
    END
  END tex_data[54]
  PIN tex_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.968 149.766 115.992 149.85 ;
    END
  END tex_data[55]
  PIN tex_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.304 149.766 110.328 149.85 ;
    END
  END tex_data[56]
  PIN tex_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.592 149.766 110.616 149.85 ;
    END
  END tex_data[57]
  PIN tex_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.176 149.766 118.2 149.85 ;
    END
  END tex_data[58]
  PIN tex_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.504 149.766 117.528 149.85 ;
    END
  END tex_data[59]
  PIN tex_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.648 149.766 111.672 149.85 ;
    END
  END tex_data[5]
  PIN tex_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 149.766 118.776 149.85 ;
    END
  END tex_data[60]
  PIN tex_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.104 149.766 115.128 149.85 ;
    END
  END tex_data[61]
  PIN tex_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.976 149.766 111 149.85 ;
    END
  END tex_data[62]
  PIN tex_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.928 149.766 116.952 149.85 ;
    END
  END tex_data[63]
  PIN tex_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.008 149.766 115.032 149.85 ;
    END
  END tex_data[64]
  PIN tex_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.616 149.766 119.64 149.85 ;
    END
  END tex_data[65]
  PIN tex_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.232 149.766 119.256 149.85 ;
    END
  END tex_data[66]
  PIN tex_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.944 149.766 118.968 149.85 ;
    END
  END tex_data[67]
  PIN tex_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.424 149.766 119.448 149.85 ;
    END
  END tex_data[68]
  PIN tex_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.408 149.766 117.432 149.85 ;
    END
  END tex_data[69]
  PIN tex_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.28 149.766 113.304 149.85 ;
    END
  END tex_data[6]
  PIN tex_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.24 149.766 114.264 149.85 ;
    END
  END tex_data[70]
  PIN tex_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.04 149.766 119.064 149.85 ;
    END
  END tex_data[71]
  PIN tex_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.216 149.766 117.24 149.85 ;
    END
  END tex_data[72]
  PIN tex_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.552 149.766 111.576 149.85 ;
    END
  END tex_data[73]
  PIN tex_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.368 149.766 118.392 149.85 ;
    END
  END tex_data[74]
  PIN tex_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.656 149.766 118.68 149.85 ;
    END
  END tex_data[75]
  PIN tex_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 149.766 119.736 149.85 ;
    END
  END tex_data[76]
  PIN tex_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.08 149.766 118.104 149.85 ;
    END
  END tex_data[77]
  PIN tex_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.832 149.766 116.856 149.85 ;
    END
  END tex_data[78]
  PIN tex_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120 149.766 120.024 149.85 ;
    END
  END tex_data[79]
  PIN tex_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.224 149.766 112.248 149.85 ;
    END
  END tex_data[7]
  PIN tex_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.096 149.766 120.12 149.85 ;
    END
  END tex_data[80]
  PIN tex_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.904 149.766 119.928 149.85 ;
    END
  END tex_data[81]
  PIN tex_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.312 149.766 117.336 149.85 ;
    END
  END tex_data[82]
  PIN tex_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.448 149.766 116.472 149.85 ;
    END
  END tex_data[83]
  PIN tex_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.464 149.766 118.488 149.85 ;
    END
  END tex_data[84]
  PIN tex_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.352 149.766 116.376 149.85 ;
    END
  END tex_data[85]
  PIN tex_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.52 149.766 119.544 149.85 ;
    END
  END tex_data[86]
  PIN tex_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.12 149.766 117.144 149.85 ;
    END
  END tex_data[87]
  PIN tex_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.256 149.766 116.28 149.85 ;
    END
  END tex_data[88]
  PIN tex_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.672 149.766 120.696 149.85 ;
    END
  END tex_data[89]
  PIN tex_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.608 149.766 112.632 149.85 ;
    END
  END tex_data[8]
  PIN tex_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.624 149.766 114.648 149.85 ;
    END
  END tex_data[90]
  PIN tex_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 149.766 115.608 149.85 ;
    END
  END tex_data[91]
  PIN tex_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 149.766 120.216 149.85 ;
    END
  END tex_data[92]
  PIN tex_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 149.766 121.56 149.85 ;
    END
  END tex_data[93]
  PIN tex_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 149.766 120.792 149.85 ;
    END
  END tex_data[94]
  PIN tex_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.96 149.766 120.984 149.85 ;
    END
  END tex_data[95]
  PIN tex_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.864 149.766 120.888 149.85 ;
    END
  END tex_data[96]
  PIN tex_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.632 149.766 121.656 149.85 ;
    END
  END tex_data[97]
  PIN tex_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.912 149.766 114.936 149.85 ;
    END
  END tex_data[98]
  PIN tex_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.056 149.766 121.08 149.85 ;
    END
  END tex_data[99]
  PIN tex_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.536 149.766 109.56 149.85 ;
    END
  END tex_data[9]
  PIN tex_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.224 149.766 124.248 149.85 ;
    END
  END tex_last
  PIN tex_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.128 149.766 124.152 149.85 ;
    END
  END tex_ready
  PIN tex_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.032 149.766 124.056 149.85 ;
    END
  END tex_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  230.86 2.151 232.46 147.699 ;
        RECT  220.06 2.151 221.66 147.699 ;
        RECT  209.26 2.151 210.86 147.73 ;
        RECT  198.46 2.151 200.06 147.699 ;
        RECT  187.66 2.151 189.26 147.699 ;
        RECT  176.86 2.151 178.46 147.699 ;
        RECT  166.06 2.151 167.66 147.699 ;
        RECT  155.26 2.151 156.86 147.73 ;
        RECT  144.46 2.151 146.06 147.699 ;
        RECT  133.66 2.151 135.26 147.699 ;
        RECT  122.86 2.151 124.46 147.73 ;
        RECT  112.06 2.151 113.66 147.73 ;
        RECT  101.26 2.151 102.86 147.699 ;
        RECT  90.46 2.151 92.06 147.699 ;
        RECT  79.66 2.151 81.26 147.73 ;
        RECT  68.86 2.151 70.46 147.699 ;
        RECT  58.06 2.151 59.66 147.699 ;
        RECT  47.26 2.151 48.86 147.699 ;
        RECT  36.46 2.151 38.06 147.699 ;
        RECT  25.66 2.151 27.26 147.73 ;
        RECT  14.86 2.151 16.46 147.699 ;
        RECT  4.06 2.151 5.66 147.699 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  225.46 2.151 227.06 147.699 ;
        RECT  214.66 2.151 216.26 147.699 ;
        RECT  203.86 2.151 205.46 147.699 ;
        RECT  193.06 2.12 194.66 147.699 ;
        RECT  182.26 2.12 183.86 147.699 ;
        RECT  171.46 2.12 173.06 147.699 ;
        RECT  160.66 2.12 162.26 147.699 ;
        RECT  149.86 2.12 151.46 147.699 ;
        RECT  139.06 2.12 140.66 147.699 ;
        RECT  128.26 2.12 129.86 147.699 ;
        RECT  117.46 2.12 119.06 147.699 ;
        RECT  106.66 2.12 108.26 147.699 ;
        RECT  95.86 2.12 97.46 147.699 ;
        RECT  85.06 2.12 86.66 147.699 ;
        RECT  74.26 2.12 75.86 147.699 ;
        RECT  63.46 2.12 65.06 147.699 ;
        RECT  52.66 2.12 54.26 147.699 ;
        RECT  41.86 2.12 43.46 147.699 ;
        RECT  31.06 2.12 32.66 147.699 ;
        RECT  20.26 2.12 21.86 147.699 ;
        RECT  9.46 2.12 11.06 147.699 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 237.114 149.85 ;
    LAYER LVTP ;
     RECT  0 0 237.114 149.85 ;
    LAYER RVTN ;
     RECT  0 0 237.114 149.85 ;
    LAYER RVTP ;
     RECT  0 0 237.114 149.85 ;
    LAYER SLVTN ;
     RECT  0 0 237.114 149.85 ;
    LAYER SLVTP ;
     RECT  0 0 237.114 149.85 ;
    LAYER M1 ;
     RECT  0 0 237.114 149.85 ;
    LAYER M2 ;
     RECT  0 0 237.114 149.85 ;
    LAYER M3 ;
     RECT  0 0 237.114 149.85 ;
    LAYER M4 ;
     RECT  0 0 237.114 149.85 ;
    LAYER M5 ;
     RECT  0 0 237.114 149.85 ;
    LAYER M6 ;
     RECT  0 0 237.114 149.85 ;
    LAYER M7 ;
     RECT  0 0 237.114 149.85 ;
    LAYER M8 ;
     RECT  0 0 237.114 149.85 ;
    LAYER M9 ;
     RECT  0 0 237.114 149.85 ;
  END
END hornbill_occ
END LIBRARY
