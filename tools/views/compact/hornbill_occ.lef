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
  SIZE 206.928 BY 137.97 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.72 137.886 96.744 137.97 ;
    END
  END clk
  PIN qry_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.464 137.886 112.488 137.97 ;
    END
  END qry_data[0]
  PIN qry_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.768 137.886 114.792 137.97 ;
    END
  END qry_data[10]
  PIN qry_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.672 137.886 114.696 137.97 ;
    END
  END qry_data[11]
  PIN qry_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.888 137.886 111.912 137.97 ;
    END
  END qry_data[12]
  PIN qry_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.792 137.886 111.816 137.97 ;
    END
  END qry_data[13]
  PIN qry_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.08 137.886 112.104 137.97 ;
    END
  END qry_data[14]
  PIN qry_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.984 137.886 112.008 137.97 ;
    END
  END qry_data[15]
  PIN qry_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.176 137.886 112.2 137.97 ;
    END
  END qry_data[16]
  PIN qry_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.576 137.886 114.6 137.97 ;
    END
  END qry_data[17]
  PIN qry_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.48 137.886 114.504 137.97 ;
    END
  END qry_data[18]
  PIN qry_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.384 137.886 114.408 137.97 ;
    END
  END qry_data[19]
  PIN qry_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.504 137.886 111.528 137.97 ;
    END
  END qry_data[1]
  PIN qry_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.288 137.886 114.312 137.97 ;
    END
  END qry_data[20]
  PIN qry_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.192 137.886 114.216 137.97 ;
    END
  END qry_data[21]
  PIN qry_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.096 137.886 114.12 137.97 ;
    END
  END qry_data[22]
  PIN qry_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114 137.886 114.024 137.97 ;
    END
  END qry_data[23]
  PIN qry_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.696 137.886 111.72 137.97 ;
    END
  END qry_data[24]
  PIN qry_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.6 137.886 111.624 137.97 ;
    END
  END qry_data[25]
  PIN qry_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.408 137.886 111.432 137.97 ;
    END
  END qry_data[26]
  PIN qry_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.904 137.886 113.928 137.97 ;
    END
  END qry_data[27]
  PIN qry_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.56 137.886 112.584 137.97 ;
    END
  END qry_data[28]
  PIN qry_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.368 137.886 112.392 137.97 ;
    END
  END qry_data[29]
  PIN qry_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.312 137.886 111.336 137.97 ;
    END
  END qry_data[2]
  PIN qry_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.808 137.886 113.832 137.97 ;
    END
  END qry_data[30]
  PIN qry_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.712 137.886 113.736 137.97 ;
    END
  END qry_data[31]
  PIN qry_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.616 137.886 113.64 137.97 ;
    END
  END qry_data[32]
  PIN qry_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.52 137.886 113.544 137.97 ;
    END
  END qry_data[33]
  PIN qry_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.424 137.886 113.448 137.97 ;
    END
  END qry_data[34]
  PIN qry_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.328 137.886 113.352 137.97 ;
    END
  END qry_data[35]
  PIN qry_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.272 137.886 112.296 137.97 ;
    END
  END qry_data[36]
  PIN qry_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.216 137.886 111.24 137.97 ;
    END
  END qry_data[37]
  PIN qry_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.12 137.886 111.144 137.97 ;
    END
  END qry_data[38]
  PIN qry_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.024 137.886 111.048 137.97 ;
    END
  END qry_data[39]
  PIN qry_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.928 137.886 110.952 137.97 ;
    END
  END qry_data[3]
  PIN qry_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.832 137.886 110.856 137.97 ;
    END
  END qry_data[40]
  PIN qry_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.232 137.886 113.256 137.97 ;
    END
  END qry_data[41]
  PIN qry_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.64 137.886 110.664 137.97 ;
    END
  END qry_data[42]
  PIN qry_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.544 137.886 110.568 137.97 ;
    END
  END qry_data[43]
  PIN qry_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.736 137.886 110.76 137.97 ;
    END
  END qry_data[44]
  PIN qry_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.448 137.886 110.472 137.97 ;
    END
  END qry_data[45]
  PIN qry_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.352 137.886 110.376 137.97 ;
    END
  END qry_data[46]
  PIN qry_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.256 137.886 110.28 137.97 ;
    END
  END qry_data[47]
  PIN qry_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.16 137.886 110.184 137.97 ;
    END
  END qry_data[48]
  PIN qry_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.064 137.886 110.088 137.97 ;
    END
  END qry_data[49]
  PIN qry_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.968 137.886 109.992 137.97 ;
    END
  END qry_data[4]
  PIN qry_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.872 137.886 109.896 137.97 ;
    END
  END qry_data[50]
  PIN qry_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.776 137.886 109.8 137.97 ;
    END
  END qry_data[51]
  PIN qry_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.88 137.886 92.904 137.97 ;
    END
  END qry_data[52]
  PIN qry_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.784 137.886 92.808 137.97 ;
    END
  END qry_data[53]
  PIN qry_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.688 137.886 92.712 137.97 ;
    END
  END qry_data[54]
  PIN qry_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.592 137.886 92.616 137.97 ;
    END
  END qry_data[55]
  PIN qry_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.496 137.886 92.52 137.97 ;
    END
  END qry_data[56]
  PIN qry_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.4 137.886 92.424 137.97 ;
    END
  END qry_data[57]
  PIN qry_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.304 137.886 92.328 137.97 ;
    END
  END qry_data[58]
  PIN qry_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.208 137.886 92.232 137.97 ;
    END
  END qry_data[59]
  PIN qry_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.136 137.886 113.16 137.97 ;
    END
  END qry_data[5]
  PIN qry_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.04 137.886 113.064 137.97 ;
    END
  END qry_data[60]
  PIN qry_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.944 137.886 112.968 137.97 ;
    END
  END qry_data[61]
  PIN qry_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.848 137.886 112.872 137.97 ;
    END
  END qry_data[62]
  PIN qry_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.752 137.886 112.776 137.97 ;
    END
  END qry_data[63]
  PIN qry_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.656 137.886 112.68 137.97 ;
    END
  END qry_data[6]
  PIN qry_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.68 137.886 109.704 137.97 ;
    END
  END qry_data[7]
  PIN qry_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.584 137.886 109.608 137.97 ;
    END
  END qry_data[8]
  PIN qry_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.488 137.886 109.512 137.97 ;
    END
  END qry_data[9]
  PIN qry_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.392 137.886 109.416 137.97 ;
    END
  END qry_ready
  PIN qry_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.296 137.886 109.32 137.97 ;
    END
  END qry_valid
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.512 0 160.536 0.084 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.304 0 158.328 0.084 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.4 0 158.424 0.084 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.056 0 157.08 0.084 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.728 0 157.752 0.084 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.192 0 156.216 0.084 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.864 0 156.888 0.084 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.232 0 155.256 0.084 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.136 0 155.16 0.084 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.272 0 154.296 0.084 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.176 0 154.2 0.084 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.952 0 161.976 0.084 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.296 0 151.32 0.084 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.928 0 152.952 0.084 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.336 0 150.36 0.084 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.376 0 149.4 0.084 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.872 0 151.896 0.084 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.584 0 151.608 0.084 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.216 0 153.24 0.084 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.736 0 152.76 0.084 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.664 0 149.688 0.084 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.432 0 150.456 0.084 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.144 0 162.168 0.084 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.896 0 148.92 0.084 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.032 0 148.056 0.084 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.464 0 142.488 0.084 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.288 0 156.312 0.084 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.248 0 145.272 0.084 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.864 0 144.888 0.084 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.424 0 107.448 0.084 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.52 0 107.544 0.084 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.616 0 107.64 0.084 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.712 0 107.736 0.084 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.184 0 161.208 0.084 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 0 107.832 0.084 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.904 0 107.928 0.084 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.192 0 108.216 0.084 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.384 0 108.408 0.084 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.576 0 108.6 0.084 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.864 0 108.888 0.084 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.96 0 108.984 0.084 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.056 0 109.08 0.084 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 0 142.008 0.084 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.64 0 140.664 0.084 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.32 0 160.344 0.084 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 0 141.816 0.084 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.448 0 140.472 0.084 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.312 0 141.336 0.084 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.352 0 140.376 0.084 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.024 0 141.048 0.084 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.16 0 140.184 0.084 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.408 0 141.432 0.084 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.544 0 140.568 0.084 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.504 0 141.528 0.084 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.736 0 140.76 0.084 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.76 0 161.784 0.084 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 0 140.856 0.084 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.256 0 140.28 0.084 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.928 0 140.952 0.084 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.56 0 142.584 0.084 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.472 0 161.496 0.084 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.992 0 161.016 0.084 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.36 0 159.384 0.084 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.264 0 159.288 0.084 ;
    END
  END res_data[9]
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 0 139.416 0.084 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.544 0 128.568 0.084 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.2 137.886 109.224 137.97 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.152 0.084 37.176 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.68 0.084 49.704 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.584 0.084 49.608 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.64 0.084 2.664 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.544 0.084 2.568 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.448 0.084 2.472 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.352 0.084 2.376 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.256 0.084 2.28 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.16 0.084 2.184 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.456 0.084 3.48 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.312 0.084 3.336 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.072 0.084 3.096 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.168 0.084 3.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.792 0.084 3.816 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.936 0.084 3.96 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.6 0.084 3.624 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.032 0.084 4.056 ;
    END
  END scan_out[7]
  PIN tex_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.912 137.886 96.936 137.97 ;
    END
  END tex_data[0]
  PIN tex_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.016 137.886 104.04 137.97 ;
    END
  END tex_data[100]
  PIN tex_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 137.886 106.728 137.97 ;
    END
  END tex_data[101]
  PIN tex_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.176 137.886 100.2 137.97 ;
    END
  END tex_data[102]
  PIN tex_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.208 137.886 104.232 137.97 ;
    END
  END tex_data[103]
  PIN tex_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.688 137.886 104.712 137.97 ;
    END
  END tex_data[104]
  PIN tex_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.728 137.886 103.752 137.97 ;
    END
  END tex_data[105]
  PIN tex_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.32 137.886 106.344 137.97 ;
    END
  END tex_data[106]
  PIN tex_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.8 137.886 106.824 137.97 ;
    END
  END tex_data[107]
  PIN tex_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.44 137.886 103.464 137.97 ;
    END
  END tex_data[108]
  PIN tex_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.128 137.886 106.152 137.97 ;
    END
  END tex_data[109]
  PIN tex_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.896 137.886 94.92 137.97 ;
    END
  END tex_data[10]
  PIN tex_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.664 137.886 107.688 137.97 ;
    END
  END tex_data[110]
  PIN tex_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.224 137.886 106.248 137.97 ;
    END
  END tex_data[111]
  PIN tex_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.168 137.886 105.192 137.97 ;
    END
  END tex_data[112]
  PIN tex_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.864 137.886 102.888 137.97 ;
    END
  END tex_data[113]
  PIN tex_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.264 137.886 105.288 137.97 ;
    END
  END tex_data[114]
  PIN tex_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.608 137.886 106.632 137.97 ;
    END
  END tex_data[115]
  PIN tex_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.76 137.886 107.784 137.97 ;
    END
  END tex_data[116]
  PIN tex_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.856 137.886 107.88 137.97 ;
    END
  END tex_data[117]
  PIN tex_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.24 137.886 108.264 137.97 ;
    END
  END tex_data[118]
  PIN tex_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.088 137.886 107.112 137.97 ;
    END
  END tex_data[119]
  PIN tex_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.224 137.886 94.248 137.97 ;
    END
  END tex_data[11]
  PIN tex_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.36 137.886 105.384 137.97 ;
    END
  END tex_data[120]
  PIN tex_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.032 137.886 106.056 137.97 ;
    END
  END tex_data[121]
  PIN tex_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.768 137.886 102.792 137.97 ;
    END
  END tex_data[122]
  PIN tex_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.896 137.886 106.92 137.97 ;
    END
  END tex_data[123]
  PIN tex_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.456 137.886 105.48 137.97 ;
    END
  END tex_data[124]
  PIN tex_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.992 137.886 107.016 137.97 ;
    END
  END tex_data[125]
  PIN tex_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.952 137.886 107.976 137.97 ;
    END
  END tex_data[126]
  PIN tex_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.048 137.886 108.072 137.97 ;
    END
  END tex_data[127]
  PIN tex_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.112 137.886 92.136 137.97 ;
    END
  END tex_data[12]
  PIN tex_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.008 137.886 97.032 137.97 ;
    END
  END tex_data[13]
  PIN tex_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.992 137.886 95.016 137.97 ;
    END
  END tex_data[14]
  PIN tex_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.8 137.886 94.824 137.97 ;
    END
  END tex_data[15]
  PIN tex_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 137.886 97.32 137.97 ;
    END
  END tex_data[16]
  PIN tex_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.048 137.886 96.072 137.97 ;
    END
  END tex_data[17]
  PIN tex_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.776 137.886 97.8 137.97 ;
    END
  END tex_data[18]
  PIN tex_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.624 137.886 96.648 137.97 ;
    END
  END tex_data[19]
  PIN tex_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.064 137.886 98.088 137.97 ;
    END
  END tex_data[1]
  PIN tex_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.376 137.886 95.4 137.97 ;
    END
  END tex_data[20]
  PIN tex_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.952 137.886 95.976 137.97 ;
    END
  END tex_data[21]
  PIN tex_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.392 137.886 97.416 137.97 ;
    END
  END tex_data[22]
  PIN tex_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.584 137.886 97.608 137.97 ;
    END
  END tex_data[23]
  PIN tex_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.872 137.886 97.896 137.97 ;
    END
  END tex_data[24]
  PIN tex_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.68 137.886 97.704 137.97 ;
    END
  END tex_data[25]
  PIN tex_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.816 137.886 96.84 137.97 ;
    END
  END tex_data[26]
  PIN tex_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.64 137.886 98.664 137.97 ;
    END
  END tex_data[27]
  PIN tex_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.6 137.886 99.624 137.97 ;
    END
  END tex_data[28]
  PIN tex_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.736 137.886 98.76 137.97 ;
    END
  END tex_data[29]
  PIN tex_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.144 137.886 96.168 137.97 ;
    END
  END tex_data[2]
  PIN tex_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.256 137.886 98.28 137.97 ;
    END
  END tex_data[30]
  PIN tex_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.76 137.886 95.784 137.97 ;
    END
  END tex_data[31]
  PIN tex_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.352 137.886 98.376 137.97 ;
    END
  END tex_data[32]
  PIN tex_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.944 137.886 100.968 137.97 ;
    END
  END tex_data[33]
  PIN tex_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.832 137.886 98.856 137.97 ;
    END
  END tex_data[34]
  PIN tex_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.752 137.886 100.776 137.97 ;
    END
  END tex_data[35]
  PIN tex_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.656 137.886 100.68 137.97 ;
    END
  END tex_data[36]
  PIN tex_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.56 137.886 100.584 137.97 ;
    END
  END tex_data[37]
  PIN tex_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.368 137.886 100.392 137.97 ;
    END
  END tex_data[38]
  PIN tex_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.424 137.886 101.448 137.97 ;
    END
  END tex_data[39]
  PIN tex_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.448 137.886 98.472 137.97 ;
    END
  END tex_data[3]
  PIN tex_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.968 137.886 97.992 137.97 ;
    END
  END tex_data[40]
  PIN tex_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.272 137.886 100.296 137.97 ;
    END
  END tex_data[41]
  PIN tex_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.672 137.886 102.696 137.97 ;
    END
  END tex_data[42]
  PIN tex_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.904 137.886 101.928 137.97 ;
    END
  END tex_data[43]
  PIN tex_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.152 137.886 103.176 137.97 ;
    END
  END tex_data[44]
  PIN tex_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.312 137.886 99.336 137.97 ;
    END
  END tex_data[45]
  PIN tex_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.04 137.886 101.064 137.97 ;
    END
  END tex_data[46]
  PIN tex_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.216 137.886 99.24 137.97 ;
    END
  END tex_data[47]
  PIN tex_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.544 137.886 98.568 137.97 ;
    END
  END tex_data[48]
  PIN tex_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.576 137.886 102.6 137.97 ;
    END
  END tex_data[49]
  PIN tex_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.2 137.886 97.224 137.97 ;
    END
  END tex_data[4]
  PIN tex_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.616 137.886 101.64 137.97 ;
    END
  END tex_data[50]
  PIN tex_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.52 137.886 101.544 137.97 ;
    END
  END tex_data[51]
  PIN tex_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.696 137.886 99.72 137.97 ;
    END
  END tex_data[52]
  PIN tex_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.48 137.886 102.504 137.97 ;
    END
  END tex_data[53]
  PIN tex_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 137.886 100.104 137.97 ;
    END
  END tex_data[54]
  PIN tex_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.848 137.886 100.872 137.97 ;
    END
  END tex_data[55]
  PIN tex_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.184 137.886 95.208 137.97 ;
    END
  END tex_data[56]
  PIN tex_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.472 137.886 95.496 137.97 ;
    END
  END tex_data[57]
  PIN tex_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.056 137.886 103.08 137.97 ;
    END
  END tex_data[58]
  PIN tex_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.384 137.886 102.408 137.97 ;
    END
  END tex_data[59]
  PIN tex_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.528 137.886 96.552 137.97 ;
    END
  END tex_data[5]
  PIN tex_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.632 137.886 103.656 137.97 ;
    END
  END tex_data[60]
  PIN tex_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.984 137.886 100.008 137.97 ;
    END
  END tex_data[61]
  PIN tex_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.856 137.886 95.88 137.97 ;
    END
  END tex_data[62]
  PIN tex_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.808 137.886 101.832 137.97 ;
    END
  END tex_data[63]
  PIN tex_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.888 137.886 99.912 137.97 ;
    END
  END tex_data[64]
  PIN tex_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.496 137.886 104.52 137.97 ;
    END
  END tex_data[65]
  PIN tex_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.112 137.886 104.136 137.97 ;
    END
  END tex_data[66]
  PIN tex_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.824 137.886 103.848 137.97 ;
    END
  END tex_data[67]
  PIN tex_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.304 137.886 104.328 137.97 ;
    END
  END tex_data[68]
  PIN tex_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.288 137.886 102.312 137.97 ;
    END
  END tex_data[69]
  PIN tex_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.16 137.886 98.184 137.97 ;
    END
  END tex_data[6]
  PIN tex_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.12 137.886 99.144 137.97 ;
    END
  END tex_data[70]
  PIN tex_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.92 137.886 103.944 137.97 ;
    END
  END tex_data[71]
  PIN tex_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.096 137.886 102.12 137.97 ;
    END
  END tex_data[72]
  PIN tex_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.432 137.886 96.456 137.97 ;
    END
  END tex_data[73]
  PIN tex_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.248 137.886 103.272 137.97 ;
    END
  END tex_data[74]
  PIN tex_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 137.886 103.56 137.97 ;
    END
  END tex_data[75]
  PIN tex_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.592 137.886 104.616 137.97 ;
    END
  END tex_data[76]
  PIN tex_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.96 137.886 102.984 137.97 ;
    END
  END tex_data[77]
  PIN tex_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.712 137.886 101.736 137.97 ;
    END
  END tex_data[78]
  PIN tex_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.88 137.886 104.904 137.97 ;
    END
  END tex_data[79]
  PIN tex_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.104 137.886 97.128 137.97 ;
    END
  END tex_data[7]
  PIN tex_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.976 137.886 105 137.97 ;
    END
  END tex_data[80]
  PIN tex_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.784 137.886 104.808 137.97 ;
    END
  END tex_data[81]
  PIN tex_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.192 137.886 102.216 137.97 ;
    END
  END tex_data[82]
  PIN tex_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.328 137.886 101.352 137.97 ;
    END
  END tex_data[83]
  PIN tex_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.344 137.886 103.368 137.97 ;
    END
  END tex_data[84]
  PIN tex_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.232 137.886 101.256 137.97 ;
    END
  END tex_data[85]
  PIN tex_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 137.886 104.424 137.97 ;
    END
  END tex_data[86]
  PIN tex_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102 137.886 102.024 137.97 ;
    END
  END tex_data[87]
  PIN tex_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.136 137.886 101.16 137.97 ;
    END
  END tex_data[88]
  PIN tex_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 137.886 105.576 137.97 ;
    END
  END tex_data[89]
  PIN tex_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.488 137.886 97.512 137.97 ;
    END
  END tex_data[8]
  PIN tex_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.504 137.886 99.528 137.97 ;
    END
  END tex_data[90]
  PIN tex_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.464 137.886 100.488 137.97 ;
    END
  END tex_data[91]
  PIN tex_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.072 137.886 105.096 137.97 ;
    END
  END tex_data[92]
  PIN tex_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.416 137.886 106.44 137.97 ;
    END
  END tex_data[93]
  PIN tex_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.648 137.886 105.672 137.97 ;
    END
  END tex_data[94]
  PIN tex_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.84 137.886 105.864 137.97 ;
    END
  END tex_data[95]
  PIN tex_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.744 137.886 105.768 137.97 ;
    END
  END tex_data[96]
  PIN tex_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.512 137.886 106.536 137.97 ;
    END
  END tex_data[97]
  PIN tex_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.792 137.886 99.816 137.97 ;
    END
  END tex_data[98]
  PIN tex_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.936 137.886 105.96 137.97 ;
    END
  END tex_data[99]
  PIN tex_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.416 137.886 94.44 137.97 ;
    END
  END tex_data[9]
  PIN tex_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.104 137.886 109.128 137.97 ;
    END
  END tex_last
  PIN tex_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.008 137.886 109.032 137.97 ;
    END
  END tex_ready
  PIN tex_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.912 137.886 108.936 137.97 ;
    END
  END tex_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  197.785 2.151 199.385 135.819 ;
        RECT  189.685 2.151 191.285 135.819 ;
        RECT  181.585 2.151 183.185 135.85 ;
        RECT  173.485 2.151 175.085 135.819 ;
        RECT  165.385 2.151 166.985 135.819 ;
        RECT  157.285 2.151 158.885 135.819 ;
        RECT  149.185 2.151 150.785 135.819 ;
        RECT  141.085 2.151 142.685 135.819 ;
        RECT  132.985 2.151 134.585 135.85 ;
        RECT  124.885 2.151 126.485 135.819 ;
        RECT  116.785 2.151 118.385 135.819 ;
        RECT  108.685 2.151 110.285 135.85 ;
        RECT  100.585 2.151 102.185 135.85 ;
        RECT  92.485 2.151 94.085 135.819 ;
        RECT  84.385 2.151 85.985 135.819 ;
        RECT  76.285 2.151 77.885 135.819 ;
        RECT  68.185 2.151 69.785 135.85 ;
        RECT  60.085 2.151 61.685 135.819 ;
        RECT  51.985 2.151 53.585 135.819 ;
        RECT  43.885 2.151 45.485 135.819 ;
        RECT  35.785 2.151 37.385 135.819 ;
        RECT  27.685 2.151 29.285 135.85 ;
        RECT  19.585 2.151 21.185 135.85 ;
        RECT  11.485 2.151 13.085 135.819 ;
        RECT  3.385 2.151 4.985 135.819 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  180.336 51.26 180.536 135.819 ;
        RECT  201.835 2.151 203.435 135.819 ;
        RECT  193.735 2.151 195.335 135.819 ;
        RECT  185.635 2.151 187.235 135.819 ;
        RECT  177.535 2.151 179.135 135.819 ;
        RECT  169.435 2.151 171.035 135.819 ;
        RECT  161.335 2.12 162.935 135.819 ;
        RECT  153.235 2.12 154.835 135.819 ;
        RECT  145.135 2.12 146.735 135.819 ;
        RECT  137.035 2.12 138.635 135.819 ;
        RECT  128.935 2.12 130.535 135.819 ;
        RECT  120.835 2.12 122.435 135.819 ;
        RECT  112.735 2.12 114.335 135.819 ;
        RECT  104.635 2.12 106.235 135.819 ;
        RECT  96.535 2.12 98.135 135.819 ;
        RECT  88.435 2.12 90.035 135.819 ;
        RECT  80.335 2.12 81.935 135.819 ;
        RECT  72.235 2.12 73.835 135.819 ;
        RECT  64.135 2.12 65.735 135.819 ;
        RECT  56.035 2.12 57.635 135.819 ;
        RECT  47.935 2.12 49.535 135.819 ;
        RECT  39.835 2.12 41.435 135.819 ;
        RECT  31.735 2.12 33.335 135.819 ;
        RECT  23.635 2.12 25.235 135.819 ;
        RECT  15.535 2.12 17.135 135.819 ;
        RECT  7.435 2.12 9.035 135.819 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 206.928 137.97 ;
    LAYER LVTP ;
     RECT  0 0 206.928 137.97 ;
    LAYER RVTN ;
     RECT  0 0 206.928 137.97 ;
    LAYER RVTP ;
     RECT  0 0 206.928 137.97 ;
    LAYER SLVTN ;
     RECT  0 0 206.928 137.97 ;
    LAYER SLVTP ;
     RECT  0 0 206.928 137.97 ;
    LAYER M1 ;
     RECT  0 0 206.928 137.97 ;
    LAYER M2 ;
     RECT  0 0 206.928 137.97 ;
    LAYER M3 ;
     RECT  0 0 206.928 137.97 ;
    LAYER M4 ;
     RECT  0 0 206.928 137.97 ;
    LAYER M5 ;
     RECT  0 0 206.928 137.97 ;
    LAYER M6 ;
     RECT  0 0 206.928 137.97 ;
    LAYER M7 ;
     RECT  0 0 206.928 137.97 ;
    LAYER M8 ;
     RECT  0 0 206.928 137.97 ;
    LAYER M9 ;
     RECT  0 0 206.928 137.97 ;
  END
END hornbill_occ
END LIBRARY
