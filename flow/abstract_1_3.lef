# dsfec abstract of release 1.3 (outline, pins, M7 obstructions), written by scripts/check_abstract.py --extract from views/dsfec.lef of commit 4241579
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dsfec
  ORIGIN 0 0 ;
  SIZE 145.314 BY 92.34 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.464 2.151 4.464 90.189 ;
        RECT 8.544 2.151 10.544 90.189 ;
        RECT 14.624 2.151 16.624 90.189 ;
        RECT 20.704 2.151 22.704 90.189 ;
        RECT 26.784 2.151 28.784 90.189 ;
        RECT 32.864 2.151 34.864 90.189 ;
        RECT 38.944 2.151 40.944 90.189 ;
        RECT 45.024 2.151 47.024 90.189 ;
        RECT 51.104 2.151 53.104 90.189 ;
        RECT 57.184 2.151 59.184 90.189 ;
        RECT 63.264 2.151 65.264 90.189 ;
        RECT 69.344 2.151 71.344 90.189 ;
        RECT 75.424 2.151 77.424 90.189 ;
        RECT 81.504 2.151 83.504 90.189 ;
        RECT 87.584 2.151 89.584 90.189 ;
        RECT 93.664 2.151 95.664 90.189 ;
        RECT 99.744 2.151 101.744 90.189 ;
        RECT 105.824 2.151 107.824 90.189 ;
        RECT 111.904 2.151 113.904 90.189 ;
        RECT 117.984 2.151 119.984 90.189 ;
        RECT 124.064 2.151 126.064 90.189 ;
        RECT 130.144 2.151 132.144 90.189 ;
        RECT 136.224 2.151 138.224 90.189 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 5.504 2.12 7.504 90.22 ;
        RECT 11.584 2.12 13.584 90.22 ;
        RECT 17.664 2.12 19.664 90.22 ;
        RECT 23.744 2.12 25.744 90.22 ;
        RECT 29.824 2.12 31.824 90.22 ;
        RECT 35.904 2.12 37.904 90.22 ;
        RECT 41.984 2.12 43.984 90.22 ;
        RECT 48.064 2.12 50.064 90.22 ;
        RECT 54.144 2.12 56.144 90.22 ;
        RECT 60.224 2.12 62.224 90.22 ;
        RECT 66.304 2.12 68.304 90.22 ;
        RECT 72.384 2.12 74.384 90.22 ;
        RECT 78.464 2.12 80.464 90.22 ;
        RECT 84.544 2.12 86.544 90.22 ;
        RECT 90.624 2.12 92.624 90.22 ;
        RECT 96.704 2.12 98.704 90.22 ;
        RECT 102.784 2.12 104.784 90.22 ;
        RECT 108.864 2.12 110.864 90.22 ;
        RECT 114.944 2.12 116.944 90.22 ;
        RECT 121.024 2.12 123.024 90.22 ;
        RECT 127.104 2.12 129.104 90.22 ;
        RECT 133.184 2.12 135.184 90.22 ;
        RECT 139.264 2.12 141.264 90.22 ;
    END
  END VSS
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 76.992 0 77.016 0.084 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.76 92.256 23.784 92.34 ;
    END
  END clk_ring
  PIN clk_word
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 88.176 0.084 88.2 ;
    END
  END clk_word
  PIN dsp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20.16 0.084 20.184 ;
    END
  END dsp_data[0]
  PIN dsp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 40.176 0.084 40.2 ;
    END
  END dsp_data[10]
  PIN dsp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 42.144 0.084 42.168 ;
    END
  END dsp_data[11]
  PIN dsp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 44.16 0.084 44.184 ;
    END
  END dsp_data[12]
  PIN dsp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 46.176 0.084 46.2 ;
    END
  END dsp_data[13]
  PIN dsp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 48.144 0.084 48.168 ;
    END
  END dsp_data[14]
  PIN dsp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50.16 0.084 50.184 ;
    END
  END dsp_data[15]
  PIN dsp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 52.176 0.084 52.2 ;
    END
  END dsp_data[16]
  PIN dsp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 54.144 0.084 54.168 ;
    END
  END dsp_data[17]
  PIN dsp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 56.16 0.084 56.184 ;
    END
  END dsp_data[18]
  PIN dsp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 58.176 0.084 58.2 ;
    END
  END dsp_data[19]
  PIN dsp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 22.176 0.084 22.2 ;
    END
  END dsp_data[1]
  PIN dsp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60.144 0.084 60.168 ;
    END
  END dsp_data[20]
  PIN dsp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 62.16 0.084 62.184 ;
    END
  END dsp_data[21]
  PIN dsp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 64.176 0.084 64.2 ;
    END
  END dsp_data[22]
  PIN dsp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 66.144 0.084 66.168 ;
    END
  END dsp_data[23]
  PIN dsp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 68.16 0.084 68.184 ;
    END
  END dsp_data[24]
  PIN dsp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 70.176 0.084 70.2 ;
    END
  END dsp_data[25]
  PIN dsp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 72.144 0.084 72.168 ;
    END
  END dsp_data[26]
  PIN dsp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 74.16 0.084 74.184 ;
    END
  END dsp_data[27]
  PIN dsp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 76.176 0.084 76.2 ;
    END
  END dsp_data[28]
  PIN dsp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 78.144 0.084 78.168 ;
    END
  END dsp_data[29]
  PIN dsp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 24.144 0.084 24.168 ;
    END
  END dsp_data[2]
  PIN dsp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 80.16 0.084 80.184 ;
    END
  END dsp_data[30]
  PIN dsp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 82.176 0.084 82.2 ;
    END
  END dsp_data[31]
  PIN dsp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 26.16 0.084 26.184 ;
    END
  END dsp_data[3]
  PIN dsp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 28.176 0.084 28.2 ;
    END
  END dsp_data[4]
  PIN dsp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 30.144 0.084 30.168 ;
    END
  END dsp_data[5]
  PIN dsp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 32.16 0.084 32.184 ;
    END
  END dsp_data[6]
  PIN dsp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 34.176 0.084 34.2 ;
    END
  END dsp_data[7]
  PIN dsp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 36.144 0.084 36.168 ;
    END
  END dsp_data[8]
  PIN dsp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 38.16 0.084 38.184 ;
    END
  END dsp_data[9]
  PIN dsp_mark[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.128 0.084 4.152 ;
    END
  END dsp_mark[0]
  PIN dsp_mark[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.144 0.084 6.168 ;
    END
  END dsp_mark[1]
  PIN dsp_mark[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.16 0.084 8.184 ;
    END
  END dsp_mark[2]
  PIN dsp_mark[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10.128 0.084 10.152 ;
    END
  END dsp_mark[3]
  PIN dsp_mark[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 12.144 0.084 12.168 ;
    END
  END dsp_mark[4]
  PIN dsp_mark[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 14.16 0.084 14.184 ;
    END
  END dsp_mark[5]
  PIN dsp_mark[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 16.128 0.084 16.152 ;
    END
  END dsp_mark[6]
  PIN dsp_mark[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 18.144 0.084 18.168 ;
    END
  END dsp_mark[7]
  PIN dsp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 84.144 0.084 84.168 ;
    END
  END dsp_valid
  PIN fs_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 36.48 145.314 36.504 ;
    END
  END fs_data[0]
  PIN fs_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 51.36 145.314 51.384 ;
    END
  END fs_data[10]
  PIN fs_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 52.848 145.314 52.872 ;
    END
  END fs_data[11]
  PIN fs_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 54.384 145.314 54.408 ;
    END
  END fs_data[12]
  PIN fs_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 55.872 145.314 55.896 ;
    END
  END fs_data[13]
  PIN fs_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 57.36 145.314 57.384 ;
    END
  END fs_data[14]
  PIN fs_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 58.848 145.314 58.872 ;
    END
  END fs_data[15]
  PIN fs_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 60.336 145.314 60.36 ;
    END
  END fs_data[16]
  PIN fs_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 61.824 145.314 61.848 ;
    END
  END fs_data[17]
  PIN fs_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 63.312 145.314 63.336 ;
    END
  END fs_data[18]
  PIN fs_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 64.8 145.314 64.824 ;
    END
  END fs_data[19]
  PIN fs_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 37.968 145.314 37.992 ;
    END
  END fs_data[1]
  PIN fs_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 66.288 145.314 66.312 ;
    END
  END fs_data[20]
  PIN fs_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 67.776 145.314 67.8 ;
    END
  END fs_data[21]
  PIN fs_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 69.264 145.314 69.288 ;
    END
  END fs_data[22]
  PIN fs_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 70.752 145.314 70.776 ;
    END
  END fs_data[23]
  PIN fs_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 72.288 145.314 72.312 ;
    END
  END fs_data[24]
  PIN fs_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 73.776 145.314 73.8 ;
    END
  END fs_data[25]
  PIN fs_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 75.264 145.314 75.288 ;
    END
  END fs_data[26]
  PIN fs_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 76.752 145.314 76.776 ;
    END
  END fs_data[27]
  PIN fs_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 78.24 145.314 78.264 ;
    END
  END fs_data[28]
  PIN fs_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 79.728 145.314 79.752 ;
    END
  END fs_data[29]
  PIN fs_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 39.456 145.314 39.48 ;
    END
  END fs_data[2]
  PIN fs_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 81.216 145.314 81.24 ;
    END
  END fs_data[30]
  PIN fs_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 82.704 145.314 82.728 ;
    END
  END fs_data[31]
  PIN fs_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 40.944 145.314 40.968 ;
    END
  END fs_data[3]
  PIN fs_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 42.432 145.314 42.456 ;
    END
  END fs_data[4]
  PIN fs_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 43.92 145.314 43.944 ;
    END
  END fs_data[5]
  PIN fs_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 45.408 145.314 45.432 ;
    END
  END fs_data[6]
  PIN fs_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 46.896 145.314 46.92 ;
    END
  END fs_data[7]
  PIN fs_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 48.384 145.314 48.408 ;
    END
  END fs_data[8]
  PIN fs_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 49.872 145.314 49.896 ;
    END
  END fs_data[9]
  PIN fs_erased[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 24.528 145.314 24.552 ;
    END
  END fs_erased[0]
  PIN fs_erased[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 26.016 145.314 26.04 ;
    END
  END fs_erased[1]
  PIN fs_erased[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 27.504 145.314 27.528 ;
    END
  END fs_erased[2]
  PIN fs_erased[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 28.992 145.314 29.016 ;
    END
  END fs_erased[3]
  PIN fs_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 87.168 145.314 87.192 ;
    END
  END fs_first
  PIN fs_fixed[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 30.48 145.314 30.504 ;
    END
  END fs_fixed[0]
  PIN fs_fixed[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 31.968 145.314 31.992 ;
    END
  END fs_fixed[1]
  PIN fs_fixed[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 33.456 145.314 33.48 ;
    END
  END fs_fixed[2]
  PIN fs_fixed[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 34.992 145.314 35.016 ;
    END
  END fs_fixed[3]
  PIN fs_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 85.68 145.314 85.704 ;
    END
  END fs_last
  PIN fs_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 84.192 145.314 84.216 ;
    END
  END fs_sof
  PIN fs_status[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 5.136 145.314 5.16 ;
    END
  END fs_status[0]
  PIN fs_status[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 20.064 145.314 20.088 ;
    END
  END fs_status[10]
  PIN fs_status[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 21.552 145.314 21.576 ;
    END
  END fs_status[11]
  PIN fs_status[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 6.624 145.314 6.648 ;
    END
  END fs_status[1]
  PIN fs_status[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 8.112 145.314 8.136 ;
    END
  END fs_status[2]
  PIN fs_status[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 9.6 145.314 9.624 ;
    END
  END fs_status[3]
  PIN fs_status[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 11.088 145.314 11.112 ;
    END
  END fs_status[4]
  PIN fs_status[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 12.576 145.314 12.6 ;
    END
  END fs_status[5]
  PIN fs_status[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 14.064 145.314 14.088 ;
    END
  END fs_status[6]
  PIN fs_status[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 15.552 145.314 15.576 ;
    END
  END fs_status[7]
  PIN fs_status[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 17.088 145.314 17.112 ;
    END
  END fs_status[8]
  PIN fs_status[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 18.576 145.314 18.6 ;
    END
  END fs_status[9]
  PIN fs_status_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 23.04 145.314 23.064 ;
    END
  END fs_status_valid
  PIN fs_sync
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 3.648 145.314 3.672 ;
    END
  END fs_sync
  PIN fs_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 145.23 88.656 145.314 88.68 ;
    END
  END fs_valid
  PIN ring_capture
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.4 92.256 32.424 92.34 ;
    END
  END ring_capture
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.08 92.256 28.104 92.34 ;
    END
  END ring_in
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.72 92.256 36.744 92.34 ;
    END
  END ring_out
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.24 92.256 30.264 92.34 ;
    END
  END ring_shift
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.56 92.256 34.584 92.34 ;
    END
  END ring_update
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.216 0 9.24 0.084 ;
    END
  END rst_core_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.92 92.256 25.944 92.34 ;
    END
  END rst_ring_n
  PIN rst_word_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 86.16 0.084 86.184 ;
    END
  END rst_word_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.224 0 16.248 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.28 0 23.304 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.336 0 30.36 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.392 0 37.416 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.448 0 44.472 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.504 0 51.528 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.56 0 58.584 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 65.616 0 65.64 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72.624 0 72.648 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.736 0 86.76 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.792 0 93.816 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.848 0 100.872 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 107.904 0 107.928 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.96 0 114.984 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 122.016 0 122.04 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 129.024 0 129.048 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 136.08 0 136.104 0.084 ;
    END
  END scan_out[7]
  OBS
    LAYER M7 ;
      RECT 0 0 1.4 92.34 ;
      RECT 2.488 0 4.44 92.34 ;
      RECT 5.528 0 7.48 92.34 ;
      RECT 8.568 0 10.52 92.34 ;
      RECT 11.608 0 13.56 92.34 ;
      RECT 14.648 0 16.6 92.34 ;
      RECT 17.688 0 19.64 92.34 ;
      RECT 20.728 0 22.68 92.34 ;
      RECT 23.768 0 25.72 92.34 ;
      RECT 26.808 0 28.76 92.34 ;
      RECT 29.848 0 31.8 92.34 ;
      RECT 32.888 0 34.84 92.34 ;
      RECT 35.928 0 37.88 92.34 ;
      RECT 38.968 0 40.92 92.34 ;
      RECT 42.008 0 43.96 92.34 ;
      RECT 45.048 0 47 92.34 ;
      RECT 48.088 0 50.04 92.34 ;
      RECT 51.128 0 53.08 92.34 ;
      RECT 54.168 0 56.12 92.34 ;
      RECT 57.208 0 59.16 92.34 ;
      RECT 60.248 0 62.2 92.34 ;
      RECT 63.288 0 65.24 92.34 ;
      RECT 66.328 0 68.28 92.34 ;
      RECT 69.368 0 71.32 92.34 ;
      RECT 72.408 0 74.36 92.34 ;
      RECT 75.448 0 77.4 92.34 ;
      RECT 78.488 0 80.44 92.34 ;
      RECT 81.528 0 83.48 92.34 ;
      RECT 84.568 0 86.52 92.34 ;
      RECT 87.608 0 89.56 92.34 ;
      RECT 90.648 0 92.6 92.34 ;
      RECT 93.688 0 95.64 92.34 ;
      RECT 96.728 0 98.68 92.34 ;
      RECT 99.768 0 101.72 92.34 ;
      RECT 102.808 0 104.76 92.34 ;
      RECT 105.848 0 107.8 92.34 ;
      RECT 108.888 0 110.84 92.34 ;
      RECT 111.928 0 113.88 92.34 ;
      RECT 114.968 0 116.92 92.34 ;
      RECT 118.008 0 119.96 92.34 ;
      RECT 121.048 0 123 92.34 ;
      RECT 124.088 0 126.04 92.34 ;
      RECT 127.128 0 129.08 92.34 ;
      RECT 130.168 0 132.12 92.34 ;
      RECT 133.208 0 135.16 92.34 ;
      RECT 136.248 0 138.2 92.34 ;
      RECT 139.288 0 141.24 92.34 ;
      RECT 142.328 0 144.28 92.34 ;
  END
END dsfec

END LIBRARY
