pin,instance,kind,node,mode,latency_before_slow,latency_before_fast,target_slow,target_fast_lo,target_fast_hi,chosen_slow,chosen_fast,realized_slow,realized_fast,realized_arrival_slow,realized_arrival_fast,realized_slew_typical
u_core.g_btb.u_btb.read_valid$_DFF_PN0_/CLK,u_core.g_btb.u_btb.read_valid$_DFF_PN0_,group,K1,func,2.7582,1.1483,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0001,2.7582,1.1483,
u_core.g_btb.u_btb.read_valid$_DFF_PN0_/CLK,u_core.g_btb.u_btb.read_valid$_DFF_PN0_,group,K1,test,2.7407,1.1428,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,2.7407,1.1428,
u_core.g_btb.u_btb.u_tag_ram/A_CLK,u_core.g_btb.u_btb.u_tag_ram,sram,S1,func,2.9440,1.2072,0.1116,0.0466,0.0474,0.0,0.0,0.0007,0.0023,2.9447,1.2095,
u_core.g_btb.u_btb.u_tag_ram/A_CLK,u_core.g_btb.u_btb.u_tag_ram,sram,S1,test,2.9265,1.2017,0.1116,0.0466,0.0474,0.0,0.0,0.0007,0.0023,2.9272,1.2040,
u_core.g_btb.u_btb.u_target_ram/A_CLK,u_core.g_btb.u_btb.u_target_ram,sram,S2,func,2.9507,1.2016,0.0647,0.0257,0.047,0.0339,0.0134,0.0335,0.0121,2.9842,1.2137,
u_core.g_btb.u_btb.u_target_ram/A_CLK,u_core.g_btb.u_btb.u_target_ram,sram,S2,test,2.9332,1.1961,0.0647,0.0257,0.047,0.0339,0.0134,0.0335,0.0122,2.9667,1.2083,
u_core.u_bus.u_gate_command/CLK,u_core.u_bus.u_gate_command,gate,G1,func,1.5246,0.6165,0.0073,0.003,0.0032,0.0,0.0,-0.0001,-0.0001,1.5245,0.6164,
u_core.u_bus.u_gate_command/CLK,u_core.u_bus.u_gate_command,gate,G1,test,1.5071,0.6109,0.0073,0.003,0.0032,0.0,0.0,-0.0001,0.0000,1.5070,0.6109,
u_core.u_bus.u_gate_refill/CLK,u_core.u_bus.u_gate_refill,gate,G2,func,1.6713,0.6601,0.0561,0.0204,0.0234,0.1086,0.0454,0.1073,0.0449,1.7786,0.7050,
u_core.u_bus.u_gate_refill/CLK,u_core.u_bus.u_gate_refill,gate,G2,test,1.6538,0.6545,0.0561,0.0204,0.0234,0.1086,0.0454,0.1073,0.0450,1.7611,0.6995,
u_core.u_bus.u_gate_request/CLK,u_core.u_bus.u_gate_request,gate,G3,func,1.9525,0.7821,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0001,1.9525,0.7821,
u_core.u_bus.u_gate_request/CLK,u_core.u_bus.u_gate_request,gate,G3,test,1.9350,0.7766,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.9349,0.7766,
u_core.u_dcache.state\[2\]$_DFF_PN0_/CLK,u_core.u_dcache.state\[2\]$_DFF_PN0_,register,R,func,2.7398,1.1419,0.0,0.0,0.0,0.0,0.0,-0.0054,-0.0021,2.7344,1.1397,
u_core.u_dcache.state\[2\]$_DFF_PN0_/CLK,u_core.u_dcache.state\[2\]$_DFF_PN0_,register,R,test,2.7223,1.1363,0.0,0.0,0.0,0.0,0.0,-0.0054,-0.0021,2.7168,1.1343,
u_core.u_dcache.u_array.g_way1.u_gate_lru/CLK,u_core.u_dcache.u_array.g_way1.u_gate_lru,gate,G4,func,1.9535,0.7913,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.9534,0.7913,
u_core.u_dcache.u_array.g_way1.u_gate_lru/CLK,u_core.u_dcache.u_array.g_way1.u_gate_lru,gate,G4,test,1.9360,0.7858,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,1.9359,0.7858,
u_core.u_dcache.u_array.g_way1.u_way1_data/A_CLK,u_core.u_dcache.u_array.g_way1.u_way1_data,sram,S3,func,2.7488,1.1333,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0001,2.7487,1.1333,
u_core.u_dcache.u_array.g_way1.u_way1_data/A_CLK,u_core.u_dcache.u_array.g_way1.u_way1_data,sram,S3,test,2.7313,1.1278,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,2.7313,1.1278,
u_core.u_dcache.u_array.g_way1.u_way1_tag/A_CLK,u_core.u_dcache.u_array.g_way1.u_way1_tag,sram,S4,func,2.1401,0.8782,0.0475,0.0191,0.0275,0.0135,0.0078,0.0157,0.0077,2.1558,0.8859,
u_core.u_dcache.u_array.g_way1.u_way1_tag/A_CLK,u_core.u_dcache.u_array.g_way1.u_way1_tag,sram,S4,test,2.1226,0.8727,0.0475,0.0191,0.0275,0.0135,0.0078,0.0157,0.0078,2.1383,0.8804,
u_core.u_dcache.u_array.u_way0_data/A_CLK,u_core.u_dcache.u_array.u_way0_data,sram,S5,func,2.4988,1.0081,0.0,0.0,0.0,0.0,0.0,-0.0493,-0.0114,2.4496,0.9968,
u_core.u_dcache.u_array.u_way0_data/A_CLK,u_core.u_dcache.u_array.u_way0_data,sram,S5,test,2.4813,1.0026,0.0,0.0,0.0,0.0,0.0,-0.0493,-0.0113,2.4320,0.9913,
u_core.u_dcache.u_array.u_way0_tag/A_CLK,u_core.u_dcache.u_array.u_way0_tag,sram,S6,func,2.4972,1.0069,0.0,0.0,0.0,0.0,0.0,-0.0493,-0.0114,2.4479,0.9955,
u_core.u_dcache.u_array.u_way0_tag/A_CLK,u_core.u_dcache.u_array.u_way0_tag,sram,S6,test,2.4797,1.0013,0.0,0.0,0.0,0.0,0.0,-0.0493,-0.0113,2.4304,0.9900,
u_core.u_dcache.u_gate_miss/CLK,u_core.u_dcache.u_gate_miss,gate,G5,func,2.2599,0.9222,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.2599,0.9221,
u_core.u_dcache.u_gate_miss/CLK,u_core.u_dcache.u_gate_miss,gate,G5,test,2.2424,0.9166,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,2.2423,0.9166,
u_core.u_dcache.u_gate_store/CLK,u_core.u_dcache.u_gate_store,gate,G6,func,1.5245,0.6167,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0001,1.5245,0.6166,
u_core.u_dcache.u_gate_store/CLK,u_core.u_dcache.u_gate_store,gate,G6,test,1.5070,0.6111,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,1.5070,0.6111,
u_core.u_icache.counter\[1\]$_DFFE_PN0P_/CLK,u_core.u_icache.counter\[1\]$_DFFE_PN0P_,register,R,func,2.7092,1.1298,0.0,0.0,0.0,0.0,0.0,0.0146,0.0076,2.7237,1.1374,
u_core.u_icache.counter\[1\]$_DFFE_PN0P_/CLK,u_core.u_icache.counter\[1\]$_DFFE_PN0P_,register,R,test,2.6916,1.1242,0.0,0.0,0.0,0.0,0.0,0.0146,0.0076,2.7062,1.1319,
u_core.u_icache.counter\[2\]$_DFFE_PN0P_/CLK,u_core.u_icache.counter\[2\]$_DFFE_PN0P_,register,R,func,2.7073,1.1283,0.0,0.0,0.0,0.0,0.0,0.0163,0.0091,2.7237,1.1373,
u_core.u_icache.counter\[2\]$_DFFE_PN0P_/CLK,u_core.u_icache.counter\[2\]$_DFFE_PN0P_,register,R,test,2.6898,1.1227,0.0,0.0,0.0,0.0,0.0,0.0163,0.0091,2.7062,1.1319,
u_core.u_icache.counter\[3\]$_DFFE_PN0P_/CLK,u_core.u_icache.counter\[3\]$_DFFE_PN0P_,register,R,func,2.7080,1.1288,0.0,0.0,0.0,0.0,0.0,0.0158,0.0086,2.7238,1.1374,
u_core.u_icache.counter\[3\]$_DFFE_PN0P_/CLK,u_core.u_icache.counter\[3\]$_DFFE_PN0P_,register,R,test,2.6904,1.1232,0.0,0.0,0.0,0.0,0.0,0.0158,0.0087,2.7063,1.1319,
u_core.u_icache.counter\[4\]$_DFFE_PN0P_/CLK,u_core.u_icache.counter\[4\]$_DFFE_PN0P_,register,R,func,2.7391,1.1413,0.0,0.0,0.0,0.0,0.0,-0.0054,-0.0021,2.7336,1.1392,
u_core.u_icache.counter\[4\]$_DFFE_PN0P_/CLK,u_core.u_icache.counter\[4\]$_DFFE_PN0P_,register,R,test,2.7216,1.1358,0.0,0.0,0.0,0.0,0.0,-0.0054,-0.0021,2.7161,1.1337,
u_core.u_icache.g_prefetch.u_prefetch.state\[0\]$_DFF_PN1_/CLK,u_core.u_icache.g_prefetch.u_prefetch.state\[0\]$_DFF_PN1_,group,K2,func,2.7398,1.1420,0.0466,0.0137,0.036,0.0,0.0,-0.0054,-0.0021,2.7344,1.1398,
u_core.u_icache.g_prefetch.u_prefetch.state\[0\]$_DFF_PN1_/CLK,u_core.u_icache.g_prefetch.u_prefetch.state\[0\]$_DFF_PN1_,group,K2,test,2.7223,1.1364,0.0466,0.0137,0.036,0.0,0.0,-0.0054,-0.0021,2.7169,1.1344,
u_core.u_icache.g_prefetch.u_prefetch.state\[2\]$_DFF_PN0_/CLK,u_core.u_icache.g_prefetch.u_prefetch.state\[2\]$_DFF_PN0_,group,K3,func,2.7485,1.1459,0.0,0.0,0.0,0.0,0.0,-0.0000,-0.0001,2.7485,1.1458,
u_core.u_icache.g_prefetch.u_prefetch.state\[2\]$_DFF_PN0_/CLK,u_core.u_icache.g_prefetch.u_prefetch.state\[2\]$_DFF_PN0_,group,K3,test,2.7310,1.1403,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,2.7310,1.1403,
u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK,u_core.u_icache.g_prefetch.u_prefetch.u_gate_line,gate,G7,func,2.7856,1.1632,0.0422,0.0176,0.0181,0.0966,0.0414,0.1002,0.0425,2.8858,1.2057,
u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK,u_core.u_icache.g_prefetch.u_prefetch.u_gate_line,gate,G7,test,2.7681,1.1577,0.0422,0.0176,0.0181,0.0966,0.0414,0.1002,0.0425,2.8683,1.2002,
u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag/CLK,u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag,gate,G8,func,1.8056,0.7392,0.0,0.0,0.0,0.0,0.0,0.0000,-0.0000,1.8056,0.7391,
u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag/CLK,u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag,gate,G8,test,1.7881,0.7336,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,1.7881,0.7337,
u_core.u_icache.g_prefetch.u_prefetch.u_line_ram/A_CLK,u_core.u_icache.g_prefetch.u_prefetch.u_line_ram,sram,S7,func,2.6656,1.1018,0.0,0.0,0.0,0.0,0.0,-0.0000,-0.0000,2.6656,1.1018,
u_core.u_icache.g_prefetch.u_prefetch.u_line_ram/A_CLK,u_core.u_icache.g_prefetch.u_prefetch.u_line_ram,sram,S7,test,2.6481,1.0962,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,2.6481,1.0963,
u_core.u_icache.miss_address\[7\]$_DFF_PN0_/CLK,u_core.u_icache.miss_address\[7\]$_DFF_PN0_,group,K4,func,3.9016,1.6058,-0.0244,-0.0108,-0.0082,0.0,0.0,0.0006,0.0022,3.9021,1.6080,
u_core.u_icache.miss_address\[7\]$_DFF_PN0_/CLK,u_core.u_icache.miss_address\[7\]$_DFF_PN0_,group,K4,test,3.8841,1.6003,-0.0244,-0.0108,-0.0082,0.0,0.0,0.0006,0.0022,3.8846,1.6025,
u_core.u_icache.state\[1\]$_DFF_PN0_/CLK,u_core.u_icache.state\[1\]$_DFF_PN0_,group,K5,func,2.7071,1.1281,0.0388,0.0135,0.0281,0.1349,0.0606,0.1465,0.0596,2.8536,1.1878,
u_core.u_icache.state\[1\]$_DFF_PN0_/CLK,u_core.u_icache.state\[1\]$_DFF_PN0_,group,K5,test,2.6896,1.1226,0.0388,0.0135,0.0281,0.1349,0.0606,0.1465,0.0597,2.8361,1.1823,
u_core.u_icache.state\[2\]$_DFF_PN0_/CLK,u_core.u_icache.state\[2\]$_DFF_PN0_,group,K2,func,2.7384,1.1407,0.0466,0.0137,0.036,0.0,0.0,-0.0054,-0.0021,2.7330,1.1386,
u_core.u_icache.state\[2\]$_DFF_PN0_/CLK,u_core.u_icache.state\[2\]$_DFF_PN0_,group,K2,test,2.7209,1.1352,0.0466,0.0137,0.036,0.0,0.0,-0.0054,-0.0021,2.7155,1.1331,
u_core.u_icache.state\[3\]$_DFF_PN0_/CLK,u_core.u_icache.state\[3\]$_DFF_PN0_,register,R,func,2.7088,1.1295,0.0,0.0,0.0,0.0,0.0,0.0147,0.0077,2.7236,1.1372,
u_core.u_icache.state\[3\]$_DFF_PN0_/CLK,u_core.u_icache.state\[3\]$_DFF_PN0_,register,R,test,2.6913,1.1240,0.0,0.0,0.0,0.0,0.0,0.0147,0.0077,2.7061,1.1317,
u_core.u_icache.u_array.g_way1.u_gate_lru/CLK,u_core.u_icache.u_array.g_way1.u_gate_lru,gate,G9,func,1.6740,0.6594,0.0,0.0,0.0,-0.0246,-0.0068,-0.0341,-0.0091,1.6399,0.6503,
u_core.u_icache.u_array.g_way1.u_gate_lru/CLK,u_core.u_icache.u_array.g_way1.u_gate_lru,gate,G9,test,1.6565,0.6539,0.0,0.0,0.0,-0.0246,-0.0068,-0.0341,-0.0091,1.6224,0.6448,
u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK,u_core.u_icache.u_array.g_way1.u_way1_data,sram,S8,func,2.6667,1.1026,0.0,0.0,0.0,0.0,0.0,0.0000,-0.0000,2.6667,1.1026,
u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK,u_core.u_icache.u_array.g_way1.u_way1_data,sram,S8,test,2.6492,1.0971,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,2.6492,1.0971,
u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK,u_core.u_icache.u_array.g_way1.u_way1_tag,sram,S9,func,2.6648,1.1011,0.0794,0.0305,0.0305,0.0,0.0,-0.0000,-0.0000,2.6648,1.1011,
u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK,u_core.u_icache.u_array.g_way1.u_way1_tag,sram,S9,test,2.6473,1.0956,0.0794,0.0305,0.0305,0.0,0.0,0.0000,0.0000,2.6473,1.0956,
u_core.u_icache.u_array.u_way0_data/A_CLK,u_core.u_icache.u_array.u_way0_data,sram,S10,func,3.1421,1.2658,0.0,0.0,0.0,0.0,0.0,-0.0035,-0.0009,3.1387,1.2649,
u_core.u_icache.u_array.u_way0_data/A_CLK,u_core.u_icache.u_array.u_way0_data,sram,S10,test,3.1246,1.2603,0.0,0.0,0.0,0.0,0.0,-0.0035,-0.0009,3.1212,1.2594,
u_core.u_icache.u_array.u_way0_tag/A_CLK,u_core.u_icache.u_array.u_way0_tag,sram,S11,func,2.9862,1.2318,0.1065,0.0445,0.0451,0.1065,0.0452,0.2773,0.1092,3.2635,1.3410,
u_core.u_icache.u_array.u_way0_tag/A_CLK,u_core.u_icache.u_array.u_way0_tag,sram,S11,test,2.9687,1.2263,0.1065,0.0445,0.0451,0.1065,0.0452,0.2773,0.1092,3.2459,1.3355,
u_core.u_icache.u_gate_miss/CLK,u_core.u_icache.u_gate_miss,gate,G10,func,3.0588,1.2540,0.0475,0.0194,0.0204,0.0,0.0,0.0007,0.0023,3.0595,1.2563,
u_core.u_icache.u_gate_miss/CLK,u_core.u_icache.u_gate_miss,gate,G10,test,3.0413,1.2485,0.0475,0.0194,0.0204,0.0,0.0,0.0007,0.0023,3.0420,1.2508,
u_core.u_pipeline.execute\[22\]$_DFF_PN0_/CLK,u_core.u_pipeline.execute\[22\]$_DFF_PN0_,group,K6,func,2.8249,1.1464,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,2.8252,1.1465,
u_core.u_pipeline.execute\[22\]$_DFF_PN0_/CLK,u_core.u_pipeline.execute\[22\]$_DFF_PN0_,group,K6,test,2.8074,1.1409,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,2.8077,1.1410,
u_core.u_pipeline.execute\[26\]$_DFF_PN0_/CLK,u_core.u_pipeline.execute\[26\]$_DFF_PN0_,group,K7,func,2.8464,1.1551,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,2.8467,1.1551,
u_core.u_pipeline.execute\[26\]$_DFF_PN0_/CLK,u_core.u_pipeline.execute\[26\]$_DFF_PN0_,group,K7,test,2.8289,1.1496,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,2.8292,1.1497,
u_core.u_pipeline.execute_valid$_DFFE_PN0N_/CLK,u_core.u_pipeline.execute_valid$_DFFE_PN0N_,group,K1,func,2.7612,1.1507,0.0,0.0,0.0,0.0,0.0,-0.0000,-0.0001,2.7612,1.1507,
u_core.u_pipeline.execute_valid$_DFFE_PN0N_/CLK,u_core.u_pipeline.execute_valid$_DFFE_PN0N_,group,K1,test,2.7437,1.1452,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,2.7437,1.1452,
u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_,group,K8,func,2.8329,1.1503,0.0,0.0,0.0,0.0132,0.0077,0.1383,0.0595,2.9712,1.2097,
u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_,group,K8,test,2.8154,1.1447,0.0,0.0,0.0,0.0132,0.0077,0.1383,0.0595,2.9537,1.2043,
u_core.u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_,group,K9,func,2.8352,1.1509,0.0248,0.0102,0.0118,0.0395,0.0163,0.1772,0.0723,3.0124,1.2233,
u_core.u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_,group,K9,test,2.8177,1.1454,0.0248,0.0102,0.0118,0.0395,0.0163,0.1772,0.0724,2.9949,1.2178,
u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_,group,K10,func,2.8341,1.1507,0.0,0.0,0.0,0.0,0.0,0.1282,0.0531,2.9623,1.2039,
u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_,group,K10,test,2.8166,1.1452,0.0,0.0,0.0,0.0,0.0,0.1282,0.0532,2.9448,1.1984,
u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_,group,K11,func,2.8403,1.1537,0.0,0.0,0.0,0.0,0.0,0.1283,0.0531,2.9686,1.2068,
u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_,group,K11,test,2.8228,1.1481,0.0,0.0,0.0,0.0,0.0,0.1283,0.0532,2.9511,1.2013,
u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_,group,K9,func,2.8361,1.1518,0.0248,0.0102,0.0118,0.0395,0.0163,0.1772,0.0723,3.0133,1.2241,
u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_,group,K9,test,2.8186,1.1462,0.0248,0.0102,0.0118,0.0395,0.0163,0.1772,0.0724,2.9958,1.2186,
u_core.u_pipeline.memory_result\[15\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_result\[15\]$_DFF_PN0_,group,K12,func,2.5482,1.0457,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0001,2.5481,1.0456,
u_core.u_pipeline.memory_result\[15\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_result\[15\]$_DFF_PN0_,group,K12,test,2.5307,1.0401,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0001,2.5306,1.0401,
u_core.u_pipeline.memory_result\[17\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_result\[17\]$_DFF_PN0_,group,K13,func,2.5558,1.0457,-0.0224,-0.0083,-0.0083,0.0,0.0,-0.0002,-0.0002,2.5556,1.0455,
u_core.u_pipeline.memory_result\[17\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_result\[17\]$_DFF_PN0_,group,K13,test,2.5383,1.0401,-0.0224,-0.0083,-0.0083,0.0,0.0,-0.0003,-0.0001,2.5381,1.0400,
u_core.u_pipeline.memory_result\[29\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_result\[29\]$_DFF_PN0_,group,K14,func,2.5135,1.0229,-0.0282,-0.0141,-0.0095,-0.0282,-0.0137,-0.0350,-0.0113,2.4785,1.0115,
u_core.u_pipeline.memory_result\[29\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_result\[29\]$_DFF_PN0_,group,K14,test,2.4960,1.0173,-0.0282,-0.0141,-0.0095,-0.0282,-0.0137,-0.0350,-0.0112,2.4610,1.0061,
u_core.u_pipeline.memory_valid$_DFFE_PN0N_/CLK,u_core.u_pipeline.memory_valid$_DFFE_PN0N_,group,K1,func,2.7548,1.1455,0.0,0.0,0.0,0.0,0.0,-0.0000,-0.0001,2.7547,1.1454,
u_core.u_pipeline.memory_valid$_DFFE_PN0N_/CLK,u_core.u_pipeline.memory_valid$_DFFE_PN0N_,group,K1,test,2.7373,1.1399,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,2.7372,1.1399,
u_core.u_pipeline.u_gate_decode/CLK,u_core.u_pipeline.u_gate_decode,gate,G11,func,2.4064,0.9808,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,2.4064,0.9808,
u_core.u_pipeline.u_gate_decode/CLK,u_core.u_pipeline.u_gate_decode,gate,G11,test,2.3889,0.9752,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,2.3889,0.9753,
u_core.u_pipeline.u_gate_execute/CLK,u_core.u_pipeline.u_gate_execute,gate,G12,func,1.9438,0.7749,0.0787,0.0319,0.0324,0.0,0.0,-0.0000,-0.0000,1.9437,0.7748,
u_core.u_pipeline.u_gate_execute/CLK,u_core.u_pipeline.u_gate_execute,gate,G12,test,1.9262,0.7693,0.0787,0.0319,0.0324,0.0,0.0,-0.0000,0.0001,1.9262,0.7694,
u_core.u_pipeline.u_gate_fetch/CLK,u_core.u_pipeline.u_gate_fetch,gate,G13,func,2.2951,0.9219,0.1229,0.0442,0.0521,0.1229,0.0515,0.1262,0.0524,2.4213,0.9743,
u_core.u_pipeline.u_gate_fetch/CLK,u_core.u_pipeline.u_gate_fetch,gate,G13,test,2.2776,0.9164,0.1229,0.0442,0.0521,0.1229,0.0515,0.1262,0.0524,2.4038,0.9688,
u_core.u_pipeline.u_gate_memory/CLK,u_core.u_pipeline.u_gate_memory,gate,G14,func,1.5284,0.6149,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.5283,0.6148,
u_core.u_pipeline.u_gate_memory/CLK,u_core.u_pipeline.u_gate_memory,gate,G14,test,1.5109,0.6094,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,1.5108,0.6094,
u_core.u_pipeline.u_gate_operand/CLK,u_core.u_pipeline.u_gate_operand,gate,G15,func,2.0471,0.8190,0.0,0.0,0.0,0.0026,0.0024,0.0099,0.0055,2.0571,0.8246,
u_core.u_pipeline.u_gate_operand/CLK,u_core.u_pipeline.u_gate_operand,gate,G15,test,2.0296,0.8135,0.0,0.0,0.0,0.0026,0.0024,0.0099,0.0056,2.0396,0.8191,
u_core.u_pipeline.u_gate_writeback/CLK,u_core.u_pipeline.u_gate_writeback,gate,G16,func,2.1530,0.8645,0.0,0.0,0.0,-0.0956,-0.0413,-0.0959,-0.0398,2.0571,0.8246,
u_core.u_pipeline.u_gate_writeback/CLK,u_core.u_pipeline.u_gate_writeback,gate,G16,test,2.1355,0.8589,0.0,0.0,0.0,-0.0956,-0.0413,-0.0959,-0.0398,2.0396,0.8192,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_,group,K15,func,2.3706,0.9690,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4813,1.0142,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_,group,K15,test,2.3531,0.9635,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4638,1.0087,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_,group,K16,func,2.5467,1.0420,0.1386,0.0373,0.0598,0.1386,0.0584,0.2683,0.1090,2.8150,1.1510,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_,group,K16,test,2.5292,1.0365,0.1386,0.0373,0.0598,0.1386,0.0584,0.2683,0.1090,2.7975,1.1456,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[71\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[71\]$_DFF_PN0_,group,K17,func,2.6231,1.0651,0.0,0.0,0.0,0.0472,0.0189,0.1653,0.0652,2.7884,1.1303,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[71\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[71\]$_DFF_PN0_,group,K17,test,2.6056,1.0595,0.0,0.0,0.0,0.0472,0.0189,0.1653,0.0653,2.7709,1.1249,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_,group,K16,func,2.5469,1.0423,0.1386,0.0373,0.0598,0.1386,0.0584,0.2682,0.1089,2.8151,1.1511,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_,group,K16,test,2.5294,1.0367,0.1386,0.0373,0.0598,0.1386,0.0584,0.2682,0.1089,2.7976,1.1457,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_,group,K17,func,2.6229,1.0649,0.0,0.0,0.0,0.0472,0.0189,0.1653,0.0652,2.7882,1.1302,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_,group,K17,test,2.6054,1.0594,0.0,0.0,0.0,0.0472,0.0189,0.1653,0.0653,2.7707,1.1247,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_,group,K18,func,2.5622,1.0479,0.1354,0.0291,0.0577,0.0722,0.0256,0.1924,0.0735,2.7546,1.1215,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_,group,K18,test,2.5447,1.0424,0.1354,0.0291,0.0577,0.0722,0.0256,0.1924,0.0736,2.7371,1.1160,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_,group,K15,func,2.3668,0.9659,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4776,1.0111,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_,group,K15,test,2.3493,0.9604,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4601,1.0056,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_,group,K15,func,2.3676,0.9666,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4784,1.0117,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_,group,K15,test,2.3501,0.9610,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4609,1.0063,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_,group,K15,func,2.3685,0.9674,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4793,1.0126,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_,group,K15,test,2.3510,0.9619,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4618,1.0071,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_,group,K15,func,2.3685,0.9674,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4793,1.0126,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_,group,K15,test,2.3510,0.9618,0.0,0.0,0.0,0.0,0.0,0.1108,0.0452,2.4618,1.0071,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_,group,K19,func,2.5725,1.0515,0.0717,0.0172,0.0605,0.0717,0.0257,0.1964,0.0755,2.7689,1.1270,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_,group,K19,test,2.5550,1.0459,0.0717,0.0172,0.0605,0.0717,0.0257,0.1964,0.0756,2.7514,1.1215,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_,group,K19,func,2.5750,1.0534,0.0717,0.0172,0.0605,0.0717,0.0257,0.1952,0.0746,2.7703,1.1280,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_,group,K19,test,2.5575,1.0479,0.0717,0.0172,0.0605,0.0717,0.0257,0.1952,0.0747,2.7527,1.1226,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_,group,K19,func,2.5763,1.0543,0.0717,0.0172,0.0605,0.0717,0.0257,0.1953,0.0747,2.7715,1.1290,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_,group,K19,test,2.5588,1.0488,0.0717,0.0172,0.0605,0.0717,0.0257,0.1953,0.0748,2.7540,1.1236,
u_core.u_pipeline.u_multiplier.u_gate_product/CLK,u_core.u_pipeline.u_multiplier.u_gate_product,gate,G17,func,1.4001,0.5572,0.1375,0.0214,0.0628,0.1375,0.0628,0.1480,0.0567,1.5482,0.6138,
u_core.u_pipeline.u_multiplier.u_gate_product/CLK,u_core.u_pipeline.u_multiplier.u_gate_product,gate,G17,test,1.3826,0.5516,0.1375,0.0214,0.0628,0.1375,0.0628,0.1481,0.0567,1.5307,0.6084,
u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write,gate,G28,func,2.0832,0.8452,0.0,0.0,0.0,0.0,0.0,-0.0082,-0.0038,2.0750,0.8414,
u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write,gate,G28,test,2.0657,0.8396,0.0,0.0,0.0,0.0,0.0,-0.0082,-0.0037,2.0575,0.8359,
u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write,gate,G39,func,2.0829,0.8448,0.0,0.0,0.0,-0.1108,-0.041,-0.0097,-0.0017,2.0732,0.8431,
u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write,gate,G39,test,2.0654,0.8393,0.0,0.0,0.0,-0.1108,-0.041,-0.0097,-0.0016,2.0557,0.8377,
u_core.u_pipeline.u_regfile.g_register\[3\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[3\].u_gate_write,gate,G42,func,2.1763,0.8901,0.0,0.0,0.0,0.0,0.0,-0.0043,-0.0019,2.1720,0.8882,
u_core.u_pipeline.u_regfile.g_register\[3\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[3\].u_gate_write,gate,G42,test,2.1588,0.8846,0.0,0.0,0.0,0.0,0.0,-0.0043,-0.0019,2.1545,0.8827,
u_core.u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[4\].u_gate_write,gate,G43,func,2.0833,0.8453,0.0,0.0,0.0,0.0,0.0,-0.0083,-0.0039,2.0750,0.8414,
u_core.u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[4\].u_gate_write,gate,G43,test,2.0658,0.8398,0.0,0.0,0.0,0.0,0.0,-0.0083,-0.0038,2.0575,0.8360,
u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write,gate,G44,func,2.0833,0.8453,0.0,0.0,0.0,-0.1106,-0.0411,-0.0092,-0.0013,2.0740,0.8440,
u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write,gate,G44,test,2.0658,0.8397,0.0,0.0,0.0,-0.1106,-0.0411,-0.0092,-0.0012,2.0565,0.8385,
u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write,gate,G45,func,2.0277,0.8277,0.0,0.0,0.0,-0.1225,-0.0451,0.0464,0.0163,2.0741,0.8440,
u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write,gate,G45,test,2.0102,0.8222,0.0,0.0,0.0,-0.1225,-0.0451,0.0464,0.0163,2.0566,0.8385,
u_core.u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[7\].u_gate_write,gate,G46,func,2.1770,0.8907,0.0,0.0,0.0,0.0,0.0,-0.0043,-0.0019,2.1726,0.8888,
u_core.u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[7\].u_gate_write,gate,G46,test,2.1595,0.8852,0.0,0.0,0.0,0.0,0.0,-0.0043,-0.0019,2.1551,0.8833,
u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write,gate,G47,func,2.1713,0.8883,0.0,0.0,0.0,0.0,0.0,-0.0036,-0.0017,2.1678,0.8867,
u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write,gate,G47,test,2.1538,0.8828,0.0,0.0,0.0,0.0,0.0,-0.0036,-0.0016,2.1503,0.8812,
u_core.u_pipeline.u_regfile.g_register\[9\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[9\].u_gate_write,gate,G48,func,1.9423,0.7867,0.0,0.0,0.0,0.0,0.0,-0.0003,-0.0001,1.9419,0.7865,
u_core.u_pipeline.u_regfile.g_register\[9\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[9\].u_gate_write,gate,G48,test,1.9248,0.7811,0.0,0.0,0.0,0.0,0.0,-0.0004,-0.0001,1.9244,0.7811,
u_core.u_pipeline.u_regfile.g_register\[10\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[10\].u_gate_write,gate,G18,func,1.9205,0.7831,0.0,0.0,0.0,0.0,0.0,-0.0077,-0.0043,1.9129,0.7788,
u_core.u_pipeline.u_regfile.g_register\[10\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[10\].u_gate_write,gate,G18,test,1.9030,0.7776,0.0,0.0,0.0,0.0,0.0,-0.0077,-0.0042,1.8954,0.7733,
u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write,gate,G19,func,1.9201,0.7827,0.0,0.0,0.0,0.0,0.0,-0.0068,-0.0034,1.9132,0.7792,
u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write,gate,G19,test,1.9026,0.7771,0.0,0.0,0.0,0.0,0.0,-0.0068,-0.0033,1.8958,0.7738,
u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write,gate,G20,func,2.1711,0.8881,0.0,0.0,0.0,0.0,0.0,-0.0036,-0.0017,2.1675,0.8864,
u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write,gate,G20,test,2.1536,0.8825,0.0,0.0,0.0,0.0,0.0,-0.0036,-0.0016,2.1500,0.8809,
u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write,gate,G21,func,2.1774,0.8911,0.0,0.0,0.0,0.0,0.0,-0.0043,-0.0019,2.1731,0.8892,
u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write,gate,G21,test,2.1599,0.8856,0.0,0.0,0.0,0.0,0.0,-0.0043,-0.0019,2.1556,0.8837,
u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write,gate,G22,func,1.9629,0.7980,0.0,0.0,0.0,0.0,0.0,-0.0036,-0.0017,1.9593,0.7963,
u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write,gate,G22,test,1.9454,0.7924,0.0,0.0,0.0,0.0,0.0,-0.0036,-0.0016,1.9418,0.7908,
u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write,gate,G23,func,1.9625,0.7980,0.0,0.0,0.0,0.0,0.0,-0.0040,-0.0018,1.9585,0.7962,
u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write,gate,G23,test,1.9450,0.7924,0.0,0.0,0.0,0.0,0.0,-0.0040,-0.0018,1.9410,0.7907,
u_core.u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[16\].u_gate_write,gate,G24,func,1.9419,0.7911,0.0,0.0,0.0,0.0541,0.0216,0.1324,0.0531,2.0743,0.8442,
u_core.u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[16\].u_gate_write,gate,G24,test,1.9244,0.7855,0.0,0.0,0.0,0.0541,0.0216,0.1324,0.0532,2.0568,0.8387,
u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write,gate,G25,func,1.8190,0.7407,0.0,0.0,0.0,0.0546,0.0201,0.0417,0.0163,1.8607,0.7570,
u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write,gate,G25,test,1.8015,0.7352,0.0,0.0,0.0,0.0546,0.0201,0.0417,0.0164,1.8432,0.7516,
u_core.u_pipeline.u_regfile.g_register\[18\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[18\].u_gate_write,gate,G26,func,1.8377,0.7408,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.8377,0.7408,
u_core.u_pipeline.u_regfile.g_register\[18\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[18\].u_gate_write,gate,G26,test,1.8202,0.7353,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,1.8201,0.7353,
u_core.u_pipeline.u_regfile.g_register\[19\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[19\].u_gate_write,gate,G27,func,1.9115,0.7787,0.0,0.0,0.0,0.0,0.0,0.0000,-0.0000,1.9115,0.7787,
u_core.u_pipeline.u_regfile.g_register\[19\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[19\].u_gate_write,gate,G27,test,1.8940,0.7732,0.0,0.0,0.0,0.0,0.0,0.0000,0.0001,1.8940,0.7732,
u_core.u_pipeline.u_regfile.g_register\[20\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[20\].u_gate_write,gate,G29,func,1.8377,0.7409,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0001,1.8377,0.7408,
u_core.u_pipeline.u_regfile.g_register\[20\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[20\].u_gate_write,gate,G29,test,1.8202,0.7353,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,1.8202,0.7353,
u_core.u_pipeline.u_regfile.g_register\[21\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[21\].u_gate_write,gate,G30,func,1.8393,0.7423,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.8392,0.7423,
u_core.u_pipeline.u_regfile.g_register\[21\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[21\].u_gate_write,gate,G30,test,1.8218,0.7368,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,1.8217,0.7368,
u_core.u_pipeline.u_regfile.g_register\[22\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[22\].u_gate_write,gate,G31,func,1.8190,0.7408,0.0,0.0,0.0,0.0,0.0,0.0417,0.0163,1.8607,0.7571,
u_core.u_pipeline.u_regfile.g_register\[22\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[22\].u_gate_write,gate,G31,test,1.8015,0.7352,0.0,0.0,0.0,0.0,0.0,0.0417,0.0164,1.8432,0.7516,
u_core.u_pipeline.u_regfile.g_register\[23\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[23\].u_gate_write,gate,G32,func,1.9117,0.7790,0.0,0.0,0.0,0.0,0.0,0.0000,-0.0000,1.9118,0.7790,
u_core.u_pipeline.u_regfile.g_register\[23\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[23\].u_gate_write,gate,G32,test,1.8942,0.7734,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8943,0.7735,
u_core.u_pipeline.u_regfile.g_register\[24\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[24\].u_gate_write,gate,G33,func,1.9114,0.7786,0.0,0.0,0.0,0.0,0.0,0.0000,-0.0000,1.9115,0.7786,
u_core.u_pipeline.u_regfile.g_register\[24\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[24\].u_gate_write,gate,G33,test,1.8939,0.7731,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8940,0.7732,
u_core.u_pipeline.u_regfile.g_register\[25\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[25\].u_gate_write,gate,G34,func,1.9205,0.7831,0.0,0.0,0.0,0.0,0.0,-0.0072,-0.0038,1.9133,0.7793,
u_core.u_pipeline.u_regfile.g_register\[25\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[25\].u_gate_write,gate,G34,test,1.9030,0.7776,0.0,0.0,0.0,0.0,0.0,-0.0072,-0.0038,1.8958,0.7738,
u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write,gate,G35,func,1.9115,0.7787,0.0,0.0,0.0,0.0,0.0,0.0000,-0.0000,1.9115,0.7787,
u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write,gate,G35,test,1.8940,0.7732,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8940,0.7732,
u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write,gate,G36,func,1.9630,0.7982,0.0,0.0,0.0,0.0,0.0,-0.0036,-0.0017,1.9594,0.7965,
u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write,gate,G36,test,1.9455,0.7926,0.0,0.0,0.0,0.0,0.0,-0.0036,-0.0016,1.9419,0.7910,
u_core.u_pipeline.u_regfile.g_register\[28\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[28\].u_gate_write,gate,G37,func,1.8406,0.7440,0.0,0.0,0.0,0.0,0.0,-0.0002,-0.0001,1.8404,0.7440,
u_core.u_pipeline.u_regfile.g_register\[28\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[28\].u_gate_write,gate,G37,test,1.8231,0.7385,0.0,0.0,0.0,0.0,0.0,-0.0002,-0.0000,1.8229,0.7385,
u_core.u_pipeline.u_regfile.g_register\[29\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[29\].u_gate_write,gate,G38,func,1.8399,0.7430,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0001,1.8398,0.7429,
u_core.u_pipeline.u_regfile.g_register\[29\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[29\].u_gate_write,gate,G38,test,1.8224,0.7374,0.0,0.0,0.0,0.0,0.0,-0.0001,0.0000,1.8223,0.7374,
u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write,gate,G40,func,1.8410,0.7445,0.0,0.0,0.0,0.0,0.0,-0.0002,-0.0001,1.8408,0.7444,
u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write,gate,G40,test,1.8235,0.7389,0.0,0.0,0.0,0.0,0.0,-0.0002,-0.0000,1.8233,0.7389,
u_core.u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[31\].u_gate_write,gate,G41,func,1.8411,0.7446,0.0,0.0,0.0,0.0,0.0,-0.0002,-0.0001,1.8409,0.7445,
u_core.u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[31\].u_gate_write,gate,G41,test,1.8236,0.7390,0.0,0.0,0.0,0.0,0.0,-0.0002,-0.0000,1.8234,0.7390,
u_core.u_pipeline.writeback_rd\[0\]$_DFF_PN0_/CLK,u_core.u_pipeline.writeback_rd\[0\]$_DFF_PN0_,group,K20,func,2.8029,1.1416,0.0,0.0,0.0,0.0,0.0,-0.0961,-0.0398,2.7068,1.1017,
u_core.u_pipeline.writeback_rd\[0\]$_DFF_PN0_/CLK,u_core.u_pipeline.writeback_rd\[0\]$_DFF_PN0_,group,K20,test,2.7854,1.1360,0.0,0.0,0.0,0.0,0.0,-0.0961,-0.0398,2.6893,1.0963,
