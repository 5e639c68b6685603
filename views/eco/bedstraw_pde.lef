# Written by make views (tools/write_views.tcl) from build/flow/results/ihp-sg13g2/bedstraw_pde/eco/6_final.odb, changed revision
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bedstraw_pde
  FOREIGN bedstraw_pde 0 0 ;
  CLASS BLOCK ;
  SIZE 4173.6 BY 892.08 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 445.83 0.84 446.25 ;
    END
  END clk_core
  PIN clk_fmt
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 445.83 4173.6 446.25 ;
    END
  END clk_fmt
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 340.83 0.84 341.25 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 382.83 0.84 383.25 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 387.03 0.84 387.45 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 391.23 0.84 391.65 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 395.43 0.84 395.85 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 399.63 0.84 400.05 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 403.83 0.84 404.25 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 408.03 0.84 408.45 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 412.23 0.84 412.65 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 416.43 0.84 416.85 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 420.63 0.84 421.05 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 345.03 0.84 345.45 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 424.83 0.84 425.25 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 429.03 0.84 429.45 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 433.23 0.84 433.65 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 437.43 0.84 437.85 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 441.63 0.84 442.05 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 450.03 0.84 450.45 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 454.23 0.84 454.65 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 458.43 0.84 458.85 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 462.63 0.84 463.05 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 466.83 0.84 467.25 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 349.23 0.84 349.65 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 471.03 0.84 471.45 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 475.23 0.84 475.65 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 479.43 0.84 479.85 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 483.63 0.84 484.05 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 487.83 0.84 488.25 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 492.03 0.84 492.45 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 496.23 0.84 496.65 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 500.43 0.84 500.85 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 504.63 0.84 505.05 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 508.83 0.84 509.25 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 353.43 0.84 353.85 ;
    END
  END in_data[3]
  PIN in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 513.03 0.84 513.45 ;
    END
  END in_data[40]
  PIN in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 517.23 0.84 517.65 ;
    END
  END in_data[41]
  PIN in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 521.43 0.84 521.85 ;
    END
  END in_data[42]
  PIN in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 525.63 0.84 526.05 ;
    END
  END in_data[43]
  PIN in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 529.83 0.84 530.25 ;
    END
  END in_data[44]
  PIN in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 534.03 0.84 534.45 ;
    END
  END in_data[45]
  PIN in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 538.23 0.84 538.65 ;
    END
  END in_data[46]
  PIN in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 542.43 0.84 542.85 ;
    END
  END in_data[47]
  PIN in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 546.63 0.84 547.05 ;
    END
  END in_data[48]
  PIN in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 550.83 0.84 551.25 ;
    END
  END in_data[49]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 357.63 0.84 358.05 ;
    END
  END in_data[4]
  PIN in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 555.03 0.84 555.45 ;
    END
  END in_data[50]
  PIN in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 559.23 0.84 559.65 ;
    END
  END in_data[51]
  PIN in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 563.43 0.84 563.85 ;
    END
  END in_data[52]
  PIN in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 567.63 0.84 568.05 ;
    END
  END in_data[53]
  PIN in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 571.83 0.84 572.25 ;
    END
  END in_data[54]
  PIN in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 576.03 0.84 576.45 ;
    END
  END in_data[55]
  PIN in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 580.23 0.84 580.65 ;
    END
  END in_data[56]
  PIN in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 584.43 0.84 584.85 ;
    END
  END in_data[57]
  PIN in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 588.63 0.84 589.05 ;
    END
  END in_data[58]
  PIN in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 592.83 0.84 593.25 ;
    END
  END in_data[59]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 361.83 0.84 362.25 ;
    END
  END in_data[5]
  PIN in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 597.03 0.84 597.45 ;
    END
  END in_data[60]
  PIN in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 601.23 0.84 601.65 ;
    END
  END in_data[61]
  PIN in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 605.43 0.84 605.85 ;
    END
  END in_data[62]
  PIN in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 609.63 0.84 610.05 ;
    END
  END in_data[63]
  PIN in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 613.83 0.84 614.25 ;
    END
  END in_data[64]
  PIN in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.03 0.84 618.45 ;
    END
  END in_data[65]
  PIN in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 622.23 0.84 622.65 ;
    END
  END in_data[66]
  PIN in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.43 0.84 626.85 ;
    END
  END in_data[67]
  PIN in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 630.63 0.84 631.05 ;
    END
  END in_data[68]
  PIN in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 634.83 0.84 635.25 ;
    END
  END in_data[69]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 366.03 0.84 366.45 ;
    END
  END in_data[6]
  PIN in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 639.03 0.84 639.45 ;
    END
  END in_data[70]
  PIN in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 643.23 0.84 643.65 ;
    END
  END in_data[71]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 370.23 0.84 370.65 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 374.43 0.84 374.85 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 378.63 0.84 379.05 ;
    END
  END in_data[9]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 336.63 0.84 337.05 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 332.43 0.84 332.85 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 307.23 4173.6 307.65 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 349.23 4173.6 349.65 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 353.43 4173.6 353.85 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 357.63 4173.6 358.05 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 361.83 4173.6 362.25 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 366.03 4173.6 366.45 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 370.23 4173.6 370.65 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 374.43 4173.6 374.85 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 378.63 4173.6 379.05 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 382.83 4173.6 383.25 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 387.03 4173.6 387.45 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 311.43 4173.6 311.85 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 391.23 4173.6 391.65 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 395.43 4173.6 395.85 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 399.63 4173.6 400.05 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 403.83 4173.6 404.25 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 408.03 4173.6 408.45 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 412.23 4173.6 412.65 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 416.43 4173.6 416.85 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 420.63 4173.6 421.05 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 424.83 4173.6 425.25 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 429.03 4173.6 429.45 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 315.63 4173.6 316.05 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 433.23 4173.6 433.65 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 437.43 4173.6 437.85 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 441.63 4173.6 442.05 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 450.03 4173.6 450.45 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 454.23 4173.6 454.65 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 458.43 4173.6 458.85 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 462.63 4173.6 463.05 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 466.83 4173.6 467.25 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 471.03 4173.6 471.45 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 475.23 4173.6 475.65 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 319.83 4173.6 320.25 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 479.43 4173.6 479.85 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 483.63 4173.6 484.05 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 487.83 4173.6 488.25 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 492.03 4173.6 492.45 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 496.23 4173.6 496.65 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 500.43 4173.6 500.85 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 504.63 4173.6 505.05 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 508.83 4173.6 509.25 ;
    END
  END out_data[47]
  PIN out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 513.03 4173.6 513.45 ;
    END
  END out_data[48]
  PIN out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 517.23 4173.6 517.65 ;
    END
  END out_data[49]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 324.03 4173.6 324.45 ;
    END
  END out_data[4]
  PIN out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 521.43 4173.6 521.85 ;
    END
  END out_data[50]
  PIN out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 525.63 4173.6 526.05 ;
    END
  END out_data[51]
  PIN out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 529.83 4173.6 530.25 ;
    END
  END out_data[52]
  PIN out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 534.03 4173.6 534.45 ;
    END
  END out_data[53]
  PIN out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 538.23 4173.6 538.65 ;
    END
  END out_data[54]
  PIN out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 542.43 4173.6 542.85 ;
    END
  END out_data[55]
  PIN out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 546.63 4173.6 547.05 ;
    END
  END out_data[56]
  PIN out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 550.83 4173.6 551.25 ;
    END
  END out_data[57]
  PIN out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 555.03 4173.6 555.45 ;
    END
  END out_data[58]
  PIN out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 559.23 4173.6 559.65 ;
    END
  END out_data[59]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 328.23 4173.6 328.65 ;
    END
  END out_data[5]
  PIN out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 563.43 4173.6 563.85 ;
    END
  END out_data[60]
  PIN out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 567.63 4173.6 568.05 ;
    END
  END out_data[61]
  PIN out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 571.83 4173.6 572.25 ;
    END
  END out_data[62]
  PIN out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 576.03 4173.6 576.45 ;
    END
  END out_data[63]
  PIN out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 580.23 4173.6 580.65 ;
    END
  END out_data[64]
  PIN out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 584.43 4173.6 584.85 ;
    END
  END out_data[65]
  PIN out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 588.63 4173.6 589.05 ;
    END
  END out_data[66]
  PIN out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 592.83 4173.6 593.25 ;
    END
  END out_data[67]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 332.43 4173.6 332.85 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 336.63 4173.6 337.05 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 340.83 4173.6 341.25 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 345.03 4173.6 345.45 ;
    END
  END out_data[9]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 303.03 4173.6 303.45 ;
    END
  END out_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 298.83 4173.6 299.25 ;
    END
  END out_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 328.23 0.84 328.65 ;
    END
  END rst_core_n
  PIN rst_fmt_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 324.03 0.84 324.45 ;
    END
  END rst_fmt_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 315.63 0.84 316.05 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 248.43 0.84 248.85 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 252.63 0.84 253.05 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 256.83 0.84 257.25 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 261.03 0.84 261.45 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 265.23 0.84 265.65 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 269.43 0.84 269.85 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 273.63 0.84 274.05 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 277.83 0.84 278.25 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.03 0.84 282.45 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 286.23 0.84 286.65 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 290.43 0.84 290.85 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 294.63 0.84 295.05 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 298.83 0.84 299.25 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 303.03 0.84 303.45 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 307.23 0.84 307.65 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 311.43 0.84 311.85 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 319.83 0.84 320.25 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  4104.98 3.56 4107.18 888.52 ;
        RECT  4029.38 3.56 4031.58 888.52 ;
        RECT  3953.78 3.56 3955.98 888.52 ;
        RECT  3878.18 3.56 3880.38 888.52 ;
        RECT  3802.58 3.56 3804.78 888.52 ;
        RECT  3726.98 3.56 3729.18 888.52 ;
        RECT  3651.38 3.56 3653.58 888.52 ;
        RECT  3575.78 3.56 3577.98 888.52 ;
        RECT  3500.18 3.56 3502.38 888.52 ;
        RECT  3424.58 3.56 3426.78 888.52 ;
        RECT  3348.98 3.56 3351.18 888.52 ;
        RECT  3273.38 3.56 3275.58 888.52 ;
        RECT  3197.78 3.56 3199.98 888.52 ;
        RECT  3122.18 3.56 3124.38 888.52 ;
        RECT  3046.58 3.56 3048.78 888.52 ;
        RECT  2970.98 3.56 2973.18 888.52 ;
        RECT  2895.38 3.56 2897.58 888.52 ;
        RECT  2819.78 3.56 2821.98 888.52 ;
        RECT  2744.18 3.56 2746.38 888.52 ;
        RECT  2668.58 3.56 2670.78 888.52 ;
        RECT  2592.98 3.56 2595.18 888.52 ;
        RECT  2517.38 3.56 2519.58 888.52 ;
        RECT  2441.78 3.56 2443.98 888.52 ;
        RECT  2366.18 3.56 2368.38 888.52 ;
        RECT  2290.58 3.56 2292.78 888.52 ;
        RECT  2214.98 3.56 2217.18 888.52 ;
        RECT  2139.38 3.56 2141.58 888.52 ;
        RECT  2063.78 3.56 2065.98 888.52 ;
        RECT  1988.18 3.56 1990.38 888.52 ;
        RECT  1912.58 3.56 1914.78 888.52 ;
        RECT  1836.98 3.56 1839.18 888.52 ;
        RECT  1761.38 3.56 1763.58 888.52 ;
        RECT  1685.78 3.56 1687.98 888.52 ;
        RECT  1610.18 3.56 1612.38 888.52 ;
        RECT  1534.58 3.56 1536.78 888.52 ;
        RECT  1458.98 3.56 1461.18 888.52 ;
        RECT  1383.38 3.56 1385.58 888.52 ;
        RECT  1307.78 3.56 1309.98 888.52 ;
        RECT  1232.18 3.56 1234.38 888.52 ;
        RECT  1156.58 3.56 1158.78 888.52 ;
        RECT  1080.98 3.56 1083.18 888.52 ;
        RECT  1005.38 3.56 1007.58 888.52 ;
        RECT  929.78 3.56 931.98 888.52 ;
        RECT  854.18 3.56 856.38 888.93 ;
        RECT  778.58 3.56 780.78 888.93 ;
        RECT  702.98 3.56 705.18 888.93 ;
        RECT  627.38 3.56 629.58 888.93 ;
        RECT  551.78 3.56 553.98 888.93 ;
        RECT  476.18 3.56 478.38 888.93 ;
        RECT  400.58 3.56 402.78 888.93 ;
        RECT  324.98 3.56 327.18 888.93 ;
        RECT  249.38 3.56 251.58 888.93 ;
        RECT  173.78 3.56 175.98 888.93 ;
        RECT  98.18 3.56 100.38 888.93 ;
        RECT  22.58 3.56 24.78 888.93 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  4142.78 3.56 4144.98 888.52 ;
        RECT  4067.18 3.56 4069.38 888.52 ;
        RECT  3991.58 3.56 3993.78 888.52 ;
        RECT  3915.98 3.56 3918.18 888.52 ;
        RECT  3840.38 3.56 3842.58 888.52 ;
        RECT  3764.78 3.56 3766.98 888.52 ;
        RECT  3689.18 3.56 3691.38 888.52 ;
        RECT  3613.58 3.56 3615.78 888.52 ;
        RECT  3537.98 3.56 3540.18 888.52 ;
        RECT  3462.38 3.56 3464.58 888.52 ;
        RECT  3386.78 3.56 3388.98 888.52 ;
        RECT  3311.18 3.56 3313.38 888.52 ;
        RECT  3235.58 3.56 3237.78 888.52 ;
        RECT  3159.98 3.56 3162.18 888.52 ;
        RECT  3084.38 3.56 3086.58 888.52 ;
        RECT  3008.78 3.56 3010.98 888.52 ;
        RECT  2933.18 3.56 2935.38 888.52 ;
        RECT  2857.58 3.56 2859.78 888.52 ;
        RECT  2781.98 3.56 2784.18 888.52 ;
        RECT  2706.38 3.56 2708.58 888.52 ;
        RECT  2630.78 3.56 2632.98 888.52 ;
        RECT  2555.18 3.56 2557.38 888.52 ;
        RECT  2479.58 3.56 2481.78 888.52 ;
        RECT  2403.98 3.56 2406.18 888.52 ;
        RECT  2328.38 3.56 2330.58 888.52 ;
        RECT  2252.78 3.56 2254.98 888.52 ;
        RECT  2177.18 3.56 2179.38 888.52 ;
        RECT  2101.58 3.56 2103.78 888.52 ;
        RECT  2025.98 3.56 2028.18 888.52 ;
        RECT  1950.38 3.56 1952.58 888.52 ;
        RECT  1874.78 3.56 1876.98 888.52 ;
        RECT  1799.18 3.56 1801.38 888.52 ;
        RECT  1723.58 3.56 1725.78 888.52 ;
        RECT  1647.98 3.56 1650.18 888.52 ;
        RECT  1572.38 3.56 1574.58 888.52 ;
        RECT  1496.78 3.56 1498.98 888.52 ;
        RECT  1421.18 3.56 1423.38 888.52 ;
        RECT  1345.58 3.56 1347.78 888.52 ;
        RECT  1269.98 3.56 1272.18 888.52 ;
        RECT  1194.38 3.56 1196.58 888.52 ;
        RECT  1118.78 3.56 1120.98 888.52 ;
        RECT  1043.18 3.56 1045.38 888.52 ;
        RECT  967.58 3.56 969.78 888.52 ;
        RECT  891.98 3.56 894.18 888.52 ;
        RECT  816.38 3.56 818.58 888.52 ;
        RECT  740.78 3.56 742.98 888.52 ;
        RECT  665.18 3.56 667.38 888.52 ;
        RECT  589.58 3.56 591.78 888.52 ;
        RECT  513.98 3.56 516.18 888.52 ;
        RECT  438.38 3.56 440.58 888.52 ;
        RECT  362.78 3.56 364.98 888.52 ;
        RECT  287.18 3.56 289.38 888.52 ;
        RECT  211.58 3.56 213.78 888.52 ;
        RECT  135.98 3.56 138.18 888.52 ;
        RECT  60.38 3.56 62.58 888.52 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 3.56 4173.6 888.93 ;
    LAYER Metal2 ;
     RECT  0 3.56 4173.6 888.93 ;
    LAYER Metal3 ;
     RECT  0 3.56 4173.6 888.93 ;
    LAYER Metal4 ;
     RECT  0 3.56 4173.6 888.93 ;
    LAYER Metal5 ;
     RECT  0 3.56 4173.6 888.93 ;
    LAYER TopMetal1 ;
     RECT  0.000 3.560 22.580 888.930 ;
     RECT  24.780 3.560 60.380 888.930 ;
     RECT  60.380 888.520 62.580 888.930 ;
     RECT  62.580 3.560 98.180 888.930 ;
     RECT  100.380 3.560 135.980 888.930 ;
     RECT  135.980 888.520 138.180 888.930 ;
     RECT  138.180 3.560 173.780 888.930 ;
     RECT  175.980 3.560 211.580 888.930 ;
     RECT  211.580 888.520 213.780 888.930 ;
     RECT  213.780 3.560 249.380 888.930 ;
     RECT  251.580 3.560 287.180 888.930 ;
     RECT  287.180 888.520 289.380 888.930 ;
     RECT  289.380 3.560 324.980 888.930 ;
     RECT  327.180 3.560 362.780 888.930 ;
     RECT  362.780 888.520 364.980 888.930 ;
     RECT  364.980 3.560 400.580 888.930 ;
     RECT  402.780 3.560 438.380 888.930 ;
     RECT  438.380 888.520 440.580 888.930 ;
     RECT  440.580 3.560 476.180 888.930 ;
     RECT  478.380 3.560 513.980 888.930 ;
     RECT  513.980 888.520 516.180 888.930 ;
     RECT  516.180 3.560 551.780 888.930 ;
     RECT  553.980 3.560 589.580 888.930 ;
     RECT  589.580 888.520 591.780 888.930 ;
     RECT  591.780 3.560 627.380 888.930 ;
     RECT  629.580 3.560 665.180 888.930 ;
     RECT  665.180 888.520 667.380 888.930 ;
     RECT  667.380 3.560 702.980 888.930 ;
     RECT  705.180 3.560 740.780 888.930 ;
     RECT  740.780 888.520 742.980 888.930 ;
     RECT  742.980 3.560 778.580 888.930 ;
     RECT  780.780 3.560 816.380 888.930 ;
     RECT  816.380 888.520 818.580 888.930 ;
     RECT  818.580 3.560 854.180 888.930 ;
     RECT  856.380 3.560 891.980 888.930 ;
     RECT  891.980 888.520 894.180 888.930 ;
     RECT  894.180 3.560 929.780 888.930 ;
     RECT  929.780 888.520 931.980 888.930 ;
     RECT  931.980 3.560 967.580 888.930 ;
     RECT  967.580 888.520 969.780 888.930 ;
     RECT  969.780 3.560 1005.380 888.930 ;
     RECT  1005.380 888.520 1007.580 888.930 ;
     RECT  1007.580 3.560 1043.180 888.930 ;
     RECT  1043.180 888.520 1045.380 888.930 ;
     RECT  1045.380 3.560 1080.980 888.930 ;
     RECT  1080.980 888.520 1083.180 888.930 ;
     RECT  1083.180 3.560 1118.780 888.930 ;
     RECT  1118.780 888.520 1120.980 888.930 ;
     RECT  1120.980 3.560 1156.580 888.930 ;
     RECT  1156.580 888.520 1158.780 888.930 ;
     RECT  1158.780 3.560 1194.380 888.930 ;
     RECT  1194.380 888.520 1196.580 888.930 ;
     RECT  1196.580 3.560 1232.180 888.930 ;
     RECT  1232.180 888.520 1234.380 888.930 ;
     RECT  1234.380 3.560 1269.980 888.930 ;
     RECT  1269.980 888.520 1272.180 888.930 ;
     RECT  1272.180 3.560 1307.780 888.930 ;
     RECT  1307.780 888.520 1309.980 888.930 ;
     RECT  1309.980 3.560 1345.580 888.930 ;
     RECT  1345.580 888.520 1347.780 888.930 ;
     RECT  1347.780 3.560 1383.380 888.930 ;
     RECT  1383.380 888.520 1385.580 888.930 ;
     RECT  1385.580 3.560 1421.180 888.930 ;
     RECT  1421.180 888.520 1423.380 888.930 ;
     RECT  1423.380 3.560 1458.980 888.930 ;
     RECT  1458.980 888.520 1461.180 888.930 ;
     RECT  1461.180 3.560 1496.780 888.930 ;
     RECT  1496.780 888.520 1498.980 888.930 ;
     RECT  1498.980 3.560 1534.580 888.930 ;
     RECT  1534.580 888.520 1536.780 888.930 ;
     RECT  1536.780 3.560 1572.380 888.930 ;
     RECT  1572.380 888.520 1574.580 888.930 ;
     RECT  1574.580 3.560 1610.180 888.930 ;
     RECT  1610.180 888.520 1612.380 888.930 ;
     RECT  1612.380 3.560 1647.980 888.930 ;
     RECT  1647.980 888.520 1650.180 888.930 ;
     RECT  1650.180 3.560 1685.780 888.930 ;
     RECT  1685.780 888.520 1687.980 888.930 ;
     RECT  1687.980 3.560 1723.580 888.930 ;
     RECT  1723.580 888.520 1725.780 888.930 ;
     RECT  1725.780 3.560 1761.380 888.930 ;
     RECT  1761.380 888.520 1763.580 888.930 ;
     RECT  1763.580 3.560 1799.180 888.930 ;
     RECT  1799.180 888.520 1801.380 888.930 ;
     RECT  1801.380 3.560 1836.980 888.930 ;
     RECT  1836.980 888.520 1839.180 888.930 ;
     RECT  1839.180 3.560 1874.780 888.930 ;
     RECT  1874.780 888.520 1876.980 888.930 ;
     RECT  1876.980 3.560 1912.580 888.930 ;
     RECT  1912.580 888.520 1914.780 888.930 ;
     RECT  1914.780 3.560 1950.380 888.930 ;
     RECT  1950.380 888.520 1952.580 888.930 ;
     RECT  1952.580 3.560 1988.180 888.930 ;
     RECT  1988.180 888.520 1990.380 888.930 ;
     RECT  1990.380 3.560 2025.980 888.930 ;
     RECT  2025.980 888.520 2028.180 888.930 ;
     RECT  2028.180 3.560 2063.780 888.930 ;
     RECT  2063.780 888.520 2065.980 888.930 ;
     RECT  2065.980 3.560 2101.580 888.930 ;
     RECT  2101.580 888.520 2103.780 888.930 ;
     RECT  2103.780 3.560 2139.380 888.930 ;
     RECT  2139.380 888.520 2141.580 888.930 ;
     RECT  2141.580 3.560 2177.180 888.930 ;
     RECT  2177.180 888.520 2179.380 888.930 ;
     RECT  2179.380 3.560 2214.980 888.930 ;
     RECT  2214.980 888.520 2217.180 888.930 ;
     RECT  2217.180 3.560 2252.780 888.930 ;
     RECT  2252.780 888.520 2254.980 888.930 ;
     RECT  2254.980 3.560 2290.580 888.930 ;
     RECT  2290.580 888.520 2292.780 888.930 ;
     RECT  2292.780 3.560 2328.380 888.930 ;
     RECT  2328.380 888.520 2330.580 888.930 ;
     RECT  2330.580 3.560 2366.180 888.930 ;
     RECT  2366.180 888.520 2368.380 888.930 ;
     RECT  2368.380 3.560 2403.980 888.930 ;
     RECT  2403.980 888.520 2406.180 888.930 ;
     RECT  2406.180 3.560 2441.780 888.930 ;
     RECT  2441.780 888.520 2443.980 888.930 ;
     RECT  2443.980 3.560 2479.580 888.930 ;
     RECT  2479.580 888.520 2481.780 888.930 ;
     RECT  2481.780 3.560 2517.380 888.930 ;
     RECT  2517.380 888.520 2519.580 888.930 ;
     RECT  2519.580 3.560 2555.180 888.930 ;
     RECT  2555.180 888.520 2557.380 888.930 ;
     RECT  2557.380 3.560 2592.980 888.930 ;
     RECT  2592.980 888.520 2595.180 888.930 ;
     RECT  2595.180 3.560 2630.780 888.930 ;
     RECT  2630.780 888.520 2632.980 888.930 ;
     RECT  2632.980 3.560 2668.580 888.930 ;
     RECT  2668.580 888.520 2670.780 888.930 ;
     RECT  2670.780 3.560 2706.380 888.930 ;
     RECT  2706.380 888.520 2708.580 888.930 ;
     RECT  2708.580 3.560 2744.180 888.930 ;
     RECT  2744.180 888.520 2746.380 888.930 ;
     RECT  2746.380 3.560 2781.980 888.930 ;
     RECT  2781.980 888.520 2784.180 888.930 ;
     RECT  2784.180 3.560 2819.780 888.930 ;
     RECT  2819.780 888.520 2821.980 888.930 ;
     RECT  2821.980 3.560 2857.580 888.930 ;
     RECT  2857.580 888.520 2859.780 888.930 ;
     RECT  2859.780 3.560 2895.380 888.930 ;
     RECT  2895.380 888.520 2897.580 888.930 ;
     RECT  2897.580 3.560 2933.180 888.930 ;
     RECT  2933.180 888.520 2935.380 888.930 ;
     RECT  2935.380 3.560 2970.980 888.930 ;
     RECT  2970.980 888.520 2973.180 888.930 ;
     RECT  2973.180 3.560 3008.780 888.930 ;
     RECT  3008.780 888.520 3010.980 888.930 ;
     RECT  3010.980 3.560 3046.580 888.930 ;
     RECT  3046.580 888.520 3048.780 888.930 ;
     RECT  3048.780 3.560 3084.380 888.930 ;
     RECT  3084.380 888.520 3086.580 888.930 ;
     RECT  3086.580 3.560 3122.180 888.930 ;
     RECT  3122.180 888.520 3124.380 888.930 ;
     RECT  3124.380 3.560 3159.980 888.930 ;
     RECT  3159.980 888.520 3162.180 888.930 ;
     RECT  3162.180 3.560 3197.780 888.930 ;
     RECT  3197.780 888.520 3199.980 888.930 ;
     RECT  3199.980 3.560 3235.580 888.930 ;
     RECT  3235.580 888.520 3237.780 888.930 ;
     RECT  3237.780 3.560 3273.380 888.930 ;
     RECT  3273.380 888.520 3275.580 888.930 ;
     RECT  3275.580 3.560 3311.180 888.930 ;
     RECT  3311.180 888.520 3313.380 888.930 ;
     RECT  3313.380 3.560 3348.980 888.930 ;
     RECT  3348.980 888.520 3351.180 888.930 ;
     RECT  3351.180 3.560 3386.780 888.930 ;
     RECT  3386.780 888.520 3388.980 888.930 ;
     RECT  3388.980 3.560 3424.580 888.930 ;
     RECT  3424.580 888.520 3426.780 888.930 ;
     RECT  3426.780 3.560 3462.380 888.930 ;
     RECT  3462.380 888.520 3464.580 888.930 ;
     RECT  3464.580 3.560 3500.180 888.930 ;
     RECT  3500.180 888.520 3502.380 888.930 ;
     RECT  3502.380 3.560 3537.980 888.930 ;
     RECT  3537.980 888.520 3540.180 888.930 ;
     RECT  3540.180 3.560 3575.780 888.930 ;
     RECT  3575.780 888.520 3577.980 888.930 ;
     RECT  3577.980 3.560 3613.580 888.930 ;
     RECT  3613.580 888.520 3615.780 888.930 ;
     RECT  3615.780 3.560 3651.380 888.930 ;
     RECT  3651.380 888.520 3653.580 888.930 ;
     RECT  3653.580 3.560 3689.180 888.930 ;
     RECT  3689.180 888.520 3691.380 888.930 ;
     RECT  3691.380 3.560 3726.980 888.930 ;
     RECT  3726.980 888.520 3729.180 888.930 ;
     RECT  3729.180 3.560 3764.780 888.930 ;
     RECT  3764.780 888.520 3766.980 888.930 ;
     RECT  3766.980 3.560 3802.580 888.930 ;
     RECT  3802.580 888.520 3804.780 888.930 ;
     RECT  3804.780 3.560 3840.380 888.930 ;
     RECT  3840.380 888.520 3842.580 888.930 ;
     RECT  3842.580 3.560 3878.180 888.930 ;
     RECT  3878.180 888.520 3880.380 888.930 ;
     RECT  3880.380 3.560 3915.980 888.930 ;
     RECT  3915.980 888.520 3918.180 888.930 ;
     RECT  3918.180 3.560 3953.780 888.930 ;
     RECT  3953.780 888.520 3955.980 888.930 ;
     RECT  3955.980 3.560 3991.580 888.930 ;
     RECT  3991.580 888.520 3993.780 888.930 ;
     RECT  3993.780 3.560 4029.380 888.930 ;
     RECT  4029.380 888.520 4031.580 888.930 ;
     RECT  4031.580 3.560 4067.180 888.930 ;
     RECT  4067.180 888.520 4069.380 888.930 ;
     RECT  4069.380 3.560 4104.980 888.930 ;
     RECT  4104.980 888.520 4107.180 888.930 ;
     RECT  4107.180 3.560 4142.780 888.930 ;
     RECT  4142.780 888.520 4144.980 888.930 ;
     RECT  4144.980 3.560 4173.600 888.930 ;
  END
END bedstraw_pde
END LIBRARY
