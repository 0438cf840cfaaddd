# Order counts of the release 2.0 bench (commit cb0e275), run R22, written by scripts/order_counts.sh
kind,seed,a,b_cycles,b_stretches,c,d,result,first_failure
workload,1,0,0,0,1,0,pass,
directed,1,0,0,0,0,23,pass,
backpressure,2,5,0,0,8,2504,pass,
windows,3,0,0,0,3,0,pass,
groups,4,0,0,0,0,0,pass,
obss,5,1,0,0,7,0,pass,
regs,6,0,0,0,0,0,pass,
core_reset,7,0,0,0,0,1074,pass,
axi_reset,8,0,0,0,0,0,pass,
both_reset,9,0,0,0,0,4,pass,
detector,10,0,0,0,0,1,pass,
workload,101,0,0,0,2,0,pass,
workload,102,0,0,0,2,0,pass,
workload,103,0,0,0,3,0,pass,
workload,104,0,0,0,3,0,pass,
workload,105,0,0,0,2,0,pass,
workload,106,1,0,0,1,0,pass,
workload,107,0,0,0,0,0,pass,
workload,108,0,0,0,1,0,pass,
workload,109,1,0,0,3,0,pass,
workload,110,1,0,0,2,0,pass,
workload,111,0,0,0,3,0,pass,
workload,112,0,0,0,0,0,pass,
workload,113,0,0,0,0,0,pass,
workload,114,0,0,0,1,0,pass,
workload,115,0,0,0,1,0,pass,
workload,116,0,0,0,2,0,pass,
workload,117,0,0,0,1,0,pass,
workload,118,0,0,0,1,0,pass,
workload,119,3,0,0,4,0,pass,
workload,120,1,0,0,2,0,pass,
workload,121,0,0,0,3,0,pass,
workload,122,0,0,0,2,0,pass,
workload,123,0,0,0,0,0,pass,
workload,124,0,0,0,0,0,pass,
workload,125,0,0,0,2,0,pass,
workload,126,0,0,0,0,0,pass,
workload,127,0,0,0,0,0,pass,
workload,128,0,0,0,0,0,pass,
workload,129,0,0,0,1,0,pass,
workload,130,0,0,0,1,0,pass,
workload,131,0,0,0,2,0,pass,
workload,132,1,0,0,1,0,pass,
directed,101,0,0,0,0,23,pass,
directed,102,0,0,0,0,23,pass,
directed,103,0,0,0,0,23,pass,
directed,104,0,0,0,0,23,pass,
directed,105,0,0,0,0,23,pass,
directed,106,0,0,0,0,23,pass,
directed,107,0,0,0,0,23,pass,
directed,108,0,0,0,0,23,pass,
directed,109,0,0,0,0,23,pass,
directed,110,0,0,0,0,23,pass,
directed,111,0,0,0,0,23,pass,
directed,112,0,0,0,0,23,pass,
directed,113,0,0,0,0,23,pass,
directed,114,0,0,0,0,23,pass,
directed,115,0,0,0,0,23,pass,
directed,116,0,0,0,0,23,pass,
directed,117,0,0,0,0,23,pass,
directed,118,0,0,0,0,23,pass,
directed,119,0,0,0,0,23,pass,
directed,120,0,0,0,0,23,pass,
directed,121,0,0,0,0,23,pass,
directed,122,0,0,0,0,23,pass,
directed,123,0,0,0,0,23,pass,
directed,124,0,0,0,0,23,pass,
directed,125,0,0,0,0,23,pass,
directed,126,0,0,0,0,23,pass,
directed,127,0,0,0,0,23,pass,
directed,128,0,0,0,0,23,pass,
directed,129,0,0,0,0,23,pass,
directed,130,0,0,0,0,23,pass,
directed,131,0,0,0,0,23,pass,
directed,132,0,0,0,0,23,pass,
backpressure,101,1,0,0,1,2502,fail,BENCH FAIL [14102465] backpressure: scoreboard: more than 64 possible window records
backpressure,102,4,0,0,6,2494,pass,
backpressure,103,1,0,0,1,2484,fail,BENCH FAIL [13908908] backpressure: scoreboard: more than 64 possible window records
backpressure,104,4,0,0,10,2490,fail,BENCH FAIL [13715351] backpressure: scoreboard: more than 64 possible window records
backpressure,105,2,0,0,3,2484,pass,
backpressure,106,3,0,0,0,2545,fail,BENCH FAIL [13589858] backpressure: scoreboard: more than 64 possible window records
backpressure,107,0,0,0,3,2483,pass,
backpressure,108,0,0,0,2,2497,fail,BENCH FAIL [13812484] backpressure: scoreboard: more than 64 possible window records
backpressure,109,3,0,0,1,2504,fail,BENCH FAIL [13796177] backpressure: scoreboard: more than 64 possible window records
backpressure,110,3,0,0,2,2515,pass,
backpressure,111,0,0,0,1,2485,fail,BENCH FAIL [14025893] backpressure: scoreboard: more than 64 possible window records
backpressure,112,0,0,0,0,2527,pass,
backpressure,113,3,0,0,5,2527,fail,BENCH FAIL [13802558] backpressure: scoreboard: more than 64 possible window records
backpressure,114,1,0,0,0,2496,fail,BENCH FAIL [13381412] backpressure: scoreboard: more than 64 possible window records
backpressure,115,2,0,0,7,2496,fail,BENCH FAIL [13730240] backpressure: scoreboard: more than 64 possible window records
backpressure,116,2,0,0,0,2513,fail,BENCH FAIL [13825955] backpressure: scoreboard: more than 64 possible window records
backpressure,117,1,0,0,1,2500,pass,
backpressure,118,0,0,0,3,2488,fail,BENCH FAIL [14021639] backpressure: scoreboard: more than 64 possible window records
backpressure,119,2,0,0,7,2517,fail,BENCH FAIL [13835881] backpressure: scoreboard: more than 64 possible window records
backpressure,120,0,0,0,3,2509,pass,
backpressure,121,2,0,0,2,2519,fail,BENCH FAIL [13801140] backpressure: scoreboard: more than 64 possible window records
backpressure,122,2,0,0,4,2509,fail,BENCH FAIL [13795468] backpressure: scoreboard: more than 64 possible window records
backpressure,123,1,0,0,1,2495,fail,BENCH FAIL [13764272] backpressure: scoreboard: more than 64 possible window records
backpressure,124,0,0,0,0,2159,fail,BENCH FAIL [1994163] backpressure: scoreboard: more than 64 possible window records
backpressure,125,0,0,0,0,2480,fail,BENCH FAIL [14061343] backpressure: scoreboard: more than 64 possible window records
backpressure,126,0,0,0,1,2486,fail,BENCH FAIL [13968464] backpressure: scoreboard: more than 64 possible window records
backpressure,127,3,0,0,4,2515,pass,
backpressure,128,2,0,0,2,2504,pass,
backpressure,129,0,0,0,2,2502,fail,BENCH FAIL [14106719] backpressure: scoreboard: more than 64 possible window records
backpressure,130,2,0,0,6,2503,fail,BENCH FAIL [13643033] backpressure: scoreboard: more than 64 possible window records
backpressure,131,0,0,0,1,2484,fail,BENCH FAIL [14140751] backpressure: scoreboard: more than 64 possible window records
backpressure,132,3,0,0,1,2506,fail,BENCH FAIL [13935850] backpressure: scoreboard: more than 64 possible window records
backpressure,133,0,0,0,0,2502,fail,BENCH FAIL [13745129] backpressure: scoreboard: more than 64 possible window records
backpressure,134,0,0,0,2,2514,fail,BENCH FAIL [13559371] backpressure: scoreboard: more than 64 possible window records
backpressure,135,2,0,0,5,2504,pass,
backpressure,136,0,0,0,1,2493,pass,
backpressure,137,1,0,0,1,2508,fail,BENCH FAIL [13902527] backpressure: scoreboard: more than 64 possible window records
backpressure,138,0,0,0,4,2496,fail,BENCH FAIL [14271916] backpressure: scoreboard: more than 64 possible window records
backpressure,139,2,0,0,4,2505,pass,
backpressure,140,4,0,0,8,2500,pass,
backpressure,141,1,0,0,1,2508,pass,
backpressure,142,0,0,0,1,2520,fail,BENCH FAIL [14018094] backpressure: scoreboard: more than 64 possible window records
backpressure,143,2,0,0,5,2506,fail,BENCH FAIL [14085449] backpressure: scoreboard: more than 64 possible window records
backpressure,144,2,0,0,5,2512,pass,
backpressure,145,1,0,0,2,2503,fail,BENCH FAIL [14072687] backpressure: scoreboard: more than 64 possible window records
backpressure,146,0,0,0,6,2510,pass,
backpressure,147,3,0,0,6,2477,fail,BENCH FAIL [13711806] backpressure: scoreboard: more than 64 possible window records
backpressure,148,0,0,0,2,2490,fail,BENCH FAIL [13822410] backpressure: scoreboard: more than 64 possible window records
backpressure,149,4,0,0,2,2498,fail,BENCH FAIL [13416153] backpressure: scoreboard: more than 64 possible window records
backpressure,150,7,0,0,8,2512,fail,BENCH FAIL [13850770] backpressure: scoreboard: more than 64 possible window records
backpressure,151,4,0,0,5,2495,fail,BENCH FAIL [13774198] backpressure: scoreboard: more than 64 possible window records
backpressure,152,0,0,0,1,2486,fail,BENCH FAIL [14202434] backpressure: scoreboard: more than 64 possible window records
backpressure,153,0,0,0,0,2478,fail,BENCH FAIL [13684864] backpressure: scoreboard: more than 64 possible window records
backpressure,154,0,0,0,1,2509,fail,BENCH FAIL [13988316] backpressure: scoreboard: more than 64 possible window records
backpressure,155,0,0,0,0,2487,pass,
backpressure,156,0,0,0,3,2522,fail,BENCH FAIL [13617509] backpressure: scoreboard: more than 64 possible window records
backpressure,157,0,0,0,1,2473,fail,BENCH FAIL [14154931] backpressure: scoreboard: more than 64 possible window records
backpressure,158,2,0,0,1,2497,pass,
backpressure,159,0,0,0,0,2489,pass,
backpressure,160,2,0,0,1,2505,pass,
backpressure,161,8,0,0,5,2504,fail,BENCH FAIL [13903236] backpressure: scoreboard: more than 64 possible window records
backpressure,162,0,0,0,0,2534,pass,
backpressure,163,1,0,0,4,2484,fail,BENCH FAIL [14207397] backpressure: scoreboard: more than 64 possible window records
backpressure,164,4,0,0,9,2487,pass,
windows,101,4,0,0,13,0,pass,
windows,102,0,0,0,3,0,pass,
windows,103,0,0,0,2,0,pass,
windows,104,4,0,0,4,0,pass,
windows,105,0,0,0,4,0,pass,
windows,106,0,0,0,5,0,pass,
windows,107,0,0,0,4,0,pass,
windows,108,0,0,0,3,0,pass,
windows,109,1,0,0,6,0,pass,
windows,110,0,0,0,3,0,pass,
windows,111,0,0,0,2,0,pass,
windows,112,0,0,0,1,0,pass,
windows,113,4,0,0,9,0,pass,
windows,114,1,0,0,5,0,pass,
windows,115,0,0,0,5,0,pass,
windows,116,1,0,0,5,0,pass,
windows,117,0,0,0,4,0,pass,
windows,118,1,0,0,4,0,pass,
windows,119,1,0,0,4,0,pass,
windows,120,0,0,0,3,0,pass,
windows,121,2,0,0,8,0,pass,
windows,122,0,0,0,2,0,pass,
windows,123,0,0,0,1,0,pass,
windows,124,1,0,0,4,0,pass,
windows,125,1,0,0,2,0,pass,
windows,126,0,0,0,4,0,pass,
windows,127,2,0,0,9,0,pass,
windows,128,0,0,0,1,0,pass,
windows,129,1,0,0,3,0,pass,
windows,130,0,0,0,1,0,pass,
windows,131,0,0,0,8,0,pass,
windows,132,0,0,0,2,0,pass,
groups,101,0,0,0,0,0,pass,
groups,102,0,0,0,0,0,pass,
groups,103,0,0,0,1,0,pass,
groups,104,0,0,0,1,0,pass,
groups,105,0,0,0,0,0,pass,
groups,106,0,0,0,1,0,pass,
groups,107,2,0,0,5,0,pass,
groups,108,0,0,0,0,0,pass,
groups,109,0,0,0,0,0,pass,
groups,110,0,0,0,1,0,pass,
groups,111,0,0,0,1,0,pass,
groups,112,0,0,0,1,0,pass,
groups,113,0,0,0,2,0,pass,
groups,114,0,0,0,0,0,pass,
groups,115,0,0,0,1,0,pass,
groups,116,0,0,0,1,0,pass,
groups,117,0,0,0,0,0,pass,
groups,118,1,0,0,1,0,pass,
groups,119,0,0,0,0,0,pass,
groups,120,2,0,0,5,0,pass,
groups,121,0,0,0,0,0,pass,
groups,122,1,0,0,1,0,pass,
groups,123,0,0,0,1,0,pass,
groups,124,0,0,0,0,0,pass,
groups,125,0,0,0,0,0,pass,
groups,126,0,0,0,0,0,pass,
groups,127,0,0,0,2,0,pass,
groups,128,0,0,0,1,0,pass,
groups,129,0,0,0,0,0,pass,
groups,130,0,0,0,1,0,pass,
groups,131,0,0,0,1,0,pass,
groups,132,0,0,0,0,0,pass,
obss,101,1,0,0,7,0,pass,
obss,102,1,0,0,7,0,pass,
obss,103,1,0,0,7,0,pass,
obss,104,1,0,0,7,0,pass,
obss,105,1,0,0,7,0,pass,
obss,106,1,0,0,7,0,pass,
obss,107,1,0,0,7,0,pass,
obss,108,1,0,0,7,0,pass,
obss,109,1,0,0,7,0,pass,
obss,110,1,0,0,7,0,pass,
obss,111,1,0,0,7,0,pass,
obss,112,1,0,0,7,0,pass,
obss,113,1,0,0,7,0,pass,
obss,114,1,0,0,7,0,pass,
obss,115,1,0,0,7,0,pass,
obss,116,1,0,0,7,0,pass,
obss,117,1,0,0,7,0,pass,
obss,118,1,0,0,7,0,pass,
obss,119,1,0,0,7,0,pass,
obss,120,1,0,0,7,0,pass,
obss,121,1,0,0,7,0,pass,
obss,122,1,0,0,7,0,pass,
obss,123,1,0,0,7,0,pass,
obss,124,1,0,0,7,0,pass,
obss,125,1,0,0,7,0,pass,
obss,126,1,0,0,7,0,pass,
obss,127,1,0,0,7,0,pass,
obss,128,1,0,0,7,0,pass,
obss,129,1,0,0,7,0,pass,
obss,130,1,0,0,7,0,pass,
obss,131,1,0,0,7,0,pass,
obss,132,1,0,0,7,0,pass,
regs,101,0,0,0,0,0,pass,
regs,102,0,0,0,0,0,pass,
regs,103,0,0,0,0,0,pass,
regs,104,0,0,0,0,0,pass,
regs,105,0,0,0,0,0,pass,
regs,106,0,0,0,0,0,pass,
regs,107,0,0,0,0,0,pass,
regs,108,0,0,0,0,0,pass,
regs,109,0,0,0,0,0,pass,
regs,110,0,0,0,0,0,pass,
regs,111,0,0,0,0,0,pass,
regs,112,0,0,0,0,0,pass,
regs,113,0,0,0,0,0,pass,
regs,114,0,0,0,0,0,pass,
regs,115,0,0,0,0,0,pass,
regs,116,0,0,0,0,0,pass,
regs,117,0,0,0,0,0,pass,
regs,118,0,0,0,0,0,pass,
regs,119,0,0,0,0,0,pass,
regs,120,0,0,0,0,0,pass,
regs,121,0,0,0,0,0,pass,
regs,122,0,0,0,0,0,pass,
regs,123,0,0,0,0,0,pass,
regs,124,0,0,0,0,0,pass,
regs,125,0,0,0,0,0,pass,
regs,126,0,0,0,0,0,pass,
regs,127,0,0,0,0,0,pass,
regs,128,0,0,0,0,0,pass,
regs,129,0,0,0,0,0,pass,
regs,130,0,0,0,0,0,pass,
regs,131,0,0,0,0,0,pass,
regs,132,0,0,0,0,0,pass,
core_reset,101,0,0,0,0,804,pass,
core_reset,102,0,0,0,0,724,pass,
core_reset,103,0,0,0,0,1014,pass,
core_reset,104,1,0,0,4,835,pass,
core_reset,105,0,0,0,1,513,pass,
core_reset,106,0,0,0,0,673,pass,
core_reset,107,0,0,0,0,758,pass,
core_reset,108,0,0,0,0,1088,pass,
core_reset,109,0,0,0,0,810,pass,
core_reset,110,0,0,0,0,912,pass,
core_reset,111,0,0,0,0,520,pass,
core_reset,112,0,0,0,0,905,pass,
core_reset,113,0,0,0,1,671,pass,
core_reset,114,0,0,0,1,545,pass,
core_reset,115,0,0,0,0,919,pass,
core_reset,116,0,0,0,1,690,pass,
core_reset,117,0,0,0,0,309,pass,
core_reset,118,0,0,0,2,785,pass,
core_reset,119,0,0,0,1,879,pass,
core_reset,120,0,0,0,0,735,pass,
core_reset,121,2,0,0,6,402,pass,
core_reset,122,0,0,0,0,346,pass,
core_reset,123,0,0,0,0,948,pass,
core_reset,124,0,0,0,0,621,pass,
core_reset,125,0,0,0,0,642,pass,
core_reset,126,0,0,0,0,658,pass,
core_reset,127,0,0,0,0,863,pass,
core_reset,128,0,0,0,0,800,pass,
core_reset,129,0,0,0,0,502,pass,
core_reset,130,0,0,0,1,909,pass,
core_reset,131,0,0,0,0,564,pass,
core_reset,132,0,0,0,0,365,pass,
axi_reset,101,0,0,0,1,0,pass,
axi_reset,102,0,0,0,0,0,pass,
axi_reset,103,0,0,0,0,0,pass,
axi_reset,104,0,0,0,0,0,pass,
axi_reset,105,0,0,0,0,0,pass,
axi_reset,106,0,0,0,0,0,pass,
axi_reset,107,0,0,0,0,0,pass,
axi_reset,108,0,0,0,0,0,pass,
axi_reset,109,0,0,0,1,0,pass,
axi_reset,110,0,0,0,0,0,pass,
axi_reset,111,0,0,0,1,0,pass,
axi_reset,112,0,0,0,0,0,pass,
axi_reset,113,0,0,0,1,0,pass,
axi_reset,114,0,0,0,0,0,pass,
axi_reset,115,0,0,0,0,0,pass,
axi_reset,116,0,0,0,0,0,pass,
axi_reset,117,0,0,0,1,0,pass,
axi_reset,118,0,0,0,1,0,pass,
axi_reset,119,0,0,0,0,0,pass,
axi_reset,120,0,0,0,0,0,pass,
axi_reset,121,0,0,0,1,0,pass,
axi_reset,122,0,0,0,0,0,pass,
axi_reset,123,0,0,0,0,0,pass,
axi_reset,124,0,0,0,1,0,pass,
axi_reset,125,0,0,0,0,0,pass,
axi_reset,126,0,0,0,0,0,pass,
axi_reset,127,0,0,0,1,0,pass,
axi_reset,128,0,0,0,0,0,pass,
axi_reset,129,0,0,0,0,0,pass,
axi_reset,130,0,0,0,0,0,pass,
axi_reset,131,0,0,0,0,0,pass,
axi_reset,132,1,0,0,1,0,pass,
both_reset,101,0,0,0,0,3,pass,
both_reset,102,0,0,0,0,6,pass,
both_reset,103,0,0,0,0,3,pass,
both_reset,104,0,0,0,0,4,pass,
both_reset,105,0,0,0,0,5,pass,
both_reset,106,0,0,0,0,3,pass,
both_reset,107,0,0,0,0,3,pass,
both_reset,108,0,0,0,0,4,pass,
both_reset,109,0,0,0,0,3,pass,
both_reset,110,0,0,0,0,4,pass,
both_reset,111,0,0,0,0,3,pass,
both_reset,112,0,0,0,0,4,pass,
both_reset,113,0,0,0,0,4,pass,
both_reset,114,0,0,0,0,5,pass,
both_reset,115,0,0,0,0,4,pass,
both_reset,116,0,0,0,1,4,pass,
both_reset,117,0,0,0,0,2,pass,
both_reset,118,0,0,0,0,5,pass,
both_reset,119,0,0,0,0,3,pass,
both_reset,120,0,0,0,0,4,pass,
both_reset,121,0,0,0,0,2,pass,
both_reset,122,0,0,0,0,3,pass,
both_reset,123,0,0,0,1,2,pass,
both_reset,124,0,0,0,0,3,pass,
both_reset,125,0,0,0,0,3,pass,
both_reset,126,0,0,0,0,4,pass,
both_reset,127,0,0,0,0,4,pass,
both_reset,128,0,0,0,0,3,pass,
both_reset,129,0,0,0,0,3,pass,
both_reset,130,0,0,0,0,4,pass,
both_reset,131,0,0,0,1,3,pass,
both_reset,132,0,0,0,0,4,pass,
detector,101,0,0,0,0,2,pass,
detector,102,0,0,0,0,2,pass,
detector,103,0,0,0,0,2,pass,
detector,104,0,0,0,0,2,pass,
detector,105,0,0,0,0,2,pass,
detector,106,0,0,0,0,2,pass,
detector,107,0,0,0,0,3,pass,
detector,108,0,0,0,0,3,pass,
detector,109,0,0,0,0,2,pass,
detector,110,0,0,0,0,4,pass,
detector,111,0,0,0,0,3,pass,
detector,112,0,0,0,0,2,pass,
detector,113,0,0,0,0,3,pass,
detector,114,0,0,0,0,2,pass,
detector,115,0,0,0,0,1,pass,
detector,116,0,0,0,0,2,pass,
detector,117,0,0,0,0,1,pass,
detector,118,0,0,0,0,2,pass,
detector,119,0,0,0,0,2,pass,
detector,120,0,0,0,0,3,pass,
detector,121,0,0,0,0,2,pass,
detector,122,0,0,0,0,3,pass,
detector,123,0,0,0,0,3,pass,
detector,124,0,0,0,0,1,pass,
detector,125,0,0,0,0,2,pass,
detector,126,0,0,0,0,1,pass,
detector,127,0,0,0,0,4,pass,
detector,128,0,0,0,0,3,pass,
detector,129,0,0,0,0,2,pass,
detector,130,0,0,0,0,2,pass,
detector,131,0,0,0,0,4,pass,
detector,132,0,0,0,0,1,pass,
