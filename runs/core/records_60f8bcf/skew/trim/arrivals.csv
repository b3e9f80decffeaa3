pin,instance,kind,node,mode,latency_before_slow,latency_before_fast,target_slow,target_fast_lo,target_fast_hi,chosen_slow,chosen_fast,realized_slow,realized_fast,realized_arrival_slow,realized_arrival_fast,realized_slew_typical
g_btb.u_btb.u_gate_update/CLK,g_btb.u_btb.u_gate_update,gate,G1,func,2.8329,1.1674,0.1162,0.0487,0.0492,0.0,0.0,0.0000,0.0000,2.8329,1.1674,
g_btb.u_btb.u_gate_update/CLK,g_btb.u_btb.u_gate_update,gate,G1,test,2.7631,1.1418,0.1162,0.0487,0.0492,0.0,0.0,-0.0000,0.0000,2.7631,1.1418,
g_btb.u_btb.u_tag_ram/A_CLK,g_btb.u_btb.u_tag_ram,sram,S1,func,2.3372,0.9567,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.3371,0.9566,
g_btb.u_btb.u_tag_ram/A_CLK,g_btb.u_btb.u_tag_ram,sram,S1,test,2.2674,0.9310,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.2673,0.9310,
g_btb.u_btb.u_target_ram/A_CLK,g_btb.u_btb.u_target_ram,sram,S2,func,2.4233,0.9727,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,2.4233,0.9727,
g_btb.u_btb.u_target_ram/A_CLK,g_btb.u_btb.u_target_ram,sram,S2,test,2.3535,0.9471,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,2.3535,0.9471,
g_btb.u_btb.write_pending$_DFF_PN0_/CLK,g_btb.u_btb.write_pending$_DFF_PN0_,group,K1,func,2.5101,1.0443,0.0,0.0,0.0,0.0,0.0,0.0013,0.0007,2.5114,1.0450,
g_btb.u_btb.write_pending$_DFF_PN0_/CLK,g_btb.u_btb.write_pending$_DFF_PN0_,group,K1,test,2.4402,1.0187,0.0,0.0,0.0,0.0,0.0,0.0013,0.0006,2.4415,1.0193,
nss_s1_K32_c/CLK,nss_s1_K32_c,gate,G2,func,1.9961,0.7886,0.0,0.0,0.0,0.0,0.0,0.0034,-0.0001,1.9995,0.7884,
nss_s1_K32_c/CLK,nss_s1_K32_c,gate,G2,test,1.9262,0.7629,0.0,0.0,0.0,0.0,0.0,0.0034,-0.0001,1.9296,0.7628,
nss_s1_K34_c/CLK,nss_s1_K34_c,gate,G3,func,2.3502,0.9489,0.0,0.0,0.0,0.0,0.0,0.0045,0.0006,2.3547,0.9495,
nss_s1_K34_c/CLK,nss_s1_K34_c,gate,G3,test,2.2804,0.9233,0.0,0.0,0.0,0.0,0.0,0.0045,0.0006,2.2849,0.9239,
nss_s1_K46_c/CLK,nss_s1_K46_c,gate,G4,func,3.4169,1.4078,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,3.4170,1.4079,
nss_s1_K46_c/CLK,nss_s1_K46_c,gate,G4,test,3.3471,1.3822,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,3.3471,1.3822,
u_bus.u_gate_command/CLK,u_bus.u_gate_command,gate,G5,func,1.7958,0.7196,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7957,0.7196,
u_bus.u_gate_command/CLK,u_bus.u_gate_command,gate,G5,test,1.7259,0.6939,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7258,0.6939,
u_bus.u_gate_refill/CLK,u_bus.u_gate_refill,gate,G6,func,1.5907,0.6212,0.0011,0.0004,0.0005,0.0051,0.0034,0.0059,0.0038,1.5966,0.6250,
u_bus.u_gate_refill/CLK,u_bus.u_gate_refill,gate,G6,test,1.5209,0.5956,0.0011,0.0004,0.0005,0.0051,0.0034,0.0059,0.0038,1.5268,0.5993,
u_bus.u_gate_request/CLK,u_bus.u_gate_request,gate,G7,func,1.5932,0.6238,0.0,0.0,0.0,0.0,0.0,0.0066,0.0013,1.5997,0.6251,
u_bus.u_gate_request/CLK,u_bus.u_gate_request,gate,G7,test,1.5233,0.5981,0.0,0.0,0.0,0.0,0.0,0.0065,0.0013,1.5298,0.5995,
u_dcache.u_array.g_way1.u_gate_lru/CLK,u_dcache.u_array.g_way1.u_gate_lru,gate,G8,func,2.0234,0.8102,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.0233,0.8102,
u_dcache.u_array.g_way1.u_gate_lru/CLK,u_dcache.u_array.g_way1.u_gate_lru,gate,G8,test,1.9535,0.7846,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.9534,0.7845,
u_dcache.u_array.g_way1.u_way1_data/A_CLK,u_dcache.u_array.g_way1.u_way1_data,sram,S3,func,2.3347,0.9547,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.3346,0.9547,
u_dcache.u_array.g_way1.u_way1_data/A_CLK,u_dcache.u_array.g_way1.u_way1_data,sram,S3,test,2.2649,0.9291,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.2647,0.9291,
u_dcache.u_array.g_way1.u_way1_tag/A_CLK,u_dcache.u_array.g_way1.u_way1_tag,sram,S4,func,2.2670,0.9315,0.0,0.0,0.0,0.0,0.0,-0.0025,-0.0009,2.2645,0.9306,
u_dcache.u_array.g_way1.u_way1_tag/A_CLK,u_dcache.u_array.g_way1.u_way1_tag,sram,S4,test,2.1972,0.9059,0.0,0.0,0.0,0.0,0.0,-0.0026,-0.0009,2.1946,0.9050,
u_dcache.u_array.u_way0_data/A_CLK,u_dcache.u_array.u_way0_data,sram,S5,func,2.2919,0.9502,0.0,0.0,0.0,0.0,0.0,-0.0029,-0.0012,2.2889,0.9490,
u_dcache.u_array.u_way0_data/A_CLK,u_dcache.u_array.u_way0_data,sram,S5,test,2.2220,0.9245,0.0,0.0,0.0,0.0,0.0,-0.0029,-0.0012,2.2191,0.9233,
u_dcache.u_array.u_way0_tag/A_CLK,u_dcache.u_array.u_way0_tag,sram,S6,func,2.4230,0.9807,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0006,2.4210,0.9801,
u_dcache.u_array.u_way0_tag/A_CLK,u_dcache.u_array.u_way0_tag,sram,S6,test,2.3531,0.9550,0.0,0.0,0.0,0.0,0.0,-0.0020,-0.0006,2.3512,0.9544,
u_dcache.u_gate_miss/CLK,u_dcache.u_gate_miss,gate,G9,func,2.5754,1.0650,0.0,0.0,0.0,0.0,0.0,0.0010,0.0005,2.5764,1.0655,
u_dcache.u_gate_miss/CLK,u_dcache.u_gate_miss,gate,G9,test,2.5056,1.0393,0.0,0.0,0.0,0.0,0.0,0.0010,0.0006,2.5066,1.0399,
u_dcache.u_gate_store/CLK,u_dcache.u_gate_store,gate,G10,func,1.5543,0.6247,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.5543,0.6247,
u_dcache.u_gate_store/CLK,u_dcache.u_gate_store,gate,G10,test,1.4845,0.5990,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.4844,0.5990,
u_icache.state\[1\]$_DFF_PN0_/CLK,u_icache.state\[1\]$_DFF_PN0_,group,K2,func,2.5908,1.0755,0.0,0.0,0.0,0.0,0.0,0.0015,0.0008,2.5923,1.0762,
u_icache.state\[1\]$_DFF_PN0_/CLK,u_icache.state\[1\]$_DFF_PN0_,group,K2,test,2.5209,1.0498,0.0,0.0,0.0,0.0,0.0,0.0015,0.0008,2.5224,1.0506,
u_icache.state\[2\]$_DFF_PN0_/CLK,u_icache.state\[2\]$_DFF_PN0_,group,K2,func,2.5909,1.0756,0.0,0.0,0.0,0.0,0.0,0.0014,0.0006,2.5922,1.0762,
u_icache.state\[2\]$_DFF_PN0_/CLK,u_icache.state\[2\]$_DFF_PN0_,group,K2,test,2.5210,1.0499,0.0,0.0,0.0,0.0,0.0,0.0013,0.0006,2.5224,1.0505,
u_icache.u_array.g_way1.u_gate_lru/CLK,u_icache.u_array.g_way1.u_gate_lru,gate,G11,func,1.7698,0.6960,0.118,0.0432,0.0507,0.1292,0.0542,0.1370,0.0559,1.9068,0.7519,
u_icache.u_array.g_way1.u_gate_lru/CLK,u_icache.u_array.g_way1.u_gate_lru,gate,G11,test,1.6999,0.6704,0.118,0.0432,0.0507,0.1292,0.0542,0.1370,0.0559,1.8370,0.7263,
u_icache.u_array.g_way1.u_way1_data/A_CLK,u_icache.u_array.g_way1.u_way1_data,sram,S7,func,2.4245,0.9735,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,2.4246,0.9736,
u_icache.u_array.g_way1.u_way1_data/A_CLK,u_icache.u_array.g_way1.u_way1_data,sram,S7,test,2.3547,0.9479,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,2.3547,0.9479,
u_icache.u_array.g_way1.u_way1_tag/A_CLK,u_icache.u_array.g_way1.u_way1_tag,sram,S8,func,2.6747,1.0751,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.6748,1.0752,
u_icache.u_array.g_way1.u_way1_tag/A_CLK,u_icache.u_array.g_way1.u_way1_tag,sram,S8,test,2.6049,1.0495,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.6049,1.0495,
u_icache.u_array.u_way0_data/A_CLK,u_icache.u_array.u_way0_data,sram,S9,func,2.7017,1.0960,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.7018,1.0961,
u_icache.u_array.u_way0_data/A_CLK,u_icache.u_array.u_way0_data,sram,S9,test,2.6319,1.0704,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.6319,1.0704,
u_icache.u_array.u_way0_tag/A_CLK,u_icache.u_array.u_way0_tag,sram,S10,func,2.4172,0.9680,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,2.4172,0.9680,
u_icache.u_array.u_way0_tag/A_CLK,u_icache.u_array.u_way0_tag,sram,S10,test,2.3474,0.9423,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,2.3474,0.9424,
u_icache.u_gate_miss/CLK,u_icache.u_gate_miss,gate,G12,func,2.6660,1.0914,0.1223,0.0512,0.0517,0.1223,0.0512,0.1365,0.0543,2.8024,1.1457,
u_icache.u_gate_miss/CLK,u_icache.u_gate_miss,gate,G12,test,2.5961,1.0657,0.1223,0.0512,0.0517,0.1223,0.0512,0.1364,0.0543,2.7326,1.1200,
u_pipeline.decode_instruction\[17\]$_DFF_PN0_/CLK,u_pipeline.decode_instruction\[17\]$_DFF_PN0_,group,K3,func,3.5867,1.4767,0.0,0.0,0.0,0.0,0.0,0.0023,0.0007,3.5890,1.4773,
u_pipeline.decode_instruction\[17\]$_DFF_PN0_/CLK,u_pipeline.decode_instruction\[17\]$_DFF_PN0_,group,K3,test,3.5168,1.4510,0.0,0.0,0.0,0.0,0.0,0.0023,0.0007,3.5192,1.4517,
u_pipeline.decode_instruction\[20\]$_DFF_PN0_/CLK,u_pipeline.decode_instruction\[20\]$_DFF_PN0_,group,K4,func,3.5887,1.4787,0.0,0.0,0.0,0.0,0.0,0.0023,0.0007,3.5911,1.4793,
u_pipeline.decode_instruction\[20\]$_DFF_PN0_/CLK,u_pipeline.decode_instruction\[20\]$_DFF_PN0_,group,K4,test,3.5189,1.4530,0.0,0.0,0.0,0.0,0.0,0.0023,0.0007,3.5212,1.4537,
u_pipeline.decode_instruction\[21\]$_DFF_PN0_/CLK,u_pipeline.decode_instruction\[21\]$_DFF_PN0_,group,K5,func,3.5873,1.4778,0.0,0.0,0.0,0.0,0.0,0.0023,0.0007,3.5897,1.4784,
u_pipeline.decode_instruction\[21\]$_DFF_PN0_/CLK,u_pipeline.decode_instruction\[21\]$_DFF_PN0_,group,K5,test,3.5175,1.4521,0.0,0.0,0.0,0.0,0.0,0.0023,0.0007,3.5198,1.4528,
u_pipeline.decode_instruction\[22\]$_DFF_PN0_/CLK,u_pipeline.decode_instruction\[22\]$_DFF_PN0_,group,K5,func,3.5873,1.4777,0.0,0.0,0.0,0.0,0.0,0.0023,0.0007,3.5896,1.4784,
u_pipeline.decode_instruction\[22\]$_DFF_PN0_/CLK,u_pipeline.decode_instruction\[22\]$_DFF_PN0_,group,K5,test,3.5174,1.4521,0.0,0.0,0.0,0.0,0.0,0.0023,0.0007,3.5198,1.4527,
u_pipeline.decode_valid$_DFFE_PN0P_/CLK,u_pipeline.decode_valid$_DFFE_PN0P_,group,K1,func,2.5065,1.0415,0.0,0.0,0.0,0.0,0.0,0.0013,0.0007,2.5078,1.0422,
u_pipeline.decode_valid$_DFFE_PN0P_/CLK,u_pipeline.decode_valid$_DFFE_PN0P_,group,K1,test,2.4366,1.0159,0.0,0.0,0.0,0.0,0.0,0.0013,0.0006,2.4379,1.0166,
u_pipeline.execute\[17\]$_DFF_PN0_/CLK,u_pipeline.execute\[17\]$_DFF_PN0_,group,K6,func,2.8083,1.1539,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,2.8084,1.1540,
u_pipeline.execute\[17\]$_DFF_PN0_/CLK,u_pipeline.execute\[17\]$_DFF_PN0_,group,K6,test,2.7384,1.1283,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.7386,1.1283,
u_pipeline.execute\[18\]$_DFF_PN0_/CLK,u_pipeline.execute\[18\]$_DFF_PN0_,group,K7,func,2.9093,1.1974,0.0,0.0,0.0,0.0101,0.005,0.0127,0.0060,2.9220,1.2034,
u_pipeline.execute\[18\]$_DFF_PN0_/CLK,u_pipeline.execute\[18\]$_DFF_PN0_,group,K7,test,2.8395,1.1718,0.0,0.0,0.0,0.0101,0.005,0.0127,0.0060,2.8522,1.1777,
u_pipeline.execute\[19\]$_DFF_PN0_/CLK,u_pipeline.execute\[19\]$_DFF_PN0_,group,K7,func,2.9088,1.1969,0.0,0.0,0.0,0.0101,0.005,0.0127,0.0060,2.9215,1.2029,
u_pipeline.execute\[19\]$_DFF_PN0_/CLK,u_pipeline.execute\[19\]$_DFF_PN0_,group,K7,test,2.8390,1.1712,0.0,0.0,0.0,0.0101,0.005,0.0127,0.0060,2.8516,1.1772,
u_pipeline.execute\[20\]$_DFF_PN0_/CLK,u_pipeline.execute\[20\]$_DFF_PN0_,group,K8,func,2.9120,1.1982,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,2.9121,1.1983,
u_pipeline.execute\[20\]$_DFF_PN0_/CLK,u_pipeline.execute\[20\]$_DFF_PN0_,group,K8,test,2.8422,1.1726,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.8423,1.1726,
u_pipeline.execute\[21\]$_DFF_PN0_/CLK,u_pipeline.execute\[21\]$_DFF_PN0_,group,K6,func,2.8087,1.1543,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,2.8089,1.1544,
u_pipeline.execute\[21\]$_DFF_PN0_/CLK,u_pipeline.execute\[21\]$_DFF_PN0_,group,K6,test,2.7389,1.1287,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.7390,1.1287,
u_pipeline.execute\[22\]$_DFF_PN0_/CLK,u_pipeline.execute\[22\]$_DFF_PN0_,group,K8,func,2.9115,1.1978,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,2.9117,1.1978,
u_pipeline.execute\[22\]$_DFF_PN0_/CLK,u_pipeline.execute\[22\]$_DFF_PN0_,group,K8,test,2.8417,1.1722,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.8418,1.1722,
u_pipeline.execute\[23\]$_DFF_PN0_/CLK,u_pipeline.execute\[23\]$_DFF_PN0_,group,K8,func,2.9120,1.1983,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,2.9122,1.1983,
u_pipeline.execute\[23\]$_DFF_PN0_/CLK,u_pipeline.execute\[23\]$_DFF_PN0_,group,K8,test,2.8422,1.1726,0.0,0.0,0.0,0.0,0.0,0.0001,0.0001,2.8423,1.1727,
u_pipeline.execute\[24\]$_DFF_PN0_/CLK,u_pipeline.execute\[24\]$_DFF_PN0_,group,K6,func,2.8087,1.1543,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,2.8088,1.1543,
u_pipeline.execute\[24\]$_DFF_PN0_/CLK,u_pipeline.execute\[24\]$_DFF_PN0_,group,K6,test,2.7388,1.1287,0.0,0.0,0.0,0.0,0.0,0.0001,0.0001,2.7389,1.1287,
u_pipeline.execute\[25\]$_DFF_PN0_/CLK,u_pipeline.execute\[25\]$_DFF_PN0_,group,K7,func,2.9095,1.1975,0.0,0.0,0.0,0.0101,0.005,0.0127,0.0060,2.9221,1.2034,
u_pipeline.execute\[25\]$_DFF_PN0_/CLK,u_pipeline.execute\[25\]$_DFF_PN0_,group,K7,test,2.8396,1.1718,0.0,0.0,0.0,0.0101,0.005,0.0126,0.0060,2.8523,1.1778,
u_pipeline.execute\[26\]$_DFF_PN0_/CLK,u_pipeline.execute\[26\]$_DFF_PN0_,group,K9,func,2.9079,1.1963,0.0,0.0,0.0,0.0,0.0,0.0001,0.0001,2.9080,1.1964,
u_pipeline.execute\[26\]$_DFF_PN0_/CLK,u_pipeline.execute\[26\]$_DFF_PN0_,group,K9,test,2.8380,1.1707,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.8382,1.1707,
u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[1\]$_DFF_PN0_,group,K14,func,2.9071,1.1991,0.1431,0.0552,0.0639,0.1431,0.0552,0.1483,0.0548,3.0555,1.2539,
u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[1\]$_DFF_PN0_,group,K14,test,2.8373,1.1734,0.1431,0.0552,0.0639,0.1431,0.0552,0.1483,0.0548,2.9856,1.2282,
u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[2\]$_DFF_PN0_,group,K16,func,3.0084,1.2389,0.0823,0.0329,0.0424,0.0976,0.039,0.0844,0.0341,3.0928,1.2730,
u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[2\]$_DFF_PN0_,group,K16,test,2.9386,1.2133,0.0823,0.0329,0.0424,0.0976,0.039,0.0844,0.0341,3.0230,1.2474,
u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[3\]$_DFF_PN0_,group,K17,func,3.0334,1.2483,0.0597,0.0229,0.0273,0.1315,0.0505,0.1223,0.0461,3.1557,1.2944,
u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[3\]$_DFF_PN0_,group,K17,test,2.9636,1.2227,0.0597,0.0229,0.0273,0.1315,0.0505,0.1223,0.0461,3.0859,1.2688,
u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[5\]$_DFF_PN0_,group,K16,func,3.0089,1.2394,0.0823,0.0329,0.0424,0.0976,0.039,0.0840,0.0337,3.0929,1.2731,
u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[5\]$_DFF_PN0_,group,K16,test,2.9390,1.2138,0.0823,0.0329,0.0424,0.0976,0.039,0.0840,0.0337,3.0231,1.2474,
u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[8\]$_DFF_PN0_,group,K16,func,3.0082,1.2387,0.0823,0.0329,0.0424,0.0976,0.039,0.0848,0.0345,3.0930,1.2731,
u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[8\]$_DFF_PN0_,group,K16,test,2.9384,1.2130,0.0823,0.0329,0.0424,0.0976,0.039,0.0847,0.0345,3.0231,1.2475,
u_pipeline.execute_operand_a\[9\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[9\]$_DFF_PN0_,group,K15,func,2.9287,1.2063,0.0637,0.0203,0.0255,0.0,0.0,0.0012,0.0009,2.9298,1.2072,
u_pipeline.execute_operand_a\[9\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[9\]$_DFF_PN0_,group,K15,test,2.8588,1.1806,0.0637,0.0203,0.0255,0.0,0.0,0.0011,0.0009,2.8600,1.1815,
u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[10\]$_DFF_PN0_,group,K10,func,3.1997,1.3172,0.0951,0.0363,0.0466,0.0856,0.042,0.0910,0.0442,3.2906,1.3614,
u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[10\]$_DFF_PN0_,group,K10,test,3.1298,1.2916,0.0951,0.0363,0.0466,0.0856,0.042,0.0909,0.0442,3.2208,1.3358,
u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[11\]$_DFF_PN0_,group,K11,func,3.3164,1.3678,0.0,0.0,0.0,0.0032,0.0005,-0.0004,0.0005,3.3160,1.3682,
u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[11\]$_DFF_PN0_,group,K11,test,3.2466,1.3421,0.0,0.0,0.0,0.0032,0.0005,-0.0004,0.0005,3.2462,1.3426,
u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[13\]$_DFF_PN0_,group,K12,func,2.9913,1.2340,0.0983,0.0408,0.041,0.1385,0.0574,0.1431,0.0583,3.1343,1.2923,
u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[13\]$_DFF_PN0_,group,K12,test,2.9214,1.2084,0.0983,0.0408,0.041,0.1385,0.0574,0.1431,0.0583,3.0645,1.2667,
u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[16\]$_DFF_PN0_,group,K12,func,2.9912,1.2339,0.0983,0.0408,0.041,0.1385,0.0574,0.1429,0.0581,3.1340,1.2920,
u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[16\]$_DFF_PN0_,group,K12,test,2.9213,1.2083,0.0983,0.0408,0.041,0.1385,0.0574,0.1429,0.0581,3.0642,1.2664,
u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[17\]$_DFF_PN0_,group,K13,func,3.2938,1.3577,0.1201,0.0462,0.0641,0.1191,0.0476,0.1295,0.0497,3.4234,1.4074,
u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[17\]$_DFF_PN0_,group,K13,test,3.2240,1.3320,0.1201,0.0462,0.0641,0.1191,0.0476,0.1295,0.0497,3.3535,1.3818,
u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[22\]$_DFF_PN0_,group,K15,func,2.9284,1.2060,0.0637,0.0203,0.0255,0.0,0.0,0.0012,0.0009,2.9295,1.2069,
u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[22\]$_DFF_PN0_,group,K15,test,2.8585,1.1803,0.0637,0.0203,0.0255,0.0,0.0,0.0011,0.0009,2.8597,1.1812,
u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[26\]$_DFF_PN0_,group,K15,func,2.9282,1.2057,0.0637,0.0203,0.0255,0.0,0.0,0.0012,0.0009,2.9293,1.2067,
u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_a\[26\]$_DFF_PN0_,group,K15,test,2.8583,1.1801,0.0637,0.0203,0.0255,0.0,0.0,0.0011,0.0009,2.8595,1.1810,
u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[0\]$_DFF_PN0_,group,K15,func,2.9283,1.2059,0.0637,0.0203,0.0255,0.0,0.0,0.0012,0.0009,2.9295,1.2068,
u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[0\]$_DFF_PN0_,group,K15,test,2.8585,1.1803,0.0637,0.0203,0.0255,0.0,0.0,0.0011,0.0009,2.8597,1.1812,
u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[1\]$_DFF_PN0_,group,K21,func,2.9151,1.2016,0.0,0.0,0.0,0.0,0.0,-0.0004,-0.0001,2.9148,1.2015,
u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[1\]$_DFF_PN0_,group,K21,test,2.8453,1.1760,0.0,0.0,0.0,0.0,0.0,-0.0004,-0.0001,2.8449,1.1758,
u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[3\]$_DFF_PN0_,group,K17,func,3.0338,1.2487,0.0597,0.0229,0.0273,0.1315,0.0505,0.1219,0.0458,3.1557,1.2944,
u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[3\]$_DFF_PN0_,group,K17,test,2.9639,1.2230,0.0597,0.0229,0.0273,0.1315,0.0505,0.1219,0.0458,3.0859,1.2688,
u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[8\]$_DFF_PN0_,group,K16,func,3.0087,1.2392,0.0823,0.0329,0.0424,0.0976,0.039,0.0842,0.0339,3.0929,1.2731,
u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[8\]$_DFF_PN0_,group,K16,test,2.9389,1.2136,0.0823,0.0329,0.0424,0.0976,0.039,0.0842,0.0339,3.0231,1.2475,
u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[11\]$_DFF_PN0_,group,K10,func,3.1998,1.3173,0.0951,0.0363,0.0466,0.0856,0.042,0.0913,0.0445,3.2911,1.3619,
u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[11\]$_DFF_PN0_,group,K10,test,3.1300,1.2917,0.0951,0.0363,0.0466,0.0856,0.042,0.0913,0.0445,3.2212,1.3362,
u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[12\]$_DFF_PN0_,group,K18,func,3.2606,1.3496,0.1238,0.0467,0.0653,0.1238,0.0499,0.1757,0.0673,3.4363,1.4169,
u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[12\]$_DFF_PN0_,group,K18,test,3.1908,1.3240,0.1238,0.0467,0.0653,0.1238,0.0499,0.1757,0.0673,3.3665,1.3913,
u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[16\]$_DFF_PN0_,group,K19,func,3.2751,1.3553,0.1408,0.0533,0.0621,0.1408,0.0564,0.1494,0.0568,3.4245,1.4121,
u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[16\]$_DFF_PN0_,group,K19,test,3.2053,1.3296,0.1408,0.0533,0.0621,0.1408,0.0564,0.1494,0.0568,3.3547,1.3864,
u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[18\]$_DFF_PN0_,group,K20,func,3.0199,1.2420,0.0453,0.0177,0.0202,0.1132,0.0492,0.1129,0.0486,3.1328,1.2906,
u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[18\]$_DFF_PN0_,group,K20,test,2.9501,1.2163,0.0453,0.0177,0.0202,0.1132,0.0492,0.1129,0.0486,3.0629,1.2650,
u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[20\]$_DFF_PN0_,group,K15,func,2.9284,1.2060,0.0637,0.0203,0.0255,0.0,0.0,0.0012,0.0009,2.9296,1.2069,
u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[20\]$_DFF_PN0_,group,K15,test,2.8586,1.1804,0.0637,0.0203,0.0255,0.0,0.0,0.0011,0.0009,2.8597,1.1813,
u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[24\]$_DFF_PN0_,group,K22,func,3.1050,1.2797,0.0,0.0,0.0,0.0183,0.0068,0.0276,0.0108,3.1326,1.2905,
u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[24\]$_DFF_PN0_,group,K22,test,3.0352,1.2541,0.0,0.0,0.0,0.0183,0.0068,0.0276,0.0107,3.0627,1.2648,
u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[27\]$_DFF_PN0_,group,K22,func,3.1051,1.2798,0.0,0.0,0.0,0.0183,0.0068,0.0275,0.0107,3.1326,1.2905,
u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK,u_pipeline.execute_operand_b\[27\]$_DFF_PN0_,group,K22,test,3.0353,1.2542,0.0,0.0,0.0,0.0183,0.0068,0.0275,0.0107,3.0628,1.2649,
u_pipeline.execute_valid$_DFFE_PN0N_/CLK,u_pipeline.execute_valid$_DFFE_PN0N_,group,K1,func,2.5091,1.0436,0.0,0.0,0.0,0.0,0.0,0.0014,0.0007,2.5105,1.0443,
u_pipeline.execute_valid$_DFFE_PN0N_/CLK,u_pipeline.execute_valid$_DFFE_PN0N_,group,K1,test,2.4392,1.0179,0.0,0.0,0.0,0.0,0.0,0.0014,0.0007,2.4406,1.0186,
u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK,u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_,group,K23,func,3.4560,1.4229,0.0,0.0,0.0,0.1364,0.0622,0.1324,0.0541,3.5884,1.4770,
u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK,u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_,group,K23,test,3.3861,1.3972,0.0,0.0,0.0,0.1364,0.0622,0.1324,0.0541,3.5185,1.4513,
u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK,u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_,group,K24,func,3.5486,1.4562,0.0,0.0,0.0,0.0,0.0,0.0010,0.0003,3.5496,1.4565,
u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK,u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_,group,K24,test,3.4787,1.4306,0.0,0.0,0.0,0.0,0.0,0.0010,0.0003,3.4797,1.4308,
u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK,u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_,group,K24,func,3.5483,1.4559,0.0,0.0,0.0,0.0,0.0,0.0010,0.0003,3.5492,1.4562,
u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK,u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_,group,K24,test,3.4784,1.4302,0.0,0.0,0.0,0.0,0.0,0.0010,0.0003,3.4794,1.4305,
u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK,u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_,group,K23,func,3.4560,1.4229,0.0,0.0,0.0,0.1364,0.0622,0.1324,0.0541,3.5884,1.4770,
u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK,u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_,group,K23,test,3.3861,1.3973,0.0,0.0,0.0,0.1364,0.0622,0.1324,0.0541,3.5185,1.4513,
u_pipeline.memory_valid$_DFFE_PN0N_/CLK,u_pipeline.memory_valid$_DFFE_PN0N_,group,K2,func,2.5884,1.0729,0.0,0.0,0.0,0.0,0.0,0.0014,0.0007,2.5899,1.0736,
u_pipeline.memory_valid$_DFFE_PN0N_/CLK,u_pipeline.memory_valid$_DFFE_PN0N_,group,K2,test,2.5186,1.0472,0.0,0.0,0.0,0.0,0.0,0.0014,0.0007,2.5200,1.0480,
u_pipeline.u_gate_decode/CLK,u_pipeline.u_gate_decode,gate,G13,func,2.7945,1.1428,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,2.7945,1.1428,
u_pipeline.u_gate_decode/CLK,u_pipeline.u_gate_decode,gate,G13,test,2.7246,1.1172,0.0,0.0,0.0,0.0,0.0,-0.0000,-0.0000,2.7246,1.1172,
u_pipeline.u_gate_execute/CLK,u_pipeline.u_gate_execute,gate,G14,func,2.0358,0.8266,0.1253,0.0501,0.053,0.0,0.0,0.0000,0.0000,2.0358,0.8266,
u_pipeline.u_gate_execute/CLK,u_pipeline.u_gate_execute,gate,G14,test,1.9659,0.8010,0.1253,0.0501,0.053,0.0,0.0,0.0000,0.0000,1.9659,0.8010,
u_pipeline.u_gate_fetch/CLK,u_pipeline.u_gate_fetch,gate,G15,func,2.0816,0.8397,0.073,0.0297,0.0305,0.0,0.0,0.0001,0.0000,2.0818,0.8397,
u_pipeline.u_gate_fetch/CLK,u_pipeline.u_gate_fetch,gate,G15,test,2.0118,0.8140,0.073,0.0297,0.0305,0.0,0.0,0.0001,0.0000,2.0119,0.8141,
u_pipeline.u_gate_memory/CLK,u_pipeline.u_gate_memory,gate,G16,func,1.5771,0.6212,0.1209,0.0498,0.0538,0.1209,0.0509,0.1208,0.0510,1.6979,0.6722,
u_pipeline.u_gate_memory/CLK,u_pipeline.u_gate_memory,gate,G16,test,1.5073,0.5956,0.1209,0.0498,0.0538,0.1209,0.0509,0.1208,0.0510,1.6280,0.6466,
u_pipeline.u_gate_operand/CLK,u_pipeline.u_gate_operand,gate,G17,func,1.4905,0.6001,0.0993,0.0268,0.0425,0.0,0.0,0.0000,0.0000,1.4906,0.6001,
u_pipeline.u_gate_operand/CLK,u_pipeline.u_gate_operand,gate,G17,test,1.4207,0.5745,0.0993,0.0268,0.0425,0.0,0.0,0.0000,-0.0000,1.4207,0.5745,
u_pipeline.u_gate_writeback/CLK,u_pipeline.u_gate_writeback,gate,G18,func,1.6910,0.6693,0.0836,0.0249,0.0355,0.0,0.0,-0.0019,-0.0006,1.6891,0.6687,
u_pipeline.u_gate_writeback/CLK,u_pipeline.u_gate_writeback,gate,G18,test,1.6212,0.6437,0.0836,0.0249,0.0355,0.0,0.0,-0.0020,-0.0006,1.6192,0.6431,
u_pipeline.u_multiplier.g_pipelined.partial\[32\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[32\]$_DFF_PN0_,group,K27,func,2.2378,0.9131,0.0,0.0,0.0,0.0,0.0,0.0014,0.0009,2.2392,0.9139,
u_pipeline.u_multiplier.g_pipelined.partial\[32\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[32\]$_DFF_PN0_,group,K27,test,2.1679,0.8874,0.0,0.0,0.0,0.0,0.0,0.0014,0.0008,2.1693,0.8883,
u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_,group,K27,func,2.2375,0.9128,0.0,0.0,0.0,0.0,0.0,0.0014,0.0009,2.2389,0.9137,
u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_,group,K27,test,2.1677,0.8872,0.0,0.0,0.0,0.0,0.0,0.0014,0.0008,2.1691,0.8880,
u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_,group,K27,func,2.2376,0.9129,0.0,0.0,0.0,0.0,0.0,0.0014,0.0008,2.2390,0.9137,
u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_,group,K27,test,2.1678,0.8873,0.0,0.0,0.0,0.0,0.0,0.0014,0.0008,2.1692,0.8881,
u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_,group,K25,func,2.3304,0.9504,0.1261,0.0475,0.0547,0.0993,0.0424,0.0990,0.0414,2.4294,0.9919,
u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_,group,K25,test,2.2605,0.9248,0.1261,0.0475,0.0547,0.0993,0.0424,0.0990,0.0414,2.3595,0.9662,
u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_,group,K26,func,2.6827,1.0922,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,2.6830,1.0923,
u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_/CLK,u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_,group,K26,test,2.6128,1.0666,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,2.6131,1.0667,
u_pipeline.u_multiplier.u_gate_product/CLK,u_pipeline.u_multiplier.u_gate_product,gate,G19,func,1.1296,0.4475,0.1232,0.0382,0.0529,0.0,0.0,0.0000,0.0000,1.1296,0.4475,
u_pipeline.u_multiplier.u_gate_product/CLK,u_pipeline.u_multiplier.u_gate_product,gate,G19,test,1.0597,0.4218,0.1232,0.0382,0.0529,0.0,0.0,0.0000,-0.0000,1.0597,0.4218,
u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[1\].u_gate_write,gate,G30,func,2.2286,0.8854,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,2.2289,0.8854,
u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[1\].u_gate_write,gate,G30,test,2.1588,0.8597,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,2.1591,0.8598,
u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[2\].u_gate_write,gate,G41,func,2.1570,0.8487,0.0,0.0,0.0,0.0,0.0,-0.0000,-0.0000,2.1570,0.8487,
u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[2\].u_gate_write,gate,G41,test,2.0872,0.8231,0.0,0.0,0.0,0.0,0.0,-0.0000,-0.0000,2.0871,0.8231,
u_pipeline.u_regfile.g_register\[3\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[3\].u_gate_write,gate,G44,func,2.1130,0.8477,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.1129,0.8477,
u_pipeline.u_regfile.g_register\[3\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[3\].u_gate_write,gate,G44,test,2.0432,0.8221,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.0431,0.8220,
u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[4\].u_gate_write,gate,G45,func,2.1129,0.8478,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.1128,0.8477,
u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[4\].u_gate_write,gate,G45,test,2.0430,0.8221,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,2.0429,0.8221,
u_pipeline.u_regfile.g_register\[5\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[5\].u_gate_write,gate,G46,func,2.1644,0.8513,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.1645,0.8513,
u_pipeline.u_regfile.g_register\[5\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[5\].u_gate_write,gate,G46,test,2.0946,0.8257,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,2.0946,0.8257,
u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[6\].u_gate_write,gate,G47,func,2.0530,0.8066,0.0,0.0,0.0,0.0,0.0,-0.0002,-0.0001,2.0528,0.8066,
u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[6\].u_gate_write,gate,G47,test,1.9832,0.7810,0.0,0.0,0.0,0.0,0.0,-0.0002,-0.0001,1.9830,0.7809,
u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[7\].u_gate_write,gate,G48,func,2.1815,0.8568,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,2.1816,0.8569,
u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[7\].u_gate_write,gate,G48,test,2.1117,0.8312,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,2.1117,0.8312,
u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[8\].u_gate_write,gate,G49,func,1.7982,0.7057,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,1.7983,0.7058,
u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[8\].u_gate_write,gate,G49,test,1.7284,0.6801,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,1.7285,0.6801,
u_pipeline.u_regfile.g_register\[9\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[9\].u_gate_write,gate,G50,func,1.8916,0.7561,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8916,0.7561,
u_pipeline.u_regfile.g_register\[9\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[9\].u_gate_write,gate,G50,test,1.8218,0.7305,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,1.8218,0.7305,
u_pipeline.u_regfile.g_register\[10\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[10\].u_gate_write,gate,G20,func,1.8926,0.7571,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8926,0.7571,
u_pipeline.u_regfile.g_register\[10\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[10\].u_gate_write,gate,G20,test,1.8228,0.7314,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,1.8227,0.7314,
u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[11\].u_gate_write,gate,G21,func,1.8916,0.7562,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8916,0.7562,
u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[11\].u_gate_write,gate,G21,test,1.8217,0.7305,0.0,0.0,0.0,0.0,0.0,-0.0000,0.0000,1.8217,0.7305,
u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[12\].u_gate_write,gate,G22,func,1.8918,0.7562,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8918,0.7562,
u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[12\].u_gate_write,gate,G22,test,1.8219,0.7306,0.0,0.0,0.0,0.0,0.0,-0.0000,-0.0000,1.8219,0.7306,
u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[13\].u_gate_write,gate,G23,func,1.7738,0.7147,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7737,0.7147,
u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[13\].u_gate_write,gate,G23,test,1.7039,0.6891,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7039,0.6891,
u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[14\].u_gate_write,gate,G24,func,1.7734,0.7144,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7733,0.7143,
u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[14\].u_gate_write,gate,G24,test,1.7035,0.6887,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7034,0.6887,
u_pipeline.u_regfile.g_register\[15\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[15\].u_gate_write,gate,G25,func,1.7986,0.7061,0.0206,0.0062,0.0092,0.0,0.0,0.0001,0.0000,1.7987,0.7061,
u_pipeline.u_regfile.g_register\[15\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[15\].u_gate_write,gate,G25,test,1.7287,0.6804,0.0206,0.0062,0.0092,0.0,0.0,0.0001,0.0000,1.7288,0.6805,
u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[16\].u_gate_write,gate,G26,func,1.9233,0.7564,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,1.9233,0.7564,
u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[16\].u_gate_write,gate,G26,test,1.8534,0.7307,0.0,0.0,0.0,0.0,0.0,0.0001,0.0000,1.8535,0.7307,
u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[17\].u_gate_write,gate,G27,func,1.7735,0.7145,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7735,0.7145,
u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[17\].u_gate_write,gate,G27,test,1.7037,0.6889,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7036,0.6888,
u_pipeline.u_regfile.g_register\[18\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[18\].u_gate_write,gate,G28,func,1.8916,0.7562,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8916,0.7562,
u_pipeline.u_regfile.g_register\[18\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[18\].u_gate_write,gate,G28,test,1.8218,0.7305,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8218,0.7305,
u_pipeline.u_regfile.g_register\[19\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[19\].u_gate_write,gate,G29,func,1.8922,0.7567,0.0,0.0,0.0,0.0,0.0,0.0000,0.0000,1.8922,0.7567,
u_pipeline.u_regfile.g_register\[19\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[19\].u_gate_write,gate,G29,test,1.8224,0.7311,0.0,0.0,0.0,0.0,0.0,-0.0000,-0.0000,1.8224,0.7311,
u_pipeline.u_regfile.g_register\[20\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[20\].u_gate_write,gate,G31,func,2.0479,0.8061,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,2.0482,0.8062,
u_pipeline.u_regfile.g_register\[20\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[20\].u_gate_write,gate,G31,test,1.9781,0.7804,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,1.9783,0.7805,
u_pipeline.u_regfile.g_register\[21\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[21\].u_gate_write,gate,G32,func,1.7733,0.7143,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7732,0.7143,
u_pipeline.u_regfile.g_register\[21\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[21\].u_gate_write,gate,G32,test,1.7035,0.6887,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7034,0.6887,
u_pipeline.u_regfile.g_register\[22\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[22\].u_gate_write,gate,G33,func,2.0519,0.8076,0.0,0.0,0.0,0.0,0.0,0.0003,0.0001,2.0522,0.8077,
u_pipeline.u_regfile.g_register\[22\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[22\].u_gate_write,gate,G33,test,1.9821,0.7820,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,1.9823,0.7821,
u_pipeline.u_regfile.g_register\[23\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[23\].u_gate_write,gate,G34,func,1.9334,0.7578,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,1.9336,0.7579,
u_pipeline.u_regfile.g_register\[23\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[23\].u_gate_write,gate,G34,test,1.8636,0.7322,0.0,0.0,0.0,0.0,0.0,0.0002,0.0001,1.8637,0.7323,
u_pipeline.u_regfile.g_register\[24\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[24\].u_gate_write,gate,G35,func,1.8671,0.7424,0.0,0.0,0.0,0.0,0.0,-0.0004,-0.0001,1.8666,0.7423,
u_pipeline.u_regfile.g_register\[24\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[24\].u_gate_write,gate,G35,test,1.7972,0.7168,0.0,0.0,0.0,0.0,0.0,-0.0004,-0.0002,1.7968,0.7166,
u_pipeline.u_regfile.g_register\[25\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[25\].u_gate_write,gate,G36,func,1.8671,0.7424,0.0,0.0,0.0,0.0,0.0,-0.0004,-0.0001,1.8666,0.7422,
u_pipeline.u_regfile.g_register\[25\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[25\].u_gate_write,gate,G36,test,1.7972,0.7168,0.0,0.0,0.0,0.0,0.0,-0.0004,-0.0001,1.7968,0.7166,
u_pipeline.u_regfile.g_register\[26\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[26\].u_gate_write,gate,G37,func,1.7644,0.7085,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7644,0.7084,
u_pipeline.u_regfile.g_register\[26\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[26\].u_gate_write,gate,G37,test,1.6946,0.6828,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.6945,0.6828,
u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[27\].u_gate_write,gate,G38,func,1.7645,0.7085,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7644,0.7085,
u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[27\].u_gate_write,gate,G38,test,1.6946,0.6828,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.6945,0.6828,
u_pipeline.u_regfile.g_register\[28\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[28\].u_gate_write,gate,G39,func,1.7645,0.7085,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7644,0.7085,
u_pipeline.u_regfile.g_register\[28\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[28\].u_gate_write,gate,G39,test,1.6946,0.6829,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.6945,0.6828,
u_pipeline.u_regfile.g_register\[29\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[29\].u_gate_write,gate,G40,func,1.7644,0.7084,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7643,0.7084,
u_pipeline.u_regfile.g_register\[29\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[29\].u_gate_write,gate,G40,test,1.6946,0.6828,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.6945,0.6828,
u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[30\].u_gate_write,gate,G42,func,1.7700,0.7113,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7699,0.7113,
u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[30\].u_gate_write,gate,G42,test,1.7002,0.6857,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7001,0.6856,
u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[31\].u_gate_write,gate,G43,func,1.7699,0.7112,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7699,0.7112,
u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK,u_pipeline.u_regfile.g_register\[31\].u_gate_write,gate,G43,test,1.7001,0.6856,0.0,0.0,0.0,0.0,0.0,-0.0001,-0.0000,1.7000,0.6856,
u_pipeline.writeback_result\[1\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[1\]$_DFF_PN0_,group,K30,func,2.5309,1.0218,0.0386,0.0154,0.0197,0.0,0.0,-0.0019,-0.0006,2.5290,1.0213,
u_pipeline.writeback_result\[1\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[1\]$_DFF_PN0_,group,K30,test,2.4610,0.9962,0.0386,0.0154,0.0197,0.0,0.0,-0.0019,-0.0006,2.4591,0.9956,
u_pipeline.writeback_result\[2\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[2\]$_DFF_PN0_,group,K30,func,2.5308,1.0217,0.0386,0.0154,0.0197,0.0,0.0,-0.0019,-0.0005,2.5289,1.0212,
u_pipeline.writeback_result\[2\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[2\]$_DFF_PN0_,group,K30,test,2.4609,0.9961,0.0386,0.0154,0.0197,0.0,0.0,-0.0019,-0.0006,2.4590,0.9956,
u_pipeline.writeback_result\[3\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[3\]$_DFF_PN0_,group,K30,func,2.5310,1.0219,0.0386,0.0154,0.0197,0.0,0.0,-0.0019,-0.0006,2.5291,1.0214,
u_pipeline.writeback_result\[3\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[3\]$_DFF_PN0_,group,K30,test,2.4612,0.9963,0.0386,0.0154,0.0197,0.0,0.0,-0.0019,-0.0006,2.4593,0.9958,
u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[5\]$_DFF_PN0_,group,K30,func,2.5303,1.0213,0.0386,0.0154,0.0197,0.0,0.0,-0.0019,-0.0006,2.5284,1.0208,
u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[5\]$_DFF_PN0_,group,K30,test,2.4605,0.9957,0.0386,0.0154,0.0197,0.0,0.0,-0.0019,-0.0006,2.4586,0.9951,
u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[10\]$_DFF_PN0_,group,K28,func,2.6372,1.0678,0.0713,0.0274,0.032,0.0,0.0,-0.0019,-0.0006,2.6353,1.0673,
u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[10\]$_DFF_PN0_,group,K28,test,2.5674,1.0422,0.0713,0.0274,0.032,0.0,0.0,-0.0019,-0.0006,2.5655,1.0417,
u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[12\]$_DFF_PN0_,group,K28,func,2.6372,1.0678,0.0713,0.0274,0.032,0.0,0.0,-0.0019,-0.0005,2.6353,1.0673,
u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[12\]$_DFF_PN0_,group,K28,test,2.5674,1.0422,0.0713,0.0274,0.032,0.0,0.0,-0.0019,-0.0006,2.5655,1.0416,
u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[13\]$_DFF_PN0_,group,K28,func,2.6380,1.0686,0.0713,0.0274,0.032,0.0,0.0,-0.0019,-0.0006,2.6361,1.0680,
u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[13\]$_DFF_PN0_,group,K28,test,2.5682,1.0430,0.0713,0.0274,0.032,0.0,0.0,-0.0019,-0.0006,2.5663,1.0424,
u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[19\]$_DFF_PN0_,group,K29,func,2.7915,1.1353,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0006,2.7896,1.1347,
u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[19\]$_DFF_PN0_,group,K29,test,2.7216,1.1096,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0006,2.7197,1.1091,
u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[20\]$_DFF_PN0_,group,K29,func,2.7918,1.1356,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0006,2.7899,1.1350,
u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[20\]$_DFF_PN0_,group,K29,test,2.7219,1.1099,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0005,2.7200,1.1094,
u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[23\]$_DFF_PN0_,group,K29,func,2.7912,1.1350,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0006,2.7893,1.1345,
u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[23\]$_DFF_PN0_,group,K29,test,2.7214,1.1094,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0006,2.7195,1.1088,
u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[27\]$_DFF_PN0_,group,K31,func,2.9039,1.1814,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0006,2.9020,1.1809,
u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[27\]$_DFF_PN0_,group,K31,test,2.8340,1.1558,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0006,2.8321,1.1552,
u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[29\]$_DFF_PN0_,group,K32,func,2.9232,1.1744,0.1317,0.0444,0.0982,0.1447,0.0561,0.1431,0.0541,3.0663,1.2285,
u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[29\]$_DFF_PN0_,group,K32,test,2.8533,1.1488,0.1317,0.0444,0.0982,0.1447,0.0561,0.1431,0.0541,2.9964,1.2028,
u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[31\]$_DFF_PN0_,group,K31,func,2.9039,1.1814,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0006,2.9020,1.1809,
u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK,u_pipeline.writeback_result\[31\]$_DFF_PN0_,group,K31,test,2.8340,1.1558,0.0,0.0,0.0,0.0,0.0,-0.0019,-0.0005,2.8321,1.1553,
