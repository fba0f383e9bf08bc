scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
converge,0,0,normal,0,-16.0000,swapped,-25.3310,-25.3310,32.7892,32.1516,32.7892,32.1516,-15.5408,-4.6350,63337,2130,1,44,16381,0,0,12012.8788,0,1,9165,-2635,1.0823,0,,5.1934
converge,0,0,normal,1,-16.0000,swapped,-31.0389,-25.4069,38.1445,37.6131,32.8786,32.1264,-15.5379,-3.8967,64602,1469,1,44,16381,0,0,13204.9112,0,0,9129,-2513,1.1512,0,,1.1872
converge,0,0,normal,2,-16.0000,swapped,-36.1393,-25.3511,42.8662,42.1994,32.8213,32.0183,-15.4641,-3.9444,65166,676,2,44,16381,0,0,14048.7028,0,0,9116,-2459,1.2062,0,,1.1997
converge,0,0,normal,3,-16.0000,swapped,-39.3358,-25.2754,45.9925,44.9920,32.8190,31.9796,-15.3957,-4.2671,65115,502,3,40,16381,0,0,15822.9644,0,0,9096,-2416,1.2488,0,,1.3575
converge,0,0,normal,4,-16.0000,swapped,-43.5449,-25.3654,50.2178,49.2863,32.9781,32.2124,-15.3441,-4.5702,65240,39,2,40,16381,0,0,14318.1768,0,0,9076,-2408,1.2721,0,,1.4860
converge,0,0,normal,5,-16.0000,swapped,-42.9451,-25.2767,49.4402,48.4305,32.7117,31.9352,-15.3083,-4.9134,65512,276,4,40,16381,0,0,15630.1559,0,0,9079,-2388,1.2963,0,,1.3148
converge,0,0,normal,6,-16.0000,swapped,-44.7169,-25.3423,51.0049,50.2287,33.0123,32.1782,-15.2763,-5.0317,65351,-94,3,40,16381,0,0,15389.9033,0,0,9065,-2391,1.3054,0,,1.2008
converge,0,0,normal,7,-16.0000,swapped,-44.9621,-25.4163,51.1236,50.4834,32.9380,32.3833,-15.2621,-5.0699,65260,-22,3,40,16381,0,0,15628.3156,0,0,9046,-2387,1.3101,0,,1.3480
converge,0,0,normal,8,-16.0000,swapped,-44.5666,-25.3784,50.2715,49.6893,32.9411,32.1253,-15.2479,-5.1481,65609,239,4,40,16381,0,0,15871.9778,0,0,9055,-2372,1.3179,0,,1.4776
converge,0,0,normal,9,-16.0000,swapped,-44.0360,-25.3521,50.4489,49.7907,32.9443,32.2922,-15.2337,-5.1007,65380,-179,5,40,16381,0,0,16199.7878,0,0,9041,-2381,1.3234,0,,1.3521
converge,0,0,normal,10,-16.0000,swapped,-42.8916,-25.2767,49.7584,48.8705,32.6574,31.8215,-15.2270,-5.2938,65644,54,7,40,16381,0,0,16866.3348,0,0,9049,-2379,1.3348,0,,1.2425
converge,0,0,normal,11,-16.0000,swapped,-43.7610,-25.3915,49.2770,48.8812,32.8332,32.1699,-15.2180,-5.3084,65712,390,5,40,16381,0,0,16062.3698,0,0,9068,-2355,1.3348,0,,1.1545
converge,0,0,normal,12,-16.0000,swapped,-44.4373,-25.4523,50.2970,50.0414,33.0877,32.2702,-15.2162,-5.3600,65384,-99,4,40,16381,0,0,15918.0444,0,0,9056,-2359,1.3284,0,,1.1930
converge,0,0,normal,13,-16.0000,swapped,-44.1607,-25.4396,49.8685,49.1519,32.9094,32.2544,-15.2236,-5.3934,65717,53,5,40,16381,0,0,16803.5233,0,0,9070,-2359,1.3269,0,,1.2853
converge,0,0,normal,14,-16.0000,swapped,-44.3354,-25.3254,49.9911,49.4370,32.8126,32.0328,-15.2232,-5.3956,65480,263,5,40,16381,0,0,15801.9705,0,0,9071,-2340,1.3266,0,,1.1401
converge,0,0,normal,15,-16.0000,swapped,-44.2979,-25.2319,50.3818,50.1347,32.5208,31.7365,-15.2283,-5.4785,65362,123,4,40,16381,0,0,15407.8778,0,0,9061,-2328,1.3257,0,,1.6963
converge,0,0,normal,16,-16.0000,swapped,-44.3045,-25.3313,50.0941,49.5209,32.8074,32.0648,-15.2286,-5.4383,65473,-170,5,40,16381,0,0,16461.2931,0,0,9054,-2339,1.3268,0,,1.3293
converge,0,0,normal,17,-16.0000,swapped,-44.7542,-25.3259,50.5418,50.3008,32.9371,32.0493,-15.2223,-5.4793,65629,-272,4,40,16381,0,0,17384.3682,0,0,9056,-2359,1.3229,0,,1.4401
converge,0,0,normal,18,-16.0000,swapped,-44.3098,-25.2979,49.8818,49.3146,32.8071,32.0124,-15.2173,-5.5396,65712,-164,5,40,16381,0,0,18308.7272,0,0,9065,-2373,1.3224,0,,1.4259
converge,0,0,normal,19,-16.0000,swapped,-44.7001,-25.4099,50.2840,49.8878,33.0390,32.1608,-15.2147,-5.5304,65509,77,5,40,16381,0,0,15944.8101,0,0,9065,-2367,1.3201,0,,1.1530
converge,0,0,normal,20,-16.0000,swapped,-45.0365,-25.3431,50.8017,50.7727,32.6151,31.8730,-15.2245,-5.3641,65671,13,4,40,16381,0,0,16296.2042,0,0,9075,-2368,1.3171,0,,1.2681
converge,0,0,normal,21,-16.0000,swapped,-45.7023,-25.3894,51.3090,51.0474,32.9712,32.2896,-15.2249,-5.3758,65331,137,3,40,16381,0,0,16043.5050,0,0,9063,-2355,1.3097,0,,1.1491
converge,0,0,normal,22,-16.0000,swapped,-45.3504,-25.3754,50.9937,50.5862,33.0927,32.3217,-15.2319,-5.4063,65706,-197,4,40,16381,0,0,16184.8167,0,0,9071,-2372,1.3106,0,,1.3982
converge,0,0,normal,23,-16.0000,swapped,-46.1016,-25.4116,51.9255,51.8750,33.0554,32.2404,-15.2285,-5.3822,65339,55,3,40,16381,0,0,15286.6767,0,0,9058,-2365,1.3063,0,,1.1088
converge,1,0,normal,0,-16.0000,swapped,-23.5251,-23.5251,29.4605,30.5128,29.4605,30.5128,-17.1887,40.5804,62108,-2317,1,44,16381,0,0,12375.0525,0,1,9799,6946,1.1114,0,,5.5822
converge,1,0,normal,1,-16.0000,swapped,-29.1215,-23.4685,35.0275,35.7517,29.4565,30.5075,-17.1917,39.6121,64014,-1508,2,44,16381,0,0,14760.0098,0,0,9765,6753,1.2214,0,,1.4166
converge,1,0,normal,2,-16.0000,swapped,-34.9085,-23.5433,40.7027,41.3492,29.5877,30.7057,-17.0644,39.6584,64813,-829,2,44,16381,0,0,13798.3340,0,0,9754,6654,1.3047,0,,1.2519
converge,1,0,normal,3,-16.0000,swapped,-38.4802,-23.4202,43.6008,44.9219,29.3963,30.4754,-16.9566,39.9950,64768,-633,4,40,16381,0,0,15552.7640,0,0,9729,6568,1.3758,0,,1.3712
converge,1,0,normal,4,-16.0000,swapped,-42.6174,-23.5643,47.4105,48.5328,29.5878,30.6617,-16.8714,40.3627,65539,-42,4,40,16381,0,0,15865.9644,0,0,9731,6565,1.4210,0,,1.3061
converge,1,0,normal,5,-16.0000,swapped,-43.6022,-23.5611,47.9181,49.5134,29.5523,30.8854,-16.8094,40.6993,65572,-29,4,40,16381,0,0,16377.8669,0,0,9735,6565,1.4505,0,,1.3358
converge,1,0,normal,6,-16.0000,swapped,-43.5269,-23.5990,47.7855,49.2647,29.5362,30.6493,-16.7750,40.8593,65289,-388,6,40,16381,0,0,16712.7128,0,0,9736,6524,1.4706,0,,1.4751
converge,1,0,normal,7,-16.0000,swapped,-43.1331,-23.4829,47.9327,49.6941,29.5305,30.8219,-16.7624,40.9630,65657,-36,6,40,16381,0,0,17230.4408,0,0,9747,6527,1.4890,0,,1.3476
converge,1,0,normal,8,-16.0000,swapped,-42.7434,-23.4386,47.7530,49.5264,29.3328,30.3215,-16.7445,41.0674,65207,-297,7,40,16381,0,0,18017.8575,0,0,9737,6489,1.5005,0,,1.3939
converge,1,0,normal,9,-16.0000,swapped,-42.9874,-23.5133,47.3749,49.0983,29.4941,30.7314,-16.7409,41.1298,65066,-366,7,40,16381,0,0,17155.8471,0,0,9720,6439,1.5103,0,,1.3053
converge,1,0,normal,10,-16.0000,swapped,-43.4980,-23.5354,48.3884,49.8623,29.6940,30.7308,-16.7259,41.2259,65904,24,6,40,16381,0,0,17078.1135,0,0,9746,6459,1.5158,0,,1.3327
converge,1,0,normal,11,-16.0000,swapped,-43.5775,-23.5668,48.3818,49.6880,29.5040,30.7668,-16.7057,41.3642,65310,158,6,40,16381,0,0,18093.0011,0,0,9721,6460,1.5149,0,,1.2321
converge,1,0,normal,12,-16.0000,swapped,-43.3406,-23.5024,48.1803,49.3305,29.4592,30.5255,-16.7079,41.4323,65715,-321,6,40,16381,0,0,17145.8208,0,0,9750,6445,1.5204,0,,1.1129
converge,1,0,normal,13,-16.0000,swapped,-43.2005,-23.3505,48.2283,49.2956,29.1414,30.2345,-16.7024,41.4112,65623,-125,7,40,16381,0,0,16968.0435,0,0,9763,6440,1.5245,0,,1.1363
converge,1,0,normal,14,-16.0000,swapped,-43.1897,-23.4949,48.2568,49.2188,29.4547,30.5775,-16.7037,41.4972,65595,146,7,40,16381,0,0,18008.7399,0,0,9760,6454,1.5244,0,,1.1330
converge,1,0,normal,15,-16.0000,swapped,-43.6309,-23.5340,48.6316,49.7386,29.5451,30.5654,-16.7072,41.5594,65500,285,5,40,16381,0,0,19009.3520,0,0,9743,6474,1.5163,0,,1.4074
converge,1,0,normal,16,-16.0000,swapped,-43.7787,-23.4713,48.5753,49.8667,29.4783,30.5128,-16.7104,41.5384,65390,209,5,40,16381,0,0,19884.2996,0,0,9722,6482,1.5107,0,,1.3762
converge,1,0,normal,17,-16.0000,swapped,-43.9093,-23.5231,48.8912,49.9582,29.6460,30.6576,-16.7089,41.4686,65659,-83,5,40,16381,0,0,17138.0665,0,0,9735,6482,1.5117,0,,1.1238
converge,1,0,normal,18,-16.0000,swapped,-43.8971,-23.4580,48.9555,49.8586,29.2657,30.3911,-16.7083,41.4150,65467,148,5,40,16381,0,0,17622.9204,0,0,9723,6490,1.5111,0,,1.5371
converge,1,0,normal,19,-16.0000,swapped,-44.3012,-23.5858,49.2577,50.1883,29.5693,30.8112,-16.7065,41.3851,65804,-201,5,40,16381,0,0,17602.6731,0,0,9753,6488,1.5097,0,,1.3103
converge,1,0,normal,20,-16.0000,swapped,-44.1530,-23.5593,49.2239,50.0892,29.6763,30.8183,-16.7066,41.3334,65323,109,5,40,16381,0,0,17718.3501,0,0,9732,6486,1.5060,0,,1.2832
converge,1,0,normal,21,-16.0000,swapped,-44.2946,-23.5721,49.6211,50.3311,29.6553,30.7288,-16.7168,41.3635,65886,-74,5,40,16381,0,0,16450.2343,0,0,9762,6498,1.5047,0,,1.3165
converge,1,0,normal,22,-16.0000,swapped,-44.2727,-23.5233,49.2130,50.8581,29.3366,30.5676,-16.7137,41.3458,65671,110,4,40,16377,4,1,20093.2389,0,0,9767,6513,1.4992,0,,1.4741
converge,1,0,normal,23,-16.0000,swapped,-43.4467,-23.4324,48.1810,50.2003,29.2771,30.4571,-16.7253,41.3634,65222,-159,6,40,16381,0,0,18696.4622,0,0,9751,6486,1.5023,0,,1.0422
converge,2,0,normal,0,-16.0000,swapped,-27.5175,-27.5175,33.6516,30.4547,33.6516,30.4547,-14.6309,-114.1698,64126,3872,2,40,16381,0,0,12417.7417,0,1,7344,-3728,1.0231,0,,6.7818
converge,2,0,normal,1,-16.0000,swapped,-32.9870,-27.6233,39.4259,36.0317,33.8679,30.6386,-14.6254,-112.8829,64936,2069,1,40,16381,0,0,12556.3803,0,0,7369,-3595,1.0404,0,,1.3415
converge,2,0,normal,2,-16.0000,swapped,-37.9926,-27.6380,44.8624,41.5731,33.7764,30.8502,-14.5813,-112.9025,65110,1139,1,40,16381,0,0,12941.0445,0,0,7376,-3519,1.0516,0,,1.1843
converge,2,0,normal,3,-16.0000,swapped,-41.9033,-27.6641,49.7962,46.2027,33.7592,30.5373,-14.5373,-113.4718,65366,776,1,40,16381,0,0,13320.1057,0,0,7387,-3471,1.0600,0,,1.3483
converge,2,0,normal,4,-16.0000,swapped,-44.2311,-27.5701,53.7958,50.6377,33.7666,30.7699,-14.5038,-113.8661,65530,183,1,40,16381,0,0,13688.3792,0,0,7392,-3460,1.0643,0,,1.4502
converge,2,0,normal,5,-16.0000,swapped,-44.8909,-27.5271,55.5470,52.3514,33.5553,30.3334,-14.4777,-114.4641,65541,157,1,40,16381,0,0,14091.4437,0,0,7397,-3451,1.0665,0,,1.3813
converge,2,0,normal,6,-16.0000,swapped,-46.3065,-27.6086,56.4321,53.6953,33.7501,30.6699,-14.4648,-114.7445,65338,358,1,40,16381,0,0,13647.1234,0,0,7395,-3426,1.0752,0,,1.1446
converge,2,0,normal,7,-16.0000,swapped,-47.1344,-27.7427,58.3618,55.8715,33.9431,30.7061,-14.4579,-114.9720,65551,-89,1,40,16381,0,0,13508.0453,0,0,7394,-3431,1.0866,0,,1.3036
converge,2,0,normal,8,-16.0000,swapped,-47.0844,-27.6611,57.2315,54.1194,33.7496,30.7158,-14.4502,-115.0422,65543,231,1,40,16381,0,0,14292.9551,0,0,7401,-3418,1.1018,0,,1.2552
converge,2,0,normal,9,-16.0000,swapped,-47.6946,-27.5597,58.1719,55.2675,33.7172,30.5282,-14.4480,-115.0697,65530,110,1,40,16381,0,0,13588.2376,0,0,7404,-3412,1.1155,0,,1.4469
converge,2,0,normal,10,-16.0000,swapped,-47.9335,-27.3675,58.7375,56.2638,33.4492,30.2354,-14.4469,-115.2371,65384,41,1,40,16381,0,0,13253.9059,0,0,7397,-3406,1.1285,0,,1.1292
converge,2,0,normal,11,-16.0000,swapped,-48.0511,-27.5379,58.1354,55.3051,33.6885,30.5613,-14.4452,-115.1448,65553,-108,1,40,16381,0,0,14095.7445,0,0,7395,-3413,1.1429,0,,1.2182
converge,2,0,normal,12,-16.0000,swapped,-48.2626,-27.5481,58.0863,55.4082,33.8150,30.5192,-14.4400,-115.1563,65623,-107,1,40,16381,0,0,14652.8998,0,0,7397,-3421,1.1575,0,,1.2513
converge,2,0,normal,13,-16.0000,swapped,-47.5499,-27.5043,56.5287,53.7667,33.7100,30.5063,-14.4380,-115.2490,65672,-32,1,40,16381,0,0,15358.0377,0,0,7404,-3426,1.1797,0,,1.2827
converge,2,0,normal,14,-16.0000,swapped,-49.1849,-27.6486,59.2198,56.4699,33.9098,30.6238,-14.4358,-115.3018,65539,6,0,40,16381,0,0,13653.9472,0,0,7404,-3426,1.1923,0,,1.3663
converge,2,0,normal,15,-16.0000,swapped,-49.6394,-27.5212,59.8953,57.7091,33.4986,30.3892,-14.4449,-115.1354,65589,130,0,40,16381,0,0,14145.4438,0,0,7410,-3420,1.2025,0,,1.4916
converge,2,0,normal,16,-16.0000,swapped,-50.2503,-27.6262,60.3507,57.9676,33.8079,30.7349,-14.4455,-115.1643,65405,-38,0,40,16381,0,0,13992.3389,0,0,7402,-3419,1.2110,0,,1.1355
converge,2,0,normal,17,-16.0000,swapped,-50.1581,-27.6630,60.4136,57.7182,33.9268,30.7588,-14.4489,-115.2391,65641,-103,0,40,16381,0,0,13906.0859,0,0,7405,-3428,1.2207,0,,1.3475
converge,2,0,normal,18,-16.0000,swapped,-50.7854,-27.6616,61.3980,59.0650,33.8920,30.6964,-14.4478,-115.1661,65470,-59,0,40,16381,0,0,13379.5695,0,0,7400,-3430,1.2207,0,,1.1828
converge,2,0,normal,19,-16.0000,swapped,-48.8468,-27.6366,57.2915,54.6890,33.5862,30.5707,-14.4502,-115.2311,65500,58,1,40,16381,0,0,15689.7935,0,0,7399,-3426,1.2207,0,,1.2178
converge,2,0,normal,20,-16.0000,swapped,-48.7372,-27.5185,57.4954,54.8903,33.5270,30.4557,-14.4483,-115.0762,65487,154,1,40,16381,0,0,14667.5971,0,0,7400,-3416,1.2207,0,,1.3008
converge,2,0,normal,21,-16.0000,swapped,-51.2157,-27.6227,60.9418,59.0242,33.7701,30.4552,-14.4432,-115.1896,65622,-193,0,40,16381,0,0,13257.4596,0,0,7400,-3429,1.2207,0,,1.5255
converge,2,0,normal,22,-16.0000,swapped,-51.1754,-27.6473,60.6967,58.4960,33.7000,30.5349,-14.4415,-115.1257,65533,80,0,40,16381,0,0,13690.5213,0,0,7402,-3424,1.2207,0,,1.2087
converge,2,0,normal,23,-16.0000,swapped,-50.4734,-27.5686,59.9985,57.4609,33.5082,30.4704,-14.4445,-115.1781,65460,109,0,40,16381,0,0,14420.7805,0,0,7401,-3416,1.2207,0,,1.1006
converge,3,0,normal,0,-16.0000,swapped,-25.5190,-25.5190,28.7010,29.4250,28.7010,29.4250,-16.8221,165.7755,60921,1086,1,44,16381,0,0,13564.0490,0,1,10781,-1168,1.1436,0,,5.7882
converge,3,0,normal,1,-16.0000,swapped,-31.1267,-25.6248,34.3706,35.0530,28.8259,29.6251,-16.8136,166.2062,62985,602,0,44,16381,0,0,13079.5293,0,0,10577,-1096,1.2816,0,,1.4291
converge,3,0,normal,2,-16.0000,swapped,-35.7014,-25.4284,39.2233,39.8743,28.6486,29.3991,-16.6617,166.1599,63979,359,1,44,16381,0,0,15302.5444,0,0,10454,-1054,1.4169,0,,1.2236
converge,3,0,normal,3,-16.0000,swapped,-40.7620,-25.6518,44.5202,44.9607,28.8455,29.5737,-16.4899,166.0314,64766,289,2,44,16381,0,0,16166.4147,0,0,10395,-1025,1.5219,0,,1.2942
converge,3,0,normal,4,-16.0000,swapped,-43.3312,-25.6932,47.3514,48.2142,28.7842,29.7927,-16.3582,165.9252,65006,206,3,44,16381,0,0,17185.8319,0,0,10355,-1005,1.6043,0,,1.2073
converge,3,0,normal,5,-16.0000,swapped,-43.9602,-25.7524,48.2713,49.3081,28.7552,29.5276,-16.2651,165.7756,65128,21,4,40,16381,0,0,18004.2771,0,0,10323,-1000,1.6689,0,,1.3781
converge,3,0,normal,6,-16.0000,swapped,-43.7733,-25.5643,48.8601,50.1715,28.7678,29.7265,-16.2047,165.6937,65253,48,5,40,16381,0,0,18883.6654,0,0,10301,-994,1.7232,0,,1.4144
converge,3,0,normal,7,-16.0000,swapped,-43.4247,-25.4159,48.6846,49.9404,28.5758,29.2574,-16.1582,165.5742,65198,-43,6,40,16381,0,0,19962.5360,0,0,10274,-995,1.7664,0,,1.2591
converge,3,0,normal,8,-16.0000,swapped,-43.8363,-25.5568,48.4244,50.0852,28.7376,29.6412,-16.1261,165.5208,65235,-12,6,40,16381,0,0,19444.1229,0,0,10250,-994,1.7966,0,,1.3256
converge,3,0,normal,9,-16.0000,swapped,-44.2583,-25.6252,49.4721,50.8711,28.9308,29.6586,-16.0969,165.4999,65582,-28,5,40,16381,0,0,19503.8473,0,0,10253,-997,1.8152,0,,2.0329
converge,3,0,normal,10,-16.0000,swapped,-44.1559,-25.6346,49.1152,50.3638,28.7348,29.6753,-16.0750,165.5206,65453,97,5,40,16376,5,2,20770.9008,0,0,10247,-989,1.8248,0,,1.3729
converge,3,0,normal,11,-16.0000,swapped,-43.9854,-25.5167,49.0079,50.1779,28.7043,29.4584,-16.0657,165.5306,65550,-91,6,40,16381,0,0,19792.2702,0,0,10247,-996,1.8381,0,,1.3751
converge,3,0,normal,12,-16.0000,swapped,-43.6537,-25.3346,49.0119,50.0471,28.4012,29.1641,-16.0587,165.4915,65472,18,6,40,16381,0,0,19499.4859,0,0,10242,-994,1.8493,0,,1.4662
converge,3,0,normal,13,-16.0000,swapped,-43.6594,-25.5323,48.8934,49.9304,28.6923,29.4977,-16.0539,165.5537,65506,22,6,40,16377,4,1,20783.0165,0,0,10240,-992,1.8544,0,,1.7601
converge,3,0,normal,14,-16.0000,swapped,-43.6778,-25.5901,49.0381,50.0347,28.7882,29.4660,-16.0497,165.5590,65545,46,5,40,16376,5,2,21862.0698,0,0,10241,-988,1.8508,0,,1.1641
converge,3,0,normal,15,-16.0000,swapped,-43.3065,-25.4727,48.6194,49.4442,28.7145,29.4390,-16.0460,165.5299,65553,2,5,40,16372,9,3,22757.1920,0,0,10242,-988,1.8480,0,,1.2120
converge,3,0,normal,16,-16.0000,swapped,-44.2682,-25.5719,49.7316,50.8344,28.8887,29.5714,-16.0414,165.4893,65587,-49,5,40,16381,0,0,19940.2179,0,0,10246,-992,1.8490,0,,1.5560
converge,3,0,normal,17,-16.0000,swapped,-44.0067,-25.4415,49.4801,50.5372,28.4980,29.3094,-16.0454,165.5359,65528,75,5,40,16377,4,1,20546.5295,0,0,10246,-986,1.8501,0,,1.4292
converge,3,0,normal,18,-16.0000,swapped,-44.3307,-25.6640,49.8874,50.7929,28.7943,29.7062,-16.0439,165.5236,65640,-73,5,40,16377,4,1,20455.5550,0,0,10254,-992,1.8467,0,,1.2316
converge,3,0,normal,19,-16.0000,swapped,-44.3249,-25.6309,49.9020,50.8344,28.9163,29.7156,-16.0460,165.4995,65444,0,5,40,16377,4,1,20568.1200,0,0,10247,-991,1.8457,0,,1.0704
converge,3,0,normal,20,-16.0000,swapped,-44.3788,-25.6515,50.3228,50.8651,28.8836,29.6399,-16.0513,165.5282,65662,-39,5,40,16381,0,0,19296.8303,0,0,10257,-995,1.8452,0,,1.0763
converge,3,0,normal,21,-16.0000,swapped,-43.6088,-25.6119,48.9633,49.7659,28.5778,29.5004,-16.0503,165.5127,65615,45,4,40,16376,5,2,23067.9736,0,0,10264,-992,1.8415,0,,1.2759
converge,3,0,normal,22,-16.0000,swapped,-43.6126,-25.4406,48.6285,50.0567,28.5329,29.3897,-16.0542,165.5558,65483,-30,5,40,16359,22,7,21695.0321,0,0,10260,-994,1.8397,0,,1.0342
converge,3,0,normal,23,-16.0000,swapped,-44.3927,-25.5266,49.7753,51.0210,28.7363,29.3938,-16.0538,165.5203,65494,-120,5,40,16381,0,0,19147.5786,0,0,10256,-1003,1.8410,0,,1.1392
