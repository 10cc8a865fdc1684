# release 1.3's routed DEF (commit 4241579) cut to its header, PINS and BLOCKAGES with awk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsfec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145314 92340 ) ;
PINS 129 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -44019 ) ( 1000 44019 )
        + LAYER M9 ( -7080 -44019 ) ( -5080 44019 )
        + LAYER M9 ( -13160 -44019 ) ( -11160 44019 )
        + LAYER M9 ( -19240 -44019 ) ( -17240 44019 )
        + LAYER M9 ( -25320 -44019 ) ( -23320 44019 )
        + LAYER M9 ( -31400 -44019 ) ( -29400 44019 )
        + LAYER M9 ( -37480 -44019 ) ( -35480 44019 )
        + LAYER M9 ( -43560 -44019 ) ( -41560 44019 )
        + LAYER M9 ( -49640 -44019 ) ( -47640 44019 )
        + LAYER M9 ( -55720 -44019 ) ( -53720 44019 )
        + LAYER M9 ( -61800 -44019 ) ( -59800 44019 )
        + LAYER M9 ( -67880 -44019 ) ( -65880 44019 )
        + LAYER M9 ( -73960 -44019 ) ( -71960 44019 )
        + LAYER M9 ( -80040 -44019 ) ( -78040 44019 )
        + LAYER M9 ( -86120 -44019 ) ( -84120 44019 )
        + LAYER M9 ( -92200 -44019 ) ( -90200 44019 )
        + LAYER M9 ( -98280 -44019 ) ( -96280 44019 )
        + LAYER M9 ( -104360 -44019 ) ( -102360 44019 )
        + LAYER M9 ( -110440 -44019 ) ( -108440 44019 )
        + LAYER M9 ( -116520 -44019 ) ( -114520 44019 )
        + LAYER M9 ( -122600 -44019 ) ( -120600 44019 )
        + LAYER M9 ( -128680 -44019 ) ( -126680 44019 )
        + LAYER M9 ( -134760 -44019 ) ( -132760 44019 )
        + FIXED ( 137224 46170 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -44050 ) ( 1000 44050 )
        + LAYER M9 ( -7080 -44050 ) ( -5080 44050 )
        + LAYER M9 ( -13160 -44050 ) ( -11160 44050 )
        + LAYER M9 ( -19240 -44050 ) ( -17240 44050 )
        + LAYER M9 ( -25320 -44050 ) ( -23320 44050 )
        + LAYER M9 ( -31400 -44050 ) ( -29400 44050 )
        + LAYER M9 ( -37480 -44050 ) ( -35480 44050 )
        + LAYER M9 ( -43560 -44050 ) ( -41560 44050 )
        + LAYER M9 ( -49640 -44050 ) ( -47640 44050 )
        + LAYER M9 ( -55720 -44050 ) ( -53720 44050 )
        + LAYER M9 ( -61800 -44050 ) ( -59800 44050 )
        + LAYER M9 ( -67880 -44050 ) ( -65880 44050 )
        + LAYER M9 ( -73960 -44050 ) ( -71960 44050 )
        + LAYER M9 ( -80040 -44050 ) ( -78040 44050 )
        + LAYER M9 ( -86120 -44050 ) ( -84120 44050 )
        + LAYER M9 ( -92200 -44050 ) ( -90200 44050 )
        + LAYER M9 ( -98280 -44050 ) ( -96280 44050 )
        + LAYER M9 ( -104360 -44050 ) ( -102360 44050 )
        + LAYER M9 ( -110440 -44050 ) ( -108440 44050 )
        + LAYER M9 ( -116520 -44050 ) ( -114520 44050 )
        + LAYER M9 ( -122600 -44050 ) ( -120600 44050 )
        + LAYER M9 ( -128680 -44050 ) ( -126680 44050 )
        + LAYER M9 ( -134760 -44050 ) ( -132760 44050 )
        + FIXED ( 140264 46170 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 77004 42 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23772 92298 ) N ;
    - clk_word + NET clk_word + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 88188 ) N ;
    - dsp_data[0] + NET dsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20172 ) N ;
    - dsp_data[10] + NET dsp_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40188 ) N ;
    - dsp_data[11] + NET dsp_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 42156 ) N ;
    - dsp_data[12] + NET dsp_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 44172 ) N ;
    - dsp_data[13] + NET dsp_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 46188 ) N ;
    - dsp_data[14] + NET dsp_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 48156 ) N ;
    - dsp_data[15] + NET dsp_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50172 ) N ;
    - dsp_data[16] + NET dsp_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 52188 ) N ;
    - dsp_data[17] + NET dsp_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 54156 ) N ;
    - dsp_data[18] + NET dsp_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 56172 ) N ;
    - dsp_data[19] + NET dsp_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 58188 ) N ;
    - dsp_data[1] + NET dsp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22188 ) N ;
    - dsp_data[20] + NET dsp_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60156 ) N ;
    - dsp_data[21] + NET dsp_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62172 ) N ;
    - dsp_data[22] + NET dsp_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64188 ) N ;
    - dsp_data[23] + NET dsp_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 66156 ) N ;
    - dsp_data[24] + NET dsp_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 68172 ) N ;
    - dsp_data[25] + NET dsp_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70188 ) N ;
    - dsp_data[26] + NET dsp_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72156 ) N ;
    - dsp_data[27] + NET dsp_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 74172 ) N ;
    - dsp_data[28] + NET dsp_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 76188 ) N ;
    - dsp_data[29] + NET dsp_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 78156 ) N ;
    - dsp_data[2] + NET dsp_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 24156 ) N ;
    - dsp_data[30] + NET dsp_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 80172 ) N ;
    - dsp_data[31] + NET dsp_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 82188 ) N ;
    - dsp_data[3] + NET dsp_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 26172 ) N ;
    - dsp_data[4] + NET dsp_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 28188 ) N ;
    - dsp_data[5] + NET dsp_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30156 ) N ;
    - dsp_data[6] + NET dsp_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 32172 ) N ;
    - dsp_data[7] + NET dsp_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 34188 ) N ;
    - dsp_data[8] + NET dsp_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 36156 ) N ;
    - dsp_data[9] + NET dsp_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 38172 ) N ;
    - dsp_mark[0] + NET dsp_mark[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4140 ) N ;
    - dsp_mark[1] + NET dsp_mark[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6156 ) N ;
    - dsp_mark[2] + NET dsp_mark[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 8172 ) N ;
    - dsp_mark[3] + NET dsp_mark[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10140 ) N ;
    - dsp_mark[4] + NET dsp_mark[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12156 ) N ;
    - dsp_mark[5] + NET dsp_mark[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 14172 ) N ;
    - dsp_mark[6] + NET dsp_mark[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 16140 ) N ;
    - dsp_mark[7] + NET dsp_mark[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 18156 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 84156 ) N ;
    - fs_data[0] + NET fs_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 36492 ) N ;
    - fs_data[10] + NET fs_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 51372 ) N ;
    - fs_data[11] + NET fs_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 52860 ) N ;
    - fs_data[12] + NET fs_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 54396 ) N ;
    - fs_data[13] + NET fs_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 55884 ) N ;
    - fs_data[14] + NET fs_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 57372 ) N ;
    - fs_data[15] + NET fs_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 58860 ) N ;
    - fs_data[16] + NET fs_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 60348 ) N ;
    - fs_data[17] + NET fs_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 61836 ) N ;
    - fs_data[18] + NET fs_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 63324 ) N ;
    - fs_data[19] + NET fs_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 64812 ) N ;
    - fs_data[1] + NET fs_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 37980 ) N ;
    - fs_data[20] + NET fs_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 66300 ) N ;
    - fs_data[21] + NET fs_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 67788 ) N ;
    - fs_data[22] + NET fs_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 69276 ) N ;
    - fs_data[23] + NET fs_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 70764 ) N ;
    - fs_data[24] + NET fs_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 72300 ) N ;
    - fs_data[25] + NET fs_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 73788 ) N ;
    - fs_data[26] + NET fs_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 75276 ) N ;
    - fs_data[27] + NET fs_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 76764 ) N ;
    - fs_data[28] + NET fs_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 78252 ) N ;
    - fs_data[29] + NET fs_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 79740 ) N ;
    - fs_data[2] + NET fs_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 39468 ) N ;
    - fs_data[30] + NET fs_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 81228 ) N ;
    - fs_data[31] + NET fs_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 82716 ) N ;
    - fs_data[3] + NET fs_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 40956 ) N ;
    - fs_data[4] + NET fs_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 42444 ) N ;
    - fs_data[5] + NET fs_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 43932 ) N ;
    - fs_data[6] + NET fs_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 45420 ) N ;
    - fs_data[7] + NET fs_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 46908 ) N ;
    - fs_data[8] + NET fs_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 48396 ) N ;
    - fs_data[9] + NET fs_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 49884 ) N ;
    - fs_erased[0] + NET fs_erased[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 24540 ) N ;
    - fs_erased[1] + NET fs_erased[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 26028 ) N ;
    - fs_erased[2] + NET fs_erased[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 27516 ) N ;
    - fs_erased[3] + NET fs_erased[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 29004 ) N ;
    - fs_first + NET fs_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 87180 ) N ;
    - fs_fixed[0] + NET fs_fixed[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 30492 ) N ;
    - fs_fixed[1] + NET fs_fixed[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 31980 ) N ;
    - fs_fixed[2] + NET fs_fixed[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 33468 ) N ;
    - fs_fixed[3] + NET fs_fixed[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 35004 ) N ;
    - fs_last + NET fs_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 85692 ) N ;
    - fs_sof + NET fs_sof + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 84204 ) N ;
    - fs_status[0] + NET fs_status[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 5148 ) N ;
    - fs_status[10] + NET fs_status[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 20076 ) N ;
    - fs_status[11] + NET fs_status[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 21564 ) N ;
    - fs_status[1] + NET fs_status[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 6636 ) N ;
    - fs_status[2] + NET fs_status[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 8124 ) N ;
    - fs_status[3] + NET fs_status[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 9612 ) N ;
    - fs_status[4] + NET fs_status[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 11100 ) N ;
    - fs_status[5] + NET fs_status[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 12588 ) N ;
    - fs_status[6] + NET fs_status[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 14076 ) N ;
    - fs_status[7] + NET fs_status[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 15564 ) N ;
    - fs_status[8] + NET fs_status[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 17100 ) N ;
    - fs_status[9] + NET fs_status[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 18588 ) N ;
    - fs_status_valid + NET fs_status_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 23052 ) N ;
    - fs_sync + NET fs_sync + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 3660 ) N ;
    - fs_valid + NET fs_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145272 88668 ) N ;
    - ring_capture + NET ring_capture + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32412 92298 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28092 92298 ) N ;
    - ring_out + NET ring_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36732 92298 ) N ;
    - ring_shift + NET ring_shift + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30252 92298 ) N ;
    - ring_update + NET ring_update + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34572 92298 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9228 42 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25932 92298 ) N ;
    - rst_word_n + NET rst_word_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 86172 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16236 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23292 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30348 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37404 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 44460 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51516 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 58572 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 65628 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 72636 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 86748 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 93804 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100860 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107916 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 114972 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 122028 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 129036 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 136092 42 ) N ;
