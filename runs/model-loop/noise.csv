scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
noise,0,0,normal,0,-16.0000,swapped,-25.3430,-25.3430,32.5909,32.0415,32.5909,32.0415,-15.5434,-4.5909,63465,2306,1,44,16381,0,0,12114.4946,0,1,9184,-2632,1.0807,0,,2.3433
noise,1,1,normal,0,-16.0000,swapped,-23.5158,-23.5158,29.4642,30.5964,29.4642,30.5964,-17.1864,40.5652,62336,-2675,1,44,16381,0,0,12705.2916,0,1,9835,6932,1.1112,0,,2.8769
noise,2,2,normal,0,-16.0000,swapped,-27.4672,-27.4672,33.4511,30.4173,33.4511,30.4173,-14.6284,-114.1671,64086,3775,2,40,16381,0,0,12056.6159,0,1,7337,-3734,1.0218,0,,4.2618
noise,3,3,normal,0,-16.0000,swapped,-25.5974,-25.5974,28.8143,29.6155,28.8143,29.6155,-16.8108,165.7626,61046,1003,0,44,16381,0,0,12959.1250,0,1,10779,-1174,1.1425,0,,3.3774
noise,0,0,normal,1,-16.0000,swapped,-30.9342,-25.3305,38.0833,37.5503,32.8880,32.1799,-15.5452,-3.7975,64292,1312,1,44,16381,0,0,13413.3006,0,0,9123,-2515,1.1487,0,,0.8931
noise,1,1,normal,1,-16.0000,swapped,-29.0772,-23.4242,34.8370,35.9092,29.2837,30.6650,-17.1867,39.6051,63960,-1404,2,44,16381,0,0,14036.0562,0,0,9791,6743,1.2187,0,,0.9635
noise,2,2,normal,1,-16.0000,swapped,-32.9488,-27.5774,39.4703,36.0132,33.8904,30.6108,-14.6288,-112.8396,64865,2189,1,40,16381,0,0,12854.5159,0,0,7362,-3592,1.0400,0,,0.9614
noise,3,3,normal,1,-16.0000,swapped,-30.8890,-25.4526,34.0511,34.7381,28.5427,29.3741,-16.8157,166.1880,62985,658,0,44,16381,0,0,13458.4793,0,0,10575,-1097,1.2844,0,,0.7806
noise,0,0,normal,2,-16.0000,swapped,-36.1823,-25.3410,43.0086,42.3038,32.9631,32.0867,-15.4752,-3.9567,65453,873,2,44,16381,0,0,13931.3150,0,0,9134,-2453,1.2045,0,,0.8050
noise,1,1,normal,2,-16.0000,swapped,-34.5591,-23.4854,40.0879,41.0122,29.4423,30.6506,-17.0733,39.7290,64807,-677,3,44,16381,0,0,14571.2273,0,0,9771,6655,1.3071,0,,0.7946
noise,2,2,normal,2,-16.0000,swapped,-37.9608,-27.6049,44.7941,41.3075,33.6677,30.5707,-14.5768,-112.8793,65098,1215,1,40,16381,0,0,13228.1567,0,0,7371,-3512,1.0519,0,,0.8539
noise,3,3,normal,2,-16.0000,swapped,-35.9086,-25.4358,39.0505,39.6894,28.4777,29.2011,-16.6590,166.1691,64123,305,1,44,16381,0,0,14936.7452,0,0,10464,-1060,1.4165,0,,0.7479
noise,0,0,normal,3,-16.0000,swapped,-39.9279,-25.3819,46.2961,45.4872,32.8289,32.2258,-15.3946,-4.3702,65213,444,3,40,16381,0,0,14779.7221,0,0,9120,-2416,1.2438,0,,0.7376
noise,1,1,normal,3,-16.0000,swapped,-37.9252,-23.4887,42.7496,44.2806,29.4586,30.6606,-16.9655,40.1020,64931,-494,5,40,16381,0,0,16996.2681,0,0,9751,6588,1.3769,0,,0.7038
noise,2,2,normal,3,-16.0000,swapped,-42.0075,-27.6848,49.7112,46.1857,33.6913,30.5924,-14.5334,-113.5468,65323,557,1,40,16381,0,0,12898.9957,0,0,7374,-3475,1.0602,0,,0.8219
noise,3,3,normal,3,-16.0000,swapped,-40.5498,-25.6793,44.1813,45.1279,28.7185,29.7688,-16.4883,166.0260,64628,172,2,44,16381,0,0,16290.4809,0,0,10393,-1039,1.5211,0,,0.8338
noise,0,0,normal,4,-16.0000,swapped,-42.7371,-25.3858,49.2349,48.1208,32.8771,32.2041,-15.3530,-4.5860,65011,205,3,40,16381,0,0,14917.6278,0,0,9087,-2392,1.2703,0,,0.8672
noise,1,1,normal,4,-16.0000,swapped,-42.8438,-23.6162,47.9514,48.9977,29.7053,30.7642,-16.8821,40.4258,65486,-633,4,40,16381,0,0,16521.2973,0,0,9779,6538,1.4166,0,,0.9445
noise,2,2,normal,4,-16.0000,swapped,-43.5409,-27.4989,52.2821,48.7210,33.4572,30.4009,-14.4962,-114.0380,65450,569,1,40,16381,0,0,14240.7757,0,0,7384,-3441,1.0665,0,,0.8706
noise,3,3,normal,4,-16.0000,swapped,-43.0243,-25.6399,47.4351,47.9196,28.9704,29.5865,-16.3630,165.8636,64885,283,3,44,16381,0,0,17655.7230,0,0,10344,-1011,1.6055,0,,0.9773
noise,0,0,normal,5,-16.0000,swapped,-43.8771,-25.3138,50.0620,48.9146,32.7491,32.0264,-15.3180,-4.9638,65312,109,3,40,16381,0,0,15485.5773,0,0,9073,-2380,1.2926,0,,0.9967
noise,1,1,normal,5,-16.0000,swapped,-42.7025,-23.4563,47.2626,48.9575,29.4629,30.6218,-16.8246,40.6866,65131,71,5,40,16381,0,0,17107.9372,0,0,9745,6523,1.4494,0,,0.9178
noise,2,2,normal,5,-16.0000,swapped,-45.8301,-27.6100,56.6684,53.6861,33.7082,30.5631,-14.4695,-114.4389,65565,193,1,40,16381,0,0,13203.6012,0,0,7391,-3431,1.0665,0,,0.7850
noise,3,3,normal,5,-16.0000,swapped,-44.7520,-25.7640,49.9148,50.8166,28.8762,29.7487,-16.2656,165.7932,65180,85,4,44,16381,0,0,17279.2534,0,0,10317,-1001,1.6665,0,,0.7791
noise,0,0,normal,6,-16.0000,swapped,-44.9335,-25.3300,51.3988,50.9087,32.7109,32.0970,-15.2858,-5.1037,65399,211,3,40,16381,0,0,14539.9335,0,0,9067,-2363,1.3041,0,,0.8676
noise,1,1,normal,6,-16.0000,swapped,-44.3495,-23.5845,48.9901,50.4726,29.4580,30.5092,-16.7885,40.9843,65303,-123,5,40,16381,0,0,16274.7747,0,0,9734,6502,1.4676,0,,0.7880
noise,2,2,normal,6,-16.0000,swapped,-46.5462,-27.6468,57.8723,55.1087,33.8620,30.8062,-14.4541,-114.5727,65371,279,1,40,16381,0,0,14241.9210,0,0,7389,-3411,1.0659,0,,0.7536
noise,3,3,normal,6,-16.0000,swapped,-44.1118,-25.5289,49.0404,50.1238,28.6302,29.3465,-16.1989,165.6896,65247,-66,5,40,16381,0,0,17974.6392,0,0,10294,-1004,1.7210,0,,0.8108
noise,0,0,normal,7,-16.0000,swapped,-45.2964,-25.4433,51.5860,51.2385,33.0800,32.3472,-15.2599,-5.2225,65560,-82,3,40,16381,0,0,14940.4821,0,0,9067,-2369,1.3102,0,,0.8118
noise,1,1,normal,7,-16.0000,swapped,-43.6707,-23.4769,48.3047,49.7014,29.4038,30.3683,-16.7599,41.1110,65514,58,5,40,16381,0,0,16195.0986,0,0,9729,6505,1.4860,0,,0.7360
noise,2,2,normal,7,-16.0000,swapped,-46.1556,-27.4471,55.7541,52.7010,33.5259,30.3560,-14.4467,-114.8574,65704,-202,1,40,16381,0,0,14704.0736,0,0,7393,-3427,1.0838,0,,0.8565
noise,3,3,normal,7,-16.0000,swapped,-42.9288,-25.3991,47.2436,48.9524,28.4399,29.2276,-16.1537,165.5896,65243,149,6,40,16381,0,0,19458.4896,0,0,10272,-990,1.7690,0,,0.9388
noise,0,0,normal,8,-16.0000,swapped,-45.2205,-25.3614,51.6239,51.0264,32.7762,32.1132,-15.2457,-5.2906,65472,-6,3,40,16381,0,0,15724.5188,0,0,9062,-2368,1.3125,0,,0.7890
noise,1,1,normal,8,-16.0000,swapped,-43.9667,-23.4730,48.8921,50.0351,29.3183,30.5143,-16.7386,41.1934,65359,185,5,40,16381,0,0,15998.6961,0,0,9707,6510,1.4940,0,,0.7312
noise,2,2,normal,8,-16.0000,swapped,-47.6538,-27.6068,58.6804,56.2184,33.6456,30.5138,-14.4379,-115.0420,65565,-109,1,40,16381,0,0,13246.9200,0,0,7392,-3434,1.0947,0,,0.8329
noise,3,3,normal,8,-16.0000,swapped,-44.5912,-25.8648,49.5908,50.8560,28.9491,29.8295,-16.1214,165.6096,65470,-69,5,40,16381,0,0,19843.5175,0,0,10266,-995,1.7884,0,,0.7594
noise,0,0,normal,9,-16.0000,swapped,-44.6334,-25.3808,50.7488,50.1760,32.9101,32.2218,-15.2400,-5.3299,65491,-53,4,40,16381,0,0,15591.6269,0,0,9058,-2371,1.3164,0,,0.7277
noise,1,1,normal,9,-16.0000,swapped,-44.1050,-23.4903,48.8786,50.0211,29.3601,30.4778,-16.7282,41.2233,65671,-273,5,40,16381,0,0,15732.7749,0,0,9731,6497,1.5014,0,,0.7284
noise,2,2,normal,9,-16.0000,swapped,-47.2010,-27.5523,56.8704,54.0417,33.6452,30.4942,-14.4393,-115.2533,65580,43,1,40,16381,0,0,15023.2788,0,0,7396,-3433,1.1105,0,,0.8790
noise,3,3,normal,9,-16.0000,swapped,-44.3688,-25.5322,49.4314,50.5469,28.7368,29.5426,-16.0947,165.5530,65452,84,5,40,16381,0,0,19116.3441,0,0,10260,-988,1.8066,0,,0.8173
noise,0,0,normal,10,-16.0000,swapped,-43.5470,-25.2728,49.6311,48.9086,32.9040,32.0774,-15.2354,-5.2990,65395,-55,5,40,16381,0,0,16749.9890,0,0,9047,-2372,1.3240,0,,0.9521
noise,1,1,normal,10,-16.0000,swapped,-43.5512,-23.5916,48.2709,49.8684,29.4445,30.6752,-16.7156,41.2036,65748,-327,6,40,16381,0,0,18720.6866,0,0,9763,6483,1.5038,0,,0.8528
noise,2,2,normal,10,-16.0000,swapped,-47.5559,-27.5628,57.2570,54.6514,33.6831,30.6300,-14.4409,-114.9883,65346,104,1,40,16381,0,0,13931.6254,0,0,7388,-3422,1.1270,0,,0.7739
noise,3,3,normal,10,-16.0000,swapped,-44.3741,-25.5583,49.5643,50.7140,28.5927,29.4150,-16.0768,165.5310,65529,11,5,40,16381,0,0,19772.0935,0,0,10260,-987,1.8186,0,,0.7963
noise,0,0,normal,11,-16.0000,swapped,-44.8102,-25.3523,50.6382,50.2121,32.7857,32.2184,-15.2278,-5.3366,65879,-173,4,40,16381,0,0,15449.6474,0,0,9068,-2390,1.3243,0,,0.7756
noise,1,1,normal,11,-16.0000,swapped,-43.5130,-23.4766,48.4026,49.8345,29.4789,30.6469,-16.7179,41.2397,65311,-348,6,40,16381,0,0,17236.4657,0,0,9764,6446,1.5062,0,,0.7423
noise,2,2,normal,11,-16.0000,swapped,-47.1483,-27.5001,56.5804,53.6865,33.5376,30.4239,-14.4426,-115.1436,65537,87,1,40,16381,0,0,15343.0430,0,0,7390,-3417,1.1478,0,,0.7554
noise,3,3,normal,11,-16.0000,swapped,-43.1571,-25.4344,47.9343,49.4627,28.6151,29.4716,-16.0674,165.4924,65336,15,5,40,16371,10,4,21579.6577,0,0,10244,-984,1.8321,0,,0.9283
noise,0,0,noise,12,-16.0000,swapped,-42.6267,-25.2876,47.8905,46.8405,32.7836,32.1187,-15.2222,-5.3924,65041,309,7,40,16381,0,0,18401.9593,0,0,9039,-2360,1.3295,0,,0.7863
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9764,6446,1.5062,,,0.3395
noise,2,2,noise,12,-16.0000,swapped,-46.5370,-27.5158,55.8101,53.0157,33.7240,30.4873,-14.4365,-115.2449,65572,161,1,40,16381,0,0,15686.7111,0,0,7396,-3409,1.1771,0,,0.8119
noise,3,3,noise,12,-16.0000,swapped,-44.1042,-25.5844,49.2649,50.6603,28.6523,29.4942,-16.0666,165.4785,65547,-12,5,40,16376,5,2,20774.1739,0,0,10245,-985,1.8367,0,,0.7660
noise,0,0,noise,13,-16.0000,swapped,-43.8522,-25.3488,49.4492,49.1732,32.9298,32.0339,-15.2293,-5.3370,65503,-257,5,40,16381,0,0,17204.6944,0,0,9032,-2377,1.3324,0,,0.8711
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9764,6446,1.5062,,,0.3257
noise,2,2,noise,13,-16.0000,swapped,-48.0075,-27.5698,57.5467,54.7249,33.5866,30.4388,-14.4330,-115.1268,65609,46,1,40,16381,0,0,14604.5967,0,0,7401,-3408,1.1970,0,,0.7568
noise,3,3,noise,13,-16.0000,swapped,-43.8820,-25.5643,48.9792,50.1065,28.7415,29.6428,-16.0532,165.5281,65549,57,5,40,16372,9,3,20825.9900,0,0,10247,-981,1.8412,0,,0.8112
noise,0,0,noise,14,-16.0000,swapped,-43.3431,-25.2914,49.3308,48.6018,32.7904,32.0139,-15.2165,-5.4464,65809,377,6,40,16381,0,0,16759.7767,0,0,9058,-2356,1.3375,0,,0.8570
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9764,6446,1.5062,,,0.3769
noise,2,2,noise,14,-16.0000,swapped,-49.2181,-27.6759,59.0694,56.7481,33.7132,30.6062,-14.4332,-115.3019,65679,-295,0,40,16381,0,0,13872.7349,0,0,7401,-3428,1.2085,0,,0.8873
noise,3,3,noise,14,-16.0000,swapped,-43.9235,-25.5229,49.1869,50.5466,28.7085,29.4791,-16.0525,165.4808,65534,-110,6,40,16381,0,0,19633.7363,0,0,10246,-990,1.8492,0,,0.8809
noise,0,0,noise,15,-16.0000,swapped,-44.3378,-25.3959,49.9077,49.7301,32.8072,32.0555,-15.2071,-5.2457,65548,263,4,40,16381,0,0,16005.7771,0,0,9064,-2338,1.3312,0,,0.8074
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9764,6446,1.5062,,,0.3496
noise,2,2,noise,15,-16.0000,swapped,-49.9652,-27.7571,60.2770,57.9165,33.7764,30.6817,-14.4344,-115.2423,65695,-68,0,40,16381,0,0,13410.3608,0,0,7408,-3436,1.2161,0,,0.9044
noise,3,3,noise,15,-16.0000,swapped,-43.9535,-25.5996,49.3366,50.4593,28.5800,29.4006,-16.0495,165.5086,65528,-12,5,40,16373,8,2,21178.6913,0,0,10245,-991,1.8480,0,,1.0760
noise,0,0,return,16,-16.0000,swapped,-44.0135,-25.2842,49.8590,49.1074,32.7659,31.9920,-15.2144,-5.3258,65426,182,5,40,16381,0,0,15791.3146,0,0,9060,-2323,1.3322,0,,1.0714
noise,1,1,return,12,-16.0000,swapped,-43.1102,-23.4847,47.5887,49.4729,29.4021,30.4858,-16.7217,41.3461,65586,117,7,40,16381,0,0,18116.7408,0,0,9762,6457,1.5123,0,,1.0433
noise,2,2,return,16,-16.0000,swapped,-48.2048,-27.3926,57.1118,54.3714,33.4988,30.3672,-14.4421,-115.2047,65559,60,1,40,16381,0,0,15124.2868,0,0,7411,-3433,1.2207,0,,1.0531
noise,3,3,return,16,-16.0000,swapped,-43.9167,-25.5983,49.2054,50.1900,28.6323,29.5338,-16.0474,165.5010,65599,72,5,40,16377,4,1,21463.6215,0,0,10251,-986,1.8491,0,,1.0887
noise,0,0,return,17,-16.0000,swapped,-44.7333,-25.3867,50.2592,50.0351,32.7403,32.1523,-15.2179,-5.4904,65288,-227,4,40,16381,0,0,16415.4191,0,0,9039,-2334,1.3276,0,,1.0707
noise,1,1,return,13,-16.0000,swapped,-43.6262,-23.5464,48.7759,49.7172,29.5801,30.7372,-16.7185,41.4678,65755,65,6,40,16381,0,0,16910.1073,0,0,9775,6473,1.5111,0,,1.0881
noise,2,2,return,17,-16.0000,swapped,-49.9831,-27.5908,59.6847,57.2984,33.7681,30.7204,-14.4491,-115.2188,65351,-181,0,40,16381,0,0,14160.1627,0,0,7396,-3438,1.2207,0,,0.8456
noise,3,3,return,17,-16.0000,swapped,-44.3553,-25.6431,49.8663,51.1695,28.5934,29.5310,-16.0463,165.5307,65593,-8,4,40,16377,4,1,20771.7194,0,0,10255,-987,1.8425,0,,0.8037
noise,0,0,return,18,-16.0000,swapped,-43.4074,-25.2772,48.4028,47.8732,32.5585,31.7389,-15.2176,-5.4479,65699,-33,6,40,16381,0,0,17352.3681,0,0,9050,-2339,1.3372,0,,0.8350
noise,1,1,return,14,-16.0000,swapped,-43.5597,-23.4784,48.4732,49.6165,29.3016,30.4063,-16.7158,41.5014,65471,509,6,40,16381,0,0,17855.0737,0,0,9745,6508,1.5077,0,,0.8627
noise,2,2,return,18,-16.0000,swapped,-50.8588,-27.6845,61.5555,58.9723,33.7020,30.6474,-14.4528,-115.0796,65575,133,0,40,16381,0,0,13722.8869,0,0,7402,-3431,1.2207,0,,1.0952
noise,3,3,return,18,-16.0000,swapped,-42.7439,-25.4727,47.8424,48.5213,28.6046,29.4043,-16.0504,165.4835,65527,1,5,40,16376,5,2,23543.6800,0,0,10254,-987,1.8461,0,,1.1057
noise,0,0,return,19,-16.0000,swapped,-43.3971,-25.3171,49.0225,48.5914,32.6395,32.0431,-15.2064,-5.4724,65502,-298,7,40,16381,0,0,16938.2016,0,0,9042,-2359,1.3409,0,,1.0332
noise,1,1,return,15,-16.0000,swapped,-43.4906,-23.5795,48.0911,49.6036,29.5719,30.7110,-16.7235,41.4989,65576,-225,6,40,16381,0,0,18271.7160,0,0,9759,6493,1.5060,0,,1.0466
noise,2,2,return,19,-16.0000,swapped,-50.2760,-27.6726,60.5541,57.6938,33.7178,30.6403,-14.4488,-115.1014,65603,-116,0,40,16381,0,0,13857.2486,0,0,7403,-3439,1.2207,0,,1.0398
noise,3,3,return,19,-16.0000,swapped,-43.7260,-25.5203,49.0232,49.9840,28.6528,29.4685,-16.0523,165.4616,65351,8,5,40,16369,12,3,21369.5092,0,0,10240,-985,1.8469,0,,1.0126
noise,0,0,return,20,-16.0000,swapped,-43.5373,-25.3854,49.3327,48.5798,32.8643,32.0970,-15.2088,-5.5002,65785,171,6,40,16381,0,0,17034.8707,0,0,9062,-2352,1.3413,0,,0.7948
noise,1,1,return,16,-16.0000,swapped,-43.9867,-23.5994,48.9215,49.9299,29.7484,30.8209,-16.7262,41.3824,65265,139,5,40,16381,0,0,17161.0010,0,0,9732,6490,1.5000,0,,0.7641
noise,2,2,return,20,-16.0000,swapped,-49.7548,-27.4682,58.9401,56.1163,33.5322,30.2085,-14.4506,-115.2170,65487,135,0,40,16381,0,0,13926.6670,0,0,7404,-3430,1.2207,0,,0.8002
noise,3,3,return,20,-16.0000,swapped,-44.5045,-25.7737,50.2414,51.1932,28.8071,29.9144,-16.0518,165.5113,65670,29,4,40,16381,0,0,18606.5494,0,0,10251,-984,1.8419,0,,0.7978
noise,0,0,return,21,-16.0000,swapped,-44.5335,-25.4083,49.9115,49.7522,32.7704,32.1445,-15.2087,-5.3625,65471,209,4,40,16381,0,0,15797.4113,0,0,9061,-2336,1.3343,0,,1.0881
noise,1,1,return,17,-16.0000,swapped,-44.0425,-23.6222,48.6154,49.9875,29.5958,30.7103,-16.7285,41.3825,66028,-292,5,40,16381,0,0,18493.1962,0,0,9783,6493,1.5012,0,,1.0718
noise,2,2,return,21,-16.0000,swapped,-50.9088,-27.5893,60.4168,57.9698,33.4828,30.4603,-14.4521,-115.0306,65604,66,0,40,16381,0,0,13566.0768,0,0,7410,-3428,1.2207,0,,1.0296
noise,3,3,return,21,-16.0000,swapped,-44.0710,-25.5366,49.3956,50.5317,28.5707,29.4652,-16.0457,165.5191,65587,45,5,40,16373,8,2,21915.2381,0,0,10255,-981,1.8427,0,,1.0380
noise,0,0,return,22,-16.0000,swapped,-44.2336,-25.3383,49.9425,49.2500,32.9284,32.0437,-15.2158,-5.4672,65379,58,5,40,16381,0,0,17193.7919,0,0,9051,-2329,1.3313,0,,0.7961
noise,1,1,return,18,-16.0000,swapped,-43.6106,-23.4382,48.4702,49.8189,29.1938,30.4844,-16.7221,41.3662,64974,64,7,40,16381,0,0,16797.0219,0,0,9738,6470,1.5031,0,,0.8066
noise,2,2,return,22,-16.0000,swapped,-49.5330,-27.4923,58.7784,56.5234,33.6172,30.5326,-14.4547,-115.0944,65462,61,1,40,16381,0,0,14816.3754,0,0,7407,-3423,1.2207,0,,1.0678
noise,3,3,return,22,-16.0000,swapped,-44.1268,-25.5535,49.3919,50.6610,28.5449,29.5006,-16.0492,165.4948,65587,-93,5,40,16372,9,3,21662.9089,0,0,10258,-989,1.8433,0,,1.0726
noise,0,0,return,23,-16.0000,swapped,-44.1368,-25.2687,49.8914,49.3204,32.7335,31.9028,-15.2168,-5.5076,65310,-381,5,40,16381,0,0,18315.7539,0,0,9029,-2351,1.3326,0,,1.0637
noise,1,1,return,19,-16.0000,swapped,-43.6348,-23.4883,48.4656,49.7819,29.3685,30.4170,-16.7330,41.4107,65542,-132,6,40,16381,0,0,17608.0654,0,0,9745,6460,1.5080,0,,1.0801
noise,2,2,return,23,-16.0000,swapped,-50.1278,-27.4914,60.7470,58.4168,33.5292,30.4849,-14.4540,-115.0923,65563,120,0,40,16381,0,0,15301.3592,0,0,7412,-3417,1.2207,0,,1.0689
noise,3,3,return,23,-16.0000,swapped,-44.3532,-25.5994,49.7205,50.6076,28.6722,29.5408,-16.0510,165.4749,65568,-30,5,40,16377,4,1,20215.5782,0,0,10260,-992,1.8401,0,,1.1040
noise,0,0,return,24,-16.0000,swapped,-44.6860,-25.3391,50.0059,49.5091,32.7162,31.8444,-15.2102,-5.6224,65893,-364,4,40,16381,0,0,15996.9905,0,0,9047,-2382,1.3326,0,,0.9616
noise,1,1,return,20,-16.0000,swapped,-43.8528,-23.4662,48.9456,50.0243,29.3059,30.4948,-16.7222,41.4042,65465,66,5,40,16381,0,0,18556.4562,0,0,9737,6461,1.5112,0,,0.8039
noise,2,2,return,24,-16.0000,swapped,-50.4826,-27.7181,59.5888,57.1357,33.9814,30.7200,-14.4502,-115.1041,65464,-190,0,40,16381,0,0,15093.3196,0,0,7403,-3426,1.2207,0,,0.7601
noise,3,3,return,24,-16.0000,swapped,-43.4616,-25.4733,48.5803,49.7366,28.4690,29.3355,-16.0563,165.5258,65559,84,5,40,16372,9,3,22909.1128,0,0,10263,-986,1.8415,0,,0.8477
noise,0,0,return,25,-16.0000,swapped,-45.2093,-25.4716,50.7810,50.5566,33.0927,32.2346,-15.2041,-5.5381,65583,159,4,40,16381,0,0,15846.8691,0,0,9053,-2372,1.3265,0,,0.8056
noise,1,1,return,21,-16.0000,swapped,-43.1626,-23.4186,48.1223,49.7854,29.2115,30.4441,-16.7133,41.4390,65587,192,6,40,16381,0,0,19677.2265,0,0,9731,6478,1.5172,0,,0.8360
noise,2,2,return,25,-16.0000,swapped,-49.4020,-27.5484,57.6487,54.9328,33.5820,30.5882,-14.4522,-115.1635,65566,-55,1,40,16381,0,0,15364.5895,0,0,7403,-3430,1.2207,0,,0.9134
noise,3,3,return,25,-16.0000,swapped,-44.4884,-25.5902,50.1696,51.1374,28.5722,29.3407,-16.0549,165.5102,65502,-89,4,40,16381,0,0,19671.6296,0,0,10260,-993,1.8378,0,,0.9681
noise,0,0,return,26,-16.0000,swapped,-45.1802,-25.3949,50.5673,50.2559,32.8154,32.0835,-15.2087,-5.3772,65602,-67,4,40,16381,0,0,16514.7643,0,0,9056,-2378,1.3212,0,,0.7788
noise,1,1,return,22,-16.0000,swapped,-43.8965,-23.5699,48.7057,49.8114,29.5697,30.5676,-16.7066,41.4589,65585,-191,5,40,16381,0,0,17379.2934,0,0,9744,6466,1.5137,0,,0.7779
noise,2,2,return,26,-16.0000,swapped,-51.6847,-27.5385,61.4045,58.5562,33.7061,30.3900,-14.4501,-115.2933,65582,-44,0,40,16381,0,0,13010.7399,0,0,7404,-3434,1.2207,0,,0.8143
noise,3,3,return,26,-16.0000,swapped,-44.3198,-25.5781,50.0681,51.0685,28.7157,29.5065,-16.0600,165.5074,65565,-7,5,40,16377,4,1,20600.8020,0,0,10262,-994,1.8407,0,,1.1475
noise,0,0,return,27,-16.0000,swapped,-44.3830,-25.3432,49.6403,49.2087,32.8059,32.1208,-15.2158,-5.3911,65771,-24,5,40,16381,0,0,16817.5237,0,0,9072,-2384,1.3215,0,,1.1298
noise,1,1,return,23,-16.0000,swapped,-43.7198,-23.5173,48.5132,50.0326,29.3461,30.4564,-16.7078,41.4188,65841,60,6,40,16381,0,0,18501.2263,0,0,9764,6486,1.5147,0,,1.1237
noise,2,2,return,27,-16.0000,swapped,-51.6863,-27.6154,60.7687,58.0601,33.7285,30.6436,-14.4502,-115.2613,65454,-8,0,40,16381,0,0,14268.6737,0,0,7399,-3432,1.2207,0,,1.1338
noise,3,3,return,27,-16.0000,swapped,-44.0233,-25.4664,49.1329,50.4649,28.5432,29.4403,-16.0608,165.5308,65466,-70,5,40,16377,4,1,21209.2163,0,0,10256,-999,1.8447,0,,1.1218
