VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ftm_engine
  FOREIGN ftm_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 211.14 BY 152.01 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.568 151.926 107.592 152.01 ;
    END
  END clk
  PIN est_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.328 0.084 89.352 ;
    END
  END est_data[0]
  PIN est_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.248 0.084 91.272 ;
    END
  END est_data[10]
  PIN est_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.44 0.084 91.464 ;
    END
  END est_data[11]
  PIN est_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.632 0.084 91.656 ;
    END
  END est_data[12]
  PIN est_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.824 0.084 91.848 ;
    END
  END est_data[13]
  PIN est_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.016 0.084 92.04 ;
    END
  END est_data[14]
  PIN est_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.208 0.084 92.232 ;
    END
  END est_data[15]
  PIN est_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.4 0.084 92.424 ;
    END
  END est_data[16]
  PIN est_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.592 0.084 92.616 ;
    END
  END est_data[17]
  PIN est_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.784 0.084 92.808 ;
    END
  END est_data[18]
  PIN est_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.976 0.084 93 ;
    END
  END est_data[19]
  PIN est_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.52 0.084 89.544 ;
    END
  END est_data[1]
  PIN est_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.168 0.084 93.192 ;
    END
  END est_data[20]
  PIN est_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.36 0.084 93.384 ;
    END
  END est_data[21]
  PIN est_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.552 0.084 93.576 ;
    END
  END est_data[22]
  PIN est_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.744 0.084 93.768 ;
    END
  END est_data[23]
  PIN est_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.936 0.084 93.96 ;
    END
  END est_data[24]
  PIN est_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.128 0.084 94.152 ;
    END
  END est_data[25]
  PIN est_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.32 0.084 94.344 ;
    END
  END est_data[26]
  PIN est_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.512 0.084 94.536 ;
    END
  END est_data[27]
  PIN est_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.704 0.084 94.728 ;
    END
  END est_data[28]
  PIN est_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.896 0.084 94.92 ;
    END
  END est_data[29]
  PIN est_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.712 0.084 89.736 ;
    END
  END est_data[2]
  PIN est_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.088 0.084 95.112 ;
    END
  END est_data[30]
  PIN est_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.28 0.084 95.304 ;
    END
  END est_data[31]
  PIN est_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.472 0.084 95.496 ;
    END
  END est_data[32]
  PIN est_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.664 0.084 95.688 ;
    END
  END est_data[33]
  PIN est_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.856 0.084 95.88 ;
    END
  END est_data[34]
  PIN est_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.048 0.084 96.072 ;
    END
  END est_data[35]
  PIN est_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.24 0.084 96.264 ;
    END
  END est_data[36]
  PIN est_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.432 0.084 96.456 ;
    END
  END est_data[37]
  PIN est_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.624 0.084 96.648 ;
    END
  END est_data[38]
  PIN est_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.816 0.084 96.84 ;
    END
  END est_data[39]
  PIN est_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.904 0.084 89.928 ;
    END
  END est_data[3]
  PIN est_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.008 0.084 97.032 ;
    END
  END est_data[40]
  PIN est_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.2 0.084 97.224 ;
    END
  END est_data[41]
  PIN est_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.392 0.084 97.416 ;
    END
  END est_data[42]
  PIN est_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.584 0.084 97.608 ;
    END
  END est_data[43]
  PIN est_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.776 0.084 97.8 ;
    END
  END est_data[44]
  PIN est_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.968 0.084 97.992 ;
    END
  END est_data[45]
  PIN est_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.16 0.084 98.184 ;
    END
  END est_data[46]
  PIN est_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.352 0.084 98.376 ;
    END
  END est_data[47]
  PIN est_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.544 0.084 98.568 ;
    END
  END est_data[48]
  PIN est_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.736 0.084 98.76 ;
    END
  END est_data[49]
  PIN est_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.096 0.084 90.12 ;
    END
  END est_data[4]
  PIN est_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.928 0.084 98.952 ;
    END
  END est_data[50]
  PIN est_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.12 0.084 99.144 ;
    END
  END est_data[51]
  PIN est_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.312 0.084 99.336 ;
    END
  END est_data[52]
  PIN est_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.504 0.084 99.528 ;
    END
  END est_data[53]
  PIN est_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.696 0.084 99.72 ;
    END
  END est_data[54]
  PIN est_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.888 0.084 99.912 ;
    END
  END est_data[55]
  PIN est_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.08 0.084 100.104 ;
    END
  END est_data[56]
  PIN est_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.272 0.084 100.296 ;
    END
  END est_data[57]
  PIN est_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.464 0.084 100.488 ;
    END
  END est_data[58]
  PIN est_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.656 0.084 100.68 ;
    END
  END est_data[59]
  PIN est_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.288 0.084 90.312 ;
    END
  END est_data[5]
  PIN est_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.848 0.084 100.872 ;
    END
  END est_data[60]
  PIN est_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.04 0.084 101.064 ;
    END
  END est_data[61]
  PIN est_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.232 0.084 101.256 ;
    END
  END est_data[62]
  PIN est_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.424 0.084 101.448 ;
    END
  END est_data[63]
  PIN est_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.48 0.084 90.504 ;
    END
  END est_data[6]
  PIN est_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.672 0.084 90.696 ;
    END
  END est_data[7]
  PIN est_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.864 0.084 90.888 ;
    END
  END est_data[8]
  PIN est_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.056 0.084 91.08 ;
    END
  END est_data[9]
  PIN est_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.56 0.084 88.584 ;
    END
  END est_first
  PIN est_frame[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.944 0.084 88.968 ;
    END
  END est_frame[0]
  PIN est_frame[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.136 0.084 89.16 ;
    END
  END est_frame[1]
  PIN est_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.752 0.084 88.776 ;
    END
  END est_last
  PIN est_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.368 0.084 88.392 ;
    END
  END est_ready
  PIN est_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.176 0.084 88.2 ;
    END
  END est_valid
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 139.248 211.14 139.272 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 137.328 211.14 137.352 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 137.136 211.14 137.16 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 136.944 211.14 136.968 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 136.752 211.14 136.776 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 136.56 211.14 136.584 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 136.368 211.14 136.392 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 136.176 211.14 136.2 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.984 211.14 136.008 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.792 211.14 135.816 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.6 211.14 135.624 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 139.056 211.14 139.08 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.408 211.14 135.432 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.216 211.14 135.24 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.024 211.14 135.048 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 134.832 211.14 134.856 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 134.64 211.14 134.664 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 134.448 211.14 134.472 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 134.256 211.14 134.28 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 134.064 211.14 134.088 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 133.872 211.14 133.896 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 133.68 211.14 133.704 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 138.864 211.14 138.888 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 133.488 211.14 133.512 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 133.296 211.14 133.32 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 133.104 211.14 133.128 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 132.912 211.14 132.936 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 132.72 211.14 132.744 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 132.528 211.14 132.552 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 132.336 211.14 132.36 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 132.144 211.14 132.168 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 131.952 211.14 131.976 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 131.76 211.14 131.784 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 138.672 211.14 138.696 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 131.568 211.14 131.592 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 131.376 211.14 131.4 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 131.184 211.14 131.208 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.992 211.14 131.016 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.8 211.14 130.824 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.608 211.14 130.632 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.416 211.14 130.44 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.224 211.14 130.248 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.032 211.14 130.056 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 129.84 211.14 129.864 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 138.48 211.14 138.504 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 129.648 211.14 129.672 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 129.456 211.14 129.48 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 129.264 211.14 129.288 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 129.072 211.14 129.096 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 128.88 211.14 128.904 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 128.688 211.14 128.712 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 128.496 211.14 128.52 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 128.304 211.14 128.328 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 128.112 211.14 128.136 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 127.92 211.14 127.944 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 138.288 211.14 138.312 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 127.728 211.14 127.752 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 127.536 211.14 127.56 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 127.344 211.14 127.368 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 127.152 211.14 127.176 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 138.096 211.14 138.12 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 137.904 211.14 137.928 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 137.712 211.14 137.736 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 137.52 211.14 137.544 ;
    END
  END result_data[9]
  PIN result_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 139.44 211.14 139.464 ;
    END
  END result_last
  PIN result_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 139.632 211.14 139.656 ;
    END
  END result_ready
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 139.824 211.14 139.848 ;
    END
  END result_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.184 151.926 107.208 152.01 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.464 151.926 100.488 152.01 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.384 151.926 102.408 152.01 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.576 151.926 102.6 152.01 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.768 151.926 102.792 152.01 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.96 151.926 102.984 152.01 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.152 151.926 103.176 152.01 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.344 151.926 103.368 152.01 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.656 151.926 100.68 152.01 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.848 151.926 100.872 152.01 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.04 151.926 101.064 152.01 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.232 151.926 101.256 152.01 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.424 151.926 101.448 152.01 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.616 151.926 101.64 152.01 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.808 151.926 101.832 152.01 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102 151.926 102.024 152.01 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.192 151.926 102.216 152.01 ;
    END
  END ring_in_data[9]
  PIN ring_in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.272 151.926 100.296 152.01 ;
    END
  END ring_in_first
  PIN ring_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 151.926 100.104 152.01 ;
    END
  END ring_in_ready
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.888 151.926 99.912 152.01 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.112 151.926 104.136 152.01 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.032 151.926 106.056 152.01 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.224 151.926 106.248 152.01 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.416 151.926 106.44 152.01 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.608 151.926 106.632 152.01 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.8 151.926 106.824 152.01 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.992 151.926 107.016 152.01 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.304 151.926 104.328 152.01 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.496 151.926 104.52 152.01 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.688 151.926 104.712 152.01 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.88 151.926 104.904 152.01 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.072 151.926 105.096 152.01 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.264 151.926 105.288 152.01 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.456 151.926 105.48 152.01 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.648 151.926 105.672 152.01 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.84 151.926 105.864 152.01 ;
    END
  END ring_out_data[9]
  PIN ring_out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.92 151.926 103.944 152.01 ;
    END
  END ring_out_first
  PIN ring_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.728 151.926 103.752 152.01 ;
    END
  END ring_out_ready
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 151.926 103.56 152.01 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.376 151.926 107.4 152.01 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.76 151.926 107.784 152.01 ;
    END
  END rst_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.952 151.926 107.976 152.01 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.336 151.926 108.36 152.01 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.528 151.926 108.552 152.01 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.72 151.926 108.744 152.01 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.912 151.926 108.936 152.01 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.104 151.926 109.128 152.01 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.296 151.926 109.32 152.01 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.488 151.926 109.512 152.01 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.68 151.926 109.704 152.01 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.144 151.926 108.168 152.01 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.872 151.926 109.896 152.01 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.064 151.926 110.088 152.01 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.256 151.926 110.28 152.01 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.448 151.926 110.472 152.01 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.64 151.926 110.664 152.01 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.832 151.926 110.856 152.01 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.024 151.926 111.048 152.01 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.216 151.926 111.24 152.01 ;
    END
  END scan_out[7]
  PIN ts_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.04 211.14 149.064 ;
    END
  END ts_data[0]
  PIN ts_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.12 211.14 147.144 ;
    END
  END ts_data[10]
  PIN ts_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 146.928 211.14 146.952 ;
    END
  END ts_data[11]
  PIN ts_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 146.736 211.14 146.76 ;
    END
  END ts_data[12]
  PIN ts_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 146.544 211.14 146.568 ;
    END
  END ts_data[13]
  PIN ts_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 146.352 211.14 146.376 ;
    END
  END ts_data[14]
  PIN ts_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 146.16 211.14 146.184 ;
    END
  END ts_data[15]
  PIN ts_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.968 211.14 145.992 ;
    END
  END ts_data[16]
  PIN ts_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.776 211.14 145.8 ;
    END
  END ts_data[17]
  PIN ts_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.584 211.14 145.608 ;
    END
  END ts_data[18]
  PIN ts_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.392 211.14 145.416 ;
    END
  END ts_data[19]
  PIN ts_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.848 211.14 148.872 ;
    END
  END ts_data[1]
  PIN ts_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.2 211.14 145.224 ;
    END
  END ts_data[20]
  PIN ts_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.008 211.14 145.032 ;
    END
  END ts_data[21]
  PIN ts_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.816 211.14 144.84 ;
    END
  END ts_data[22]
  PIN ts_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.624 211.14 144.648 ;
    END
  END ts_data[23]
  PIN ts_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.432 211.14 144.456 ;
    END
  END ts_data[24]
  PIN ts_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.24 211.14 144.264 ;
    END
  END ts_data[25]
  PIN ts_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.048 211.14 144.072 ;
    END
  END ts_data[26]
  PIN ts_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.856 211.14 143.88 ;
    END
  END ts_data[27]
  PIN ts_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.664 211.14 143.688 ;
    END
  END ts_data[28]
  PIN ts_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.472 211.14 143.496 ;
    END
  END ts_data[29]
  PIN ts_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.656 211.14 148.68 ;
    END
  END ts_data[2]
  PIN ts_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.28 211.14 143.304 ;
    END
  END ts_data[30]
  PIN ts_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.088 211.14 143.112 ;
    END
  END ts_data[31]
  PIN ts_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.896 211.14 142.92 ;
    END
  END ts_data[32]
  PIN ts_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.704 211.14 142.728 ;
    END
  END ts_data[33]
  PIN ts_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.512 211.14 142.536 ;
    END
  END ts_data[34]
  PIN ts_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.32 211.14 142.344 ;
    END
  END ts_data[35]
  PIN ts_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.128 211.14 142.152 ;
    END
  END ts_data[36]
  PIN ts_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.936 211.14 141.96 ;
    END
  END ts_data[37]
  PIN ts_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.744 211.14 141.768 ;
    END
  END ts_data[38]
  PIN ts_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.552 211.14 141.576 ;
    END
  END ts_data[39]
  PIN ts_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.464 211.14 148.488 ;
    END
  END ts_data[3]
  PIN ts_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.36 211.14 141.384 ;
    END
  END ts_data[40]
  PIN ts_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.168 211.14 141.192 ;
    END
  END ts_data[41]
  PIN ts_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.976 211.14 141 ;
    END
  END ts_data[42]
  PIN ts_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.784 211.14 140.808 ;
    END
  END ts_data[43]
  PIN ts_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.592 211.14 140.616 ;
    END
  END ts_data[44]
  PIN ts_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.4 211.14 140.424 ;
    END
  END ts_data[45]
  PIN ts_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.208 211.14 140.232 ;
    END
  END ts_data[46]
  PIN ts_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.016 211.14 140.04 ;
    END
  END ts_data[47]
  PIN ts_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.272 211.14 148.296 ;
    END
  END ts_data[4]
  PIN ts_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.08 211.14 148.104 ;
    END
  END ts_data[5]
  PIN ts_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.888 211.14 147.912 ;
    END
  END ts_data[6]
  PIN ts_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.696 211.14 147.72 ;
    END
  END ts_data[7]
  PIN ts_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.504 211.14 147.528 ;
    END
  END ts_data[8]
  PIN ts_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.312 211.14 147.336 ;
    END
  END ts_data[9]
  PIN ts_frame[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.424 211.14 149.448 ;
    END
  END ts_frame[0]
  PIN ts_frame[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.232 211.14 149.256 ;
    END
  END ts_frame[1]
  PIN ts_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.616 211.14 149.64 ;
    END
  END ts_ready
  PIN ts_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.808 211.14 149.832 ;
    END
  END ts_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  197.76 2.151 199.36 149.859 ;
        RECT  176.16 2.151 177.76 149.859 ;
        RECT  154.56 2.151 156.16 149.859 ;
        RECT  132.96 2.151 134.56 149.859 ;
        RECT  111.36 2.151 112.96 149.859 ;
        RECT  89.76 2.151 91.36 149.859 ;
        RECT  68.16 2.151 69.76 149.859 ;
        RECT  46.56 2.151 48.16 149.859 ;
        RECT  24.96 2.151 26.56 149.859 ;
        RECT  3.36 2.151 4.96 149.859 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  200.36 2.151 201.96 149.859 ;
        RECT  178.76 2.151 180.36 149.859 ;
        RECT  157.16 2.151 158.76 149.859 ;
        RECT  135.56 2.151 137.16 149.859 ;
        RECT  113.96 2.151 115.56 149.859 ;
        RECT  92.36 2.151 93.96 149.859 ;
        RECT  70.76 2.151 72.36 149.859 ;
        RECT  49.16 2.151 50.76 149.859 ;
        RECT  27.56 2.151 29.16 149.859 ;
        RECT  5.96 2.151 7.56 149.859 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER LVTP ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER RVTN ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER RVTP ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER SLVTN ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER SLVTP ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER M1 ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER M2 ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER M3 ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER M4 ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER M5 ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER M6 ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER M7 ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER M8 ;
     RECT  0 0.103 211.14 152.01 ;
    LAYER M9 ;
     RECT  0 0.103 211.14 152.01 ;
  END
END ftm_engine
END LIBRARY
