scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
limit,0,0,limited,0,-16.0000,swapped,-25.3430,-25.3430,32.5909,32.0415,32.5909,32.0415,-15.5434,-4.5909,63465,2306,1,44,16381,0,0,12114.4946,0,1,9184,-2632,1.0807,0,,2.4140
limit,0,0,limited,1,-16.0000,swapped,-31.0049,-25.3618,38.1418,37.5538,32.8955,32.1057,-15.5432,-3.7991,64297,1286,1,44,16381,0,0,12248.0269,0,0,9123,-2517,1.1460,0,,1.0663
limit,0,0,limited,2,-16.0000,swapped,-36.1729,-25.3289,42.9299,42.2824,32.7433,31.9716,-15.4708,-3.8841,65008,634,1,44,16381,0,0,13128.3992,0,0,9098,-2463,1.2013,0,,1.0355
limit,0,0,limited,3,-16.0000,swapped,-40.3186,-25.3180,46.8628,45.9483,32.8964,32.0452,-15.3956,-4.2726,65347,586,2,40,16381,0,0,13921.6370,0,0,9096,-2419,1.2427,0,,0.7902
limit,0,0,limited,4,-16.0000,swapped,-41.7451,-25.2895,48.2829,47.2023,32.8781,32.0243,-15.3409,-4.5501,65352,582,3,40,16381,0,0,14986.9781,0,0,9094,-2375,1.2766,0,,0.8181
limit,0,0,limited,5,-16.0000,swapped,-43.2200,-25.3174,49.4019,48.6646,32.7003,32.1153,-15.3031,-4.8561,65362,74,4,40,16381,0,0,15336.2194,0,0,9083,-2367,1.2965,0,,1.0269
limit,0,0,limited,6,-16.0000,swapped,-44.0101,-25.2972,50.5306,49.7725,32.8748,32.0844,-15.2796,-5.1114,65515,82,3,40,16377,4,1,16082.7806,0,0,9083,-2361,1.3053,0,,0.9850
limit,0,0,limited,7,-16.0000,swapped,-43.3355,-25.3564,50.0535,49.1736,32.7447,32.0545,-15.2625,-5.2833,65379,-363,5,40,16381,0,0,15730.0570,0,0,9066,-2383,1.3139,0,,0.9910
limit,0,0,limited,8,-16.0000,swapped,-42.1524,-25.2478,47.8960,47.0995,32.5739,31.9482,-15.2568,-5.3954,65351,114,5,40,16377,4,1,17013.5843,0,0,9055,-2372,1.3228,0,,0.9886
limit,0,0,limited,9,-16.0000,swapped,-45.1139,-25.4275,50.9992,51.1039,32.9957,32.2622,-15.2436,-5.3209,65633,125,3,40,16381,0,0,14572.2918,0,0,9064,-2365,1.3214,0,,1.0419
limit,0,0,limited,10,-16.0000,swapped,-44.9392,-25.3992,50.6583,50.2040,32.9762,32.2893,-15.2303,-5.3855,65574,-203,3,40,16381,0,0,15200.0290,0,0,9063,-2380,1.3232,0,,1.1626
limit,0,0,limited,11,-16.0000,swapped,-43.6900,-25.3575,49.1466,48.5815,32.9721,32.3260,-15.2273,-5.3614,65574,-24,5,40,16381,0,0,15665.3121,0,0,9065,-2382,1.3299,0,,1.1625
limit,0,0,limited,12,-16.0000,swapped,-44.6450,-25.3770,50.6304,50.4573,32.9683,32.1679,-15.2270,-5.2743,65406,51,4,40,16381,0,0,15483.8642,0,0,9057,-2376,1.3261,0,,1.1377
limit,0,0,limited,13,-16.0000,swapped,-43.8135,-25.2834,49.5231,49.0966,32.7511,31.9347,-15.2312,-5.2484,65437,36,5,40,16381,0,0,15964.5001,0,0,9051,-2372,1.3303,0,,1.1609
limit,0,0,limited,14,-16.0000,swapped,-45.1396,-25.4213,50.7712,50.5835,32.8896,32.2538,-15.2268,-5.2141,65608,170,3,40,16381,0,0,15055.3799,0,0,9059,-2362,1.3246,0,,1.1769
limit,0,0,limited,15,-16.0000,swapped,-44.3891,-25.3019,50.1748,50.0569,32.5462,31.9091,-15.2203,-5.3239,65372,-47,4,40,16381,0,0,15806.4903,0,0,9047,-2362,1.3247,0,,1.1520
limit,0,0,limited,16,-16.0000,swapped,-43.1270,-25.3695,49.3217,48.7566,32.9880,32.2666,-15.2230,-5.3383,65581,174,4,40,16372,9,3,16833.7070,0,0,9053,-2351,1.3244,0,,1.1907
limit,0,0,limited,17,-16.0000,swapped,-42.9784,-25.2469,48.1959,47.5914,32.5003,31.8868,-15.2175,-5.3052,65558,42,4,40,16376,5,2,17227.0583,0,0,9055,-2348,1.3283,0,,1.2084
limit,0,0,limited,18,-16.0000,swapped,-43.0781,-25.3187,48.5209,48.2515,32.7590,32.0868,-15.2180,-5.3469,65742,-21,4,40,16372,9,3,17147.7978,0,0,9069,-2353,1.3261,0,,1.2147
limit,0,0,limited,19,-16.0000,swapped,-43.5648,-25.2848,48.9954,48.5754,32.7253,32.0037,-15.2156,-5.4407,65182,-35,4,40,16373,8,2,16920.4362,0,0,9044,-2349,1.3245,0,,1.1491
limit,0,0,limited,20,-16.0000,swapped,-44.4476,-25.3383,50.1559,49.6972,32.7299,31.9096,-15.2199,-5.4524,65586,162,4,40,16381,0,0,15679.6043,0,0,9050,-2339,1.3258,0,,1.1440
limit,0,0,limited,21,-16.0000,swapped,-44.3109,-25.3568,49.9768,49.4484,32.7436,31.9763,-15.2135,-5.4701,65736,52,4,40,16381,0,0,15871.2959,0,0,9065,-2339,1.3278,0,,1.1767
limit,0,0,limited,22,-16.0000,swapped,-43.3162,-25.3871,49.4138,48.9211,32.9550,32.2201,-15.2130,-5.5190,65561,41,3,40,16372,9,3,17069.6710,0,0,9068,-2337,1.3225,0,,1.1375
limit,0,0,limited,23,-16.0000,swapped,-44.7437,-25.3305,50.0415,49.7311,32.8880,32.1799,-15.2183,-5.4786,65359,-232,3,40,16377,4,1,16610.5536,0,0,9052,-2350,1.3183,0,,1.0587
limit,1,0,limited,0,-16.0000,swapped,-23.5524,-23.5524,29.3649,30.4687,29.3649,30.4687,-17.1849,40.5586,62478,-2537,1,44,16381,0,0,11649.9734,0,1,9839,6948,1.1109,0,,3.3821
limit,1,0,limited,1,-16.0000,swapped,-29.1780,-23.4787,35.1083,35.8213,29.4882,30.5119,-17.1876,39.5939,63725,-1573,1,44,16381,0,0,12908.3388,0,0,9786,6734,1.2141,0,,1.0566
limit,1,0,limited,2,-16.0000,swapped,-34.3671,-23.4649,39.9721,40.8059,29.5268,30.5236,-17.0795,39.6926,64562,-1049,3,44,16381,0,0,14414.1185,0,0,9767,6606,1.3085,0,,1.0886
limit,1,0,limited,3,-16.0000,swapped,-39.0022,-23.4632,43.9406,45.2076,29.3577,30.5977,-16.9617,40.0966,65002,-415,4,40,16381,0,0,15673.5941,0,0,9748,6548,1.3761,0,,1.1072
limit,1,0,limited,4,-16.0000,swapped,-42.2072,-23.5158,47.1308,48.3283,29.4642,30.5964,-16.8694,40.5238,65330,-317,3,40,16377,4,1,16638.9214,0,0,9748,6514,1.4196,0,,1.0930
limit,1,0,limited,5,-16.0000,swapped,-42.1767,-23.4570,47.1710,48.8631,29.3603,30.5379,-16.8108,40.8320,65455,295,4,40,16368,13,4,16622.9796,0,0,9727,6532,1.4509,0,,1.0951
limit,1,0,limited,6,-16.0000,swapped,-41.0719,-23.3980,45.3695,47.1332,29.2680,30.4897,-16.7754,41.0470,65504,-317,5,40,16359,22,7,17981.2930,0,0,9740,6507,1.4739,0,,1.0811
limit,1,0,limited,7,-16.0000,swapped,-43.9833,-23.5316,48.8398,50.0100,29.5996,30.7630,-16.7491,41.1065,65394,-158,5,40,16381,0,0,15642.7774,0,0,9737,6488,1.4847,0,,1.0576
limit,1,0,limited,8,-16.0000,swapped,-43.5166,-23.5327,48.2197,49.5013,29.5181,30.7187,-16.7349,41.1787,65527,227,6,40,16377,4,1,16235.8623,0,0,9725,6505,1.4944,0,,1.0734
limit,1,0,limited,9,-16.0000,swapped,-42.5173,-23.5047,46.7286,48.3298,29.6352,30.8251,-16.7243,41.2630,65394,10,6,40,16364,17,5,17030.1606,0,0,9714,6499,1.5063,0,,1.0797
limit,1,0,limited,10,-16.0000,swapped,-43.3173,-23.5586,48.6107,49.1913,29.5907,30.6932,-16.7159,41.2672,65580,-116,5,40,16369,12,3,16691.8782,0,0,9723,6493,1.5073,0,,1.0760
limit,1,0,limited,11,-16.0000,swapped,-42.8865,-23.4842,47.4639,48.6947,29.3902,30.4469,-16.7119,41.2578,65534,-138,6,40,16365,16,4,17184.7779,0,0,9730,6483,1.5117,0,,1.0651
limit,1,0,limited,12,-16.0000,swapped,-43.8993,-23.5875,48.9678,49.6984,29.4747,30.7313,-16.7099,41.2897,65634,-51,4,40,16369,12,3,16341.7992,0,0,9740,6484,1.5070,0,,1.0959
limit,1,0,limited,13,-16.0000,swapped,-42.8800,-23.4070,47.7135,49.2061,29.2005,30.4229,-16.7090,41.3079,65646,-7,6,40,16373,8,2,17260.6957,0,0,9748,6489,1.5122,0,,1.1025
limit,1,0,limited,14,-16.0000,swapped,-41.9677,-23.5383,47.2528,48.3391,29.6107,30.7576,-16.7125,41.3421,65581,-299,5,40,16359,22,7,18151.8668,0,0,9766,6469,1.5070,0,,1.0739
limit,1,0,limited,15,-16.0000,swapped,-41.7452,-23.4530,46.1297,47.3703,29.1368,30.3719,-16.7172,41.3616,65475,208,6,40,16358,23,8,18438.4959,0,0,9751,6482,1.5087,0,,1.0588
limit,1,0,limited,16,-16.0000,swapped,-41.6505,-23.4864,46.5134,47.4273,29.4148,30.6374,-16.7241,41.4396,65297,63,6,40,16368,13,4,18451.9518,0,0,9730,6475,1.5095,0,,1.1345
limit,1,0,limited,17,-16.0000,swapped,-42.2127,-23.4955,47.1797,48.0760,29.3646,30.5206,-16.7204,41.4159,65924,-21,5,40,16362,19,7,18199.8932,0,0,9760,6493,1.5095,0,,1.1918
limit,1,0,limited,18,-16.0000,swapped,-43.3754,-23.4490,48.4520,49.4150,29.3733,30.3736,-16.7124,41.3876,65615,-259,5,40,16365,16,4,16958.4620,0,0,9779,6478,1.5050,0,,1.1765
limit,1,0,limited,19,-16.0000,swapped,-43.1616,-23.4474,48.1895,49.0460,29.4153,30.4503,-16.7228,41.3914,65231,-48,5,40,16361,20,5,17020.1477,0,0,9759,6459,1.5027,0,,1.1957
limit,1,0,limited,20,-16.0000,swapped,-42.1191,-23.5588,47.5585,48.4207,29.5718,30.6982,-16.7302,41.4368,65562,-14,5,40,16367,14,5,18265.8859,0,0,9762,6459,1.5030,0,,1.2044
limit,1,0,limited,21,-16.0000,swapped,-43.3025,-23.5167,48.0420,48.9992,29.4568,30.6540,-16.7236,41.4823,65801,226,5,40,16368,13,4,17928.3113,0,0,9771,6489,1.5024,0,,0.8907
limit,1,0,limited,22,-16.0000,swapped,-42.0978,-23.4242,47.2923,48.1850,29.2837,30.6650,-16.7204,41.4901,65449,157,6,40,16364,17,5,18651.7502,0,0,9757,6497,1.5023,0,,1.0426
limit,1,0,limited,23,-16.0000,swapped,-43.6649,-23.5250,48.8414,49.5148,29.6024,30.6148,-16.7290,41.4642,65591,-124,5,40,16377,4,1,17606.0337,0,0,9767,6491,1.5014,0,,0.9481
limit,2,0,limited,0,-16.0000,swapped,-27.5205,-27.5205,33.6255,30.6302,33.6255,30.6302,-14.6257,-114.1764,64142,3842,2,40,16381,0,0,12345.1533,0,1,7342,-3728,1.0227,0,,5.0636
limit,2,0,limited,1,-16.0000,swapped,-32.9300,-27.5866,39.3092,35.9470,33.7565,30.5570,-14.6258,-112.8484,64917,2172,1,40,16381,0,0,13195.2551,0,0,7369,-3589,1.0412,0,,1.1938
limit,2,0,limited,2,-16.0000,swapped,-37.7894,-27.5689,44.6005,41.1662,33.6180,30.5307,-14.5796,-113.0429,65257,1066,1,40,16381,0,0,13251.2231,0,0,7383,-3521,1.0548,0,,1.2026
limit,2,0,limited,3,-16.0000,swapped,-41.0489,-27.4425,48.5559,45.2739,33.5252,30.4991,-14.5388,-113.6173,65248,640,2,40,16381,0,0,14543.2540,0,0,7384,-3477,1.0636,0,,1.1933
limit,2,0,limited,4,-16.0000,swapped,-44.8829,-27.6855,54.7220,51.6269,33.8465,30.7035,-14.5052,-114.0379,65478,472,1,40,16381,0,0,12591.5054,0,0,7393,-3449,1.0643,0,,1.1721
limit,2,0,limited,5,-16.0000,swapped,-46.1117,-27.7373,56.5441,53.8207,33.8301,30.7190,-14.4772,-114.5040,65611,149,1,40,16381,0,0,13142.1277,0,0,7401,-3443,1.0646,0,,1.1594
limit,2,0,limited,6,-16.0000,swapped,-46.0510,-27.6038,55.5685,52.9464,33.8931,30.8152,-14.4611,-114.7227,65568,137,1,40,16381,0,0,13537.7668,0,0,7406,-3436,1.0649,0,,1.0550
limit,2,0,limited,7,-16.0000,swapped,-47.0988,-27.6075,58.1106,55.9243,33.7938,30.6425,-14.4564,-114.8129,65388,12,1,40,16381,0,0,13420.5399,0,0,7398,-3431,1.0607,0,,0.8414
limit,2,0,limited,8,-16.0000,swapped,-46.9099,-27.4930,56.7059,54.2756,33.6516,30.4413,-14.4570,-114.9163,65454,-36,1,40,16381,0,0,13778.0752,0,0,7392,-3431,1.0593,0,,0.8543
limit,2,0,limited,9,-16.0000,swapped,-48.0892,-27.6823,58.7037,56.5572,33.7116,30.7111,-14.4521,-114.9281,65547,174,1,40,16381,0,0,13171.3641,0,0,7397,-3422,1.0544,0,,0.9295
limit,2,0,limited,10,-16.0000,swapped,-47.8732,-27.4672,57.6355,55.5058,33.4511,30.4173,-14.4444,-115.0967,65491,-84,1,40,16381,0,0,13725.8746,0,0,7392,-3426,1.0522,0,,0.9227
limit,2,0,limited,11,-16.0000,swapped,-46.8514,-27.6104,55.9314,53.5639,33.8627,30.7249,-14.4438,-115.1096,65480,17,1,40,16381,0,0,14615.8123,0,0,7389,-3424,1.0514,0,,0.9330
limit,2,0,limited,12,-16.0000,swapped,-46.8746,-27.4708,54.5363,52.2353,33.4217,30.4331,-14.4402,-115.0423,65541,204,1,40,16381,0,0,15041.2601,0,0,7395,-3413,1.0510,0,,0.8869
limit,2,0,limited,13,-16.0000,swapped,-47.0538,-27.5011,55.0503,53.1457,33.6767,30.6175,-14.4397,-115.0525,65584,87,1,40,16381,0,0,14742.9856,0,0,7400,-3409,1.0496,0,,0.7988
limit,2,0,limited,14,-16.0000,swapped,-47.8415,-27.5695,55.8402,53.9497,33.6152,30.5082,-14.4360,-115.1866,65387,-142,1,40,16381,0,0,14601.2872,0,0,7388,-3413,1.0473,0,,0.9603
limit,2,0,limited,15,-16.0000,swapped,-48.9845,-27.5511,57.9890,55.9167,33.6439,30.4109,-14.4355,-115.2307,65581,17,1,40,16381,0,0,13701.0122,0,0,7391,-3413,1.0440,0,,0.8822
limit,2,0,limited,16,-16.0000,swapped,-49.1292,-27.5469,57.9414,55.9026,33.6688,30.4813,-14.4322,-115.2443,65582,44,1,40,16381,0,0,13723.9544,0,0,7395,-3412,1.0414,0,,0.7529
limit,2,0,limited,17,-16.0000,swapped,-48.0028,-27.6581,56.4604,54.5988,33.8008,30.6749,-14.4327,-115.2692,65494,52,1,40,16381,0,0,14918.5437,0,0,7394,-3408,1.0395,0,,0.7156
limit,2,0,limited,18,-16.0000,swapped,-49.3878,-27.5937,57.4265,55.6199,33.7307,30.6584,-14.4348,-115.1791,65547,-165,0,40,16381,0,0,14513.7198,0,0,7390,-3418,1.0367,0,,0.7423
limit,2,0,limited,19,-16.0000,swapped,-48.4596,-27.5178,56.3224,54.7789,33.5403,30.6160,-14.4297,-115.3498,65624,7,1,40,16381,0,0,14953.5844,0,0,7395,-3420,1.0356,0,,0.9980
limit,2,0,limited,20,-16.0000,swapped,-50.0742,-27.5774,58.5530,56.8780,33.8904,30.6108,-14.4344,-115.2221,65557,-3,0,40,16381,0,0,14268.6041,0,0,7396,-3421,1.0322,0,,0.9538
limit,2,0,limited,21,-16.0000,swapped,-50.0406,-27.5752,58.1196,55.8934,33.5644,30.4534,-14.4352,-115.2199,65645,34,0,40,16381,0,0,13707.8927,0,0,7403,-3422,1.0304,0,,0.9505
limit,2,0,limited,22,-16.0000,swapped,-50.0662,-27.6317,58.0577,55.9374,33.8189,30.5623,-14.4387,-115.2420,65611,125,0,40,16381,0,0,14250.9597,0,0,7411,-3417,1.0282,0,,1.0236
limit,2,0,limited,23,-16.0000,swapped,-49.3275,-27.5476,56.6918,54.8278,33.6998,30.6178,-14.4427,-115.2638,65494,-205,1,40,16381,0,0,14113.4122,0,0,7403,-3427,1.0274,0,,1.0769
limit,3,0,limited,0,-16.0000,swapped,-25.5136,-25.5136,28.7431,29.4475,28.7431,29.4475,-16.8159,165.7564,60944,987,0,44,16381,0,0,11865.6550,0,1,10776,-1176,1.1411,0,,2.9060
limit,3,0,limited,1,-16.0000,swapped,-30.8355,-25.5053,34.1915,34.7855,28.7819,29.4532,-16.8152,166.1876,63018,597,1,44,16381,0,0,13694.8202,0,0,10574,-1104,1.2892,0,,0.9576
limit,3,0,limited,2,-16.0000,swapped,-36.0465,-25.4847,39.3646,40.1307,28.6085,29.5433,-16.6547,166.1939,64034,391,1,44,16381,0,0,15377.7866,0,0,10456,-1060,1.4194,0,,0.7802
limit,3,0,limited,3,-16.0000,swapped,-40.4311,-25.5778,44.3211,44.8305,28.7174,29.5103,-16.4881,166.0711,64737,164,2,44,16373,8,2,17043.0934,0,0,10394,-1040,1.5206,0,,0.9076
limit,3,0,limited,4,-16.0000,swapped,-41.4199,-25.4674,46.3962,47.0262,28.6067,29.4614,-16.3596,165.9124,64991,246,2,44,16363,18,6,17559.3408,0,0,10353,-1016,1.6014,0,,0.9775
limit,3,0,limited,5,-16.0000,swapped,-40.2607,-25.3695,44.8087,45.5352,28.5302,29.4258,-16.2719,165.7928,65206,9,3,44,16326,55,19,19316.5095,0,0,10327,-1013,1.6600,0,,1.0566
limit,3,0,limited,6,-16.0000,swapped,-44.2545,-25.6331,49.4652,50.1508,28.8298,29.6615,-16.2036,165.7000,65298,52,3,44,16337,44,11,17182.3101,0,0,10309,-1007,1.6988,0,,0.8338
limit,3,0,limited,7,-16.0000,swapped,-43.2094,-25.6698,48.0377,48.7114,28.7842,29.6544,-16.1595,165.6229,65398,96,3,44,16330,51,18,18186.5060,0,0,10299,-998,1.7294,0,,0.9353
limit,3,0,limited,8,-16.0000,swapped,-41.0587,-25.6007,45.6397,46.0479,28.8943,29.7537,-16.1318,165.6106,65413,6,3,44,16282,99,33,19033.0983,0,0,10289,-997,1.7504,0,,1.1201
limit,3,0,limited,9,-16.0000,swapped,-42.7153,-25.6420,48.1899,48.1710,28.8102,29.5963,-16.1106,165.5927,65392,2,4,40,16316,65,20,18863.1964,0,0,10278,-996,1.7671,0,,1.0778
limit,3,0,limited,10,-16.0000,swapped,-41.1207,-25.4597,46.1452,46.2325,28.6387,29.3692,-16.1016,165.5722,65482,-35,3,40,16286,95,32,19421.8158,0,0,10274,-998,1.7811,0,,0.9255
limit,3,0,limited,11,-16.0000,swapped,-43.4066,-25.6795,48.7134,48.8406,28.6971,29.6437,-16.0879,165.5848,65540,3,3,40,16328,53,17,18616.1848,0,0,10274,-998,1.7880,0,,0.8710
limit,3,0,limited,12,-16.0000,swapped,-41.2907,-25.3843,46.5804,47.2006,28.4531,29.3464,-16.0817,165.5377,65569,19,3,40,16265,116,35,19569.2176,0,0,10277,-997,1.7911,0,,0.8960
limit,3,0,limited,13,-16.0000,swapped,-40.1838,-25.5750,46.0591,45.8965,28.8501,29.6809,-16.0791,165.5477,65531,-121,4,40,16303,78,24,20512.7357,0,0,10276,-1006,1.7942,0,,0.8230
limit,3,0,limited,14,-16.0000,swapped,-39.8332,-25.4317,44.7074,44.5894,28.4086,29.3402,-16.0788,165.5713,65523,133,4,40,16257,124,40,20821.2475,0,0,10276,-995,1.7975,0,,0.8589
limit,3,0,limited,15,-16.0000,swapped,-39.9047,-25.5307,45.1268,45.1199,28.6694,29.5661,-16.0808,165.5924,65476,0,3,42,16271,110,35,20607.5862,0,0,10271,-995,1.7956,0,,0.8170
limit,3,0,limited,16,-16.0000,swapped,-40.3051,-25.5353,45.4553,45.7001,28.6166,29.4497,-16.0772,165.5472,65623,-21,3,40,16278,103,34,20483.4266,0,0,10278,-997,1.7949,0,,1.1174
limit,3,0,limited,17,-16.0000,swapped,-41.6956,-25.4307,47.1462,47.4264,28.6210,29.3194,-16.0738,165.5358,65594,-118,3,40,16289,92,29,19388.0021,0,0,10282,-1007,1.7972,0,,1.2648
limit,3,0,limited,18,-16.0000,swapped,-41.3194,-25.4429,46.6563,46.7845,28.6628,29.3889,-16.0769,165.5288,65425,-15,3,40,16259,122,38,19441.4866,0,0,10273,-1007,1.7961,0,,0.8374
limit,3,0,limited,19,-16.0000,swapped,-40.2602,-25.5974,46.2125,46.4718,28.8143,29.6155,-16.0804,165.5500,65569,-11,3,40,16303,78,27,20647.7065,0,0,10276,-1008,1.7953,0,,0.8933
limit,3,0,limited,20,-16.0000,swapped,-41.8209,-25.5518,46.9694,47.0732,28.7041,29.5874,-16.0777,165.5948,65574,45,3,40,16311,70,22,20318.0812,0,0,10279,-1005,1.7969,0,,1.0489
limit,3,0,limited,21,-16.0000,swapped,-40.3290,-25.4886,45.8790,46.2460,28.5292,29.5692,-16.0759,165.5614,65543,43,4,42,16276,105,33,20814.3618,0,0,10280,-1002,1.7954,0,,0.8770
limit,3,0,limited,22,-16.0000,swapped,-42.2533,-25.5987,48.0276,48.3593,28.8511,29.5437,-16.0789,165.5823,65612,-62,3,44,16285,96,30,20067.6854,0,0,10285,-1007,1.7918,0,,1.0592
limit,3,0,limited,23,-16.0000,swapped,-41.5630,-25.4526,46.8465,46.7637,28.5427,29.3741,-16.0804,165.5681,65475,52,3,40,16266,115,37,19399.9543,0,0,10281,-1002,1.7939,0,,1.0777
