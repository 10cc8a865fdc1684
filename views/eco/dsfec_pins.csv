# dsfec pin order, written by scripts/pin_order.py from the routed DEF
edge,order,port,direction,layer,x_um,y_um,width_um,height_um
west,1,dsp_mark[0],INPUT,M4,0.0420,4.1400,0.084,0.024
west,2,dsp_mark[1],INPUT,M4,0.0420,6.1560,0.084,0.024
west,3,dsp_mark[2],INPUT,M4,0.0420,8.1720,0.084,0.024
west,4,dsp_mark[3],INPUT,M4,0.0420,10.1400,0.084,0.024
west,5,dsp_mark[4],INPUT,M4,0.0420,12.1560,0.084,0.024
west,6,dsp_mark[5],INPUT,M4,0.0420,14.1720,0.084,0.024
west,7,dsp_mark[6],INPUT,M4,0.0420,16.1400,0.084,0.024
west,8,dsp_mark[7],INPUT,M4,0.0420,18.1560,0.084,0.024
west,9,dsp_data[0],INPUT,M4,0.0420,20.1720,0.084,0.024
west,10,dsp_data[1],INPUT,M4,0.0420,22.1880,0.084,0.024
west,11,dsp_data[2],INPUT,M4,0.0420,24.1560,0.084,0.024
west,12,dsp_data[3],INPUT,M4,0.0420,26.1720,0.084,0.024
west,13,dsp_data[4],INPUT,M4,0.0420,28.1880,0.084,0.024
west,14,dsp_data[5],INPUT,M4,0.0420,30.1560,0.084,0.024
west,15,dsp_data[6],INPUT,M4,0.0420,32.1720,0.084,0.024
west,16,dsp_data[7],INPUT,M4,0.0420,34.1880,0.084,0.024
west,17,dsp_data[8],INPUT,M4,0.0420,36.1560,0.084,0.024
west,18,dsp_data[9],INPUT,M4,0.0420,38.1720,0.084,0.024
west,19,dsp_data[10],INPUT,M4,0.0420,40.1880,0.084,0.024
west,20,dsp_data[11],INPUT,M4,0.0420,42.1560,0.084,0.024
west,21,dsp_data[12],INPUT,M4,0.0420,44.1720,0.084,0.024
west,22,dsp_data[13],INPUT,M4,0.0420,46.1880,0.084,0.024
west,23,dsp_data[14],INPUT,M4,0.0420,48.1560,0.084,0.024
west,24,dsp_data[15],INPUT,M4,0.0420,50.1720,0.084,0.024
west,25,dsp_data[16],INPUT,M4,0.0420,52.1880,0.084,0.024
west,26,dsp_data[17],INPUT,M4,0.0420,54.1560,0.084,0.024
west,27,dsp_data[18],INPUT,M4,0.0420,56.1720,0.084,0.024
west,28,dsp_data[19],INPUT,M4,0.0420,58.1880,0.084,0.024
west,29,dsp_data[20],INPUT,M4,0.0420,60.1560,0.084,0.024
west,30,dsp_data[21],INPUT,M4,0.0420,62.1720,0.084,0.024
west,31,dsp_data[22],INPUT,M4,0.0420,64.1880,0.084,0.024
west,32,dsp_data[23],INPUT,M4,0.0420,66.1560,0.084,0.024
west,33,dsp_data[24],INPUT,M4,0.0420,68.1720,0.084,0.024
west,34,dsp_data[25],INPUT,M4,0.0420,70.1880,0.084,0.024
west,35,dsp_data[26],INPUT,M4,0.0420,72.1560,0.084,0.024
west,36,dsp_data[27],INPUT,M4,0.0420,74.1720,0.084,0.024
west,37,dsp_data[28],INPUT,M4,0.0420,76.1880,0.084,0.024
west,38,dsp_data[29],INPUT,M4,0.0420,78.1560,0.084,0.024
west,39,dsp_data[30],INPUT,M4,0.0420,80.1720,0.084,0.024
west,40,dsp_data[31],INPUT,M4,0.0420,82.1880,0.084,0.024
west,41,dsp_valid,INPUT,M4,0.0420,84.1560,0.084,0.024
west,42,rst_word_n,INPUT,M4,0.0420,86.1720,0.084,0.024
west,43,clk_word,INPUT,M4,0.0420,88.1880,0.084,0.024
north,1,clk_ring,INPUT,M5,23.7720,92.2980,0.024,0.084
north,2,rst_ring_n,INPUT,M5,25.9320,92.2980,0.024,0.084
north,3,ring_in,INPUT,M5,28.0920,92.2980,0.024,0.084
north,4,ring_shift,INPUT,M5,30.2520,92.2980,0.024,0.084
north,5,ring_capture,INPUT,M5,32.4120,92.2980,0.024,0.084
north,6,ring_update,INPUT,M5,34.5720,92.2980,0.024,0.084
north,7,ring_out,OUTPUT,M5,36.7320,92.2980,0.024,0.084
east,1,fs_sync,OUTPUT,M4,145.2720,3.6600,0.084,0.024
east,2,fs_status[0],OUTPUT,M4,145.2720,5.1480,0.084,0.024
east,3,fs_status[1],OUTPUT,M4,145.2720,6.6360,0.084,0.024
east,4,fs_status[2],OUTPUT,M4,145.2720,8.1240,0.084,0.024
east,5,fs_status[3],OUTPUT,M4,145.2720,9.6120,0.084,0.024
east,6,fs_status[4],OUTPUT,M4,145.2720,11.1000,0.084,0.024
east,7,fs_status[5],OUTPUT,M4,145.2720,12.5880,0.084,0.024
east,8,fs_status[6],OUTPUT,M4,145.2720,14.0760,0.084,0.024
east,9,fs_status[7],OUTPUT,M4,145.2720,15.5640,0.084,0.024
east,10,fs_status[8],OUTPUT,M4,145.2720,17.1000,0.084,0.024
east,11,fs_status[9],OUTPUT,M4,145.2720,18.5880,0.084,0.024
east,12,fs_status[10],OUTPUT,M4,145.2720,20.0760,0.084,0.024
east,13,fs_status[11],OUTPUT,M4,145.2720,21.5640,0.084,0.024
east,14,fs_status_valid,OUTPUT,M4,145.2720,23.0520,0.084,0.024
east,15,fs_erased[0],OUTPUT,M4,145.2720,24.5400,0.084,0.024
east,16,fs_erased[1],OUTPUT,M4,145.2720,26.0280,0.084,0.024
east,17,fs_erased[2],OUTPUT,M4,145.2720,27.5160,0.084,0.024
east,18,fs_erased[3],OUTPUT,M4,145.2720,29.0040,0.084,0.024
east,19,fs_fixed[0],OUTPUT,M4,145.2720,30.4920,0.084,0.024
east,20,fs_fixed[1],OUTPUT,M4,145.2720,31.9800,0.084,0.024
east,21,fs_fixed[2],OUTPUT,M4,145.2720,33.4680,0.084,0.024
east,22,fs_fixed[3],OUTPUT,M4,145.2720,35.0040,0.084,0.024
east,23,fs_data[0],OUTPUT,M4,145.2720,36.4920,0.084,0.024
east,24,fs_data[1],OUTPUT,M4,145.2720,37.9800,0.084,0.024
east,25,fs_data[2],OUTPUT,M4,145.2720,39.4680,0.084,0.024
east,26,fs_data[3],OUTPUT,M4,145.2720,40.9560,0.084,0.024
east,27,fs_data[4],OUTPUT,M4,145.2720,42.4440,0.084,0.024
east,28,fs_data[5],OUTPUT,M4,145.2720,43.9320,0.084,0.024
east,29,fs_data[6],OUTPUT,M4,145.2720,45.4200,0.084,0.024
east,30,fs_data[7],OUTPUT,M4,145.2720,46.9080,0.084,0.024
east,31,fs_data[8],OUTPUT,M4,145.2720,48.3960,0.084,0.024
east,32,fs_data[9],OUTPUT,M4,145.2720,49.8840,0.084,0.024
east,33,fs_data[10],OUTPUT,M4,145.2720,51.3720,0.084,0.024
east,34,fs_data[11],OUTPUT,M4,145.2720,52.8600,0.084,0.024
east,35,fs_data[12],OUTPUT,M4,145.2720,54.3960,0.084,0.024
east,36,fs_data[13],OUTPUT,M4,145.2720,55.8840,0.084,0.024
east,37,fs_data[14],OUTPUT,M4,145.2720,57.3720,0.084,0.024
east,38,fs_data[15],OUTPUT,M4,145.2720,58.8600,0.084,0.024
east,39,fs_data[16],OUTPUT,M4,145.2720,60.3480,0.084,0.024
east,40,fs_data[17],OUTPUT,M4,145.2720,61.8360,0.084,0.024
east,41,fs_data[18],OUTPUT,M4,145.2720,63.3240,0.084,0.024
east,42,fs_data[19],OUTPUT,M4,145.2720,64.8120,0.084,0.024
east,43,fs_data[20],OUTPUT,M4,145.2720,66.3000,0.084,0.024
east,44,fs_data[21],OUTPUT,M4,145.2720,67.7880,0.084,0.024
east,45,fs_data[22],OUTPUT,M4,145.2720,69.2760,0.084,0.024
east,46,fs_data[23],OUTPUT,M4,145.2720,70.7640,0.084,0.024
east,47,fs_data[24],OUTPUT,M4,145.2720,72.3000,0.084,0.024
east,48,fs_data[25],OUTPUT,M4,145.2720,73.7880,0.084,0.024
east,49,fs_data[26],OUTPUT,M4,145.2720,75.2760,0.084,0.024
east,50,fs_data[27],OUTPUT,M4,145.2720,76.7640,0.084,0.024
east,51,fs_data[28],OUTPUT,M4,145.2720,78.2520,0.084,0.024
east,52,fs_data[29],OUTPUT,M4,145.2720,79.7400,0.084,0.024
east,53,fs_data[30],OUTPUT,M4,145.2720,81.2280,0.084,0.024
east,54,fs_data[31],OUTPUT,M4,145.2720,82.7160,0.084,0.024
east,55,fs_sof,OUTPUT,M4,145.2720,84.2040,0.084,0.024
east,56,fs_last,OUTPUT,M4,145.2720,85.6920,0.084,0.024
east,57,fs_first,OUTPUT,M4,145.2720,87.1800,0.084,0.024
east,58,fs_valid,OUTPUT,M4,145.2720,88.6680,0.084,0.024
south,1,rst_core_n,INPUT,M5,9.2280,0.0420,0.024,0.084
south,2,scan_en,INPUT,M5,16.2360,0.0420,0.024,0.084
south,3,scan_in[0],INPUT,M5,23.2920,0.0420,0.024,0.084
south,4,scan_in[1],INPUT,M5,30.3480,0.0420,0.024,0.084
south,5,scan_in[2],INPUT,M5,37.4040,0.0420,0.024,0.084
south,6,scan_in[3],INPUT,M5,44.4600,0.0420,0.024,0.084
south,7,scan_in[4],INPUT,M5,51.5160,0.0420,0.024,0.084
south,8,scan_in[5],INPUT,M5,58.5720,0.0420,0.024,0.084
south,9,scan_in[6],INPUT,M5,65.6280,0.0420,0.024,0.084
south,10,scan_in[7],INPUT,M5,72.6360,0.0420,0.024,0.084
south,11,clk_core,INPUT,M5,77.0040,0.0420,0.024,0.084
south,12,scan_out[0],OUTPUT,M5,86.7480,0.0420,0.024,0.084
south,13,scan_out[1],OUTPUT,M5,93.8040,0.0420,0.024,0.084
south,14,scan_out[2],OUTPUT,M5,100.8600,0.0420,0.024,0.084
south,15,scan_out[3],OUTPUT,M5,107.9160,0.0420,0.024,0.084
south,16,scan_out[4],OUTPUT,M5,114.9720,0.0420,0.024,0.084
south,17,scan_out[5],OUTPUT,M5,122.0280,0.0420,0.024,0.084
south,18,scan_out[6],OUTPUT,M5,129.0360,0.0420,0.024,0.084
south,19,scan_out[7],OUTPUT,M5,136.0920,0.0420,0.024,0.084
