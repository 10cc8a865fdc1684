# spare cells of dsfec, written by scripts/spares.py list; x_um and y_um are the lower-left corner of each cell; taken names the element of the ECO's change that a taken spare serves
name,master,x_um,y_um,taken
spare_core_01_ao21,AO21x1_ASAP7_75t_R,52.164,11.610,
spare_core_01_buf,BUFx2_ASAP7_75t_R,51.786,11.610,
spare_core_01_flop,SDFHx1_ASAP7_75t_R,51.462,11.340,
spare_core_01_inv_0,INVx1_ASAP7_75t_R,52.326,11.880,
spare_core_01_inv_1,INVx1_ASAP7_75t_R,52.056,12.420,
spare_core_01_nand2_0,NAND2x1_ASAP7_75t_R,52.002,11.880,
spare_core_01_nand2_1,NAND2x1_ASAP7_75t_R,52.164,12.150,
spare_core_01_nor2_0,NOR2x1_ASAP7_75t_R,51.732,12.150,
spare_core_01_nor2_1,NOR2x1_ASAP7_75t_R,51.678,11.880,
spare_core_01_oa21,OA21x2_ASAP7_75t_R,52.218,12.420,
spare_core_01_tiehi,TIEHIx1_ASAP7_75t_R,52.488,12.150,
spare_core_01_tielo,TIELOx1_ASAP7_75t_R,52.488,11.880,
spare_core_01_xor2,XOR2x1_ASAP7_75t_R,51.408,12.420,
spare_core_02_ao21,AO21x1_ASAP7_75t_R,71.982,12.420,
spare_core_02_buf,BUFx2_ASAP7_75t_R,71.550,12.150,
spare_core_02_flop,SDFHx1_ASAP7_75t_R,71.496,12.690,
spare_core_02_inv_0,INVx1_ASAP7_75t_R,71.820,12.150,
spare_core_02_inv_1,INVx1_ASAP7_75t_R,71.820,11.880,
spare_core_02_nand2_0,NAND2x1_ASAP7_75t_R,71.982,12.150,
spare_core_02_nand2_1,NAND2x1_ASAP7_75t_R,71.982,11.880,
spare_core_02_nor2_0,NOR2x1_ASAP7_75t_R,72.306,12.150,
spare_core_02_nor2_1,NOR2x1_ASAP7_75t_R,72.306,11.880,
spare_core_02_oa21,OA21x2_ASAP7_75t_R,71.982,11.610,
spare_core_02_tiehi,TIEHIx1_ASAP7_75t_R,71.658,11.880,
spare_core_02_tielo,TIELOx1_ASAP7_75t_R,71.820,12.420,
spare_core_02_xor2,XOR2x1_ASAP7_75t_R,72.306,12.420,
spare_core_03_ao21,AO21x1_ASAP7_75t_R,92.016,12.420,
spare_core_03_buf,BUFx2_ASAP7_75t_R,92.502,12.150,
spare_core_03_flop,SDFHx1_ASAP7_75t_R,91.476,12.690,
spare_core_03_inv_0,INVx1_ASAP7_75t_R,92.340,12.150,
spare_core_03_inv_1,INVx1_ASAP7_75t_R,92.340,11.880,
spare_core_03_nand2_0,NAND2x1_ASAP7_75t_R,92.016,12.150,
spare_core_03_nand2_1,NAND2x1_ASAP7_75t_R,92.016,11.880,
spare_core_03_nor2_0,NOR2x1_ASAP7_75t_R,91.692,12.150,
spare_core_03_nor2_1,NOR2x1_ASAP7_75t_R,91.692,11.880,
spare_core_03_oa21,OA21x2_ASAP7_75t_R,91.962,11.610,
spare_core_03_tiehi,TIEHIx1_ASAP7_75t_R,92.502,11.880,
spare_core_03_tielo,TIELOx1_ASAP7_75t_R,92.340,12.420,
spare_core_03_xor2,XOR2x1_ASAP7_75t_R,91.368,12.420,
spare_core_04_ao21,AO21x1_ASAP7_75t_R,111.996,12.420,
spare_core_04_buf,BUFx2_ASAP7_75t_R,112.482,11.880,
spare_core_04_flop,SDFHx1_ASAP7_75t_R,111.510,12.690,
spare_core_04_inv_0,INVx1_ASAP7_75t_R,112.320,11.880,
spare_core_04_inv_1,INVx1_ASAP7_75t_R,111.834,11.880,
spare_core_04_nand2_0,NAND2x1_ASAP7_75t_R,111.996,12.150,
spare_core_04_nand2_1,NAND2x1_ASAP7_75t_R,111.996,11.880,
spare_core_04_nor2_0,NOR2x1_ASAP7_75t_R,112.320,12.150,
spare_core_04_nor2_1,NOR2x1_ASAP7_75t_R,111.672,12.150,
spare_core_04_oa21,OA21x2_ASAP7_75t_R,111.996,11.610,
spare_core_04_tiehi,TIEHIx1_ASAP7_75t_R,111.672,11.880,
spare_core_04_tielo,TIELOx1_ASAP7_75t_R,111.834,12.420,
spare_core_04_xor2,XOR2x1_ASAP7_75t_R,112.320,12.420,
spare_core_05_ao21,AO21x1_ASAP7_75t_R,131.976,12.420,
spare_core_05_buf,BUFx2_ASAP7_75t_R,131.544,12.150,
spare_core_05_flop,SDFHx1_ASAP7_75t_R,131.490,12.690,
spare_core_05_inv_0,INVx1_ASAP7_75t_R,131.814,12.150,
spare_core_05_inv_1,INVx1_ASAP7_75t_R,131.814,11.880,
spare_core_05_nand2_0,NAND2x1_ASAP7_75t_R,131.976,12.150,
spare_core_05_nand2_1,NAND2x1_ASAP7_75t_R,131.976,11.880,
spare_core_05_nor2_0,NOR2x1_ASAP7_75t_R,132.300,12.150,
spare_core_05_nor2_1,NOR2x1_ASAP7_75t_R,132.300,11.880,
spare_core_05_oa21,OA21x2_ASAP7_75t_R,131.976,11.610,
spare_core_05_tiehi,TIEHIx1_ASAP7_75t_R,131.652,11.880,
spare_core_05_tielo,TIELOx1_ASAP7_75t_R,131.814,12.420,
spare_core_05_xor2,XOR2x1_ASAP7_75t_R,132.300,12.420,
spare_core_06_ao21,AO21x1_ASAP7_75t_R,52.218,32.400,
spare_core_06_buf,BUFx2_ASAP7_75t_R,52.488,32.130,
spare_core_06_flop,SDFHx1_ASAP7_75t_R,51.462,31.320,
spare_core_06_inv_0,INVx1_ASAP7_75t_R,52.326,31.860,
spare_core_06_inv_1,INVx1_ASAP7_75t_R,52.056,32.400,
spare_core_06_nand2_0,NAND2x1_ASAP7_75t_R,52.002,31.860,
spare_core_06_nand2_1,NAND2x1_ASAP7_75t_R,52.164,32.130,
spare_core_06_nor2_0,NOR2x1_ASAP7_75t_R,51.732,32.130,
spare_core_06_nor2_1,NOR2x1_ASAP7_75t_R,51.678,31.860,
spare_core_06_oa21,OA21x2_ASAP7_75t_R,52.164,31.590,
spare_core_06_tiehi,TIEHIx1_ASAP7_75t_R,52.488,31.860,
spare_core_06_tielo,TIELOx1_ASAP7_75t_R,51.894,31.590,
spare_core_06_xor2,XOR2x1_ASAP7_75t_R,51.408,32.400,
spare_core_07_ao21,AO21x1_ASAP7_75t_R,71.982,32.400,
spare_core_07_buf,BUFx2_ASAP7_75t_R,71.550,32.130,
spare_core_07_flop,SDFHx1_ASAP7_75t_R,71.496,32.670,
spare_core_07_inv_0,INVx1_ASAP7_75t_R,71.820,32.130,
spare_core_07_inv_1,INVx1_ASAP7_75t_R,71.820,31.860,
spare_core_07_nand2_0,NAND2x1_ASAP7_75t_R,71.982,32.130,
spare_core_07_nand2_1,NAND2x1_ASAP7_75t_R,71.982,31.860,
spare_core_07_nor2_0,NOR2x1_ASAP7_75t_R,72.306,32.130,
spare_core_07_nor2_1,NOR2x1_ASAP7_75t_R,72.306,31.860,
spare_core_07_oa21,OA21x2_ASAP7_75t_R,71.982,31.590,
spare_core_07_tiehi,TIEHIx1_ASAP7_75t_R,71.658,31.860,
spare_core_07_tielo,TIELOx1_ASAP7_75t_R,71.820,32.400,
spare_core_07_xor2,XOR2x1_ASAP7_75t_R,72.306,32.400,
spare_core_08_ao21,AO21x1_ASAP7_75t_R,92.016,32.400,
spare_core_08_buf,BUFx2_ASAP7_75t_R,92.502,32.130,
spare_core_08_flop,SDFHx1_ASAP7_75t_R,91.476,32.670,
spare_core_08_inv_0,INVx1_ASAP7_75t_R,92.340,32.130,
spare_core_08_inv_1,INVx1_ASAP7_75t_R,92.340,31.860,
spare_core_08_nand2_0,NAND2x1_ASAP7_75t_R,92.016,32.130,
spare_core_08_nand2_1,NAND2x1_ASAP7_75t_R,92.016,31.860,
spare_core_08_nor2_0,NOR2x1_ASAP7_75t_R,91.692,32.130,
spare_core_08_nor2_1,NOR2x1_ASAP7_75t_R,91.692,31.860,
spare_core_08_oa21,OA21x2_ASAP7_75t_R,91.962,31.590,
spare_core_08_tiehi,TIEHIx1_ASAP7_75t_R,92.502,31.860,
spare_core_08_tielo,TIELOx1_ASAP7_75t_R,92.340,32.400,
spare_core_08_xor2,XOR2x1_ASAP7_75t_R,91.368,32.400,
spare_core_09_ao21,AO21x1_ASAP7_75t_R,11.988,52.380,
spare_core_09_buf,BUFx2_ASAP7_75t_R,11.718,52.380,
spare_core_09_flop,SDFHx1_ASAP7_75t_R,11.502,52.650,
spare_core_09_inv_0,INVx1_ASAP7_75t_R,12.312,51.840,
spare_core_09_inv_1,INVx1_ASAP7_75t_R,11.826,51.840,
spare_core_09_nand2_0,NAND2x1_ASAP7_75t_R,11.988,52.110,
spare_core_09_nand2_1,NAND2x1_ASAP7_75t_R,11.988,51.840,
spare_core_09_nor2_0,NOR2x1_ASAP7_75t_R,12.312,52.110,
spare_core_09_nor2_1,NOR2x1_ASAP7_75t_R,11.664,52.110,
spare_core_09_oa21,OA21x2_ASAP7_75t_R,11.988,51.570,
spare_core_09_tiehi,TIEHIx1_ASAP7_75t_R,12.474,51.840,
spare_core_09_tielo,TIELOx1_ASAP7_75t_R,11.664,51.840,
spare_core_09_xor2,XOR2x1_ASAP7_75t_R,12.312,52.380,
spare_core_10_ao21,AO21x1_ASAP7_75t_R,32.022,52.380,
spare_core_10_buf,BUFx2_ASAP7_75t_R,32.346,52.380,
spare_core_10_flop,SDFHx1_ASAP7_75t_R,31.482,52.650,
spare_core_10_inv_0,INVx1_ASAP7_75t_R,32.346,52.110,
spare_core_10_inv_1,INVx1_ASAP7_75t_R,32.346,51.840,
spare_core_10_nand2_0,NAND2x1_ASAP7_75t_R,32.022,52.110,
spare_core_10_nand2_1,NAND2x1_ASAP7_75t_R,32.022,51.840,
spare_core_10_nor2_0,NOR2x1_ASAP7_75t_R,31.698,52.110,
spare_core_10_nor2_1,NOR2x1_ASAP7_75t_R,31.698,51.840,
spare_core_10_oa21,OA21x2_ASAP7_75t_R,31.968,51.570,
spare_core_10_tiehi,TIEHIx1_ASAP7_75t_R,32.508,52.110,
spare_core_10_tielo,TIELOx1_ASAP7_75t_R,32.508,51.840,
spare_core_10_xor2,XOR2x1_ASAP7_75t_R,31.374,52.380,
spare_core_11_ao21,AO21x1_ASAP7_75t_R,51.678,52.380,
spare_core_11_buf,BUFx2_ASAP7_75t_R,52.488,52.110,
spare_core_11_flop,SDFHx1_ASAP7_75t_R,51.462,51.300,
spare_core_11_inv_0,INVx1_ASAP7_75t_R,51.840,51.840,
spare_core_11_inv_1,INVx1_ASAP7_75t_R,52.326,51.840,
spare_core_11_nand2_0,NAND2x1_ASAP7_75t_R,52.002,51.840,
spare_core_11_nand2_1,NAND2x1_ASAP7_75t_R,52.164,52.110,
spare_core_11_nor2_0,NOR2x1_ASAP7_75t_R,51.732,52.110,
spare_core_11_nor2_1,NOR2x1_ASAP7_75t_R,52.002,52.380,
spare_core_11_oa21,OA21x2_ASAP7_75t_R,52.164,51.570,
spare_core_11_tiehi,TIEHIx1_ASAP7_75t_R,51.678,51.840,
spare_core_11_tielo,TIELOx1_ASAP7_75t_R,52.488,51.840,
spare_core_11_xor2,XOR2x1_ASAP7_75t_R,52.326,52.380,
spare_core_12_ao21,AO21x1_ASAP7_75t_R,71.982,52.380,
spare_core_12_buf,BUFx2_ASAP7_75t_R,71.712,52.380,
spare_core_12_flop,SDFHx1_ASAP7_75t_R,71.496,52.650,
spare_core_12_inv_0,INVx1_ASAP7_75t_R,72.306,51.840,
spare_core_12_inv_1,INVx1_ASAP7_75t_R,71.820,51.840,
spare_core_12_nand2_0,NAND2x1_ASAP7_75t_R,71.982,52.110,
spare_core_12_nand2_1,NAND2x1_ASAP7_75t_R,71.982,51.840,
spare_core_12_nor2_0,NOR2x1_ASAP7_75t_R,72.306,52.110,
spare_core_12_nor2_1,NOR2x1_ASAP7_75t_R,71.658,52.110,
spare_core_12_oa21,OA21x2_ASAP7_75t_R,71.982,51.570,
spare_core_12_tiehi,TIEHIx1_ASAP7_75t_R,72.468,51.840,
spare_core_12_tielo,TIELOx1_ASAP7_75t_R,71.658,51.840,
spare_core_12_xor2,XOR2x1_ASAP7_75t_R,72.306,52.380,
spare_core_13_ao21,AO21x1_ASAP7_75t_R,92.016,52.380,
spare_core_13_buf,BUFx2_ASAP7_75t_R,92.340,52.380,
spare_core_13_flop,SDFHx1_ASAP7_75t_R,91.476,52.650,
spare_core_13_inv_0,INVx1_ASAP7_75t_R,91.854,51.840,
spare_core_13_inv_1,INVx1_ASAP7_75t_R,92.340,51.840,
spare_core_13_nand2_0,NAND2x1_ASAP7_75t_R,92.016,52.110,
spare_core_13_nand2_1,NAND2x1_ASAP7_75t_R,92.016,51.840,
spare_core_13_nor2_0,NOR2x1_ASAP7_75t_R,91.692,52.110,
spare_core_13_nor2_1,NOR2x1_ASAP7_75t_R,92.340,52.110,
spare_core_13_oa21,OA21x2_ASAP7_75t_R,91.962,51.570,
spare_core_13_tiehi,TIEHIx1_ASAP7_75t_R,91.692,51.840,
spare_core_13_tielo,TIELOx1_ASAP7_75t_R,92.502,51.840,
spare_core_13_xor2,XOR2x1_ASAP7_75t_R,91.368,52.380,
spare_core_14_ao21,AO21x1_ASAP7_75t_R,111.996,52.380,
spare_core_14_buf,BUFx2_ASAP7_75t_R,111.726,52.380,
spare_core_14_flop,SDFHx1_ASAP7_75t_R,111.510,52.650,
spare_core_14_inv_0,INVx1_ASAP7_75t_R,112.320,51.840,
spare_core_14_inv_1,INVx1_ASAP7_75t_R,111.834,51.840,
spare_core_14_nand2_0,NAND2x1_ASAP7_75t_R,111.996,52.110,
spare_core_14_nand2_1,NAND2x1_ASAP7_75t_R,111.996,51.840,
spare_core_14_nor2_0,NOR2x1_ASAP7_75t_R,112.320,52.110,
spare_core_14_nor2_1,NOR2x1_ASAP7_75t_R,111.672,52.110,
spare_core_14_oa21,OA21x2_ASAP7_75t_R,111.996,51.570,
spare_core_14_tiehi,TIEHIx1_ASAP7_75t_R,112.482,51.840,
spare_core_14_tielo,TIELOx1_ASAP7_75t_R,111.672,51.840,
spare_core_14_xor2,XOR2x1_ASAP7_75t_R,112.320,52.380,
spare_core_15_ao21,AO21x1_ASAP7_75t_R,131.976,52.380,
spare_core_15_buf,BUFx2_ASAP7_75t_R,131.706,52.380,
spare_core_15_flop,SDFHx1_ASAP7_75t_R,131.490,52.650,
spare_core_15_inv_0,INVx1_ASAP7_75t_R,131.814,52.110,
spare_core_15_inv_1,INVx1_ASAP7_75t_R,131.814,51.840,
spare_core_15_nand2_0,NAND2x1_ASAP7_75t_R,131.976,52.110,
spare_core_15_nand2_1,NAND2x1_ASAP7_75t_R,131.976,51.840,
spare_core_15_nor2_0,NOR2x1_ASAP7_75t_R,132.300,52.110,
spare_core_15_nor2_1,NOR2x1_ASAP7_75t_R,132.300,51.840,
spare_core_15_oa21,OA21x2_ASAP7_75t_R,131.976,51.570,
spare_core_15_tiehi,TIEHIx1_ASAP7_75t_R,131.652,52.110,
spare_core_15_tielo,TIELOx1_ASAP7_75t_R,131.652,51.840,
spare_core_15_xor2,XOR2x1_ASAP7_75t_R,132.300,52.380,
spare_core_16_ao21,AO21x1_ASAP7_75t_R,11.664,71.820,
spare_core_16_buf,BUFx2_ASAP7_75t_R,11.718,72.360,
spare_core_16_flop,SDFHx1_ASAP7_75t_R,11.502,72.630,
spare_core_16_inv_0,INVx1_ASAP7_75t_R,11.826,72.090,
spare_core_16_inv_1,INVx1_ASAP7_75t_R,12.312,71.820,
spare_core_16_nand2_0,NAND2x1_ASAP7_75t_R,11.988,72.090,
spare_core_16_nand2_1,NAND2x1_ASAP7_75t_R,11.988,71.820,
spare_core_16_nor2_0,NOR2x1_ASAP7_75t_R,12.312,72.090,
spare_core_16_nor2_1,NOR2x1_ASAP7_75t_R,11.988,72.360,
spare_core_16_oa21,OA21x2_ASAP7_75t_R,11.988,71.550,
spare_core_16_tiehi,TIEHIx1_ASAP7_75t_R,11.664,72.090,
spare_core_16_tielo,TIELOx1_ASAP7_75t_R,12.474,71.820,
spare_core_16_xor2,XOR2x1_ASAP7_75t_R,12.312,72.360,
spare_core_17_ao21,AO21x1_ASAP7_75t_R,51.678,72.360,
spare_core_17_buf,BUFx2_ASAP7_75t_R,52.488,72.090,
spare_core_17_flop,SDFHx1_ASAP7_75t_R,51.462,71.280,
spare_core_17_inv_0,INVx1_ASAP7_75t_R,51.840,71.820,
spare_core_17_inv_1,INVx1_ASAP7_75t_R,52.326,71.820,
spare_core_17_nand2_0,NAND2x1_ASAP7_75t_R,52.164,72.090,
spare_core_17_nand2_1,NAND2x1_ASAP7_75t_R,52.002,71.820,
spare_core_17_nor2_0,NOR2x1_ASAP7_75t_R,51.732,72.090,
spare_core_17_nor2_1,NOR2x1_ASAP7_75t_R,52.002,72.360,
spare_core_17_oa21,OA21x2_ASAP7_75t_R,52.326,72.360,
spare_core_17_tiehi,TIEHIx1_ASAP7_75t_R,51.678,71.820,
spare_core_17_tielo,TIELOx1_ASAP7_75t_R,52.488,71.820,
spare_core_17_xor2,XOR2x1_ASAP7_75t_R,52.164,71.550,
spare_core_18_ao21,AO21x1_ASAP7_75t_R,71.658,71.820,
spare_core_18_buf,BUFx2_ASAP7_75t_R,71.712,72.360,
spare_core_18_flop,SDFHx1_ASAP7_75t_R,71.496,72.630,
spare_core_18_inv_0,INVx1_ASAP7_75t_R,71.820,72.090,
spare_core_18_inv_1,INVx1_ASAP7_75t_R,72.306,71.820,
spare_core_18_nand2_0,NAND2x1_ASAP7_75t_R,71.982,72.090,
spare_core_18_nand2_1,NAND2x1_ASAP7_75t_R,71.982,71.820,
spare_core_18_nor2_0,NOR2x1_ASAP7_75t_R,72.306,72.090,
spare_core_18_nor2_1,NOR2x1_ASAP7_75t_R,71.982,72.360,
spare_core_18_oa21,OA21x2_ASAP7_75t_R,72.306,72.360,
spare_core_18_tiehi,TIEHIx1_ASAP7_75t_R,71.658,72.090,
spare_core_18_tielo,TIELOx1_ASAP7_75t_R,72.468,71.820,
spare_core_18_xor2,XOR2x1_ASAP7_75t_R,71.820,71.550,
spare_core_19_ao21,AO21x1_ASAP7_75t_R,92.340,71.820,
spare_core_19_buf,BUFx2_ASAP7_75t_R,92.340,72.360,
spare_core_19_flop,SDFHx1_ASAP7_75t_R,91.476,72.630,
spare_core_19_inv_0,INVx1_ASAP7_75t_R,92.340,72.090,
spare_core_19_inv_1,INVx1_ASAP7_75t_R,91.854,71.820,
spare_core_19_nand2_0,NAND2x1_ASAP7_75t_R,92.016,72.090,
spare_core_19_nand2_1,NAND2x1_ASAP7_75t_R,92.016,71.820,
spare_core_19_nor2_0,NOR2x1_ASAP7_75t_R,91.692,72.090,
spare_core_19_nor2_1,NOR2x1_ASAP7_75t_R,92.016,72.360,
spare_core_19_oa21,OA21x2_ASAP7_75t_R,91.638,72.360,
spare_core_19_tiehi,TIEHIx1_ASAP7_75t_R,92.502,72.090,
spare_core_19_tielo,TIELOx1_ASAP7_75t_R,91.692,71.820,
spare_core_19_xor2,XOR2x1_ASAP7_75t_R,91.854,71.550,
spare_core_20_ao21,AO21x1_ASAP7_75t_R,111.996,72.360,
spare_core_20_buf,BUFx2_ASAP7_75t_R,111.726,72.360,
spare_core_20_flop,SDFHx1_ASAP7_75t_R,111.510,72.630,
spare_core_20_inv_0,INVx1_ASAP7_75t_R,112.320,71.820,
spare_core_20_inv_1,INVx1_ASAP7_75t_R,111.834,71.820,
spare_core_20_nand2_0,NAND2x1_ASAP7_75t_R,111.996,72.090,
spare_core_20_nand2_1,NAND2x1_ASAP7_75t_R,111.996,71.820,
spare_core_20_nor2_0,NOR2x1_ASAP7_75t_R,112.320,72.090,
spare_core_20_nor2_1,NOR2x1_ASAP7_75t_R,111.672,72.090,
spare_core_20_oa21,OA21x2_ASAP7_75t_R,111.996,71.550,
spare_core_20_tiehi,TIEHIx1_ASAP7_75t_R,112.482,71.820,
spare_core_20_tielo,TIELOx1_ASAP7_75t_R,111.672,71.820,
spare_core_20_xor2,XOR2x1_ASAP7_75t_R,112.320,72.360,
spare_core_21_ao21,AO21x1_ASAP7_75t_R,131.652,71.820,
spare_core_21_buf,BUFx2_ASAP7_75t_R,131.706,72.360,
spare_core_21_flop,SDFHx1_ASAP7_75t_R,131.490,72.630,
spare_core_21_inv_0,INVx1_ASAP7_75t_R,131.814,72.090,
spare_core_21_inv_1,INVx1_ASAP7_75t_R,132.300,71.820,
spare_core_21_nand2_0,NAND2x1_ASAP7_75t_R,131.976,72.090,
spare_core_21_nand2_1,NAND2x1_ASAP7_75t_R,131.976,71.820,
spare_core_21_nor2_0,NOR2x1_ASAP7_75t_R,132.300,72.090,
spare_core_21_nor2_1,NOR2x1_ASAP7_75t_R,131.976,72.360,
spare_core_21_oa21,OA21x2_ASAP7_75t_R,132.300,72.360,
spare_core_21_tiehi,TIEHIx1_ASAP7_75t_R,131.652,72.090,
spare_core_21_tielo,TIELOx1_ASAP7_75t_R,132.462,71.820,
spare_core_21_xor2,XOR2x1_ASAP7_75t_R,131.814,71.550,
spare_core_22_ao21,AO21x1_ASAP7_75t_R,17.226,62.370,
spare_core_22_buf,BUFx2_ASAP7_75t_R,16.794,62.100,
spare_core_22_flop,SDFHx1_ASAP7_75t_R,16.740,62.640,
spare_core_22_inv_0,INVx1_ASAP7_75t_R,17.064,62.100,
spare_core_22_inv_1,INVx1_ASAP7_75t_R,17.064,61.830,
spare_core_22_nand2_0,NAND2x1_ASAP7_75t_R,17.226,62.100,
spare_core_22_nand2_1,NAND2x1_ASAP7_75t_R,17.226,61.830,
spare_core_22_nor2_0,NOR2x1_ASAP7_75t_R,17.550,62.100,
spare_core_22_nor2_1,NOR2x1_ASAP7_75t_R,17.550,61.830,
spare_core_22_oa21,OA21x2_ASAP7_75t_R,17.226,61.560,
spare_core_22_tiehi,TIEHIx1_ASAP7_75t_R,16.902,61.830,
spare_core_22_tielo,TIELOx1_ASAP7_75t_R,17.064,62.370,
spare_core_22_xor2,XOR2x1_ASAP7_75t_R,17.550,62.370,
spare_core_23_ao21,AO21x1_ASAP7_75t_R,22.842,62.370,
spare_core_23_buf,BUFx2_ASAP7_75t_R,22.410,62.100,
spare_core_23_flop,SDFHx1_ASAP7_75t_R,22.356,62.640,
spare_core_23_inv_0,INVx1_ASAP7_75t_R,22.680,62.100,
spare_core_23_inv_1,INVx1_ASAP7_75t_R,22.680,61.830,
spare_core_23_nand2_0,NAND2x1_ASAP7_75t_R,22.842,62.100,
spare_core_23_nand2_1,NAND2x1_ASAP7_75t_R,22.842,61.830,
spare_core_23_nor2_0,NOR2x1_ASAP7_75t_R,23.166,62.100,
spare_core_23_nor2_1,NOR2x1_ASAP7_75t_R,23.166,61.830,
spare_core_23_oa21,OA21x2_ASAP7_75t_R,22.842,61.560,
spare_core_23_tiehi,TIEHIx1_ASAP7_75t_R,22.518,61.830,
spare_core_23_tielo,TIELOx1_ASAP7_75t_R,22.680,62.370,
spare_core_23_xor2,XOR2x1_ASAP7_75t_R,23.166,62.370,
spare_core_24_ao21,AO21x1_ASAP7_75t_R,28.458,62.370,
spare_core_24_buf,BUFx2_ASAP7_75t_R,28.944,62.100,
spare_core_24_flop,SDFHx1_ASAP7_75t_R,27.918,62.640,
spare_core_24_inv_0,INVx1_ASAP7_75t_R,28.782,62.100,
spare_core_24_inv_1,INVx1_ASAP7_75t_R,28.782,61.830,
spare_core_24_nand2_0,NAND2x1_ASAP7_75t_R,28.458,62.100,
spare_core_24_nand2_1,NAND2x1_ASAP7_75t_R,28.458,61.830,
spare_core_24_nor2_0,NOR2x1_ASAP7_75t_R,28.134,62.100,
spare_core_24_nor2_1,NOR2x1_ASAP7_75t_R,28.134,61.830,
spare_core_24_oa21,OA21x2_ASAP7_75t_R,28.404,61.560,
spare_core_24_tiehi,TIEHIx1_ASAP7_75t_R,28.944,61.830,
spare_core_24_tielo,TIELOx1_ASAP7_75t_R,28.782,62.370,
spare_core_24_xor2,XOR2x1_ASAP7_75t_R,27.810,62.370,
spare_core_25_ao21,AO21x1_ASAP7_75t_R,34.074,62.370,
spare_core_25_buf,BUFx2_ASAP7_75t_R,34.560,62.100,
spare_core_25_flop,SDFHx1_ASAP7_75t_R,33.534,62.640,u_frame_sync.sfc_run
spare_core_25_inv_0,INVx1_ASAP7_75t_R,34.398,62.100,eco_sfc_mismatch_inv
spare_core_25_inv_1,INVx1_ASAP7_75t_R,34.398,61.830,
spare_core_25_nand2_0,NAND2x1_ASAP7_75t_R,34.074,62.100,eco_sfc_mismatch_nand
spare_core_25_nand2_1,NAND2x1_ASAP7_75t_R,34.074,61.830,
spare_core_25_nor2_0,NOR2x1_ASAP7_75t_R,33.750,62.100,eco_sfc_run_enable
spare_core_25_nor2_1,NOR2x1_ASAP7_75t_R,33.750,61.830,eco_sfc_run_hold
spare_core_25_oa21,OA21x2_ASAP7_75t_R,34.020,61.560,eco_sfc_run_next
spare_core_25_tiehi,TIEHIx1_ASAP7_75t_R,34.560,61.830,
spare_core_25_tielo,TIELOx1_ASAP7_75t_R,34.398,62.370,
spare_core_25_xor2,XOR2x1_ASAP7_75t_R,33.426,62.370,
spare_core_26_ao21,AO21x1_ASAP7_75t_R,39.636,62.370,
spare_core_26_buf,BUFx2_ASAP7_75t_R,39.204,62.100,
spare_core_26_flop,SDFHx1_ASAP7_75t_R,39.150,62.640,
spare_core_26_inv_0,INVx1_ASAP7_75t_R,39.474,62.100,
spare_core_26_inv_1,INVx1_ASAP7_75t_R,39.474,61.830,
spare_core_26_nand2_0,NAND2x1_ASAP7_75t_R,39.636,62.100,
spare_core_26_nand2_1,NAND2x1_ASAP7_75t_R,39.636,61.830,
spare_core_26_nor2_0,NOR2x1_ASAP7_75t_R,39.960,62.100,
spare_core_26_nor2_1,NOR2x1_ASAP7_75t_R,39.960,61.830,
spare_core_26_oa21,OA21x2_ASAP7_75t_R,39.636,61.560,
spare_core_26_tiehi,TIEHIx1_ASAP7_75t_R,39.312,61.830,
spare_core_26_tielo,TIELOx1_ASAP7_75t_R,39.474,62.370,
spare_core_26_xor2,XOR2x1_ASAP7_75t_R,39.960,62.370,
spare_core_27_ao21,AO21x1_ASAP7_75t_R,17.226,68.580,
spare_core_27_buf,BUFx2_ASAP7_75t_R,16.956,68.580,
spare_core_27_flop,SDFHx1_ASAP7_75t_R,16.740,68.850,
spare_core_27_inv_0,INVx1_ASAP7_75t_R,17.064,68.310,
spare_core_27_inv_1,INVx1_ASAP7_75t_R,17.064,68.040,
spare_core_27_nand2_0,NAND2x1_ASAP7_75t_R,17.226,68.310,
spare_core_27_nand2_1,NAND2x1_ASAP7_75t_R,17.226,68.040,
spare_core_27_nor2_0,NOR2x1_ASAP7_75t_R,17.550,68.310,
spare_core_27_nor2_1,NOR2x1_ASAP7_75t_R,17.550,68.040,
spare_core_27_oa21,OA21x2_ASAP7_75t_R,17.226,67.770,
spare_core_27_tiehi,TIEHIx1_ASAP7_75t_R,16.902,68.310,
spare_core_27_tielo,TIELOx1_ASAP7_75t_R,16.902,68.040,
spare_core_27_xor2,XOR2x1_ASAP7_75t_R,17.550,68.580,
spare_core_28_ao21,AO21x1_ASAP7_75t_R,22.842,68.580,
spare_core_28_buf,BUFx2_ASAP7_75t_R,22.572,68.580,
spare_core_28_flop,SDFHx1_ASAP7_75t_R,22.356,68.850,
spare_core_28_inv_0,INVx1_ASAP7_75t_R,23.166,68.040,
spare_core_28_inv_1,INVx1_ASAP7_75t_R,22.680,68.040,
spare_core_28_nand2_0,NAND2x1_ASAP7_75t_R,22.842,68.310,
spare_core_28_nand2_1,NAND2x1_ASAP7_75t_R,22.842,68.040,
spare_core_28_nor2_0,NOR2x1_ASAP7_75t_R,23.166,68.310,
spare_core_28_nor2_1,NOR2x1_ASAP7_75t_R,22.518,68.310,
spare_core_28_oa21,OA21x2_ASAP7_75t_R,22.842,67.770,
spare_core_28_tiehi,TIEHIx1_ASAP7_75t_R,23.328,68.040,
spare_core_28_tielo,TIELOx1_ASAP7_75t_R,22.518,68.040,
spare_core_28_xor2,XOR2x1_ASAP7_75t_R,23.166,68.580,
spare_core_29_ao21,AO21x1_ASAP7_75t_R,28.458,68.580,
spare_core_29_buf,BUFx2_ASAP7_75t_R,28.782,68.580,
spare_core_29_flop,SDFHx1_ASAP7_75t_R,27.918,68.850,
spare_core_29_inv_0,INVx1_ASAP7_75t_R,28.296,68.040,
spare_core_29_inv_1,INVx1_ASAP7_75t_R,28.782,68.040,
spare_core_29_nand2_0,NAND2x1_ASAP7_75t_R,28.458,68.310,
spare_core_29_nand2_1,NAND2x1_ASAP7_75t_R,28.458,68.040,
spare_core_29_nor2_0,NOR2x1_ASAP7_75t_R,28.134,68.310,
spare_core_29_nor2_1,NOR2x1_ASAP7_75t_R,28.782,68.310,
spare_core_29_oa21,OA21x2_ASAP7_75t_R,28.404,67.770,
spare_core_29_tiehi,TIEHIx1_ASAP7_75t_R,28.134,68.040,
spare_core_29_tielo,TIELOx1_ASAP7_75t_R,28.944,68.040,
spare_core_29_xor2,XOR2x1_ASAP7_75t_R,27.810,68.580,
spare_core_30_ao21,AO21x1_ASAP7_75t_R,16.902,74.250,
spare_core_30_buf,BUFx2_ASAP7_75t_R,16.956,74.790,
spare_core_30_flop,SDFHx1_ASAP7_75t_R,16.740,75.060,
spare_core_30_inv_0,INVx1_ASAP7_75t_R,17.064,74.520,
spare_core_30_inv_1,INVx1_ASAP7_75t_R,17.550,74.250,
spare_core_30_nand2_0,NAND2x1_ASAP7_75t_R,17.226,74.520,
spare_core_30_nand2_1,NAND2x1_ASAP7_75t_R,17.226,74.250,
spare_core_30_nor2_0,NOR2x1_ASAP7_75t_R,17.550,74.520,
spare_core_30_nor2_1,NOR2x1_ASAP7_75t_R,17.226,74.790,
spare_core_30_oa21,OA21x2_ASAP7_75t_R,17.226,73.980,
spare_core_30_tiehi,TIEHIx1_ASAP7_75t_R,17.712,74.250,
spare_core_30_tielo,TIELOx1_ASAP7_75t_R,16.902,74.520,
spare_core_30_xor2,XOR2x1_ASAP7_75t_R,17.550,74.790,
spare_core_31_ao21,AO21x1_ASAP7_75t_R,22.842,74.790,
spare_core_31_buf,BUFx2_ASAP7_75t_R,22.572,74.790,
spare_core_31_flop,SDFHx1_ASAP7_75t_R,22.356,75.060,
spare_core_31_inv_0,INVx1_ASAP7_75t_R,23.166,74.250,
spare_core_31_inv_1,INVx1_ASAP7_75t_R,22.680,74.250,
spare_core_31_nand2_0,NAND2x1_ASAP7_75t_R,22.842,74.520,
spare_core_31_nand2_1,NAND2x1_ASAP7_75t_R,22.842,74.250,
spare_core_31_nor2_0,NOR2x1_ASAP7_75t_R,23.166,74.520,
spare_core_31_nor2_1,NOR2x1_ASAP7_75t_R,22.518,74.520,
spare_core_31_oa21,OA21x2_ASAP7_75t_R,22.842,73.980,
spare_core_31_tiehi,TIEHIx1_ASAP7_75t_R,23.328,74.250,
spare_core_31_tielo,TIELOx1_ASAP7_75t_R,22.518,74.250,
spare_core_31_xor2,XOR2x1_ASAP7_75t_R,23.166,74.790,
spare_core_32_ao21,AO21x1_ASAP7_75t_R,39.312,74.250,
spare_core_32_buf,BUFx2_ASAP7_75t_R,39.366,74.790,
spare_core_32_flop,SDFHx1_ASAP7_75t_R,39.150,75.060,
spare_core_32_inv_0,INVx1_ASAP7_75t_R,39.474,74.520,
spare_core_32_inv_1,INVx1_ASAP7_75t_R,39.960,74.250,
spare_core_32_nand2_0,NAND2x1_ASAP7_75t_R,39.636,74.520,
spare_core_32_nand2_1,NAND2x1_ASAP7_75t_R,39.636,74.250,
spare_core_32_nor2_0,NOR2x1_ASAP7_75t_R,39.960,74.520,
spare_core_32_nor2_1,NOR2x1_ASAP7_75t_R,39.636,74.790,
spare_core_32_oa21,OA21x2_ASAP7_75t_R,39.636,73.980,
spare_core_32_tiehi,TIEHIx1_ASAP7_75t_R,39.312,74.520,
spare_core_32_tielo,TIELOx1_ASAP7_75t_R,40.122,74.250,
spare_core_32_xor2,XOR2x1_ASAP7_75t_R,39.960,74.790,
spare_core_33_ao21,AO21x1_ASAP7_75t_R,16.902,80.460,
spare_core_33_buf,BUFx2_ASAP7_75t_R,16.956,81.000,
spare_core_33_flop,SDFHx1_ASAP7_75t_R,16.740,81.270,
spare_core_33_inv_0,INVx1_ASAP7_75t_R,17.064,80.730,
spare_core_33_inv_1,INVx1_ASAP7_75t_R,17.550,80.460,
spare_core_33_nand2_0,NAND2x1_ASAP7_75t_R,17.226,80.730,
spare_core_33_nand2_1,NAND2x1_ASAP7_75t_R,17.226,80.460,
spare_core_33_nor2_0,NOR2x1_ASAP7_75t_R,17.550,80.730,
spare_core_33_nor2_1,NOR2x1_ASAP7_75t_R,17.226,81.000,
spare_core_33_oa21,OA21x2_ASAP7_75t_R,17.550,81.000,
spare_core_33_tiehi,TIEHIx1_ASAP7_75t_R,16.902,80.730,
spare_core_33_tielo,TIELOx1_ASAP7_75t_R,17.712,80.460,
spare_core_33_xor2,XOR2x1_ASAP7_75t_R,17.064,80.190,
spare_core_34_ao21,AO21x1_ASAP7_75t_R,22.518,80.460,
spare_core_34_buf,BUFx2_ASAP7_75t_R,22.572,81.000,
spare_core_34_flop,SDFHx1_ASAP7_75t_R,22.356,81.270,
spare_core_34_inv_0,INVx1_ASAP7_75t_R,22.680,80.730,
spare_core_34_inv_1,INVx1_ASAP7_75t_R,23.166,80.460,
spare_core_34_nand2_0,NAND2x1_ASAP7_75t_R,22.842,80.730,
spare_core_34_nand2_1,NAND2x1_ASAP7_75t_R,22.842,80.460,
spare_core_34_nor2_0,NOR2x1_ASAP7_75t_R,22.842,81.000,
spare_core_34_nor2_1,NOR2x1_ASAP7_75t_R,23.166,80.730,
spare_core_34_oa21,OA21x2_ASAP7_75t_R,23.166,81.000,
spare_core_34_tiehi,TIEHIx1_ASAP7_75t_R,22.518,80.730,
spare_core_34_tielo,TIELOx1_ASAP7_75t_R,23.328,80.460,
spare_core_34_xor2,XOR2x1_ASAP7_75t_R,22.680,80.190,
spare_core_35_ao21,AO21x1_ASAP7_75t_R,34.398,80.460,
spare_core_35_buf,BUFx2_ASAP7_75t_R,34.398,81.000,
spare_core_35_flop,SDFHx1_ASAP7_75t_R,33.534,81.270,
spare_core_35_inv_0,INVx1_ASAP7_75t_R,34.398,80.730,
spare_core_35_inv_1,INVx1_ASAP7_75t_R,33.912,80.460,
spare_core_35_nand2_0,NAND2x1_ASAP7_75t_R,34.074,80.730,
spare_core_35_nand2_1,NAND2x1_ASAP7_75t_R,34.074,80.460,
spare_core_35_nor2_0,NOR2x1_ASAP7_75t_R,33.750,80.730,
spare_core_35_nor2_1,NOR2x1_ASAP7_75t_R,34.074,81.000,
spare_core_35_oa21,OA21x2_ASAP7_75t_R,33.696,81.000,
spare_core_35_tiehi,TIEHIx1_ASAP7_75t_R,34.560,80.730,
spare_core_35_tielo,TIELOx1_ASAP7_75t_R,33.750,80.460,
spare_core_35_xor2,XOR2x1_ASAP7_75t_R,33.912,80.190,
spare_core_36_ao21,AO21x1_ASAP7_75t_R,39.312,80.460,
spare_core_36_buf,BUFx2_ASAP7_75t_R,39.366,81.000,
spare_core_36_flop,SDFHx1_ASAP7_75t_R,39.150,81.270,
spare_core_36_inv_0,INVx1_ASAP7_75t_R,39.474,80.730,
spare_core_36_inv_1,INVx1_ASAP7_75t_R,39.960,80.460,
spare_core_36_nand2_0,NAND2x1_ASAP7_75t_R,39.636,80.730,
spare_core_36_nand2_1,NAND2x1_ASAP7_75t_R,39.636,80.460,
spare_core_36_nor2_0,NOR2x1_ASAP7_75t_R,39.960,80.730,
spare_core_36_nor2_1,NOR2x1_ASAP7_75t_R,39.636,81.000,
spare_core_36_oa21,OA21x2_ASAP7_75t_R,39.960,81.000,
spare_core_36_tiehi,TIEHIx1_ASAP7_75t_R,39.312,80.730,
spare_core_36_tielo,TIELOx1_ASAP7_75t_R,40.122,80.460,
spare_core_36_xor2,XOR2x1_ASAP7_75t_R,39.474,80.190,
spare_core_37_ao21,AO21x1_ASAP7_75t_R,17.550,87.210,
spare_core_37_buf,BUFx2_ASAP7_75t_R,16.956,87.210,
spare_core_37_flop,SDFHx1_ASAP7_75t_R,16.740,87.480,
spare_core_37_inv_0,INVx1_ASAP7_75t_R,17.064,86.940,
spare_core_37_inv_1,INVx1_ASAP7_75t_R,17.550,86.670,
spare_core_37_nand2_0,NAND2x1_ASAP7_75t_R,17.226,86.940,
spare_core_37_nand2_1,NAND2x1_ASAP7_75t_R,17.226,86.670,
spare_core_37_nor2_0,NOR2x1_ASAP7_75t_R,17.226,87.210,
spare_core_37_nor2_1,NOR2x1_ASAP7_75t_R,17.550,86.940,
spare_core_37_oa21,OA21x2_ASAP7_75t_R,16.848,86.670,
spare_core_37_tiehi,TIEHIx1_ASAP7_75t_R,16.902,86.940,
spare_core_37_tielo,TIELOx1_ASAP7_75t_R,17.712,86.670,
spare_core_37_xor2,XOR2x1_ASAP7_75t_R,17.064,86.400,
spare_core_38_ao21,AO21x1_ASAP7_75t_R,28.782,86.670,
spare_core_38_buf,BUFx2_ASAP7_75t_R,28.782,87.210,
spare_core_38_flop,SDFHx1_ASAP7_75t_R,27.918,87.480,
spare_core_38_inv_0,INVx1_ASAP7_75t_R,28.782,86.940,
spare_core_38_inv_1,INVx1_ASAP7_75t_R,28.296,86.670,
spare_core_38_nand2_0,NAND2x1_ASAP7_75t_R,28.458,86.940,
spare_core_38_nand2_1,NAND2x1_ASAP7_75t_R,28.458,86.670,
spare_core_38_nor2_0,NOR2x1_ASAP7_75t_R,28.458,87.210,
spare_core_38_nor2_1,NOR2x1_ASAP7_75t_R,28.134,86.940,
spare_core_38_oa21,OA21x2_ASAP7_75t_R,28.080,87.210,
spare_core_38_tiehi,TIEHIx1_ASAP7_75t_R,28.944,86.940,
spare_core_38_tielo,TIELOx1_ASAP7_75t_R,28.134,86.670,
spare_core_38_xor2,XOR2x1_ASAP7_75t_R,28.296,86.400,
spare_core_39_ao21,AO21x1_ASAP7_75t_R,39.960,87.210,
spare_core_39_buf,BUFx2_ASAP7_75t_R,39.366,87.210,
spare_core_39_flop,SDFHx1_ASAP7_75t_R,39.150,87.480,
spare_core_39_inv_0,INVx1_ASAP7_75t_R,39.474,86.940,
spare_core_39_inv_1,INVx1_ASAP7_75t_R,39.960,86.670,
spare_core_39_nand2_0,NAND2x1_ASAP7_75t_R,39.636,86.940,
spare_core_39_nand2_1,NAND2x1_ASAP7_75t_R,39.636,86.670,
spare_core_39_nor2_0,NOR2x1_ASAP7_75t_R,39.636,87.210,
spare_core_39_nor2_1,NOR2x1_ASAP7_75t_R,39.960,86.940,
spare_core_39_oa21,OA21x2_ASAP7_75t_R,39.258,86.670,
spare_core_39_tiehi,TIEHIx1_ASAP7_75t_R,39.312,86.940,
spare_core_39_tielo,TIELOx1_ASAP7_75t_R,40.122,86.670,
spare_core_39_xor2,XOR2x1_ASAP7_75t_R,39.474,86.400,
spare_core_40_ao21,AO21x1_ASAP7_75t_R,112.806,19.710,
spare_core_40_buf,BUFx2_ASAP7_75t_R,112.860,20.250,
spare_core_40_flop,SDFHx1_ASAP7_75t_R,112.644,20.520,
spare_core_40_inv_0,INVx1_ASAP7_75t_R,112.968,19.980,
spare_core_40_inv_1,INVx1_ASAP7_75t_R,113.454,19.710,
spare_core_40_nand2_0,NAND2x1_ASAP7_75t_R,113.130,19.980,
spare_core_40_nand2_1,NAND2x1_ASAP7_75t_R,113.130,19.710,
spare_core_40_nor2_0,NOR2x1_ASAP7_75t_R,113.454,19.980,
spare_core_40_nor2_1,NOR2x1_ASAP7_75t_R,113.130,20.250,
spare_core_40_oa21,OA21x2_ASAP7_75t_R,113.454,20.250,
spare_core_40_tiehi,TIEHIx1_ASAP7_75t_R,112.806,19.980,
spare_core_40_tielo,TIELOx1_ASAP7_75t_R,113.616,19.710,
spare_core_40_xor2,XOR2x1_ASAP7_75t_R,112.968,19.440,
spare_core_41_ao21,AO21x1_ASAP7_75t_R,127.116,20.250,
spare_core_41_buf,BUFx2_ASAP7_75t_R,127.278,19.710,
spare_core_41_flop,SDFHx1_ASAP7_75t_R,126.306,19.170,
spare_core_41_inv_0,INVx1_ASAP7_75t_R,127.116,19.710,
spare_core_41_inv_1,INVx1_ASAP7_75t_R,126.630,19.710,
spare_core_41_nand2_0,NAND2x1_ASAP7_75t_R,127.008,19.980,
spare_core_41_nand2_1,NAND2x1_ASAP7_75t_R,126.792,19.710,
spare_core_41_nor2_0,NOR2x1_ASAP7_75t_R,126.576,19.980,
spare_core_41_nor2_1,NOR2x1_ASAP7_75t_R,126.792,20.250,
spare_core_41_oa21,OA21x2_ASAP7_75t_R,126.414,20.250,
spare_core_41_tiehi,TIEHIx1_ASAP7_75t_R,127.332,19.980,
spare_core_41_tielo,TIELOx1_ASAP7_75t_R,126.468,19.710,
spare_core_41_xor2,XOR2x1_ASAP7_75t_R,127.008,19.440,
spare_core_42_ao21,AO21x1_ASAP7_75t_R,113.130,33.480,
spare_core_42_buf,BUFx2_ASAP7_75t_R,112.860,33.480,
spare_core_42_flop,SDFHx1_ASAP7_75t_R,112.644,33.750,
spare_core_42_inv_0,INVx1_ASAP7_75t_R,112.968,33.210,
spare_core_42_inv_1,INVx1_ASAP7_75t_R,112.968,32.940,
spare_core_42_nand2_0,NAND2x1_ASAP7_75t_R,113.130,33.210,
spare_core_42_nand2_1,NAND2x1_ASAP7_75t_R,113.130,32.940,
spare_core_42_nor2_0,NOR2x1_ASAP7_75t_R,113.454,33.210,
spare_core_42_nor2_1,NOR2x1_ASAP7_75t_R,113.454,32.940,
spare_core_42_oa21,OA21x2_ASAP7_75t_R,113.130,32.670,
spare_core_42_tiehi,TIEHIx1_ASAP7_75t_R,112.806,33.210,
spare_core_42_tielo,TIELOx1_ASAP7_75t_R,112.806,32.940,
spare_core_42_xor2,XOR2x1_ASAP7_75t_R,113.454,33.480,
spare_core_43_ao21,AO21x1_ASAP7_75t_R,126.792,33.480,
spare_core_43_buf,BUFx2_ASAP7_75t_R,126.522,33.480,
spare_core_43_flop,SDFHx1_ASAP7_75t_R,126.306,33.750,
spare_core_43_inv_0,INVx1_ASAP7_75t_R,126.630,33.210,
spare_core_43_inv_1,INVx1_ASAP7_75t_R,126.630,32.940,
spare_core_43_nand2_0,NAND2x1_ASAP7_75t_R,126.792,33.210,
spare_core_43_nand2_1,NAND2x1_ASAP7_75t_R,126.792,32.940,
spare_core_43_nor2_0,NOR2x1_ASAP7_75t_R,127.116,33.210,
spare_core_43_nor2_1,NOR2x1_ASAP7_75t_R,127.116,32.940,
spare_core_43_oa21,OA21x2_ASAP7_75t_R,126.792,32.670,
spare_core_43_tiehi,TIEHIx1_ASAP7_75t_R,126.468,33.210,
spare_core_43_tielo,TIELOx1_ASAP7_75t_R,126.468,32.940,
spare_core_43_xor2,XOR2x1_ASAP7_75t_R,127.116,33.480,
spare_ring_01_ao21,AO21x1_ASAP7_75t_R,34.074,68.580,
spare_ring_01_buf,BUFx2_ASAP7_75t_R,34.398,68.580,
spare_ring_01_flop,SDFHx1_ASAP7_75t_R,33.534,68.850,
spare_ring_01_inv_0,INVx1_ASAP7_75t_R,34.398,68.310,
spare_ring_01_inv_1,INVx1_ASAP7_75t_R,34.398,68.040,
spare_ring_01_nand2_0,NAND2x1_ASAP7_75t_R,34.074,68.310,
spare_ring_01_nand2_1,NAND2x1_ASAP7_75t_R,34.074,68.040,
spare_ring_01_nor2_0,NOR2x1_ASAP7_75t_R,33.750,68.310,
spare_ring_01_nor2_1,NOR2x1_ASAP7_75t_R,33.750,68.040,eco_sfc_checked
spare_ring_01_oa21,OA21x2_ASAP7_75t_R,34.020,67.770,
spare_ring_01_tiehi,TIEHIx1_ASAP7_75t_R,34.560,68.310,
spare_ring_01_tielo,TIELOx1_ASAP7_75t_R,34.560,68.040,
spare_ring_01_xor2,XOR2x1_ASAP7_75t_R,33.426,68.580,
spare_ring_02_ao21,AO21x1_ASAP7_75t_R,39.636,68.580,
spare_ring_02_buf,BUFx2_ASAP7_75t_R,39.366,68.580,
spare_ring_02_flop,SDFHx1_ASAP7_75t_R,39.150,68.850,
spare_ring_02_inv_0,INVx1_ASAP7_75t_R,39.474,68.310,
spare_ring_02_inv_1,INVx1_ASAP7_75t_R,39.474,68.040,
spare_ring_02_nand2_0,NAND2x1_ASAP7_75t_R,39.636,68.310,
spare_ring_02_nand2_1,NAND2x1_ASAP7_75t_R,39.636,68.040,
spare_ring_02_nor2_0,NOR2x1_ASAP7_75t_R,39.960,68.310,
spare_ring_02_nor2_1,NOR2x1_ASAP7_75t_R,39.960,68.040,
spare_ring_02_oa21,OA21x2_ASAP7_75t_R,39.636,67.770,
spare_ring_02_tiehi,TIEHIx1_ASAP7_75t_R,39.312,68.310,
spare_ring_02_tielo,TIELOx1_ASAP7_75t_R,39.312,68.040,
spare_ring_02_xor2,XOR2x1_ASAP7_75t_R,39.960,68.580,
spare_ring_03_ao21,AO21x1_ASAP7_75t_R,28.458,74.790,
spare_ring_03_buf,BUFx2_ASAP7_75t_R,28.782,74.790,
spare_ring_03_flop,SDFHx1_ASAP7_75t_R,27.918,75.060,
spare_ring_03_inv_0,INVx1_ASAP7_75t_R,28.296,74.250,
spare_ring_03_inv_1,INVx1_ASAP7_75t_R,28.782,74.250,
spare_ring_03_nand2_0,NAND2x1_ASAP7_75t_R,28.458,74.520,
spare_ring_03_nand2_1,NAND2x1_ASAP7_75t_R,28.458,74.250,
spare_ring_03_nor2_0,NOR2x1_ASAP7_75t_R,28.134,74.520,
spare_ring_03_nor2_1,NOR2x1_ASAP7_75t_R,28.782,74.520,
spare_ring_03_oa21,OA21x2_ASAP7_75t_R,28.404,73.980,
spare_ring_03_tiehi,TIEHIx1_ASAP7_75t_R,28.134,74.250,
spare_ring_03_tielo,TIELOx1_ASAP7_75t_R,28.944,74.250,
spare_ring_03_xor2,XOR2x1_ASAP7_75t_R,27.810,74.790,
spare_ring_04_ao21,AO21x1_ASAP7_75t_R,34.398,74.250,
spare_ring_04_buf,BUFx2_ASAP7_75t_R,34.398,74.790,
spare_ring_04_flop,SDFHx1_ASAP7_75t_R,33.534,75.060,
spare_ring_04_inv_0,INVx1_ASAP7_75t_R,34.398,74.520,
spare_ring_04_inv_1,INVx1_ASAP7_75t_R,33.912,74.250,
spare_ring_04_nand2_0,NAND2x1_ASAP7_75t_R,34.074,74.520,
spare_ring_04_nand2_1,NAND2x1_ASAP7_75t_R,34.074,74.250,
spare_ring_04_nor2_0,NOR2x1_ASAP7_75t_R,33.750,74.520,
spare_ring_04_nor2_1,NOR2x1_ASAP7_75t_R,34.074,74.790,
spare_ring_04_oa21,OA21x2_ASAP7_75t_R,34.020,73.980,
spare_ring_04_tiehi,TIEHIx1_ASAP7_75t_R,34.560,74.520,
spare_ring_04_tielo,TIELOx1_ASAP7_75t_R,33.750,74.250,
spare_ring_04_xor2,XOR2x1_ASAP7_75t_R,33.426,74.790,
spare_ring_05_ao21,AO21x1_ASAP7_75t_R,28.782,80.460,
spare_ring_05_buf,BUFx2_ASAP7_75t_R,28.782,81.000,
spare_ring_05_flop,SDFHx1_ASAP7_75t_R,27.918,81.270,
spare_ring_05_inv_0,INVx1_ASAP7_75t_R,28.782,80.730,
spare_ring_05_inv_1,INVx1_ASAP7_75t_R,28.296,80.460,
spare_ring_05_nand2_0,NAND2x1_ASAP7_75t_R,28.458,80.730,
spare_ring_05_nand2_1,NAND2x1_ASAP7_75t_R,28.458,80.460,
spare_ring_05_nor2_0,NOR2x1_ASAP7_75t_R,28.458,81.000,
spare_ring_05_nor2_1,NOR2x1_ASAP7_75t_R,28.134,80.730,
spare_ring_05_oa21,OA21x2_ASAP7_75t_R,28.080,81.000,
spare_ring_05_tiehi,TIEHIx1_ASAP7_75t_R,28.944,80.730,
spare_ring_05_tielo,TIELOx1_ASAP7_75t_R,28.134,80.460,
spare_ring_05_xor2,XOR2x1_ASAP7_75t_R,28.296,80.190,
spare_ring_06_ao21,AO21x1_ASAP7_75t_R,22.518,86.670,
spare_ring_06_buf,BUFx2_ASAP7_75t_R,22.572,87.210,
spare_ring_06_flop,SDFHx1_ASAP7_75t_R,22.356,87.480,
spare_ring_06_inv_0,INVx1_ASAP7_75t_R,22.680,86.940,
spare_ring_06_inv_1,INVx1_ASAP7_75t_R,23.166,86.670,
spare_ring_06_nand2_0,NAND2x1_ASAP7_75t_R,22.842,86.940,
spare_ring_06_nand2_1,NAND2x1_ASAP7_75t_R,22.842,86.670,
spare_ring_06_nor2_0,NOR2x1_ASAP7_75t_R,22.842,87.210,
spare_ring_06_nor2_1,NOR2x1_ASAP7_75t_R,23.166,86.940,
spare_ring_06_oa21,OA21x2_ASAP7_75t_R,23.166,87.210,
spare_ring_06_tiehi,TIEHIx1_ASAP7_75t_R,22.518,86.940,
spare_ring_06_tielo,TIELOx1_ASAP7_75t_R,23.328,86.670,
spare_ring_06_xor2,XOR2x1_ASAP7_75t_R,22.680,86.400,
spare_ring_07_ao21,AO21x1_ASAP7_75t_R,33.750,87.210,
spare_ring_07_buf,BUFx2_ASAP7_75t_R,34.398,87.210,
spare_ring_07_flop,SDFHx1_ASAP7_75t_R,33.534,87.480,
spare_ring_07_inv_0,INVx1_ASAP7_75t_R,34.398,86.940,
spare_ring_07_inv_1,INVx1_ASAP7_75t_R,33.912,86.670,
spare_ring_07_nand2_0,NAND2x1_ASAP7_75t_R,34.074,86.940,
spare_ring_07_nand2_1,NAND2x1_ASAP7_75t_R,34.074,86.670,
spare_ring_07_nor2_0,NOR2x1_ASAP7_75t_R,34.074,87.210,
spare_ring_07_nor2_1,NOR2x1_ASAP7_75t_R,33.750,86.940,
spare_ring_07_oa21,OA21x2_ASAP7_75t_R,34.398,86.670,
spare_ring_07_tiehi,TIEHIx1_ASAP7_75t_R,34.560,86.940,
spare_ring_07_tielo,TIELOx1_ASAP7_75t_R,33.750,86.670,
spare_ring_07_xor2,XOR2x1_ASAP7_75t_R,33.912,86.400,
spare_word_01_ao21,AO21x1_ASAP7_75t_R,11.988,12.420,
spare_word_01_buf,BUFx2_ASAP7_75t_R,11.556,12.150,
spare_word_01_flop,SDFHx1_ASAP7_75t_R,11.502,12.690,
spare_word_01_inv_0,INVx1_ASAP7_75t_R,11.826,12.150,
spare_word_01_inv_1,INVx1_ASAP7_75t_R,11.826,11.880,
spare_word_01_nand2_0,NAND2x1_ASAP7_75t_R,11.988,12.150,
spare_word_01_nand2_1,NAND2x1_ASAP7_75t_R,11.988,11.880,
spare_word_01_nor2_0,NOR2x1_ASAP7_75t_R,12.312,12.150,
spare_word_01_nor2_1,NOR2x1_ASAP7_75t_R,12.312,11.880,
spare_word_01_oa21,OA21x2_ASAP7_75t_R,11.988,11.610,
spare_word_01_tiehi,TIEHIx1_ASAP7_75t_R,11.664,11.880,
spare_word_01_tielo,TIELOx1_ASAP7_75t_R,11.826,12.420,
spare_word_01_xor2,XOR2x1_ASAP7_75t_R,12.312,12.420,
spare_word_02_ao21,AO21x1_ASAP7_75t_R,32.022,12.420,
spare_word_02_buf,BUFx2_ASAP7_75t_R,32.508,12.150,
spare_word_02_flop,SDFHx1_ASAP7_75t_R,31.482,12.690,
spare_word_02_inv_0,INVx1_ASAP7_75t_R,32.346,12.150,
spare_word_02_inv_1,INVx1_ASAP7_75t_R,32.346,11.880,
spare_word_02_nand2_0,NAND2x1_ASAP7_75t_R,32.022,12.150,
spare_word_02_nand2_1,NAND2x1_ASAP7_75t_R,32.022,11.880,
spare_word_02_nor2_0,NOR2x1_ASAP7_75t_R,31.698,12.150,
spare_word_02_nor2_1,NOR2x1_ASAP7_75t_R,31.698,11.880,
spare_word_02_oa21,OA21x2_ASAP7_75t_R,31.968,11.610,
spare_word_02_tiehi,TIEHIx1_ASAP7_75t_R,32.508,11.880,
spare_word_02_tielo,TIELOx1_ASAP7_75t_R,32.346,12.420,
spare_word_02_xor2,XOR2x1_ASAP7_75t_R,31.374,12.420,
spare_word_03_ao21,AO21x1_ASAP7_75t_R,11.988,32.400,
spare_word_03_buf,BUFx2_ASAP7_75t_R,12.474,31.860,
spare_word_03_flop,SDFHx1_ASAP7_75t_R,11.502,32.670,
spare_word_03_inv_0,INVx1_ASAP7_75t_R,12.312,31.860,
spare_word_03_inv_1,INVx1_ASAP7_75t_R,11.826,31.860,
spare_word_03_nand2_0,NAND2x1_ASAP7_75t_R,11.988,32.130,
spare_word_03_nand2_1,NAND2x1_ASAP7_75t_R,11.988,31.860,
spare_word_03_nor2_0,NOR2x1_ASAP7_75t_R,12.312,32.130,
spare_word_03_nor2_1,NOR2x1_ASAP7_75t_R,11.664,32.130,
spare_word_03_oa21,OA21x2_ASAP7_75t_R,11.988,31.590,
spare_word_03_tiehi,TIEHIx1_ASAP7_75t_R,11.664,31.860,
spare_word_03_tielo,TIELOx1_ASAP7_75t_R,11.826,32.400,
spare_word_03_xor2,XOR2x1_ASAP7_75t_R,12.312,32.400,
spare_word_04_ao21,AO21x1_ASAP7_75t_R,32.022,32.400,
spare_word_04_buf,BUFx2_ASAP7_75t_R,32.346,32.400,
spare_word_04_flop,SDFHx1_ASAP7_75t_R,31.482,32.670,
spare_word_04_inv_0,INVx1_ASAP7_75t_R,32.346,32.130,
spare_word_04_inv_1,INVx1_ASAP7_75t_R,32.346,31.860,
spare_word_04_nand2_0,NAND2x1_ASAP7_75t_R,32.022,32.130,
spare_word_04_nand2_1,NAND2x1_ASAP7_75t_R,32.022,31.860,
spare_word_04_nor2_0,NOR2x1_ASAP7_75t_R,31.698,32.130,
spare_word_04_nor2_1,NOR2x1_ASAP7_75t_R,31.698,31.860,
spare_word_04_oa21,OA21x2_ASAP7_75t_R,31.968,31.590,
spare_word_04_tiehi,TIEHIx1_ASAP7_75t_R,32.508,32.130,
spare_word_04_tielo,TIELOx1_ASAP7_75t_R,32.508,31.860,
spare_word_04_xor2,XOR2x1_ASAP7_75t_R,31.374,32.400,
