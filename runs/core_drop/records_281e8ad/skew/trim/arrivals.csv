pin,instance,kind,node,mode,latency_before_slow,latency_before_fast,target_slow,target_fast_lo,target_fast_hi,chosen_slow,chosen_fast,realized_slow,realized_fast,realized_arrival_slow,realized_arrival_fast,realized_slew_typical
u_core.g_btb.u_btb.u_tag_ram/A_CLK,u_core.g_btb.u_btb.u_tag_ram,sram,S1,func,3.2286,1.3253,0.0,0.0,0.0,0.0,0.0,-0.0434,-0.0156,3.1851,1.3097,
u_core.g_btb.u_btb.u_tag_ram/A_CLK,u_core.g_btb.u_btb.u_tag_ram,sram,S1,test,3.2629,1.3408,0.0,0.0,0.0,0.0,0.0,-0.0434,-0.0156,3.2195,1.3252,
u_core.g_btb.u_btb.u_target_ram/A_CLK,u_core.g_btb.u_btb.u_target_ram,sram,S2,func,3.1996,1.3129,0.0,0.0,0.0,0.0,0.0,0.0004,0.0002,3.2001,1.3130,
u_core.g_btb.u_btb.u_target_ram/A_CLK,u_core.g_btb.u_btb.u_target_ram,sram,S2,test,3.2340,1.3283,0.0,0.0,0.0,0.0,0.0,0.0004,0.0001,3.2344,1.3285,
u_core.u_bus.u_gate_command/CLK,u_core.u_bus.u_gate_command,gate,G1,func,1.7004,0.6956,0.0,0.0,0.0,0.0,0.0,0.0005,0.0001,1.7008,0.6957,
u_core.u_bus.u_gate_command/CLK,u_core.u_bus.u_gate_command,gate,G1,test,1.7347,0.7110,0.0,0.0,0.0,0.0,0.0,0.0005,0.0002,1.7352,0.7112,
u_core.u_bus.u_gate_refill/CLK,u_core.u_bus.u_gate_refill,gate,G2,func,1.6448,0.6503,0.1429,0.0558,0.0591,0.0537,0.021,0.0340,0.0123,1.6788,0.6626,
u_core.u_bus.u_gate_refill/CLK,u_core.u_bus.u_gate_refill,gate,G2,test,1.6791,0.6658,0.1429,0.0558,0.0591,0.0537,0.021,0.0340,0.0123,1.7131,0.6781,
u_core.u_bus.u_gate_request/CLK,u_core.u_bus.u_gate_request,gate,G3,func,1.9306,0.7744,0.0,0.0,0.0,0.0,0.0,-0.0033,-0.0015,1.9273,0.7728,
u_core.u_bus.u_gate_request/CLK,u_core.u_bus.u_gate_request,gate,G3,test,1.9650,0.7898,0.0,0.0,0.0,0.0,0.0,-0.0033,-0.0015,1.9617,0.7883,
u_core.u_dcache.u_array.g_way1.u_gate_lru/CLK,u_core.u_dcache.u_array.g_way1.u_gate_lru,gate,G4,func,2.0545,0.8243,0.1254,0.0474,0.053,0.0,0.0,0.0007,0.0002,2.0552,0.8246,
u_core.u_dcache.u_array.g_way1.u_gate_lru/CLK,u_core.u_dcache.u_array.g_way1.u_gate_lru,gate,G4,test,2.0889,0.8398,0.1254,0.0474,0.053,0.0,0.0,0.0007,0.0002,2.0895,0.8400,
u_core.u_dcache.u_array.g_way1.u_way1_data/A_CLK,u_core.u_dcache.u_array.g_way1.u_way1_data,sram,S3,func,2.8527,1.1666,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.8533,1.1668,
u_core.u_dcache.u_array.g_way1.u_way1_data/A_CLK,u_core.u_dcache.u_array.g_way1.u_way1_data,sram,S3,test,2.8870,1.1821,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.8877,1.1823,
u_core.u_dcache.u_array.g_way1.u_way1_tag/A_CLK,u_core.u_dcache.u_array.g_way1.u_way1_tag,sram,S4,func,2.2199,0.9130,0.0,0.0,0.0,0.0,0.0,0.0005,0.0001,2.2204,0.9131,
u_core.u_dcache.u_array.g_way1.u_way1_tag/A_CLK,u_core.u_dcache.u_array.g_way1.u_way1_tag,sram,S4,test,2.2543,0.9284,0.0,0.0,0.0,0.0,0.0,0.0004,0.0002,2.2547,0.9286,
u_core.u_dcache.u_array.u_way0_data/A_CLK,u_core.u_dcache.u_array.u_way0_data,sram,S5,func,2.5099,1.0178,0.0,0.0,0.0,0.0,0.0,-0.0257,-0.0070,2.4842,1.0108,
u_core.u_dcache.u_array.u_way0_data/A_CLK,u_core.u_dcache.u_array.u_way0_data,sram,S5,test,2.5442,1.0333,0.0,0.0,0.0,0.0,0.0,-0.0257,-0.0070,2.5185,1.0262,
u_core.u_dcache.u_array.u_way0_tag/A_CLK,u_core.u_dcache.u_array.u_way0_tag,sram,S6,func,2.5093,1.0173,0.0,0.0,0.0,0.0,0.0,-0.0257,-0.0070,2.4835,1.0103,
u_core.u_dcache.u_array.u_way0_tag/A_CLK,u_core.u_dcache.u_array.u_way0_tag,sram,S6,test,2.5436,1.0328,0.0,0.0,0.0,0.0,0.0,-0.0257,-0.0070,2.5179,1.0258,
u_core.u_dcache.u_gate_miss/CLK,u_core.u_dcache.u_gate_miss,gate,G5,func,2.3661,0.9568,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.3668,0.9570,
u_core.u_dcache.u_gate_miss/CLK,u_core.u_dcache.u_gate_miss,gate,G5,test,2.4005,0.9723,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.4011,0.9725,
u_core.u_dcache.u_gate_store/CLK,u_core.u_dcache.u_gate_store,gate,G6,func,1.5359,0.6283,0.0,0.0,0.0,0.0,0.0,0.0005,0.0002,1.5364,0.6285,
u_core.u_dcache.u_gate_store/CLK,u_core.u_dcache.u_gate_store,gate,G6,test,1.5702,0.6438,0.0,0.0,0.0,0.0,0.0,0.0005,0.0002,1.5707,0.6439,
u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK,u_core.u_icache.g_prefetch.u_prefetch.u_gate_line,gate,G7,func,2.6887,1.1260,0.0,0.0,0.0,0.0,0.0,0.0005,0.0001,2.6892,1.1261,
u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK,u_core.u_icache.g_prefetch.u_prefetch.u_gate_line,gate,G7,test,2.7231,1.1414,0.0,0.0,0.0,0.0,0.0,0.0005,0.0001,2.7235,1.1415,
u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag/CLK,u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag,gate,G8,func,1.6997,0.6951,0.0,0.0,0.0,0.0,0.0,0.0005,0.0002,1.7001,0.6952,
u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag/CLK,u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag,gate,G8,test,1.7340,0.7105,0.0,0.0,0.0,0.0,0.0,0.0004,0.0002,1.7345,0.7107,
u_core.u_icache.g_prefetch.u_prefetch.u_line_ram/A_CLK,u_core.u_icache.g_prefetch.u_prefetch.u_line_ram,sram,S7,func,2.8691,1.1840,0.0,0.0,0.0,0.0,0.0,-0.0558,-0.0162,2.8133,1.1678,
u_core.u_icache.g_prefetch.u_prefetch.u_line_ram/A_CLK,u_core.u_icache.g_prefetch.u_prefetch.u_line_ram,sram,S7,test,2.9035,1.1995,0.0,0.0,0.0,0.0,0.0,-0.0559,-0.0162,2.8476,1.1833,
u_core.u_icache.u_array.g_way1.u_gate_lru/CLK,u_core.u_icache.u_array.g_way1.u_gate_lru,gate,G9,func,1.7872,0.7131,0.1304,0.044,0.0561,0.1304,0.0561,0.1265,0.0535,1.9137,0.7667,
u_core.u_icache.u_array.g_way1.u_gate_lru/CLK,u_core.u_icache.u_array.g_way1.u_gate_lru,gate,G9,test,1.8215,0.7286,0.1304,0.044,0.0561,0.1304,0.0561,0.1265,0.0535,1.9481,0.7821,
u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK,u_core.u_icache.u_array.g_way1.u_way1_data,sram,S8,func,3.3880,1.3931,0.0627,0.0248,0.0269,0.0166,0.0069,-0.0370,-0.0078,3.3509,1.3853,
u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK,u_core.u_icache.u_array.g_way1.u_way1_data,sram,S8,test,3.4223,1.4086,0.0627,0.0248,0.0269,0.0166,0.0069,-0.0371,-0.0078,3.3853,1.4008,
u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK,u_core.u_icache.u_array.g_way1.u_way1_tag,sram,S9,func,3.2194,1.3340,0.0,0.0,0.0,0.0164,0.0063,-0.0432,-0.0131,3.1762,1.3210,
u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK,u_core.u_icache.u_array.g_way1.u_way1_tag,sram,S9,test,3.2537,1.3495,0.0,0.0,0.0,0.0164,0.0063,-0.0432,-0.0131,3.2105,1.3364,
u_core.u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_/CLK,u_core.u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_,group,K1,func,2.2635,0.9121,0.0,0.0,0.0,0.0649,0.0284,0.1717,0.0762,2.4352,0.9883,
u_core.u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_/CLK,u_core.u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_,group,K1,test,2.2979,0.9276,0.0,0.0,0.0,0.0649,0.0284,0.1717,0.0762,2.4695,1.0038,
u_core.u_icache.u_array.u_way0_data/A_CLK,u_core.u_icache.u_array.u_way0_data,sram,S10,func,3.3906,1.3879,0.0,0.0,0.0,0.0,0.0,0.0004,0.0002,3.3910,1.3880,
u_core.u_icache.u_array.u_way0_data/A_CLK,u_core.u_icache.u_array.u_way0_data,sram,S10,test,3.4249,1.4033,0.0,0.0,0.0,0.0,0.0,0.0004,0.0001,3.4253,1.4035,
u_core.u_icache.u_array.u_way0_tag/A_CLK,u_core.u_icache.u_array.u_way0_tag,sram,S11,func,3.0499,1.2671,-0.0233,-0.0098,-0.0087,-0.0233,-0.0087,-0.0810,-0.0226,2.9689,1.2445,
u_core.u_icache.u_array.u_way0_tag/A_CLK,u_core.u_icache.u_array.u_way0_tag,sram,S11,test,3.0843,1.2826,-0.0233,-0.0098,-0.0087,-0.0233,-0.0087,-0.0810,-0.0226,3.0033,1.2600,
u_core.u_icache.u_gate_miss/CLK,u_core.u_icache.u_gate_miss,gate,G10,func,1.9339,0.7810,0.0,0.0,0.0,0.0,0.0,0.0004,0.0001,1.9343,0.7812,
u_core.u_icache.u_gate_miss/CLK,u_core.u_icache.u_gate_miss,gate,G10,test,1.9683,0.7965,0.0,0.0,0.0,0.0,0.0,0.0004,0.0001,1.9687,0.7966,
u_core.u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK,u_core.u_pipeline.fetch_pc\[2\]$_DFF_PN0_,group,K4,func,2.7287,1.1149,0.0,0.0,0.0,0.0,0.0,0.1299,0.0546,2.8586,1.1694,
u_core.u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK,u_core.u_pipeline.fetch_pc\[2\]$_DFF_PN0_,group,K4,test,2.7631,1.1303,0.0,0.0,0.0,0.0,0.0,0.1299,0.0546,2.8930,1.1849,
u_core.u_pipeline.fetch_pc\[8\]$_DFF_PN0_/CLK,u_core.u_pipeline.fetch_pc\[8\]$_DFF_PN0_,group,K5,func,2.7344,1.1170,0.0036,0.0015,0.0017,0.0444,0.0191,0.1763,0.0731,2.9107,1.1901,
u_core.u_pipeline.fetch_pc\[8\]$_DFF_PN0_/CLK,u_core.u_pipeline.fetch_pc\[8\]$_DFF_PN0_,group,K5,test,2.7688,1.1325,0.0036,0.0015,0.0017,0.0444,0.0191,0.1763,0.0731,2.9451,1.2056,
u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_,group,K2,func,2.7296,1.1158,0.0,0.0,0.0,0.0045,0.0032,0.1359,0.0575,2.8655,1.1733,
u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_,group,K2,test,2.7640,1.1313,0.0,0.0,0.0,0.0045,0.0032,0.1358,0.0575,2.8998,1.1888,
u_core.u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_,group,K3,func,2.7312,1.1161,0.0,0.0,0.0,0.0,0.0,0.1409,0.0584,2.8720,1.1746,
u_core.u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_,group,K3,test,2.7655,1.1316,0.0,0.0,0.0,0.0,0.0,0.1408,0.0584,2.9064,1.1900,
u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_,group,K2,func,2.7294,1.1156,0.0,0.0,0.0,0.0045,0.0032,0.1376,0.0592,2.8670,1.1747,
u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK,u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_,group,K2,test,2.7637,1.1310,0.0,0.0,0.0,0.0045,0.0032,0.1376,0.0592,2.9013,1.1902,
u_core.u_pipeline.memory_rd\[0\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_rd\[0\]$_DFF_PN0_,group,K6,func,2.8606,1.1583,0.0,0.0,0.0,0.0,0.0,0.0007,0.0003,2.8613,1.1586,
u_core.u_pipeline.memory_rd\[0\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_rd\[0\]$_DFF_PN0_,group,K6,test,2.8949,1.1738,0.0,0.0,0.0,0.0,0.0,0.0007,0.0003,2.8957,1.1741,
u_core.u_pipeline.memory_rd\[2\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_rd\[2\]$_DFF_PN0_,group,K6,func,2.8605,1.1583,0.0,0.0,0.0,0.0,0.0,0.0007,0.0003,2.8612,1.1585,
u_core.u_pipeline.memory_rd\[2\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_rd\[2\]$_DFF_PN0_,group,K6,test,2.8948,1.1737,0.0,0.0,0.0,0.0,0.0,0.0007,0.0003,2.8956,1.1740,
u_core.u_pipeline.memory_result\[26\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_result\[26\]$_DFF_PN0_,group,K7,func,2.7444,1.1137,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.7451,1.1140,
u_core.u_pipeline.memory_result\[26\]$_DFF_PN0_/CLK,u_core.u_pipeline.memory_result\[26\]$_DFF_PN0_,group,K7,test,2.7788,1.1292,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.7794,1.1294,
u_core.u_pipeline.memory_valid$_DFFE_PN0N_/CLK,u_core.u_pipeline.memory_valid$_DFFE_PN0N_,group,K8,func,2.8466,1.1832,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.8474,1.1834,
u_core.u_pipeline.memory_valid$_DFFE_PN0N_/CLK,u_core.u_pipeline.memory_valid$_DFFE_PN0N_,group,K8,test,2.8810,1.1986,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.8817,1.1989,
u_core.u_pipeline.u_gate_decode/CLK,u_core.u_pipeline.u_gate_decode,gate,G11,func,3.0602,1.2677,0.0,0.0,0.0,0.0,0.0,0.0004,0.0002,3.0606,1.2678,
u_core.u_pipeline.u_gate_decode/CLK,u_core.u_pipeline.u_gate_decode,gate,G11,test,3.0946,1.2831,0.0,0.0,0.0,0.0,0.0,0.0004,0.0002,3.0950,1.2833,
u_core.u_pipeline.u_gate_execute/CLK,u_core.u_pipeline.u_gate_execute,gate,G12,func,1.9076,0.7693,0.0,0.0,0.0,0.0,0.0,0.0004,0.0001,1.9080,0.7695,
u_core.u_pipeline.u_gate_execute/CLK,u_core.u_pipeline.u_gate_execute,gate,G12,test,1.9420,0.7848,0.0,0.0,0.0,0.0,0.0,0.0004,0.0001,1.9424,0.7850,
u_core.u_pipeline.u_gate_fetch/CLK,u_core.u_pipeline.u_gate_fetch,gate,G13,func,2.1782,0.8825,0.1232,0.0437,0.0523,0.1232,0.0516,0.1324,0.0545,2.3107,0.9370,
u_core.u_pipeline.u_gate_fetch/CLK,u_core.u_pipeline.u_gate_fetch,gate,G13,test,2.2126,0.8980,0.1232,0.0437,0.0523,0.1232,0.0516,0.1324,0.0544,2.3450,0.9525,
u_core.u_pipeline.u_gate_memory/CLK,u_core.u_pipeline.u_gate_memory,gate,G14,func,1.7170,0.6902,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,1.7177,0.6904,
u_core.u_pipeline.u_gate_memory/CLK,u_core.u_pipeline.u_gate_memory,gate,G14,test,1.7514,0.7057,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,1.7521,0.7059,
u_core.u_pipeline.u_gate_operand/CLK,u_core.u_pipeline.u_gate_operand,gate,G15,func,2.1466,0.8706,0.0519,0.0202,0.0223,0.0082,0.0031,0.0059,0.0024,2.1525,0.8730,
u_core.u_pipeline.u_gate_operand/CLK,u_core.u_pipeline.u_gate_operand,gate,G15,test,2.1810,0.8861,0.0519,0.0202,0.0223,0.0082,0.0031,0.0059,0.0024,2.1869,0.8885,
u_core.u_pipeline.u_gate_writeback/CLK,u_core.u_pipeline.u_gate_writeback,gate,G16,func,2.1829,0.8854,0.0,0.0,0.0,-0.0409,-0.016,-0.0320,-0.0123,2.1510,0.8730,
u_core.u_pipeline.u_gate_writeback/CLK,u_core.u_pipeline.u_gate_writeback,gate,G16,test,2.2173,0.9009,0.0,0.0,0.0,-0.0409,-0.016,-0.0320,-0.0124,2.1853,0.8885,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_,group,K10,func,2.7265,1.1010,0.0,0.0,0.0,-0.0033,-0.0006,0.1211,0.0517,2.8476,1.1528,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_,group,K10,test,2.7609,1.1165,0.0,0.0,0.0,-0.0033,-0.0006,0.1211,0.0517,2.8819,1.1682,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_,group,K11,func,2.7314,1.1033,0.0,0.0,0.0,0.0035,0.002,0.1162,0.0495,2.8476,1.1528,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_,group,K11,test,2.7658,1.1188,0.0,0.0,0.0,0.0035,0.002,0.1162,0.0495,2.8820,1.1683,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_,group,K9,func,2.7042,1.0905,0.0,0.0,0.0,0.0463,0.0198,0.1515,0.0616,2.8557,1.1521,
u_core.u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_/CLK,u_core.u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_,group,K9,test,2.7386,1.1060,0.0,0.0,0.0,0.0463,0.0198,0.1515,0.0616,2.8901,1.1676,
u_core.u_pipeline.u_multiplier.u_gate_product/CLK,u_core.u_pipeline.u_multiplier.u_gate_product,gate,G17,func,1.3143,0.5249,0.1396,0.0563,0.0641,0.1396,0.0641,0.1432,0.0562,1.4576,0.5811,
u_core.u_pipeline.u_multiplier.u_gate_product/CLK,u_core.u_pipeline.u_multiplier.u_gate_product,gate,G17,test,1.3487,0.5404,0.1396,0.0563,0.0641,0.1396,0.0641,0.1432,0.0562,1.4919,0.5966,
u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write,gate,G28,func,2.0888,0.8591,0.0,0.0,0.0,-0.0188,-0.0107,-0.0145,0.0000,2.0743,0.8592,
u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write,gate,G28,test,2.1232,0.8746,0.0,0.0,0.0,-0.0188,-0.0107,-0.0145,0.0000,2.1087,0.8747,
u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write,gate,G39,func,2.2195,0.9136,0.0,0.0,0.0,0.0,0.0,-0.0482,-0.0121,2.1713,0.9014,
u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write,gate,G39,test,2.2539,0.9290,0.0,0.0,0.0,0.0,0.0,-0.0482,-0.0121,2.2057,0.9169,
u_core.u_pipeline.u_regfile.g_register\[3\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[3\].u_gate_write,gate,G42,func,2.0713,0.8509,0.0,0.0,0.0,0.0475,0.0214,0.0032,0.0084,2.0745,0.8593,
u_core.u_pipeline.u_regfile.g_register\[3\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[3\].u_gate_write,gate,G42,test,2.1056,0.8664,0.0,0.0,0.0,0.0475,0.0214,0.0032,0.0084,2.1088,0.8748,
u_core.u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[4\].u_gate_write,gate,G43,func,2.2192,0.9133,0.0,0.0,0.0,0.0,0.0,-0.0477,-0.0116,2.1715,0.9016,
u_core.u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[4\].u_gate_write,gate,G43,test,2.2536,0.9287,0.0,0.0,0.0,0.0,0.0,-0.0477,-0.0116,2.2059,0.9171,
u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write,gate,G44,func,2.0713,0.8509,0.0,0.0,0.0,0.0,0.0,0.0032,0.0084,2.0745,0.8593,
u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write,gate,G44,test,2.1057,0.8664,0.0,0.0,0.0,0.0,0.0,0.0032,0.0084,2.1088,0.8748,
u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write,gate,G45,func,1.9107,0.7875,0.0,0.0,0.0,0.0,0.0,-0.0240,-0.0019,1.8867,0.7856,
u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write,gate,G45,test,1.9450,0.8030,0.0,0.0,0.0,0.0,0.0,-0.0240,-0.0019,1.9211,0.8011,
u_core.u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[7\].u_gate_write,gate,G46,func,2.0888,0.8591,0.0,0.0,0.0,0.0,0.0,-0.0364,-0.0085,2.0524,0.8506,
u_core.u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[7\].u_gate_write,gate,G46,test,2.1231,0.8746,0.0,0.0,0.0,0.0,0.0,-0.0364,-0.0085,2.0867,0.8661,
u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write,gate,G47,func,1.9449,0.7991,0.0,0.0,0.0,0.1218,0.0469,0.1066,0.0472,2.0515,0.8464,
u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write,gate,G47,test,1.9793,0.8146,0.0,0.0,0.0,0.1218,0.0469,0.1066,0.0472,2.0859,0.8618,
u_core.u_pipeline.u_regfile.g_register\[9\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[9\].u_gate_write,gate,G48,func,1.7726,0.7309,0.0,0.0,0.0,0.0,0.0,-0.0143,-0.0020,1.7583,0.7289,
u_core.u_pipeline.u_regfile.g_register\[9\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[9\].u_gate_write,gate,G48,test,1.8069,0.7464,0.0,0.0,0.0,0.0,0.0,-0.0143,-0.0020,1.7927,0.7444,
u_core.u_pipeline.u_regfile.g_register\[10\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[10\].u_gate_write,gate,G18,func,1.7729,0.7312,0.0,0.0,0.0,-0.0227,-0.0071,-0.0145,-0.0022,1.7585,0.7291,
u_core.u_pipeline.u_regfile.g_register\[10\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[10\].u_gate_write,gate,G18,test,1.8073,0.7467,0.0,0.0,0.0,-0.0227,-0.0071,-0.0145,-0.0022,1.7928,0.7445,
u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write,gate,G19,func,1.9449,0.7991,0.0,0.0,0.0,0.1273,0.0492,0.1189,0.0522,2.0638,0.8513,
u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write,gate,G19,test,1.9792,0.8145,0.0,0.0,0.0,0.1273,0.0492,0.1189,0.0522,2.0981,0.8667,
u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write,gate,G20,func,1.9448,0.7990,0.0,0.0,0.0,0.1177,0.0457,0.1077,0.0474,2.0525,0.8464,
u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write,gate,G20,test,1.9791,0.8145,0.0,0.0,0.0,0.1177,0.0457,0.1077,0.0474,2.0869,0.8618,
u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write,gate,G21,func,1.9450,0.7992,0.0,0.0,0.0,0.1222,0.0471,0.1149,0.0502,2.0599,0.8494,
u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write,gate,G21,test,1.9794,0.8147,0.0,0.0,0.0,0.1222,0.0471,0.1149,0.0502,2.0943,0.8649,
u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write,gate,G22,func,2.2202,0.9143,0.0,0.0,0.0,-0.01,-0.0025,-0.0483,-0.0123,2.1719,0.9020,
u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write,gate,G22,test,2.2546,0.9297,0.0,0.0,0.0,-0.01,-0.0025,-0.0483,-0.0123,2.2062,0.9174,
u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write,gate,G23,func,1.7724,0.7308,0.0,0.0,0.0,0.1065,0.0461,0.1142,0.0548,1.8866,0.7856,
u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write,gate,G23,test,1.8068,0.7463,0.0,0.0,0.0,0.1065,0.0461,0.1142,0.0548,1.9210,0.8010,
u_core.u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[16\].u_gate_write,gate,G24,func,2.0157,0.8164,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0164,0.8166,
u_core.u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[16\].u_gate_write,gate,G24,test,2.0501,0.8318,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0508,0.8321,
u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write,gate,G25,func,1.7739,0.7360,0.0076,0.0022,0.0037,-0.0332,-0.0096,-0.0302,-0.0091,1.7437,0.7269,
u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write,gate,G25,test,1.8083,0.7515,0.0076,0.0022,0.0037,-0.0332,-0.0096,-0.0302,-0.0091,1.7781,0.7424,
u_core.u_pipeline.u_regfile.g_register\[18\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[18\].u_gate_write,gate,G26,func,2.0135,0.8160,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0142,0.8163,
u_core.u_pipeline.u_regfile.g_register\[18\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[18\].u_gate_write,gate,G26,test,2.0479,0.8315,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0486,0.8317,
u_core.u_pipeline.u_regfile.g_register\[19\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[19\].u_gate_write,gate,G27,func,2.0135,0.8161,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0142,0.8163,
u_core.u_pipeline.u_regfile.g_register\[19\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[19\].u_gate_write,gate,G27,test,2.0479,0.8315,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0486,0.8317,
u_core.u_pipeline.u_regfile.g_register\[20\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[20\].u_gate_write,gate,G29,func,2.0161,0.8168,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0168,0.8170,
u_core.u_pipeline.u_regfile.g_register\[20\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[20\].u_gate_write,gate,G29,test,2.0505,0.8322,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0512,0.8325,
u_core.u_pipeline.u_regfile.g_register\[21\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[21\].u_gate_write,gate,G30,func,2.0135,0.8161,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0143,0.8163,
u_core.u_pipeline.u_regfile.g_register\[21\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[21\].u_gate_write,gate,G30,test,2.0479,0.8315,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0486,0.8318,
u_core.u_pipeline.u_regfile.g_register\[22\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[22\].u_gate_write,gate,G31,func,2.0153,0.8159,0.0,0.0,0.0,0.0,0.0,0.0007,0.0003,2.0160,0.8162,
u_core.u_pipeline.u_regfile.g_register\[22\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[22\].u_gate_write,gate,G31,test,2.0497,0.8314,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0504,0.8317,
u_core.u_pipeline.u_regfile.g_register\[23\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[23\].u_gate_write,gate,G32,func,2.0130,0.8155,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0137,0.8157,
u_core.u_pipeline.u_regfile.g_register\[23\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[23\].u_gate_write,gate,G32,test,2.0474,0.8310,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0481,0.8312,
u_core.u_pipeline.u_regfile.g_register\[24\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[24\].u_gate_write,gate,G33,func,1.9333,0.8033,0.0,0.0,0.0,0.0,0.0,-0.0525,-0.0151,1.8808,0.7882,
u_core.u_pipeline.u_regfile.g_register\[24\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[24\].u_gate_write,gate,G33,test,1.9677,0.8188,0.0,0.0,0.0,0.0,0.0,-0.0525,-0.0151,1.9152,0.8036,
u_core.u_pipeline.u_regfile.g_register\[25\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[25\].u_gate_write,gate,G34,func,1.9335,0.8035,0.0,0.0,0.0,0.0,0.0,-0.0525,-0.0151,1.8810,0.7883,
u_core.u_pipeline.u_regfile.g_register\[25\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[25\].u_gate_write,gate,G34,test,1.9679,0.8189,0.0,0.0,0.0,0.0,0.0,-0.0525,-0.0151,1.9154,0.8038,
u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write,gate,G35,func,1.7737,0.7358,0.0,0.0,0.0,0.0,0.0,-0.0289,-0.0078,1.7448,0.7280,
u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write,gate,G35,test,1.8081,0.7512,0.0,0.0,0.0,0.0,0.0,-0.0289,-0.0078,1.7791,0.7434,
u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write,gate,G36,func,1.7744,0.7365,0.0,0.0,0.0,0.0,0.0,-0.0293,-0.0082,1.7451,0.7283,
u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write,gate,G36,test,1.8087,0.7520,0.0,0.0,0.0,0.0,0.0,-0.0293,-0.0082,1.7795,0.7438,
u_core.u_pipeline.u_regfile.g_register\[28\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[28\].u_gate_write,gate,G37,func,1.9331,0.8030,0.0,0.0,0.0,0.0,0.0,-0.0525,-0.0151,1.8806,0.7879,
u_core.u_pipeline.u_regfile.g_register\[28\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[28\].u_gate_write,gate,G37,test,1.9674,0.8185,0.0,0.0,0.0,0.0,0.0,-0.0525,-0.0151,1.9149,0.8034,
u_core.u_pipeline.u_regfile.g_register\[29\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[29\].u_gate_write,gate,G38,func,1.9332,0.8032,0.0,0.0,0.0,0.0,0.0,-0.0525,-0.0151,1.8807,0.7880,
u_core.u_pipeline.u_regfile.g_register\[29\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[29\].u_gate_write,gate,G38,test,1.9676,0.8186,0.0,0.0,0.0,0.0,0.0,-0.0525,-0.0151,1.9151,0.8035,
u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write,gate,G40,func,1.7732,0.7352,0.0,0.0,0.0,0.0,0.0,-0.0284,-0.0073,1.7448,0.7280,
u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write,gate,G40,test,1.8075,0.7507,0.0,0.0,0.0,0.0,0.0,-0.0284,-0.0073,1.7791,0.7434,
u_core.u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[31\].u_gate_write,gate,G41,func,2.0162,0.8168,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0169,0.8171,
u_core.u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK,u_core.u_pipeline.u_regfile.g_register\[31\].u_gate_write,gate,G41,test,2.0505,0.8323,0.0,0.0,0.0,0.0,0.0,0.0007,0.0002,2.0512,0.8325,
