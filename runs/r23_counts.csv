# Order counts of the release 2.1 bench, run R23, written by make seeds (scripts/seeds.sh); status is the run's exit code
kind,seed,a,b_cycles,b_stretches,c,d,status
axi_reset,8,0,0,0,0,0,0
axi_reset,101,0,0,0,1,0,0
axi_reset,102,0,0,0,0,0,0
axi_reset,103,0,0,0,0,0,0
axi_reset,104,0,0,0,0,0,0
axi_reset,105,0,0,0,0,0,0
axi_reset,106,0,0,0,0,0,0
axi_reset,107,0,0,0,0,0,0
axi_reset,108,0,0,0,0,0,0
axi_reset,109,0,0,0,1,0,0
axi_reset,110,0,0,0,0,0,0
axi_reset,111,0,0,0,1,0,0
axi_reset,112,0,0,0,0,0,0
axi_reset,113,0,0,0,1,0,0
axi_reset,114,0,0,0,0,0,0
axi_reset,115,0,0,0,0,0,0
axi_reset,116,0,0,0,0,0,0
axi_reset,117,0,0,0,1,0,0
axi_reset,118,0,0,0,1,0,0
axi_reset,119,0,0,0,0,0,0
axi_reset,120,0,0,0,0,0,0
axi_reset,121,0,0,0,1,0,0
axi_reset,122,0,0,0,0,0,0
axi_reset,123,0,0,0,0,0,0
axi_reset,124,0,0,0,1,0,0
axi_reset,125,0,0,0,0,0,0
axi_reset,126,0,0,0,0,0,0
axi_reset,127,0,0,0,1,0,0
axi_reset,128,0,0,0,0,0,0
axi_reset,129,0,0,0,0,0,0
axi_reset,130,0,0,0,0,0,0
axi_reset,131,0,0,0,0,0,0
axi_reset,132,1,0,0,1,0,0
axi_reset,15828,0,0,0,1,0,0
axi_reset,19880,0,0,0,0,0,0
axi_reset,131984,0,0,0,0,0,0
axi_reset,133456,0,0,0,0,0,0
axi_reset,150160,0,0,0,0,0,0
axi_reset,177123,0,0,0,1,0,0
axi_reset,178219,0,0,0,0,0,0
axi_reset,182409,0,0,0,1,0,0
axi_reset,322466,0,0,0,1,0,0
axi_reset,325194,0,0,0,1,0,0
axi_reset,340216,0,0,0,0,0,0
axi_reset,371043,0,0,0,0,0,0
axi_reset,371118,0,0,0,0,0,0
axi_reset,400304,0,0,0,0,0,0
axi_reset,415132,1,0,0,1,0,0
axi_reset,415386,0,0,0,0,0,0
axi_reset,435692,0,0,0,0,0,0
axi_reset,479035,0,0,0,1,0,0
axi_reset,482222,0,0,0,1,0,0
axi_reset,523422,0,0,0,0,0,0
axi_reset,574710,0,0,0,0,0,0
axi_reset,613282,0,0,0,1,0,0
axi_reset,619747,0,0,0,0,0,0
axi_reset,619875,0,0,0,2,0,0
axi_reset,670406,0,0,0,0,0,0
axi_reset,725153,0,0,0,0,0,0
axi_reset,766756,0,0,0,0,0,0
axi_reset,777903,0,0,0,0,0,0
axi_reset,841931,0,0,0,0,0,0
axi_reset,855676,0,0,0,0,0,0
axi_reset,915215,0,0,0,0,0,0
axi_reset,957350,0,0,0,0,0,0
backpressure,2,5,0,0,8,2504,0
backpressure,101,3,0,0,1,2502,0
backpressure,102,4,0,0,6,2494,0
backpressure,103,2,0,0,1,2495,0
backpressure,104,5,0,0,12,2545,0
backpressure,105,2,0,0,3,2484,0
backpressure,106,4,0,0,0,2545,0
backpressure,107,0,0,0,3,2483,0
backpressure,108,0,0,0,3,2497,0
backpressure,109,3,0,0,2,2504,0
backpressure,110,3,0,0,2,2515,0
backpressure,111,0,0,0,3,2500,0
backpressure,112,0,0,0,0,2527,0
backpressure,113,3,0,0,6,2527,0
backpressure,114,1,0,0,0,2498,0
backpressure,115,2,0,0,7,2510,0
backpressure,116,2,0,0,0,2513,0
backpressure,117,1,0,0,1,2500,0
backpressure,118,0,0,0,3,2513,0
backpressure,119,2,0,0,8,2517,0
backpressure,120,0,0,0,3,2509,0
backpressure,121,2,0,0,4,2519,0
backpressure,122,2,0,0,4,2509,0
backpressure,123,3,0,0,4,2495,0
backpressure,124,1,0,0,3,2512,0
backpressure,125,0,0,0,0,2499,0
backpressure,126,1,0,0,1,2506,0
backpressure,127,3,0,0,4,2515,0
backpressure,128,2,0,0,2,2504,0
backpressure,129,1,0,0,2,2502,0
backpressure,130,2,0,0,6,2540,0
backpressure,131,0,0,0,1,2486,0
backpressure,132,3,0,0,1,2506,0
backpressure,133,1,0,0,1,2502,0
backpressure,134,0,0,0,2,2514,0
backpressure,135,2,0,0,5,2504,0
backpressure,136,0,0,0,1,2493,0
backpressure,137,1,0,0,2,2508,0
backpressure,138,1,0,0,4,2507,0
backpressure,139,2,0,0,4,2505,0
backpressure,140,4,0,0,8,2500,0
backpressure,141,1,0,0,1,2508,0
backpressure,142,0,0,0,2,2520,0
backpressure,143,4,0,0,6,2506,0
backpressure,144,2,0,0,5,2512,0
backpressure,145,1,0,0,2,2508,0
backpressure,146,0,0,0,6,2510,0
backpressure,147,3,0,0,6,2508,0
backpressure,148,0,0,0,3,2524,0
backpressure,149,5,0,0,3,2503,0
backpressure,150,7,0,0,8,2512,0
backpressure,151,4,0,0,7,2498,0
backpressure,152,1,0,0,1,2493,0
backpressure,153,0,0,0,0,2490,0
backpressure,154,2,0,0,5,2509,0
backpressure,155,0,0,0,0,2487,0
backpressure,156,0,0,0,3,2522,0
backpressure,157,0,0,0,1,2480,0
backpressure,158,2,0,0,1,2497,0
backpressure,159,0,0,0,0,2489,0
backpressure,160,2,0,0,1,2505,0
backpressure,161,8,0,0,9,2506,0
backpressure,162,0,0,0,0,2534,0
backpressure,163,2,0,0,4,2501,0
backpressure,164,4,0,0,9,2487,0
backpressure,35570,1,0,0,5,2517,0
backpressure,56094,2,0,0,1,2503,0
backpressure,97789,2,0,0,0,2487,0
backpressure,159142,4,0,0,6,2500,0
backpressure,195134,0,0,0,1,2520,0
backpressure,216010,2,0,0,3,2505,0
backpressure,221270,4,0,0,5,2505,0
backpressure,270988,3,0,0,6,2520,0
backpressure,277532,2,0,0,5,2509,0
backpressure,283533,1,0,0,3,2502,0
backpressure,350653,0,0,0,3,2502,0
backpressure,366316,8,0,0,5,2524,0
backpressure,401004,1,0,0,5,2499,0
backpressure,420894,4,0,0,5,2503,0
backpressure,487263,4,0,0,7,2503,0
backpressure,499408,5,0,0,1,2510,0
backpressure,524301,1,0,0,3,2496,0
backpressure,524403,6,0,0,8,2510,0
backpressure,542745,1,0,0,0,2505,0
backpressure,543770,0,0,0,3,2526,0
backpressure,552759,1,0,0,6,2504,0
backpressure,632679,0,0,0,3,2482,0
backpressure,651408,6,0,0,4,2506,0
backpressure,676261,2,0,0,2,2506,0
backpressure,724889,2,0,0,10,2509,0
backpressure,787969,0,0,0,3,2498,0
backpressure,820324,2,0,0,1,2493,0
backpressure,829148,1,0,0,1,2510,0
backpressure,847946,5,0,0,7,2486,0
backpressure,960084,2,0,0,0,2500,0
backpressure,980697,6,0,0,4,2507,0
backpressure,986825,7,0,0,3,2510,0
both_reset,9,0,0,0,0,4,0
both_reset,101,0,0,0,0,3,0
both_reset,102,0,0,0,0,6,0
both_reset,103,0,0,0,0,3,0
both_reset,104,0,0,0,0,4,0
both_reset,105,0,0,0,0,5,0
both_reset,106,0,0,0,0,3,0
both_reset,107,0,0,0,0,3,0
both_reset,108,0,0,0,0,4,0
both_reset,109,0,0,0,0,3,0
both_reset,110,0,0,0,0,4,0
both_reset,111,0,0,0,0,3,0
both_reset,112,0,0,0,0,4,0
both_reset,113,0,0,0,0,4,0
both_reset,114,0,0,0,0,5,0
both_reset,115,0,0,0,0,4,0
both_reset,116,0,0,0,1,4,0
both_reset,117,0,0,0,0,2,0
both_reset,118,0,0,0,0,5,0
both_reset,119,0,0,0,0,3,0
both_reset,120,0,0,0,0,4,0
both_reset,121,0,0,0,0,2,0
both_reset,122,0,0,0,0,3,0
both_reset,123,0,0,0,1,2,0
both_reset,124,0,0,0,0,3,0
both_reset,125,0,0,0,0,3,0
both_reset,126,0,0,0,0,4,0
both_reset,127,0,0,0,0,4,0
both_reset,128,0,0,0,0,3,0
both_reset,129,0,0,0,0,3,0
both_reset,130,0,0,0,0,4,0
both_reset,131,0,0,0,1,3,0
both_reset,132,0,0,0,0,4,0
both_reset,2603,0,0,0,0,4,0
both_reset,73740,0,0,0,0,4,0
both_reset,85810,0,0,0,1,5,0
both_reset,108339,0,0,0,0,3,0
both_reset,114477,0,0,0,0,4,0
both_reset,132637,0,0,0,0,4,0
both_reset,158546,0,0,0,0,5,0
both_reset,174426,0,0,0,0,3,0
both_reset,240873,0,0,0,1,5,0
both_reset,244266,0,0,0,0,3,0
both_reset,244405,0,0,0,2,4,0
both_reset,263245,0,0,0,1,3,0
both_reset,347214,0,0,0,0,3,0
both_reset,376619,0,0,0,0,3,0
both_reset,399387,0,0,0,0,2,0
both_reset,401113,0,0,0,0,3,0
both_reset,474179,0,0,0,1,3,0
both_reset,529713,0,0,0,0,4,0
both_reset,565816,0,0,0,0,4,0
both_reset,582768,0,0,0,0,3,0
both_reset,585575,0,0,0,0,5,0
both_reset,613842,0,0,0,0,2,0
both_reset,625544,0,0,0,0,5,0
both_reset,653767,0,0,0,0,3,0
both_reset,697779,0,0,0,0,4,0
both_reset,702705,0,0,0,0,4,0
both_reset,712612,0,0,0,0,3,0
both_reset,804249,4,0,0,6,3,0
both_reset,838475,0,0,0,0,4,0
both_reset,859850,0,0,0,1,4,0
both_reset,916947,0,0,0,0,3,0
both_reset,925417,0,0,0,0,5,0
core_reset,7,0,0,0,0,1074,0
core_reset,101,0,0,0,0,804,0
core_reset,102,0,0,0,0,724,0
core_reset,103,0,0,0,0,1014,0
core_reset,104,1,0,0,4,835,0
core_reset,105,0,0,0,1,513,0
core_reset,106,0,0,0,0,673,0
core_reset,107,0,0,0,0,758,0
core_reset,108,0,0,0,0,1088,0
core_reset,109,0,0,0,0,810,0
core_reset,110,0,0,0,0,912,0
core_reset,111,0,0,0,0,520,0
core_reset,112,0,0,0,0,905,0
core_reset,113,0,0,0,1,671,0
core_reset,114,0,0,0,1,545,0
core_reset,115,0,0,0,0,919,0
core_reset,116,0,0,0,1,690,0
core_reset,117,0,0,0,0,309,0
core_reset,118,0,0,0,2,785,0
core_reset,119,0,0,0,1,879,0
core_reset,120,0,0,0,0,735,0
core_reset,121,2,0,0,6,402,0
core_reset,122,0,0,0,0,346,0
core_reset,123,0,0,0,0,948,0
core_reset,124,0,0,0,0,621,0
core_reset,125,0,0,0,0,642,0
core_reset,126,0,0,0,0,658,0
core_reset,127,0,0,0,0,863,0
core_reset,128,0,0,0,0,800,0
core_reset,129,0,0,0,0,502,0
core_reset,130,0,0,0,1,909,0
core_reset,131,0,0,0,0,564,0
core_reset,132,0,0,0,0,365,0
core_reset,92325,3,0,0,5,468,0
core_reset,101800,0,0,0,1,497,0
core_reset,110319,1,0,0,1,898,0
core_reset,150088,0,0,0,1,347,0
core_reset,189279,0,0,0,0,592,0
core_reset,230695,0,0,0,0,819,0
core_reset,240741,0,0,0,1,595,0
core_reset,245822,0,0,0,2,466,0
core_reset,323298,0,0,0,1,904,0
core_reset,327118,0,0,0,0,1176,0
core_reset,340967,0,0,0,0,574,0
core_reset,349841,0,0,0,0,399,0
core_reset,368726,0,0,0,0,490,0
core_reset,369231,0,0,0,0,896,0
core_reset,369667,0,0,0,0,669,0
core_reset,462392,0,0,0,0,515,0
core_reset,472126,0,0,0,0,940,0
core_reset,491675,0,0,0,0,400,0
core_reset,496246,0,0,0,1,506,0
core_reset,515066,0,0,0,0,841,0
core_reset,528683,0,0,0,0,845,0
core_reset,575572,0,0,0,0,700,0
core_reset,583965,0,0,0,0,831,0
core_reset,591903,0,0,0,0,649,0
core_reset,595181,0,0,0,0,693,0
core_reset,637762,0,0,0,0,552,0
core_reset,774749,0,0,0,0,877,0
core_reset,790994,0,0,0,0,109,0
core_reset,922701,0,0,0,0,879,0
core_reset,937420,0,0,0,0,491,0
core_reset,957050,0,0,0,0,655,0
core_reset,971399,0,0,0,0,486,0
detector,10,0,0,0,0,1,0
detector,101,0,0,0,0,2,0
detector,102,0,0,0,0,2,0
detector,103,0,0,0,0,2,0
detector,104,0,0,0,0,2,0
detector,105,0,0,0,0,2,0
detector,106,0,0,0,0,2,0
detector,107,0,0,0,0,3,0
detector,108,0,0,0,0,3,0
detector,109,0,0,0,0,2,0
detector,110,0,0,0,0,4,0
detector,111,0,0,0,0,3,0
detector,112,0,0,0,0,2,0
detector,113,0,0,0,0,3,0
detector,114,0,0,0,0,2,0
detector,115,0,0,0,0,1,0
detector,116,0,0,0,0,2,0
detector,117,0,0,0,0,1,0
detector,118,0,0,0,0,2,0
detector,119,0,0,0,0,2,0
detector,120,0,0,0,0,3,0
detector,121,0,0,0,0,2,0
detector,122,0,0,0,0,3,0
detector,123,0,0,0,0,3,0
detector,124,0,0,0,0,1,0
detector,125,0,0,0,0,2,0
detector,126,0,0,0,0,1,0
detector,127,0,0,0,0,4,0
detector,128,0,0,0,0,3,0
detector,129,0,0,0,0,2,0
detector,130,0,0,0,0,2,0
detector,131,0,0,0,0,4,0
detector,132,0,0,0,0,1,0
detector,40685,0,0,0,0,3,0
detector,47415,0,0,0,0,4,0
detector,52266,0,0,0,0,1,0
detector,57848,0,0,0,0,4,0
detector,117473,0,0,0,0,1,0
detector,131189,0,0,0,0,2,0
detector,137860,0,0,0,0,1,0
detector,182369,0,0,0,0,2,0
detector,192559,0,0,0,0,2,0
detector,201875,0,0,0,0,2,0
detector,216590,0,0,0,0,1,0
detector,266592,0,0,0,0,4,0
detector,281619,0,0,0,0,2,0
detector,290658,0,0,0,0,1,0
detector,302665,0,0,0,0,2,0
detector,307427,0,0,0,0,3,0
detector,326779,0,0,0,0,1,0
detector,332616,0,0,0,0,3,0
detector,383759,0,0,0,0,2,0
detector,387437,0,0,0,0,1,0
detector,420100,0,0,0,0,1,0
detector,438118,0,0,0,0,1,0
detector,449403,0,0,0,0,1,0
detector,563644,0,0,0,0,2,0
detector,572759,0,0,0,0,2,0
detector,727091,0,0,0,0,2,0
detector,813637,0,0,0,0,2,0
detector,827631,0,0,0,0,2,0
detector,860323,0,0,0,0,2,0
detector,914256,0,0,0,0,3,0
detector,976310,0,0,0,0,1,0
detector,981724,0,0,0,0,2,0
directed,1,0,0,0,0,23,0
directed,101,0,0,0,0,23,0
directed,102,0,0,0,0,23,0
directed,103,0,0,0,0,23,0
directed,104,0,0,0,0,23,0
directed,105,0,0,0,0,23,0
directed,106,0,0,0,0,23,0
directed,107,0,0,0,0,23,0
directed,108,0,0,0,0,23,0
directed,109,0,0,0,0,23,0
directed,110,0,0,0,0,23,0
directed,111,0,0,0,0,23,0
directed,112,0,0,0,0,23,0
directed,113,0,0,0,0,23,0
directed,114,0,0,0,0,23,0
directed,115,0,0,0,0,23,0
directed,116,0,0,0,0,23,0
directed,117,0,0,0,0,23,0
directed,118,0,0,0,0,23,0
directed,119,0,0,0,0,23,0
directed,120,0,0,0,0,23,0
directed,121,0,0,0,0,23,0
directed,122,0,0,0,0,23,0
directed,123,0,0,0,0,23,0
directed,124,0,0,0,0,23,0
directed,125,0,0,0,0,23,0
directed,126,0,0,0,0,23,0
directed,127,0,0,0,0,23,0
directed,128,0,0,0,0,23,0
directed,129,0,0,0,0,23,0
directed,130,0,0,0,0,23,0
directed,131,0,0,0,0,23,0
directed,132,0,0,0,0,23,0
directed,20664,0,0,0,0,23,0
directed,69667,0,0,0,0,23,0
directed,102540,0,0,0,0,23,0
directed,142302,0,0,0,0,23,0
directed,178001,0,0,0,0,23,0
directed,208027,0,0,0,0,23,0
directed,252594,0,0,0,0,23,0
directed,254597,0,0,0,0,23,0
directed,274215,0,0,0,0,23,0
directed,284895,0,0,0,0,23,0
directed,336217,0,0,0,0,23,0
directed,350567,0,0,0,0,23,0
directed,356233,0,0,0,0,23,0
directed,368516,0,0,0,0,23,0
directed,433938,0,0,0,0,23,0
directed,438387,0,0,0,0,23,0
directed,475153,0,0,0,0,23,0
directed,481910,0,0,0,0,23,0
directed,508156,0,0,0,0,23,0
directed,510009,0,0,0,0,23,0
directed,534986,0,0,0,0,23,0
directed,550834,0,0,0,0,23,0
directed,586876,0,0,0,0,23,0
directed,587714,0,0,0,0,23,0
directed,696889,0,0,0,0,23,0
directed,745450,0,0,0,0,23,0
directed,808065,0,0,0,0,23,0
directed,861685,0,0,0,0,23,0
directed,868762,0,0,0,0,23,0
directed,898786,0,0,0,0,23,0
directed,934476,0,0,0,0,23,0
directed,968703,0,0,0,0,23,0
groups,4,0,0,0,0,0,0
groups,101,0,0,0,0,0,0
groups,102,0,0,0,0,0,0
groups,103,0,0,0,1,0,0
groups,104,0,0,0,1,0,0
groups,105,0,0,0,0,0,0
groups,106,0,0,0,1,0,0
groups,107,2,0,0,5,0,0
groups,108,0,0,0,0,0,0
groups,109,0,0,0,0,0,0
groups,110,0,0,0,1,0,0
groups,111,0,0,0,1,0,0
groups,112,0,0,0,1,0,0
groups,113,0,0,0,2,0,0
groups,114,0,0,0,0,0,0
groups,115,0,0,0,1,0,0
groups,116,0,0,0,1,0,0
groups,117,0,0,0,0,0,0
groups,118,1,0,0,1,0,0
groups,119,0,0,0,0,0,0
groups,120,2,0,0,5,0,0
groups,121,0,0,0,0,0,0
groups,122,1,0,0,1,0,0
groups,123,0,0,0,1,0,0
groups,124,0,0,0,0,0,0
groups,125,0,0,0,0,0,0
groups,126,0,0,0,0,0,0
groups,127,0,0,0,2,0,0
groups,128,0,0,0,1,0,0
groups,129,0,0,0,0,0,0
groups,130,0,0,0,1,0,0
groups,131,0,0,0,1,0,0
groups,132,0,0,0,0,0,0
groups,55345,0,0,0,0,0,0
groups,62044,0,0,0,0,0,0
groups,88116,0,0,0,0,0,0
groups,101945,6,0,0,4,0,0
groups,108347,0,0,0,0,0,0
groups,147022,0,0,0,0,0,0
groups,164708,0,0,0,0,0,0
groups,239208,0,0,0,0,0,0
groups,242337,0,0,0,1,0,0
groups,301993,0,0,0,0,0,0
groups,336124,0,0,0,0,0,0
groups,381950,0,0,0,0,0,0
groups,401727,0,0,0,1,0,0
groups,403872,0,0,0,0,0,0
groups,465847,0,0,0,0,0,0
groups,503501,0,0,0,0,0,0
groups,552264,0,0,0,0,0,0
groups,580103,0,0,0,1,0,0
groups,619687,0,0,0,0,0,0
groups,733201,0,0,0,0,0,0
groups,750974,0,0,0,0,0,0
groups,783432,0,0,0,1,0,0
groups,791451,0,0,0,0,0,0
groups,804891,0,0,0,1,0,0
groups,826425,0,0,0,0,0,0
groups,832896,0,0,0,1,0,0
groups,895744,0,0,0,1,0,0
groups,896343,0,0,0,0,0,0
groups,896445,0,0,0,1,0,0
groups,936226,0,0,0,0,0,0
groups,957993,0,0,0,1,0,0
groups,962548,0,0,0,0,0,0
obss,5,1,0,0,7,0,0
obss,101,1,0,0,7,0,0
obss,102,1,0,0,7,0,0
obss,103,1,0,0,7,0,0
obss,104,1,0,0,7,0,0
obss,105,1,0,0,7,0,0
obss,106,1,0,0,7,0,0
obss,107,1,0,0,7,0,0
obss,108,1,0,0,7,0,0
obss,109,1,0,0,7,0,0
obss,110,1,0,0,7,0,0
obss,111,1,0,0,7,0,0
obss,112,1,0,0,7,0,0
obss,113,1,0,0,7,0,0
obss,114,1,0,0,7,0,0
obss,115,1,0,0,7,0,0
obss,116,1,0,0,7,0,0
obss,117,1,0,0,7,0,0
obss,118,1,0,0,7,0,0
obss,119,1,0,0,7,0,0
obss,120,1,0,0,7,0,0
obss,121,1,0,0,7,0,0
obss,122,1,0,0,7,0,0
obss,123,1,0,0,7,0,0
obss,124,1,0,0,7,0,0
obss,125,1,0,0,7,0,0
obss,126,1,0,0,7,0,0
obss,127,1,0,0,7,0,0
obss,128,1,0,0,7,0,0
obss,129,1,0,0,7,0,0
obss,130,1,0,0,7,0,0
obss,131,1,0,0,7,0,0
obss,132,1,0,0,7,0,0
obss,6421,1,0,0,7,0,0
obss,11520,1,0,0,7,0,0
obss,21155,1,0,0,7,0,0
obss,72894,1,0,0,7,0,0
obss,78953,1,0,0,7,0,0
obss,125266,1,0,0,7,0,0
obss,146770,1,0,0,7,0,0
obss,148334,1,0,0,7,0,0
obss,194522,1,0,0,7,0,0
obss,194924,1,0,0,7,0,0
obss,231659,1,0,0,7,0,0
obss,260482,1,0,0,7,0,0
obss,289219,1,0,0,7,0,0
obss,315885,1,0,0,7,0,0
obss,320045,1,0,0,7,0,0
obss,323626,1,0,0,7,0,0
obss,324318,1,0,0,7,0,0
obss,333439,1,0,0,7,0,0
obss,334965,1,0,0,7,0,0
obss,364951,1,0,0,7,0,0
obss,436436,1,0,0,7,0,0
obss,475862,1,0,0,7,0,0
obss,536591,1,0,0,7,0,0
obss,574205,1,0,0,7,0,0
obss,678158,1,0,0,7,0,0
obss,699654,1,0,0,7,0,0
obss,769016,1,0,0,7,0,0
obss,779693,1,0,0,7,0,0
obss,791580,1,0,0,7,0,0
obss,826413,1,0,0,7,0,0
obss,869775,1,0,0,7,0,0
obss,947310,1,0,0,7,0,0
regs,6,0,0,0,0,0,0
regs,101,0,0,0,0,0,0
regs,102,0,0,0,0,0,0
regs,103,0,0,0,0,0,0
regs,104,0,0,0,0,0,0
regs,105,0,0,0,0,0,0
regs,106,0,0,0,0,0,0
regs,107,0,0,0,0,0,0
regs,108,0,0,0,0,0,0
regs,109,0,0,0,0,0,0
regs,110,0,0,0,0,0,0
regs,111,0,0,0,0,0,0
regs,112,0,0,0,0,0,0
regs,113,0,0,0,0,0,0
regs,114,0,0,0,0,0,0
regs,115,0,0,0,0,0,0
regs,116,0,0,0,0,0,0
regs,117,0,0,0,0,0,0
regs,118,0,0,0,0,0,0
regs,119,0,0,0,0,0,0
regs,120,0,0,0,0,0,0
regs,121,0,0,0,0,0,0
regs,122,0,0,0,0,0,0
regs,123,0,0,0,0,0,0
regs,124,0,0,0,0,0,0
regs,125,0,0,0,0,0,0
regs,126,0,0,0,0,0,0
regs,127,0,0,0,0,0,0
regs,128,0,0,0,0,0,0
regs,129,0,0,0,0,0,0
regs,130,0,0,0,0,0,0
regs,131,0,0,0,0,0,0
regs,132,0,0,0,0,0,0
regs,2947,0,0,0,0,0,0
regs,49173,0,0,0,0,0,0
regs,78103,0,0,0,0,0,0
regs,172040,0,0,0,0,0,0
regs,173956,0,0,0,0,0,0
regs,264616,0,0,0,0,0,0
regs,294202,0,0,0,0,0,0
regs,316490,0,0,0,0,0,0
regs,372249,0,0,0,0,0,0
regs,402947,0,0,0,0,0,0
regs,457044,0,0,0,0,0,0
regs,467690,0,0,0,0,0,0
regs,501705,0,0,0,0,0,0
regs,570119,0,0,0,0,0,0
regs,590906,0,0,0,0,0,0
regs,602162,0,0,0,0,0,0
regs,604597,0,0,0,0,0,0
regs,634920,0,0,0,0,0,0
regs,668587,0,0,0,0,0,0
regs,691384,0,0,0,0,0,0
regs,724971,0,0,0,0,0,0
regs,744575,0,0,0,0,0,0
regs,764373,0,0,0,0,0,0
regs,840257,0,0,0,0,0,0
regs,846021,0,0,0,0,0,0
regs,853988,0,0,0,0,0,0
regs,865785,0,0,0,0,0,0
regs,882022,0,0,0,0,0,0
regs,911490,0,0,0,0,0,0
regs,922769,0,0,0,0,0,0
regs,969178,0,0,0,0,0,0
regs,971865,0,0,0,0,0,0
windows,3,0,6,2,3,8344,0
windows,101,4,6,2,13,8344,0
windows,102,0,6,2,3,8344,0
windows,103,0,6,2,2,8344,0
windows,104,4,6,2,4,8344,0
windows,105,0,6,2,4,8344,0
windows,106,0,6,2,5,8344,0
windows,107,0,6,2,4,8344,0
windows,108,0,6,2,3,8344,0
windows,109,1,6,2,6,8344,0
windows,110,0,6,2,3,8344,0
windows,111,0,6,2,2,8344,0
windows,112,0,6,2,1,8344,0
windows,113,4,6,2,9,8344,0
windows,114,1,6,2,5,8344,0
windows,115,0,6,2,5,8344,0
windows,116,1,6,2,5,8344,0
windows,117,0,6,2,4,8344,0
windows,118,1,6,2,4,8344,0
windows,119,1,6,2,4,8344,0
windows,120,0,6,2,3,8344,0
windows,121,2,6,2,8,8344,0
windows,122,0,6,2,2,8344,0
windows,123,0,6,2,1,8344,0
windows,124,1,6,2,4,8344,0
windows,125,1,6,2,2,8344,0
windows,126,0,6,2,4,8344,0
windows,127,2,6,2,9,8344,0
windows,128,0,6,2,1,8344,0
windows,129,1,6,2,3,8344,0
windows,130,0,6,2,1,8344,0
windows,131,0,6,2,8,8344,0
windows,132,0,6,2,2,8344,0
windows,38275,3,6,2,9,8344,0
windows,59860,0,6,2,2,8344,0
windows,106970,1,6,2,5,8344,0
windows,113565,0,6,2,2,8344,0
windows,137542,0,6,2,6,8344,0
windows,138496,0,6,2,7,8344,0
windows,149570,0,6,2,1,8344,0
windows,162853,1,6,2,4,8344,0
windows,178170,1,6,2,6,8344,0
windows,215500,0,6,2,3,8344,0
windows,258413,0,6,2,2,8344,0
windows,290073,1,6,2,6,8344,0
windows,300773,0,6,2,4,8344,0
windows,320039,3,6,2,9,8344,0
windows,323052,2,6,2,6,8344,0
windows,346473,0,6,2,2,8344,0
windows,395741,0,6,2,3,8344,0
windows,399188,0,6,2,4,8344,0
windows,407762,5,6,2,5,8344,0
windows,413681,1,6,2,3,8344,0
windows,462011,0,6,2,1,8344,0
windows,467141,0,6,2,2,8344,0
windows,595197,4,6,2,8,8344,0
windows,679299,0,6,2,5,8344,0
windows,703921,0,6,2,4,8344,0
windows,789432,0,6,2,2,8344,0
windows,805613,1,6,2,7,8344,0
windows,823629,1,6,2,4,8344,0
windows,823860,0,6,2,2,8344,0
windows,845946,1,6,2,4,8344,0
windows,881185,0,6,2,1,8344,0
windows,914064,0,6,2,3,8344,0
workload,1,0,0,0,1,0,0
workload,101,0,0,0,2,0,0
workload,102,0,0,0,2,0,0
workload,103,0,0,0,3,0,0
workload,104,0,0,0,3,0,0
workload,105,0,0,0,2,0,0
workload,106,1,0,0,1,0,0
workload,107,0,0,0,0,0,0
workload,108,0,0,0,1,0,0
workload,109,1,0,0,3,0,0
workload,110,1,0,0,2,0,0
workload,111,0,0,0,3,0,0
workload,112,0,0,0,0,0,0
workload,113,0,0,0,0,0,0
workload,114,0,0,0,1,0,0
workload,115,0,0,0,1,0,0
workload,116,0,0,0,2,0,0
workload,117,0,0,0,1,0,0
workload,118,0,0,0,1,0,0
workload,119,3,0,0,4,0,0
workload,120,1,0,0,2,0,0
workload,121,0,0,0,3,0,0
workload,122,0,0,0,2,0,0
workload,123,0,0,0,0,0,0
workload,124,0,0,0,0,0,0
workload,125,0,0,0,2,0,0
workload,126,0,0,0,0,0,0
workload,127,0,0,0,0,0,0
workload,128,0,0,0,0,0,0
workload,129,0,0,0,1,0,0
workload,130,0,0,0,1,0,0
workload,131,0,0,0,2,0,0
workload,132,1,0,0,1,0,0
workload,73479,0,0,0,0,0,0
workload,99635,0,0,0,1,0,0
workload,118946,5,0,0,4,0,0
workload,126360,0,0,0,1,0,0
workload,131528,0,0,0,0,0,0
workload,235339,0,0,0,2,0,0
workload,240162,0,0,0,5,0,0
workload,247797,0,0,0,0,0,0
workload,265089,0,0,0,4,0,0
workload,294290,0,0,0,1,0,0
workload,325487,0,0,0,1,0,0
workload,386360,0,0,0,1,0,0
workload,406401,0,0,0,2,0,0
workload,420386,2,0,0,3,0,0
workload,431826,0,0,0,1,0,0
workload,567012,0,0,0,1,0,0
workload,609159,0,0,0,2,0,0
workload,646223,0,0,0,1,0,0
workload,687095,1,0,0,1,0,0
workload,694158,0,0,0,0,0,0
workload,740493,1,0,0,2,0,0
workload,808223,1,0,0,3,0,0
workload,822530,0,0,0,1,0,0
workload,837279,1,0,0,1,0,0
workload,853388,0,0,0,0,0,0
workload,855941,0,0,0,0,0,0
workload,859378,0,0,0,2,0,0
workload,887153,0,0,0,1,0,0
workload,931313,0,0,0,0,0,0
workload,938034,0,0,0,2,0,0
workload,951246,0,0,0,1,0,0
workload,954479,1,0,0,1,0,0
