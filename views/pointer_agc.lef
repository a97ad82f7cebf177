# Written by make views (flow/views.tcl) from the final database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pointer_agc
  FOREIGN pointer_agc 0 0 ;
  CLASS BLOCK ;
  SIZE 1962.24 BY 1239.84 ;
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  358.41 0 358.71 1 ;
    END
  END bist_done
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  374.73 0 375.03 1 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  391.05 0 391.35 1 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  407.37 0 407.67 1 ;
    END
  END bist_fail[2]
  PIN bist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  423.69 0 423.99 1 ;
    END
  END bist_fail[3]
  PIN bist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  440.01 0 440.31 1 ;
    END
  END bist_fail[4]
  PIN bist_fail[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  456.33 0 456.63 1 ;
    END
  END bist_fail[5]
  PIN bist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  342.57 0 342.87 1 ;
    END
  END bist_start
  PIN clk_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 656.73 1962.24 657.03 ;
    END
  END clk_cfg
  PIN clk_smp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 16.23 1 16.53 ;
    END
  END clk_smp
  PIN gain_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 408.93 1 409.23 ;
    END
  END gain_code[0]
  PIN gain_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 422.79 1 423.09 ;
    END
  END gain_code[1]
  PIN gain_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 437.07 1 437.37 ;
    END
  END gain_code[2]
  PIN gain_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 450.93 1 451.23 ;
    END
  END gain_code[3]
  PIN gain_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 465.21 1 465.51 ;
    END
  END gain_code[4]
  PIN gain_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 479.07 1 479.37 ;
    END
  END gain_code[5]
  PIN gain_strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 395.07 1 395.37 ;
    END
  END gain_strobe
  PIN notch0_word[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 549.21 1 549.51 ;
    END
  END notch0_word[0]
  PIN notch0_word[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 563.07 1 563.37 ;
    END
  END notch0_word[1]
  PIN notch0_word[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 577.35 1 577.65 ;
    END
  END notch0_word[2]
  PIN notch1_word[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 717.63 1 717.93 ;
    END
  END notch1_word[0]
  PIN notch1_word[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 731.49 1 731.79 ;
    END
  END notch1_word[1]
  PIN notch1_word[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 745.35 1 745.65 ;
    END
  END notch1_word[2]
  PIN notch2_word[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 885.63 1 885.93 ;
    END
  END notch2_word[0]
  PIN notch2_word[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 899.91 1 900.21 ;
    END
  END notch2_word[1]
  PIN notch2_word[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 913.77 1 914.07 ;
    END
  END notch2_word[2]
  PIN notch3_word[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1054.05 1 1054.35 ;
    END
  END notch3_word[0]
  PIN notch3_word[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1067.91 1 1068.21 ;
    END
  END notch3_word[1]
  PIN notch3_word[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1082.19 1 1082.49 ;
    END
  END notch3_word[2]
  PIN notch0_word[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 689.49 1 689.79 ;
    END
  END notch0_word[10]
  PIN notch0_word[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 703.35 1 703.65 ;
    END
  END notch0_word[11]
  PIN notch0_word[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 591.21 1 591.51 ;
    END
  END notch0_word[3]
  PIN notch0_word[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 605.07 1 605.37 ;
    END
  END notch0_word[4]
  PIN notch0_word[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 619.35 1 619.65 ;
    END
  END notch0_word[5]
  PIN notch0_word[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 633.21 1 633.51 ;
    END
  END notch0_word[6]
  PIN notch0_word[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 647.49 1 647.79 ;
    END
  END notch0_word[7]
  PIN notch0_word[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 661.35 1 661.65 ;
    END
  END notch0_word[8]
  PIN notch0_word[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 675.21 1 675.51 ;
    END
  END notch0_word[9]
  PIN notch1_word[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 857.91 1 858.21 ;
    END
  END notch1_word[10]
  PIN notch1_word[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 871.77 1 872.07 ;
    END
  END notch1_word[11]
  PIN notch1_word[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 759.63 1 759.93 ;
    END
  END notch1_word[3]
  PIN notch1_word[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.49 1 773.79 ;
    END
  END notch1_word[4]
  PIN notch1_word[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 787.77 1 788.07 ;
    END
  END notch1_word[5]
  PIN notch1_word[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 801.63 1 801.93 ;
    END
  END notch1_word[6]
  PIN notch1_word[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 815.49 1 815.79 ;
    END
  END notch1_word[7]
  PIN notch1_word[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 829.77 1 830.07 ;
    END
  END notch1_word[8]
  PIN notch1_word[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 843.63 1 843.93 ;
    END
  END notch1_word[9]
  PIN notch2_word[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1025.91 1 1026.21 ;
    END
  END notch2_word[10]
  PIN notch2_word[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1040.19 1 1040.49 ;
    END
  END notch2_word[11]
  PIN notch2_word[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 928.05 1 928.35 ;
    END
  END notch2_word[3]
  PIN notch2_word[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 941.91 1 942.21 ;
    END
  END notch2_word[4]
  PIN notch2_word[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 955.77 1 956.07 ;
    END
  END notch2_word[5]
  PIN notch2_word[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 970.05 1 970.35 ;
    END
  END notch2_word[6]
  PIN notch2_word[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 983.91 1 984.21 ;
    END
  END notch2_word[7]
  PIN notch2_word[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 997.77 1 998.07 ;
    END
  END notch2_word[8]
  PIN notch2_word[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1012.05 1 1012.35 ;
    END
  END notch2_word[9]
  PIN notch3_word[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1194.33 1 1194.63 ;
    END
  END notch3_word[10]
  PIN notch3_word[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1208.19 1 1208.49 ;
    END
  END notch3_word[11]
  PIN notch3_word[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1096.05 1 1096.35 ;
    END
  END notch3_word[3]
  PIN notch3_word[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1110.33 1 1110.63 ;
    END
  END notch3_word[4]
  PIN notch3_word[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1124.19 1 1124.49 ;
    END
  END notch3_word[5]
  PIN notch3_word[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1138.05 1 1138.35 ;
    END
  END notch3_word[6]
  PIN notch3_word[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1152.33 1 1152.63 ;
    END
  END notch3_word[7]
  PIN notch3_word[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1166.19 1 1166.49 ;
    END
  END notch3_word[8]
  PIN notch3_word[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1180.47 1 1180.77 ;
    END
  END notch3_word[9]
  PIN notch_enable[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 492.93 1 493.23 ;
    END
  END notch_enable[0]
  PIN notch_enable[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 507.21 1 507.51 ;
    END
  END notch_enable[1]
  PIN notch_enable[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 521.07 1 521.37 ;
    END
  END notch_enable[2]
  PIN notch_enable[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 534.93 1 535.23 ;
    END
  END notch_enable[3]
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 761.31 1962.24 761.61 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 666.39 1962.24 666.69 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 668.91 1962.24 669.21 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 671.01 1962.24 671.31 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 673.53 1962.24 673.83 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 676.05 1962.24 676.35 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 678.15 1962.24 678.45 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 680.67 1962.24 680.97 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 683.19 1962.24 683.49 ;
    END
  END reg_addr[7]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 763.41 1962.24 763.71 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 787.35 1962.24 787.65 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 789.87 1962.24 790.17 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 791.97 1962.24 792.27 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 794.49 1962.24 794.79 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 797.01 1962.24 797.31 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 799.11 1962.24 799.41 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 801.63 1962.24 801.93 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 803.73 1962.24 804.03 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 806.25 1962.24 806.55 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 808.77 1962.24 809.07 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 765.93 1962.24 766.23 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 810.87 1962.24 811.17 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 813.39 1962.24 813.69 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 815.91 1962.24 816.21 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 818.01 1962.24 818.31 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 820.53 1962.24 820.83 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 823.05 1962.24 823.35 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 825.15 1962.24 825.45 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 827.67 1962.24 827.97 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 830.19 1962.24 830.49 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 832.29 1962.24 832.59 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 768.45 1962.24 768.75 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 834.81 1962.24 835.11 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 836.91 1962.24 837.21 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 770.55 1962.24 770.85 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 773.07 1962.24 773.37 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 775.59 1962.24 775.89 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 777.69 1962.24 777.99 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 780.21 1962.24 780.51 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 782.73 1962.24 783.03 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 784.83 1962.24 785.13 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 661.77 1962.24 662.07 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 685.29 1962.24 685.59 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 709.23 1962.24 709.53 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 711.33 1962.24 711.63 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 713.85 1962.24 714.15 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 716.37 1962.24 716.67 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 718.47 1962.24 718.77 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 720.99 1962.24 721.29 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 723.51 1962.24 723.81 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 725.61 1962.24 725.91 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 728.13 1962.24 728.43 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 730.23 1962.24 730.53 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 687.81 1962.24 688.11 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 732.75 1962.24 733.05 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 735.27 1962.24 735.57 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 737.37 1962.24 737.67 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 739.89 1962.24 740.19 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 742.41 1962.24 742.71 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 744.51 1962.24 744.81 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 747.03 1962.24 747.33 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 749.55 1962.24 749.85 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 751.65 1962.24 751.95 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 754.17 1962.24 754.47 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 689.91 1962.24 690.21 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 756.69 1962.24 756.99 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 758.79 1962.24 759.09 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 692.43 1962.24 692.73 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 694.95 1962.24 695.25 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 697.05 1962.24 697.35 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 699.57 1962.24 699.87 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 702.09 1962.24 702.39 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 704.19 1962.24 704.49 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 706.71 1962.24 707.01 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 663.87 1962.24 664.17 ;
    END
  END reg_write
  PIN rpt_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 844.05 1962.24 844.35 ;
    END
  END rpt_data[0]
  PIN rpt_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 867.99 1962.24 868.29 ;
    END
  END rpt_data[10]
  PIN rpt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 870.09 1962.24 870.39 ;
    END
  END rpt_data[11]
  PIN rpt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 872.61 1962.24 872.91 ;
    END
  END rpt_data[12]
  PIN rpt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 875.13 1962.24 875.43 ;
    END
  END rpt_data[13]
  PIN rpt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 877.23 1962.24 877.53 ;
    END
  END rpt_data[14]
  PIN rpt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 879.75 1962.24 880.05 ;
    END
  END rpt_data[15]
  PIN rpt_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 882.27 1962.24 882.57 ;
    END
  END rpt_data[16]
  PIN rpt_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 884.37 1962.24 884.67 ;
    END
  END rpt_data[17]
  PIN rpt_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 886.89 1962.24 887.19 ;
    END
  END rpt_data[18]
  PIN rpt_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 889.41 1962.24 889.71 ;
    END
  END rpt_data[19]
  PIN rpt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 846.57 1962.24 846.87 ;
    END
  END rpt_data[1]
  PIN rpt_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 891.51 1962.24 891.81 ;
    END
  END rpt_data[20]
  PIN rpt_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 894.03 1962.24 894.33 ;
    END
  END rpt_data[21]
  PIN rpt_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 896.55 1962.24 896.85 ;
    END
  END rpt_data[22]
  PIN rpt_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 898.65 1962.24 898.95 ;
    END
  END rpt_data[23]
  PIN rpt_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 901.17 1962.24 901.47 ;
    END
  END rpt_data[24]
  PIN rpt_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 903.69 1962.24 903.99 ;
    END
  END rpt_data[25]
  PIN rpt_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 905.79 1962.24 906.09 ;
    END
  END rpt_data[26]
  PIN rpt_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 908.31 1962.24 908.61 ;
    END
  END rpt_data[27]
  PIN rpt_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 910.41 1962.24 910.71 ;
    END
  END rpt_data[28]
  PIN rpt_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 912.93 1962.24 913.23 ;
    END
  END rpt_data[29]
  PIN rpt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 849.09 1962.24 849.39 ;
    END
  END rpt_data[2]
  PIN rpt_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 915.45 1962.24 915.75 ;
    END
  END rpt_data[30]
  PIN rpt_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 917.55 1962.24 917.85 ;
    END
  END rpt_data[31]
  PIN rpt_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 920.07 1962.24 920.37 ;
    END
  END rpt_data[32]
  PIN rpt_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 922.59 1962.24 922.89 ;
    END
  END rpt_data[33]
  PIN rpt_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 924.69 1962.24 924.99 ;
    END
  END rpt_data[34]
  PIN rpt_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 927.21 1962.24 927.51 ;
    END
  END rpt_data[35]
  PIN rpt_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 929.73 1962.24 930.03 ;
    END
  END rpt_data[36]
  PIN rpt_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 931.83 1962.24 932.13 ;
    END
  END rpt_data[37]
  PIN rpt_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 934.35 1962.24 934.65 ;
    END
  END rpt_data[38]
  PIN rpt_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 936.87 1962.24 937.17 ;
    END
  END rpt_data[39]
  PIN rpt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 851.19 1962.24 851.49 ;
    END
  END rpt_data[3]
  PIN rpt_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 938.97 1962.24 939.27 ;
    END
  END rpt_data[40]
  PIN rpt_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 941.49 1962.24 941.79 ;
    END
  END rpt_data[41]
  PIN rpt_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 943.59 1962.24 943.89 ;
    END
  END rpt_data[42]
  PIN rpt_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 946.11 1962.24 946.41 ;
    END
  END rpt_data[43]
  PIN rpt_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 948.63 1962.24 948.93 ;
    END
  END rpt_data[44]
  PIN rpt_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 950.73 1962.24 951.03 ;
    END
  END rpt_data[45]
  PIN rpt_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 953.25 1962.24 953.55 ;
    END
  END rpt_data[46]
  PIN rpt_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 955.77 1962.24 956.07 ;
    END
  END rpt_data[47]
  PIN rpt_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 957.87 1962.24 958.17 ;
    END
  END rpt_data[48]
  PIN rpt_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 960.39 1962.24 960.69 ;
    END
  END rpt_data[49]
  PIN rpt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 853.71 1962.24 854.01 ;
    END
  END rpt_data[4]
  PIN rpt_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 962.91 1962.24 963.21 ;
    END
  END rpt_data[50]
  PIN rpt_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 965.01 1962.24 965.31 ;
    END
  END rpt_data[51]
  PIN rpt_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 967.53 1962.24 967.83 ;
    END
  END rpt_data[52]
  PIN rpt_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 970.05 1962.24 970.35 ;
    END
  END rpt_data[53]
  PIN rpt_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 972.15 1962.24 972.45 ;
    END
  END rpt_data[54]
  PIN rpt_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 974.67 1962.24 974.97 ;
    END
  END rpt_data[55]
  PIN rpt_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 977.19 1962.24 977.49 ;
    END
  END rpt_data[56]
  PIN rpt_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 979.29 1962.24 979.59 ;
    END
  END rpt_data[57]
  PIN rpt_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 981.81 1962.24 982.11 ;
    END
  END rpt_data[58]
  PIN rpt_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 983.91 1962.24 984.21 ;
    END
  END rpt_data[59]
  PIN rpt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 856.23 1962.24 856.53 ;
    END
  END rpt_data[5]
  PIN rpt_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 986.43 1962.24 986.73 ;
    END
  END rpt_data[60]
  PIN rpt_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 988.95 1962.24 989.25 ;
    END
  END rpt_data[61]
  PIN rpt_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 991.05 1962.24 991.35 ;
    END
  END rpt_data[62]
  PIN rpt_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 993.57 1962.24 993.87 ;
    END
  END rpt_data[63]
  PIN rpt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 858.33 1962.24 858.63 ;
    END
  END rpt_data[6]
  PIN rpt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 860.85 1962.24 861.15 ;
    END
  END rpt_data[7]
  PIN rpt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 863.37 1962.24 863.67 ;
    END
  END rpt_data[8]
  PIN rpt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 865.47 1962.24 865.77 ;
    END
  END rpt_data[9]
  PIN rpt_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 839.43 1962.24 839.73 ;
    END
  END rpt_ready
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 841.95 1962.24 842.25 ;
    END
  END rpt_valid
  PIN rst_cfg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1961.24 659.25 1962.24 659.55 ;
    END
  END rst_cfg_n
  PIN rst_smp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 30.09 1 30.39 ;
    END
  END rst_smp_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.29 0 49.59 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  81.93 0 82.23 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  98.25 0 98.55 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  114.57 0 114.87 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  130.89 0 131.19 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  147.21 0 147.51 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  163.53 0 163.83 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  179.85 0 180.15 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  195.69 0 195.99 1 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  65.61 0 65.91 1 ;
    END
  END scan_mode
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 58.23 1 58.53 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 198.51 1 198.81 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 212.37 1 212.67 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 226.65 1 226.95 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 240.51 1 240.81 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 254.79 1 255.09 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 268.65 1 268.95 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.51 1 282.81 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 296.79 1 297.09 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 310.65 1 310.95 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 324.93 1 325.23 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 72.09 1 72.39 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 338.79 1 339.09 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 352.65 1 352.95 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 366.93 1 367.23 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 380.79 1 381.09 ;
    END
  END smp_data[23]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 86.37 1 86.67 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 100.23 1 100.53 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 114.51 1 114.81 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 128.37 1 128.67 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 142.23 1 142.53 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 156.51 1 156.81 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 170.37 1 170.67 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 184.65 1 184.95 ;
    END
  END smp_data[9]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 44.37 1 44.67 ;
    END
  END smp_valid
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  212.01 0 212.31 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  228.33 0 228.63 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  244.65 0 244.95 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  260.97 0 261.27 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  277.29 0 277.59 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  293.61 0 293.91 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  309.93 0 310.23 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  326.25 0 326.55 1 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1247.52 1076.67 1249.72 1229.13 ;
        RECT  1912.1 11.12 1914.3 1228.72 ;
        RECT  1836.5 11.12 1838.7 1228.72 ;
        RECT  1760.9 11.12 1763.1 1228.72 ;
        RECT  1685.3 11.12 1687.5 1228.72 ;
        RECT  1609.7 11.12 1611.9 1228.72 ;
        RECT  1534.1 11.12 1536.3 1228.72 ;
        RECT  1458.5 11.12 1460.7 1228.72 ;
        RECT  1382.9 11.12 1385.1 1228.72 ;
        RECT  1307.3 11.12 1309.5 1228.72 ;
        RECT  1231.7 10.71 1233.9 1228.72 ;
        RECT  1156.1 11.12 1158.3 1228.72 ;
        RECT  1080.5 11.12 1082.7 1228.72 ;
        RECT  1004.9 11.12 1007.1 1228.72 ;
        RECT  929.3 11.12 931.5 1228.72 ;
        RECT  853.7 11.12 855.9 1228.72 ;
        RECT  778.1 11.12 780.3 1228.72 ;
        RECT  702.5 11.12 704.7 1228.72 ;
        RECT  626.9 11.12 629.1 1228.72 ;
        RECT  551.3 11.12 553.5 1228.72 ;
        RECT  475.7 10.71 477.9 1229.13 ;
        RECT  400.1 10.71 402.3 1229.13 ;
        RECT  324.5 10.71 326.7 1229.13 ;
        RECT  248.9 10.71 251.1 1229.13 ;
        RECT  173.3 10.71 175.5 1229.13 ;
        RECT  97.7 10.71 99.9 1229.13 ;
        RECT  22.1 10.71 24.3 1229.13 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1918.3 11.12 1920.5 1228.72 ;
        RECT  1842.7 11.12 1844.9 1228.72 ;
        RECT  1767.1 11.12 1769.3 1228.72 ;
        RECT  1691.5 11.12 1693.7 1228.72 ;
        RECT  1615.9 11.12 1618.1 1228.72 ;
        RECT  1540.3 11.12 1542.5 1228.72 ;
        RECT  1464.7 11.12 1466.9 1228.72 ;
        RECT  1389.1 11.12 1391.3 1228.72 ;
        RECT  1313.5 11.12 1315.7 1228.72 ;
        RECT  1237.9 11.12 1240.1 1228.72 ;
        RECT  1162.3 11.12 1164.5 1228.72 ;
        RECT  1086.7 11.12 1088.9 1228.72 ;
        RECT  1011.1 11.12 1013.3 1228.72 ;
        RECT  935.5 11.12 937.7 1228.72 ;
        RECT  859.9 11.12 862.1 1228.72 ;
        RECT  784.3 11.12 786.5 1228.72 ;
        RECT  708.7 11.12 710.9 1228.72 ;
        RECT  633.1 11.12 635.3 1228.72 ;
        RECT  557.5 11.12 559.7 1228.72 ;
        RECT  481.9 11.12 484.1 1228.72 ;
        RECT  406.3 11.12 408.5 1228.72 ;
        RECT  330.7 11.12 332.9 1228.72 ;
        RECT  255.1 11.12 257.3 1228.72 ;
        RECT  179.5 11.12 181.7 1228.72 ;
        RECT  103.9 11.12 106.1 1228.72 ;
        RECT  28.3 11.12 30.5 1228.72 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1962.24 1229.13 ;
    LAYER Metal2 ;
     RECT  0 0 1962.24 1229.13 ;
    LAYER Metal3 ;
     RECT  0 0 1962.24 1229.13 ;
    LAYER Metal4 ;
     RECT  0 0 1962.24 1229.13 ;
    LAYER Metal5 ;
     RECT  0 0 1962.24 1229.13 ;
    LAYER TopMetal1 ;
     RECT  0 0 1962.24 1229.13 ;
  END
END pointer_agc
END LIBRARY
