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
        RECT  207.744 151.926 207.768 152.01 ;
    END
  END clk
  PIN est_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.864 0.084 96.888 ;
    END
  END est_data[0]
  PIN est_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.208 0.084 98.232 ;
    END
  END est_data[10]
  PIN est_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.896 0.084 88.92 ;
    END
  END est_data[11]
  PIN est_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.536 0.084 97.56 ;
    END
  END est_data[12]
  PIN est_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.2 0.084 91.224 ;
    END
  END est_data[13]
  PIN est_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.528 0.084 90.552 ;
    END
  END est_data[14]
  PIN est_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.76 0.084 89.784 ;
    END
  END est_data[15]
  PIN est_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.104 0.084 91.128 ;
    END
  END est_data[16]
  PIN est_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.064 0.084 92.088 ;
    END
  END est_data[17]
  PIN est_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.504 0.084 93.528 ;
    END
  END est_data[18]
  PIN est_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.664 0.084 89.688 ;
    END
  END est_data[19]
  PIN est_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.544 0.084 92.568 ;
    END
  END est_data[1]
  PIN est_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.12 0.084 93.144 ;
    END
  END est_data[20]
  PIN est_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.912 0.084 90.936 ;
    END
  END est_data[21]
  PIN est_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.872 0.084 91.896 ;
    END
  END est_data[22]
  PIN est_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.568 0.084 89.592 ;
    END
  END est_data[23]
  PIN est_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.184 0.084 89.208 ;
    END
  END est_data[24]
  PIN est_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.816 0.084 90.84 ;
    END
  END est_data[25]
  PIN est_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.216 0.084 93.24 ;
    END
  END est_data[26]
  PIN est_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.472 0.084 89.496 ;
    END
  END est_data[27]
  PIN est_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.72 0.084 90.744 ;
    END
  END est_data[28]
  PIN est_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.448 0.084 92.472 ;
    END
  END est_data[29]
  PIN est_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.056 0.084 97.08 ;
    END
  END est_data[2]
  PIN est_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.312 0.084 93.336 ;
    END
  END est_data[30]
  PIN est_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.624 0.084 90.648 ;
    END
  END est_data[31]
  PIN est_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.832 0.084 92.856 ;
    END
  END est_data[32]
  PIN est_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.488 0.084 91.512 ;
    END
  END est_data[33]
  PIN est_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.248 0.084 97.272 ;
    END
  END est_data[34]
  PIN est_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.728 0.084 97.752 ;
    END
  END est_data[35]
  PIN est_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.152 0.084 97.176 ;
    END
  END est_data[36]
  PIN est_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.304 0.084 98.328 ;
    END
  END est_data[37]
  PIN est_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.992 0.084 89.016 ;
    END
  END est_data[38]
  PIN est_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.16 0.084 92.184 ;
    END
  END est_data[39]
  PIN est_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.4 0.084 98.424 ;
    END
  END est_data[3]
  PIN est_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.088 0.084 89.112 ;
    END
  END est_data[40]
  PIN est_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.016 0.084 98.04 ;
    END
  END est_data[41]
  PIN est_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.432 0.084 90.456 ;
    END
  END est_data[42]
  PIN est_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.44 0.084 97.464 ;
    END
  END est_data[43]
  PIN est_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.776 0.084 91.8 ;
    END
  END est_data[44]
  PIN est_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.144 0.084 90.168 ;
    END
  END est_data[45]
  PIN est_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.336 0.084 90.36 ;
    END
  END est_data[46]
  PIN est_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.968 0.084 91.992 ;
    END
  END est_data[47]
  PIN est_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.6 0.084 93.624 ;
    END
  END est_data[48]
  PIN est_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.24 0.084 90.264 ;
    END
  END est_data[49]
  PIN est_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.96 0.084 96.984 ;
    END
  END est_data[4]
  PIN est_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.408 0.084 93.432 ;
    END
  END est_data[50]
  PIN est_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.68 0.084 91.704 ;
    END
  END est_data[51]
  PIN est_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.64 0.084 92.664 ;
    END
  END est_data[52]
  PIN est_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.376 0.084 89.4 ;
    END
  END est_data[53]
  PIN est_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.256 0.084 92.28 ;
    END
  END est_data[54]
  PIN est_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.008 0.084 91.032 ;
    END
  END est_data[55]
  PIN est_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.928 0.084 92.952 ;
    END
  END est_data[56]
  PIN est_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.048 0.084 90.072 ;
    END
  END est_data[57]
  PIN est_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.352 0.084 92.376 ;
    END
  END est_data[58]
  PIN est_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.584 0.084 91.608 ;
    END
  END est_data[59]
  PIN est_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.344 0.084 97.368 ;
    END
  END est_data[5]
  PIN est_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.024 0.084 93.048 ;
    END
  END est_data[60]
  PIN est_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.952 0.084 89.976 ;
    END
  END est_data[61]
  PIN est_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.28 0.084 89.304 ;
    END
  END est_data[62]
  PIN est_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.392 0.084 91.416 ;
    END
  END est_data[63]
  PIN est_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.592 0.084 98.616 ;
    END
  END est_data[6]
  PIN est_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.688 0.084 98.712 ;
    END
  END est_data[7]
  PIN est_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.112 0.084 98.136 ;
    END
  END est_data[8]
  PIN est_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.92 0.084 97.944 ;
    END
  END est_data[9]
  PIN est_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.736 0.084 92.76 ;
    END
  END est_first
  PIN est_frame[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.6 0.084 129.624 ;
    END
  END est_frame[0]
  PIN est_frame[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.296 0.084 91.32 ;
    END
  END est_frame[1]
  PIN est_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.856 0.084 89.88 ;
    END
  END est_last
  PIN est_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.824 0.084 97.848 ;
    END
  END est_ready
  PIN est_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.632 0.084 97.656 ;
    END
  END est_valid
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.552 211.14 135.576 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.136 211.14 143.16 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.544 211.14 140.568 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.752 211.14 142.776 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 150.336 211.14 150.36 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.744 211.14 147.768 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.896 211.14 148.92 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.704 211.14 148.728 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.224 211.14 148.248 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 150.144 211.14 150.168 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 150.048 211.14 150.072 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 136.032 211.14 136.056 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 150.24 211.14 150.264 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.376 211.14 149.4 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.088 211.14 149.112 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.184 211.14 149.208 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.76 211.14 149.784 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.416 211.14 148.44 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.664 211.14 149.688 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.472 211.14 149.496 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.568 211.14 149.592 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.992 211.14 149.016 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 136.704 211.14 136.728 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.856 211.14 149.88 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.512 211.14 148.536 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.28 211.14 149.304 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.8 211.14 148.824 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 149.952 211.14 149.976 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.32 211.14 148.344 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.128 211.14 148.152 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.608 211.14 148.632 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 148.032 211.14 148.056 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 146.88 211.14 146.904 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 137.28 211.14 137.304 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.84 211.14 147.864 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.936 211.14 147.96 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.264 211.14 147.288 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.808 211.14 143.832 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.92 211.14 145.944 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.248 211.14 145.272 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.768 211.14 144.792 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144 211.14 144.024 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 133.824 211.14 133.848 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.168 211.14 135.192 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 138.048 211.14 138.072 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 133.248 211.14 133.272 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 132.192 211.14 132.216 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 138.144 211.14 138.168 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 136.128 211.14 136.152 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.36 211.14 135.384 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.264 211.14 135.288 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 137.568 211.14 137.592 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.696 211.14 141.72 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.312 211.14 141.336 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.08 211.14 142.104 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 139.68 211.14 139.704 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.024 211.14 141.048 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.832 211.14 140.856 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.216 211.14 141.24 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.928 211.14 140.952 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.352 211.14 140.376 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.408 211.14 141.432 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.04 211.14 143.064 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.792 211.14 141.816 ;
    END
  END result_data[9]
  PIN result_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 132.672 211.14 132.696 ;
    END
  END result_last
  PIN result_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 132.864 211.14 132.888 ;
    END
  END result_ready
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 132.768 211.14 132.792 ;
    END
  END result_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.536 151.926 133.56 152.01 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.736 151.926 128.76 152.01 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.296 151.926 127.32 152.01 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.44 151.926 121.464 152.01 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.632 151.926 121.656 152.01 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.016 151.926 122.04 152.01 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 151.926 121.56 152.01 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.488 151.926 127.512 152.01 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.832 151.926 128.856 152.01 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 151.926 129.048 152.01 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.216 151.926 129.24 152.01 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.928 151.926 128.952 152.01 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.64 151.926 128.664 152.01 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.528 151.926 126.552 152.01 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.064 151.926 128.088 152.01 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.432 151.926 126.456 152.01 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.624 151.926 126.648 152.01 ;
    END
  END ring_in_data[9]
  PIN ring_in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.16 151.926 128.184 152.01 ;
    END
  END ring_in_first
  PIN ring_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.824 151.926 121.848 152.01 ;
    END
  END ring_in_ready
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.728 151.926 121.752 152.01 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.304 151.926 134.328 152.01 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.608 151.926 136.632 152.01 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 151.926 137.496 152.01 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.784 151.926 134.808 152.01 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.84 151.926 135.864 152.01 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.904 151.926 131.928 152.01 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.68 151.926 127.704 152.01 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.352 151.926 128.376 152.01 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.72 151.926 126.744 152.01 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.912 151.926 126.936 152.01 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.112 151.926 134.136 152.01 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 151.926 137.592 152.01 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.664 151.926 137.688 152.01 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.264 151.926 135.288 152.01 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.376 151.926 137.4 152.01 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.28 151.926 137.304 152.01 ;
    END
  END ring_out_data[9]
  PIN ring_out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.12 151.926 129.144 152.01 ;
    END
  END ring_out_first
  PIN ring_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.096 151.926 120.12 152.01 ;
    END
  END ring_out_ready
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.808 151.926 119.832 152.01 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.096 151.926 108.12 152.01 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.064 151.926 104.088 152.01 ;
    END
  END rst_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.32 151.926 208.344 152.01 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.456 151.926 159.48 152.01 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.336 151.926 174.36 152.01 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.296 151.926 103.32 152.01 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.696 151.926 201.72 152.01 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.2 151.926 175.224 152.01 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.272 151.926 190.296 152.01 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.656 151.926 94.68 152.01 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.36 151.926 135.384 152.01 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.192 151.926 108.216 152.01 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.488 151.926 175.512 152.01 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.928 151.926 104.952 152.01 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.808 151.926 203.832 152.01 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.256 151.926 176.28 152.01 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.136 151.926 191.16 152.01 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.136 151.926 95.16 152.01 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.872 151.926 43.896 152.01 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.968 151.926 127.992 152.01 ;
    END
  END scan_out[7]
  PIN ts_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 134.016 211.14 134.04 ;
    END
  END ts_data[0]
  PIN ts_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.504 211.14 141.528 ;
    END
  END ts_data[10]
  PIN ts_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.6 211.14 141.624 ;
    END
  END ts_data[11]
  PIN ts_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.848 211.14 142.872 ;
    END
  END ts_data[12]
  PIN ts_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.424 211.14 143.448 ;
    END
  END ts_data[13]
  PIN ts_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.192 211.14 144.216 ;
    END
  END ts_data[14]
  PIN ts_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.632 211.14 145.656 ;
    END
  END ts_data[15]
  PIN ts_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 146.4 211.14 146.424 ;
    END
  END ts_data[16]
  PIN ts_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.456 211.14 147.48 ;
    END
  END ts_data[17]
  PIN ts_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.552 211.14 147.576 ;
    END
  END ts_data[18]
  PIN ts_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.648 211.14 147.672 ;
    END
  END ts_data[19]
  PIN ts_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 135.456 211.14 135.48 ;
    END
  END ts_data[1]
  PIN ts_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.36 211.14 147.384 ;
    END
  END ts_data[20]
  PIN ts_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.096 211.14 144.12 ;
    END
  END ts_data[21]
  PIN ts_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.712 211.14 143.736 ;
    END
  END ts_data[22]
  PIN ts_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.072 211.14 147.096 ;
    END
  END ts_data[23]
  PIN ts_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.056 211.14 145.08 ;
    END
  END ts_data[24]
  PIN ts_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.904 211.14 143.928 ;
    END
  END ts_data[25]
  PIN ts_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 147.168 211.14 147.192 ;
    END
  END ts_data[26]
  PIN ts_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 146.016 211.14 146.04 ;
    END
  END ts_data[27]
  PIN ts_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.96 211.14 144.984 ;
    END
  END ts_data[28]
  PIN ts_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 145.536 211.14 145.56 ;
    END
  END ts_data[29]
  PIN ts_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 136.224 211.14 136.248 ;
    END
  END ts_data[2]
  PIN ts_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.576 211.14 144.6 ;
    END
  END ts_data[30]
  PIN ts_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.864 211.14 144.888 ;
    END
  END ts_data[31]
  PIN ts_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.672 211.14 144.696 ;
    END
  END ts_data[32]
  PIN ts_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.56 211.14 142.584 ;
    END
  END ts_data[33]
  PIN ts_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 144.288 211.14 144.312 ;
    END
  END ts_data[34]
  PIN ts_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.52 211.14 143.544 ;
    END
  END ts_data[35]
  PIN ts_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.616 211.14 143.64 ;
    END
  END ts_data[36]
  PIN ts_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.328 211.14 143.352 ;
    END
  END ts_data[37]
  PIN ts_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 143.232 211.14 143.256 ;
    END
  END ts_data[38]
  PIN ts_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.944 211.14 142.968 ;
    END
  END ts_data[39]
  PIN ts_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 137.472 211.14 137.496 ;
    END
  END ts_data[3]
  PIN ts_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.464 211.14 142.488 ;
    END
  END ts_data[40]
  PIN ts_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.272 211.14 142.296 ;
    END
  END ts_data[41]
  PIN ts_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.736 211.14 140.76 ;
    END
  END ts_data[42]
  PIN ts_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.984 211.14 142.008 ;
    END
  END ts_data[43]
  PIN ts_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.368 211.14 142.392 ;
    END
  END ts_data[44]
  PIN ts_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 140.64 211.14 140.664 ;
    END
  END ts_data[45]
  PIN ts_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.888 211.14 141.912 ;
    END
  END ts_data[46]
  PIN ts_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 139.488 211.14 139.512 ;
    END
  END ts_data[47]
  PIN ts_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 137.376 211.14 137.4 ;
    END
  END ts_data[4]
  PIN ts_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.176 211.14 142.2 ;
    END
  END ts_data[5]
  PIN ts_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 141.12 211.14 141.144 ;
    END
  END ts_data[6]
  PIN ts_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 142.656 211.14 142.68 ;
    END
  END ts_data[7]
  PIN ts_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 139.584 211.14 139.608 ;
    END
  END ts_data[8]
  PIN ts_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 139.968 211.14 139.992 ;
    END
  END ts_data[9]
  PIN ts_frame[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.752 211.14 130.776 ;
    END
  END ts_frame[0]
  PIN ts_frame[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.464 211.14 130.488 ;
    END
  END ts_frame[1]
  PIN ts_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.656 211.14 130.68 ;
    END
  END ts_ready
  PIN ts_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.056 130.56 211.14 130.584 ;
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
