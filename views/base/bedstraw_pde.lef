# Written by make views (tools/write_views.tcl) from build/flow/results/ihp-sg13g2/bedstraw_pde/base/6_final.odb, base revision
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bedstraw_pde
  FOREIGN bedstraw_pde 0 0 ;
  CLASS BLOCK ;
  SIZE 4173.6 BY 876.96 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 438.27 0.84 438.69 ;
    END
  END clk_core
  PIN clk_fmt
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 438.27 4173.6 438.69 ;
    END
  END clk_fmt
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 333.27 0.84 333.69 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 375.27 0.84 375.69 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 379.47 0.84 379.89 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 383.67 0.84 384.09 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 387.87 0.84 388.29 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 392.07 0.84 392.49 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 396.27 0.84 396.69 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 400.47 0.84 400.89 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 404.67 0.84 405.09 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 408.87 0.84 409.29 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 413.07 0.84 413.49 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 337.47 0.84 337.89 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 417.27 0.84 417.69 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 421.47 0.84 421.89 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 425.67 0.84 426.09 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 429.87 0.84 430.29 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 434.07 0.84 434.49 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 442.47 0.84 442.89 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 446.67 0.84 447.09 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 450.87 0.84 451.29 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 455.07 0.84 455.49 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 459.27 0.84 459.69 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 341.67 0.84 342.09 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 463.47 0.84 463.89 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 467.67 0.84 468.09 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 471.87 0.84 472.29 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 476.07 0.84 476.49 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 480.27 0.84 480.69 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 484.47 0.84 484.89 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 488.67 0.84 489.09 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 492.87 0.84 493.29 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 497.07 0.84 497.49 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 501.27 0.84 501.69 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 345.87 0.84 346.29 ;
    END
  END in_data[3]
  PIN in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 505.47 0.84 505.89 ;
    END
  END in_data[40]
  PIN in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 509.67 0.84 510.09 ;
    END
  END in_data[41]
  PIN in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 513.87 0.84 514.29 ;
    END
  END in_data[42]
  PIN in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 518.07 0.84 518.49 ;
    END
  END in_data[43]
  PIN in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 522.27 0.84 522.69 ;
    END
  END in_data[44]
  PIN in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 526.47 0.84 526.89 ;
    END
  END in_data[45]
  PIN in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 530.67 0.84 531.09 ;
    END
  END in_data[46]
  PIN in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 534.87 0.84 535.29 ;
    END
  END in_data[47]
  PIN in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 539.07 0.84 539.49 ;
    END
  END in_data[48]
  PIN in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 543.27 0.84 543.69 ;
    END
  END in_data[49]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 350.07 0.84 350.49 ;
    END
  END in_data[4]
  PIN in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 547.47 0.84 547.89 ;
    END
  END in_data[50]
  PIN in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 551.67 0.84 552.09 ;
    END
  END in_data[51]
  PIN in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 555.87 0.84 556.29 ;
    END
  END in_data[52]
  PIN in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 560.07 0.84 560.49 ;
    END
  END in_data[53]
  PIN in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 564.27 0.84 564.69 ;
    END
  END in_data[54]
  PIN in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 568.47 0.84 568.89 ;
    END
  END in_data[55]
  PIN in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 572.67 0.84 573.09 ;
    END
  END in_data[56]
  PIN in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 576.87 0.84 577.29 ;
    END
  END in_data[57]
  PIN in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 581.07 0.84 581.49 ;
    END
  END in_data[58]
  PIN in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 585.27 0.84 585.69 ;
    END
  END in_data[59]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 354.27 0.84 354.69 ;
    END
  END in_data[5]
  PIN in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 589.47 0.84 589.89 ;
    END
  END in_data[60]
  PIN in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 593.67 0.84 594.09 ;
    END
  END in_data[61]
  PIN in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 597.87 0.84 598.29 ;
    END
  END in_data[62]
  PIN in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 602.07 0.84 602.49 ;
    END
  END in_data[63]
  PIN in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 606.27 0.84 606.69 ;
    END
  END in_data[64]
  PIN in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 610.47 0.84 610.89 ;
    END
  END in_data[65]
  PIN in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 614.67 0.84 615.09 ;
    END
  END in_data[66]
  PIN in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.87 0.84 619.29 ;
    END
  END in_data[67]
  PIN in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 623.07 0.84 623.49 ;
    END
  END in_data[68]
  PIN in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 627.27 0.84 627.69 ;
    END
  END in_data[69]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 358.47 0.84 358.89 ;
    END
  END in_data[6]
  PIN in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 631.47 0.84 631.89 ;
    END
  END in_data[70]
  PIN in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 635.67 0.84 636.09 ;
    END
  END in_data[71]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 362.67 0.84 363.09 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 366.87 0.84 367.29 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 371.07 0.84 371.49 ;
    END
  END in_data[9]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 329.07 0.84 329.49 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 324.87 0.84 325.29 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 299.67 4173.6 300.09 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 341.67 4173.6 342.09 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 345.87 4173.6 346.29 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 350.07 4173.6 350.49 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 354.27 4173.6 354.69 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 358.47 4173.6 358.89 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 362.67 4173.6 363.09 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 366.87 4173.6 367.29 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 371.07 4173.6 371.49 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 375.27 4173.6 375.69 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 379.47 4173.6 379.89 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 303.87 4173.6 304.29 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 383.67 4173.6 384.09 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 387.87 4173.6 388.29 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 392.07 4173.6 392.49 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 396.27 4173.6 396.69 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 400.47 4173.6 400.89 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 404.67 4173.6 405.09 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 408.87 4173.6 409.29 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 413.07 4173.6 413.49 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 417.27 4173.6 417.69 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 421.47 4173.6 421.89 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 308.07 4173.6 308.49 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 425.67 4173.6 426.09 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 429.87 4173.6 430.29 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 434.07 4173.6 434.49 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 442.47 4173.6 442.89 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 446.67 4173.6 447.09 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 450.87 4173.6 451.29 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 455.07 4173.6 455.49 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 459.27 4173.6 459.69 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 463.47 4173.6 463.89 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 467.67 4173.6 468.09 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 312.27 4173.6 312.69 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 471.87 4173.6 472.29 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 476.07 4173.6 476.49 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 480.27 4173.6 480.69 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 484.47 4173.6 484.89 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 488.67 4173.6 489.09 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 492.87 4173.6 493.29 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 497.07 4173.6 497.49 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 501.27 4173.6 501.69 ;
    END
  END out_data[47]
  PIN out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 505.47 4173.6 505.89 ;
    END
  END out_data[48]
  PIN out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 509.67 4173.6 510.09 ;
    END
  END out_data[49]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 316.47 4173.6 316.89 ;
    END
  END out_data[4]
  PIN out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 513.87 4173.6 514.29 ;
    END
  END out_data[50]
  PIN out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 518.07 4173.6 518.49 ;
    END
  END out_data[51]
  PIN out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 522.27 4173.6 522.69 ;
    END
  END out_data[52]
  PIN out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 526.47 4173.6 526.89 ;
    END
  END out_data[53]
  PIN out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 530.67 4173.6 531.09 ;
    END
  END out_data[54]
  PIN out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 534.87 4173.6 535.29 ;
    END
  END out_data[55]
  PIN out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 539.07 4173.6 539.49 ;
    END
  END out_data[56]
  PIN out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 543.27 4173.6 543.69 ;
    END
  END out_data[57]
  PIN out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 547.47 4173.6 547.89 ;
    END
  END out_data[58]
  PIN out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 551.67 4173.6 552.09 ;
    END
  END out_data[59]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 320.67 4173.6 321.09 ;
    END
  END out_data[5]
  PIN out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 555.87 4173.6 556.29 ;
    END
  END out_data[60]
  PIN out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 560.07 4173.6 560.49 ;
    END
  END out_data[61]
  PIN out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 564.27 4173.6 564.69 ;
    END
  END out_data[62]
  PIN out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 568.47 4173.6 568.89 ;
    END
  END out_data[63]
  PIN out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 572.67 4173.6 573.09 ;
    END
  END out_data[64]
  PIN out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 576.87 4173.6 577.29 ;
    END
  END out_data[65]
  PIN out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 581.07 4173.6 581.49 ;
    END
  END out_data[66]
  PIN out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 585.27 4173.6 585.69 ;
    END
  END out_data[67]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 324.87 4173.6 325.29 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 329.07 4173.6 329.49 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 333.27 4173.6 333.69 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 337.47 4173.6 337.89 ;
    END
  END out_data[9]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  4172.76 295.47 4173.6 295.89 ;
    END
  END out_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4172.76 291.27 4173.6 291.69 ;
    END
  END out_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 320.67 0.84 321.09 ;
    END
  END rst_core_n
  PIN rst_fmt_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 316.47 0.84 316.89 ;
    END
  END rst_fmt_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 308.07 0.84 308.49 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 240.87 0.84 241.29 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 245.07 0.84 245.49 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 249.27 0.84 249.69 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 253.47 0.84 253.89 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 257.67 0.84 258.09 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 261.87 0.84 262.29 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 266.07 0.84 266.49 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 270.27 0.84 270.69 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 274.47 0.84 274.89 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 278.67 0.84 279.09 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.87 0.84 283.29 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 287.07 0.84 287.49 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 291.27 0.84 291.69 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 295.47 0.84 295.89 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 299.67 0.84 300.09 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 303.87 0.84 304.29 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 312.27 0.84 312.69 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  4104.98 3.56 4107.18 873.4 ;
        RECT  4029.38 3.56 4031.58 873.4 ;
        RECT  3953.78 3.56 3955.98 873.4 ;
        RECT  3878.18 3.56 3880.38 873.4 ;
        RECT  3802.58 3.56 3804.78 873.4 ;
        RECT  3726.98 3.56 3729.18 873.4 ;
        RECT  3651.38 3.56 3653.58 873.4 ;
        RECT  3575.78 3.56 3577.98 873.4 ;
        RECT  3500.18 3.56 3502.38 873.4 ;
        RECT  3424.58 3.56 3426.78 873.4 ;
        RECT  3348.98 3.56 3351.18 873.4 ;
        RECT  3273.38 3.56 3275.58 873.4 ;
        RECT  3197.78 3.56 3199.98 873.4 ;
        RECT  3122.18 3.56 3124.38 873.4 ;
        RECT  3046.58 3.56 3048.78 873.4 ;
        RECT  2970.98 3.56 2973.18 873.4 ;
        RECT  2895.38 3.56 2897.58 873.4 ;
        RECT  2819.78 3.56 2821.98 873.4 ;
        RECT  2744.18 3.56 2746.38 873.4 ;
        RECT  2668.58 3.56 2670.78 873.4 ;
        RECT  2592.98 3.56 2595.18 873.4 ;
        RECT  2517.38 3.56 2519.58 873.4 ;
        RECT  2441.78 3.56 2443.98 873.4 ;
        RECT  2366.18 3.56 2368.38 873.4 ;
        RECT  2290.58 3.56 2292.78 873.4 ;
        RECT  2214.98 3.56 2217.18 873.4 ;
        RECT  2139.38 3.56 2141.58 873.4 ;
        RECT  2063.78 3.56 2065.98 873.4 ;
        RECT  1988.18 3.56 1990.38 873.4 ;
        RECT  1912.58 3.56 1914.78 873.4 ;
        RECT  1836.98 3.56 1839.18 873.4 ;
        RECT  1761.38 3.56 1763.58 873.4 ;
        RECT  1685.78 3.56 1687.98 873.4 ;
        RECT  1610.18 3.56 1612.38 873.4 ;
        RECT  1534.58 3.56 1536.78 873.4 ;
        RECT  1458.98 3.56 1461.18 873.4 ;
        RECT  1383.38 3.56 1385.58 873.4 ;
        RECT  1307.78 3.56 1309.98 873.4 ;
        RECT  1232.18 3.56 1234.38 873.4 ;
        RECT  1156.58 3.56 1158.78 873.4 ;
        RECT  1080.98 3.56 1083.18 873.4 ;
        RECT  1005.38 3.56 1007.58 873.4 ;
        RECT  929.78 3.56 931.98 873.4 ;
        RECT  854.18 3.56 856.38 873.81 ;
        RECT  778.58 3.56 780.78 873.81 ;
        RECT  702.98 3.56 705.18 873.81 ;
        RECT  627.38 3.56 629.58 873.81 ;
        RECT  551.78 3.56 553.98 873.81 ;
        RECT  476.18 3.56 478.38 873.81 ;
        RECT  400.58 3.56 402.78 873.81 ;
        RECT  324.98 3.56 327.18 873.81 ;
        RECT  249.38 3.56 251.58 873.81 ;
        RECT  173.78 3.56 175.98 873.81 ;
        RECT  98.18 3.56 100.38 873.81 ;
        RECT  22.58 3.56 24.78 873.81 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  4142.78 3.56 4144.98 873.4 ;
        RECT  4067.18 3.56 4069.38 873.4 ;
        RECT  3991.58 3.56 3993.78 873.4 ;
        RECT  3915.98 3.56 3918.18 873.4 ;
        RECT  3840.38 3.56 3842.58 873.4 ;
        RECT  3764.78 3.56 3766.98 873.4 ;
        RECT  3689.18 3.56 3691.38 873.4 ;
        RECT  3613.58 3.56 3615.78 873.4 ;
        RECT  3537.98 3.56 3540.18 873.4 ;
        RECT  3462.38 3.56 3464.58 873.4 ;
        RECT  3386.78 3.56 3388.98 873.4 ;
        RECT  3311.18 3.56 3313.38 873.4 ;
        RECT  3235.58 3.56 3237.78 873.4 ;
        RECT  3159.98 3.56 3162.18 873.4 ;
        RECT  3084.38 3.56 3086.58 873.4 ;
        RECT  3008.78 3.56 3010.98 873.4 ;
        RECT  2933.18 3.56 2935.38 873.4 ;
        RECT  2857.58 3.56 2859.78 873.4 ;
        RECT  2781.98 3.56 2784.18 873.4 ;
        RECT  2706.38 3.56 2708.58 873.4 ;
        RECT  2630.78 3.56 2632.98 873.4 ;
        RECT  2555.18 3.56 2557.38 873.4 ;
        RECT  2479.58 3.56 2481.78 873.4 ;
        RECT  2403.98 3.56 2406.18 873.4 ;
        RECT  2328.38 3.56 2330.58 873.4 ;
        RECT  2252.78 3.56 2254.98 873.4 ;
        RECT  2177.18 3.56 2179.38 873.4 ;
        RECT  2101.58 3.56 2103.78 873.4 ;
        RECT  2025.98 3.56 2028.18 873.4 ;
        RECT  1950.38 3.56 1952.58 873.4 ;
        RECT  1874.78 3.56 1876.98 873.4 ;
        RECT  1799.18 3.56 1801.38 873.4 ;
        RECT  1723.58 3.56 1725.78 873.4 ;
        RECT  1647.98 3.56 1650.18 873.4 ;
        RECT  1572.38 3.56 1574.58 873.4 ;
        RECT  1496.78 3.56 1498.98 873.4 ;
        RECT  1421.18 3.56 1423.38 873.4 ;
        RECT  1345.58 3.56 1347.78 873.4 ;
        RECT  1269.98 3.56 1272.18 873.4 ;
        RECT  1194.38 3.56 1196.58 873.4 ;
        RECT  1118.78 3.56 1120.98 873.4 ;
        RECT  1043.18 3.56 1045.38 873.4 ;
        RECT  967.58 3.56 969.78 873.4 ;
        RECT  891.98 3.56 894.18 873.4 ;
        RECT  816.38 3.56 818.58 873.4 ;
        RECT  740.78 3.56 742.98 873.4 ;
        RECT  665.18 3.56 667.38 873.4 ;
        RECT  589.58 3.56 591.78 873.4 ;
        RECT  513.98 3.56 516.18 873.4 ;
        RECT  438.38 3.56 440.58 873.4 ;
        RECT  362.78 3.56 364.98 873.4 ;
        RECT  287.18 3.56 289.38 873.4 ;
        RECT  211.58 3.56 213.78 873.4 ;
        RECT  135.98 3.56 138.18 873.4 ;
        RECT  60.38 3.56 62.58 873.4 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 3.56 4173.6 873.81 ;
    LAYER Metal2 ;
     RECT  0 3.56 4173.6 873.81 ;
    LAYER Metal3 ;
     RECT  0 3.56 4173.6 873.81 ;
    LAYER Metal4 ;
     RECT  0 3.56 4173.6 873.81 ;
    LAYER Metal5 ;
     RECT  0 3.56 4173.6 873.81 ;
    LAYER TopMetal1 ;
     RECT  0.000 3.560 22.580 873.810 ;
     RECT  24.780 3.560 60.380 873.810 ;
     RECT  60.380 873.400 62.580 873.810 ;
     RECT  62.580 3.560 98.180 873.810 ;
     RECT  100.380 3.560 135.980 873.810 ;
     RECT  135.980 873.400 138.180 873.810 ;
     RECT  138.180 3.560 173.780 873.810 ;
     RECT  175.980 3.560 211.580 873.810 ;
     RECT  211.580 873.400 213.780 873.810 ;
     RECT  213.780 3.560 249.380 873.810 ;
     RECT  251.580 3.560 287.180 873.810 ;
     RECT  287.180 873.400 289.380 873.810 ;
     RECT  289.380 3.560 324.980 873.810 ;
     RECT  327.180 3.560 362.780 873.810 ;
     RECT  362.780 873.400 364.980 873.810 ;
     RECT  364.980 3.560 400.580 873.810 ;
     RECT  402.780 3.560 438.380 873.810 ;
     RECT  438.380 873.400 440.580 873.810 ;
     RECT  440.580 3.560 476.180 873.810 ;
     RECT  478.380 3.560 513.980 873.810 ;
     RECT  513.980 873.400 516.180 873.810 ;
     RECT  516.180 3.560 551.780 873.810 ;
     RECT  553.980 3.560 589.580 873.810 ;
     RECT  589.580 873.400 591.780 873.810 ;
     RECT  591.780 3.560 627.380 873.810 ;
     RECT  629.580 3.560 665.180 873.810 ;
     RECT  665.180 873.400 667.380 873.810 ;
     RECT  667.380 3.560 702.980 873.810 ;
     RECT  705.180 3.560 740.780 873.810 ;
     RECT  740.780 873.400 742.980 873.810 ;
     RECT  742.980 3.560 778.580 873.810 ;
     RECT  780.780 3.560 816.380 873.810 ;
     RECT  816.380 873.400 818.580 873.810 ;
     RECT  818.580 3.560 854.180 873.810 ;
     RECT  856.380 3.560 891.980 873.810 ;
     RECT  891.980 873.400 894.180 873.810 ;
     RECT  894.180 3.560 929.780 873.810 ;
     RECT  929.780 873.400 931.980 873.810 ;
     RECT  931.980 3.560 967.580 873.810 ;
     RECT  967.580 873.400 969.780 873.810 ;
     RECT  969.780 3.560 1005.380 873.810 ;
     RECT  1005.380 873.400 1007.580 873.810 ;
     RECT  1007.580 3.560 1043.180 873.810 ;
     RECT  1043.180 873.400 1045.380 873.810 ;
     RECT  1045.380 3.560 1080.980 873.810 ;
     RECT  1080.980 873.400 1083.180 873.810 ;
     RECT  1083.180 3.560 1118.780 873.810 ;
     RECT  1118.780 873.400 1120.980 873.810 ;
     RECT  1120.980 3.560 1156.580 873.810 ;
     RECT  1156.580 873.400 1158.780 873.810 ;
     RECT  1158.780 3.560 1194.380 873.810 ;
     RECT  1194.380 873.400 1196.580 873.810 ;
     RECT  1196.580 3.560 1232.180 873.810 ;
     RECT  1232.180 873.400 1234.380 873.810 ;
     RECT  1234.380 3.560 1269.980 873.810 ;
     RECT  1269.980 873.400 1272.180 873.810 ;
     RECT  1272.180 3.560 1307.780 873.810 ;
     RECT  1307.780 873.400 1309.980 873.810 ;
     RECT  1309.980 3.560 1345.580 873.810 ;
     RECT  1345.580 873.400 1347.780 873.810 ;
     RECT  1347.780 3.560 1383.380 873.810 ;
     RECT  1383.380 873.400 1385.580 873.810 ;
     RECT  1385.580 3.560 1421.180 873.810 ;
     RECT  1421.180 873.400 1423.380 873.810 ;
     RECT  1423.380 3.560 1458.980 873.810 ;
     RECT  1458.980 873.400 1461.180 873.810 ;
     RECT  1461.180 3.560 1496.780 873.810 ;
     RECT  1496.780 873.400 1498.980 873.810 ;
     RECT  1498.980 3.560 1534.580 873.810 ;
     RECT  1534.580 873.400 1536.780 873.810 ;
     RECT  1536.780 3.560 1572.380 873.810 ;
     RECT  1572.380 873.400 1574.580 873.810 ;
     RECT  1574.580 3.560 1610.180 873.810 ;
     RECT  1610.180 873.400 1612.380 873.810 ;
     RECT  1612.380 3.560 1647.980 873.810 ;
     RECT  1647.980 873.400 1650.180 873.810 ;
     RECT  1650.180 3.560 1685.780 873.810 ;
     RECT  1685.780 873.400 1687.980 873.810 ;
     RECT  1687.980 3.560 1723.580 873.810 ;
     RECT  1723.580 873.400 1725.780 873.810 ;
     RECT  1725.780 3.560 1761.380 873.810 ;
     RECT  1761.380 873.400 1763.580 873.810 ;
     RECT  1763.580 3.560 1799.180 873.810 ;
     RECT  1799.180 873.400 1801.380 873.810 ;
     RECT  1801.380 3.560 1836.980 873.810 ;
     RECT  1836.980 873.400 1839.180 873.810 ;
     RECT  1839.180 3.560 1874.780 873.810 ;
     RECT  1874.780 873.400 1876.980 873.810 ;
     RECT  1876.980 3.560 1912.580 873.810 ;
     RECT  1912.580 873.400 1914.780 873.810 ;
     RECT  1914.780 3.560 1950.380 873.810 ;
     RECT  1950.380 873.400 1952.580 873.810 ;
     RECT  1952.580 3.560 1988.180 873.810 ;
     RECT  1988.180 873.400 1990.380 873.810 ;
     RECT  1990.380 3.560 2025.980 873.810 ;
     RECT  2025.980 873.400 2028.180 873.810 ;
     RECT  2028.180 3.560 2063.780 873.810 ;
     RECT  2063.780 873.400 2065.980 873.810 ;
     RECT  2065.980 3.560 2101.580 873.810 ;
     RECT  2101.580 873.400 2103.780 873.810 ;
     RECT  2103.780 3.560 2139.380 873.810 ;
     RECT  2139.380 873.400 2141.580 873.810 ;
     RECT  2141.580 3.560 2177.180 873.810 ;
     RECT  2177.180 873.400 2179.380 873.810 ;
     RECT  2179.380 3.560 2214.980 873.810 ;
     RECT  2214.980 873.400 2217.180 873.810 ;
     RECT  2217.180 3.560 2252.780 873.810 ;
     RECT  2252.780 873.400 2254.980 873.810 ;
     RECT  2254.980 3.560 2290.580 873.810 ;
     RECT  2290.580 873.400 2292.780 873.810 ;
     RECT  2292.780 3.560 2328.380 873.810 ;
     RECT  2328.380 873.400 2330.580 873.810 ;
     RECT  2330.580 3.560 2366.180 873.810 ;
     RECT  2366.180 873.400 2368.380 873.810 ;
     RECT  2368.380 3.560 2403.980 873.810 ;
     RECT  2403.980 873.400 2406.180 873.810 ;
     RECT  2406.180 3.560 2441.780 873.810 ;
     RECT  2441.780 873.400 2443.980 873.810 ;
     RECT  2443.980 3.560 2479.580 873.810 ;
     RECT  2479.580 873.400 2481.780 873.810 ;
     RECT  2481.780 3.560 2517.380 873.810 ;
     RECT  2517.380 873.400 2519.580 873.810 ;
     RECT  2519.580 3.560 2555.180 873.810 ;
     RECT  2555.180 873.400 2557.380 873.810 ;
     RECT  2557.380 3.560 2592.980 873.810 ;
     RECT  2592.980 873.400 2595.180 873.810 ;
     RECT  2595.180 3.560 2630.780 873.810 ;
     RECT  2630.780 873.400 2632.980 873.810 ;
     RECT  2632.980 3.560 2668.580 873.810 ;
     RECT  2668.580 873.400 2670.780 873.810 ;
     RECT  2670.780 3.560 2706.380 873.810 ;
     RECT  2706.380 873.400 2708.580 873.810 ;
     RECT  2708.580 3.560 2744.180 873.810 ;
     RECT  2744.180 873.400 2746.380 873.810 ;
     RECT  2746.380 3.560 2781.980 873.810 ;
     RECT  2781.980 873.400 2784.180 873.810 ;
     RECT  2784.180 3.560 2819.780 873.810 ;
     RECT  2819.780 873.400 2821.980 873.810 ;
     RECT  2821.980 3.560 2857.580 873.810 ;
     RECT  2857.580 873.400 2859.780 873.810 ;
     RECT  2859.780 3.560 2895.380 873.810 ;
     RECT  2895.380 873.400 2897.580 873.810 ;
     RECT  2897.580 3.560 2933.180 873.810 ;
     RECT  2933.180 873.400 2935.380 873.810 ;
     RECT  2935.380 3.560 2970.980 873.810 ;
     RECT  2970.980 873.400 2973.180 873.810 ;
     RECT  2973.180 3.560 3008.780 873.810 ;
     RECT  3008.780 873.400 3010.980 873.810 ;
     RECT  3010.980 3.560 3046.580 873.810 ;
     RECT  3046.580 873.400 3048.780 873.810 ;
     RECT  3048.780 3.560 3084.380 873.810 ;
     RECT  3084.380 873.400 3086.580 873.810 ;
     RECT  3086.580 3.560 3122.180 873.810 ;
     RECT  3122.180 873.400 3124.380 873.810 ;
     RECT  3124.380 3.560 3159.980 873.810 ;
     RECT  3159.980 873.400 3162.180 873.810 ;
     RECT  3162.180 3.560 3197.780 873.810 ;
     RECT  3197.780 873.400 3199.980 873.810 ;
     RECT  3199.980 3.560 3235.580 873.810 ;
     RECT  3235.580 873.400 3237.780 873.810 ;
     RECT  3237.780 3.560 3273.380 873.810 ;
     RECT  3273.380 873.400 3275.580 873.810 ;
     RECT  3275.580 3.560 3311.180 873.810 ;
     RECT  3311.180 873.400 3313.380 873.810 ;
     RECT  3313.380 3.560 3348.980 873.810 ;
     RECT  3348.980 873.400 3351.180 873.810 ;
     RECT  3351.180 3.560 3386.780 873.810 ;
     RECT  3386.780 873.400 3388.980 873.810 ;
     RECT  3388.980 3.560 3424.580 873.810 ;
     RECT  3424.580 873.400 3426.780 873.810 ;
     RECT  3426.780 3.560 3462.380 873.810 ;
     RECT  3462.380 873.400 3464.580 873.810 ;
     RECT  3464.580 3.560 3500.180 873.810 ;
     RECT  3500.180 873.400 3502.380 873.810 ;
     RECT  3502.380 3.560 3537.980 873.810 ;
     RECT  3537.980 873.400 3540.180 873.810 ;
     RECT  3540.180 3.560 3575.780 873.810 ;
     RECT  3575.780 873.400 3577.980 873.810 ;
     RECT  3577.980 3.560 3613.580 873.810 ;
     RECT  3613.580 873.400 3615.780 873.810 ;
     RECT  3615.780 3.560 3651.380 873.810 ;
     RECT  3651.380 873.400 3653.580 873.810 ;
     RECT  3653.580 3.560 3689.180 873.810 ;
     RECT  3689.180 873.400 3691.380 873.810 ;
     RECT  3691.380 3.560 3726.980 873.810 ;
     RECT  3726.980 873.400 3729.180 873.810 ;
     RECT  3729.180 3.560 3764.780 873.810 ;
     RECT  3764.780 873.400 3766.980 873.810 ;
     RECT  3766.980 3.560 3802.580 873.810 ;
     RECT  3802.580 873.400 3804.780 873.810 ;
     RECT  3804.780 3.560 3840.380 873.810 ;
     RECT  3840.380 873.400 3842.580 873.810 ;
     RECT  3842.580 3.560 3878.180 873.810 ;
     RECT  3878.180 873.400 3880.380 873.810 ;
     RECT  3880.380 3.560 3915.980 873.810 ;
     RECT  3915.980 873.400 3918.180 873.810 ;
     RECT  3918.180 3.560 3953.780 873.810 ;
     RECT  3953.780 873.400 3955.980 873.810 ;
     RECT  3955.980 3.560 3991.580 873.810 ;
     RECT  3991.580 873.400 3993.780 873.810 ;
     RECT  3993.780 3.560 4029.380 873.810 ;
     RECT  4029.380 873.400 4031.580 873.810 ;
     RECT  4031.580 3.560 4067.180 873.810 ;
     RECT  4067.180 873.400 4069.380 873.810 ;
     RECT  4069.380 3.560 4104.980 873.810 ;
     RECT  4104.980 873.400 4107.180 873.810 ;
     RECT  4107.180 3.560 4142.780 873.810 ;
     RECT  4142.780 873.400 4144.980 873.810 ;
     RECT  4144.980 3.560 4173.600 873.810 ;
  END
END bedstraw_pde
END LIBRARY