END PINS
BLOCKAGES 48 ;
    - LAYER M7 RECT ( 1400 0 ) ( 2488 92340 ) ;
    - LAYER M7 RECT ( 4440 0 ) ( 5528 92340 ) ;
    - LAYER M7 RECT ( 7480 0 ) ( 8568 92340 ) ;
    - LAYER M7 RECT ( 10520 0 ) ( 11608 92340 ) ;
    - LAYER M7 RECT ( 13560 0 ) ( 14648 92340 ) ;
    - LAYER M7 RECT ( 16600 0 ) ( 17688 92340 ) ;
    - LAYER M7 RECT ( 19640 0 ) ( 20728 92340 ) ;
    - LAYER M7 RECT ( 22680 0 ) ( 23768 92340 ) ;
    - LAYER M7 RECT ( 25720 0 ) ( 26808 92340 ) ;
    - LAYER M7 RECT ( 28760 0 ) ( 29848 92340 ) ;
    - LAYER M7 RECT ( 31800 0 ) ( 32888 92340 ) ;
    - LAYER M7 RECT ( 34840 0 ) ( 35928 92340 ) ;
    - LAYER M7 RECT ( 37880 0 ) ( 38968 92340 ) ;
    - LAYER M7 RECT ( 40920 0 ) ( 42008 92340 ) ;
    - LAYER M7 RECT ( 43960 0 ) ( 45048 92340 ) ;
    - LAYER M7 RECT ( 47000 0 ) ( 48088 92340 ) ;
    - LAYER M7 RECT ( 50040 0 ) ( 51128 92340 ) ;
    - LAYER M7 RECT ( 53080 0 ) ( 54168 92340 ) ;
    - LAYER M7 RECT ( 56120 0 ) ( 57208 92340 ) ;
    - LAYER M7 RECT ( 59160 0 ) ( 60248 92340 ) ;
    - LAYER M7 RECT ( 62200 0 ) ( 63288 92340 ) ;
    - LAYER M7 RECT ( 65240 0 ) ( 66328 92340 ) ;
    - LAYER M7 RECT ( 68280 0 ) ( 69368 92340 ) ;
    - LAYER M7 RECT ( 71320 0 ) ( 72408 92340 ) ;
    - LAYER M7 RECT ( 74360 0 ) ( 75448 92340 ) ;
    - LAYER M7 RECT ( 77400 0 ) ( 78488 92340 ) ;
    - LAYER M7 RECT ( 80440 0 ) ( 81528 92340 ) ;
    - LAYER M7 RECT ( 83480 0 ) ( 84568 92340 ) ;
    - LAYER M7 RECT ( 86520 0 ) ( 87608 92340 ) ;
    - LAYER M7 RECT ( 89560 0 ) ( 90648 92340 ) ;
    - LAYER M7 RECT ( 92600 0 ) ( 93688 92340 ) ;
    - LAYER M7 RECT ( 95640 0 ) ( 96728 92340 ) ;
    - LAYER M7 RECT ( 98680 0 ) ( 99768 92340 ) ;
    - LAYER M7 RECT ( 101720 0 ) ( 102808 92340 ) ;
    - LAYER M7 RECT ( 104760 0 ) ( 105848 92340 ) ;
    - LAYER M7 RECT ( 107800 0 ) ( 108888 92340 ) ;
    - LAYER M7 RECT ( 110840 0 ) ( 111928 92340 ) ;
    - LAYER M7 RECT ( 113880 0 ) ( 114968 92340 ) ;
    - LAYER M7 RECT ( 116920 0 ) ( 118008 92340 ) ;
    - LAYER M7 RECT ( 119960 0 ) ( 121048 92340 ) ;
    - LAYER M7 RECT ( 123000 0 ) ( 124088 92340 ) ;
    - LAYER M7 RECT ( 126040 0 ) ( 127128 92340 ) ;
    - LAYER M7 RECT ( 129080 0 ) ( 130168 92340 ) ;
    - LAYER M7 RECT ( 132120 0 ) ( 133208 92340 ) ;
    - LAYER M7 RECT ( 135160 0 ) ( 136248 92340 ) ;
    - LAYER M7 RECT ( 138200 0 ) ( 139288 92340 ) ;
    - LAYER M7 RECT ( 141240 0 ) ( 142328 92340 ) ;
    - LAYER M7 RECT ( 144280 0 ) ( 145314 92340 ) ;
END BLOCKAGES
END DESIGN
