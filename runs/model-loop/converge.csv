scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
converge,0,0,normal,0,-16.0000,swapped,-25.3430,-25.3430,32.5909,32.0415,32.5909,32.0415,-15.5434,-4.5909,63465,2306,1,44,16381,0,0,12114.4946,0,1,9184,-2632,1.0807,0,,3.5347
converge,0,0,normal,1,-16.0000,swapped,-31.0049,-25.3618,38.1418,37.5538,32.8955,32.1057,-15.5432,-3.7991,64297,1286,1,44,16381,0,0,12248.0269,0,0,9123,-2517,1.1460,0,,0.9702
converge,0,0,normal,2,-16.0000,swapped,-36.1729,-25.3289,42.9299,42.2824,32.7433,31.9716,-15.4708,-3.8841,65008,634,1,44,16381,0,0,13128.3992,0,0,9098,-2463,1.2013,0,,1.0365
converge,0,0,normal,3,-16.0000,swapped,-40.3186,-25.3180,46.8628,45.9483,32.8964,32.0452,-15.3956,-4.2726,65347,586,2,40,16381,0,0,13921.6370,0,0,9096,-2419,1.2427,0,,0.9940
converge,0,0,normal,4,-16.0000,swapped,-41.8039,-25.2895,48.3674,47.2488,32.8781,32.0243,-15.3407,-4.5501,65352,584,4,40,16381,0,0,15069.2311,0,0,9094,-2375,1.2764,0,,1.0020
converge,0,0,normal,5,-16.0000,swapped,-43.3156,-25.3174,49.5275,48.7431,32.7003,32.1153,-15.3028,-4.8566,65361,77,4,40,16381,0,0,15490.3741,0,0,9083,-2366,1.2960,0,,1.0072
converge,0,0,normal,6,-16.0000,swapped,-44.1422,-25.2972,50.6993,49.8704,32.8748,32.0844,-15.2794,-5.1117,65495,87,4,40,16381,0,0,16378.7913,0,0,9082,-2359,1.3063,0,,1.0300
converge,0,0,normal,7,-16.0000,swapped,-43.4644,-25.3564,50.1750,49.2315,32.7447,32.0545,-15.2618,-5.2861,65388,-368,5,40,16381,0,0,16055.1943,0,0,9065,-2382,1.3140,0,,1.0333
converge,0,0,normal,8,-16.0000,swapped,-42.5732,-25.2478,48.3995,47.4262,32.5739,31.9482,-15.2553,-5.4038,65331,125,6,40,16381,0,0,17801.2649,0,0,9053,-2370,1.3244,0,,1.0283
converge,0,0,normal,9,-16.0000,swapped,-45.1097,-25.4275,50.9545,51.0514,32.9957,32.2622,-15.2422,-5.3264,65658,121,3,40,16381,0,0,14813.1210,0,0,9064,-2364,1.3206,0,,1.0453
converge,0,0,normal,10,-16.0000,swapped,-45.1115,-25.3992,50.8678,50.3507,32.9762,32.2893,-15.2282,-5.3939,65587,-204,3,40,16381,0,0,15535.1184,0,0,9064,-2379,1.3207,0,,1.0083
converge,0,0,normal,11,-16.0000,swapped,-43.9759,-25.3575,49.5409,48.8097,32.9721,32.3260,-15.2259,-5.3688,65581,-26,5,40,16381,0,0,16072.6903,0,0,9067,-2382,1.3261,0,,1.0669
converge,0,0,normal,12,-16.0000,swapped,-44.8548,-25.3770,50.9112,50.6245,32.9683,32.1679,-15.2266,-5.2810,65410,51,4,40,16381,0,0,15832.6294,0,0,9059,-2376,1.3208,0,,0.9474
converge,0,0,normal,13,-16.0000,swapped,-44.1166,-25.2834,49.9158,49.3501,32.7511,31.9347,-15.2316,-5.2539,65439,36,5,40,16381,0,0,16387.4368,0,0,9053,-2372,1.3244,0,,0.8849
converge,0,0,normal,14,-16.0000,swapped,-45.3713,-25.4213,51.0795,50.7827,32.8896,32.2538,-15.2281,-5.2181,65617,168,3,40,16381,0,0,15317.8733,0,0,9062,-2362,1.3180,0,,0.9698
converge,0,0,normal,15,-16.0000,swapped,-44.7315,-25.3019,50.5821,50.3336,32.5462,31.9091,-15.2215,-5.3265,65371,-49,4,40,16381,0,0,16189.7532,0,0,9050,-2362,1.3175,0,,0.9840
converge,0,0,normal,16,-16.0000,swapped,-43.7094,-25.3695,50.0260,49.2408,32.9880,32.2666,-15.2248,-5.3426,65514,191,6,40,16381,0,0,17519.3849,0,0,9052,-2348,1.3226,0,,0.8288
converge,0,0,normal,17,-16.0000,swapped,-43.6481,-25.2469,49.3370,48.5088,32.5003,31.8868,-15.2195,-5.3086,65543,43,6,40,16381,0,0,18184.3909,0,0,9053,-2345,1.3283,0,,0.8864
converge,0,0,normal,18,-16.0000,swapped,-43.7513,-25.3187,49.0908,48.8821,32.7590,32.0868,-15.2180,-5.3579,65712,-8,6,40,16381,0,0,18044.6769,0,0,9065,-2349,1.3293,0,,0.9465
converge,0,0,normal,19,-16.0000,swapped,-43.9374,-25.2848,49.3620,48.8768,32.7253,32.0037,-15.2142,-5.4537,65182,-29,5,40,16381,0,0,17765.0307,0,0,9040,-2345,1.3290,0,,1.1034
converge,0,0,normal,20,-16.0000,swapped,-44.4719,-25.3383,50.1111,49.6787,32.7299,31.9096,-15.2168,-5.4681,65625,150,5,40,16381,0,0,16127.2453,0,0,9049,-2336,1.3274,0,,1.0602
converge,0,0,normal,21,-16.0000,swapped,-44.4959,-25.3568,50.1635,49.5797,32.7436,31.9763,-15.2095,-5.4865,65758,38,5,40,16381,0,0,16351.2631,0,0,9065,-2337,1.3269,0,,1.5355
converge,0,0,normal,22,-16.0000,swapped,-44.1104,-25.3871,50.1097,49.5328,32.9550,32.2201,-15.2100,-5.5356,65516,58,5,40,16381,0,0,17917.1873,0,0,9065,-2333,1.3248,0,,1.1077
converge,0,0,normal,23,-16.0000,swapped,-45.0167,-25.3305,50.3971,49.9559,32.8880,32.1799,-15.2166,-5.4933,65378,-242,4,40,16381,0,0,17295.1541,0,0,9050,-2347,1.3201,0,,2.4794
converge,1,0,normal,0,-16.0000,swapped,-23.5524,-23.5524,29.3649,30.4687,29.3649,30.4687,-17.1849,40.5586,62478,-2537,1,44,16381,0,0,11649.9734,0,1,9839,6948,1.1109,0,,3.9584
converge,1,0,normal,1,-16.0000,swapped,-29.1780,-23.4787,35.1083,35.8213,29.4882,30.5119,-17.1876,39.5939,63725,-1573,1,44,16381,0,0,12908.3388,0,0,9786,6734,1.2141,0,,1.0435
converge,1,0,normal,2,-16.0000,swapped,-34.3671,-23.4649,39.9721,40.8059,29.5268,30.5236,-17.0795,39.6926,64562,-1049,3,44,16381,0,0,14414.1185,0,0,9767,6606,1.3085,0,,1.0511
converge,1,0,normal,3,-16.0000,swapped,-39.0022,-23.4632,43.9406,45.2076,29.3577,30.5977,-16.9617,40.0966,65002,-415,4,40,16381,0,0,15673.5941,0,0,9748,6548,1.3761,0,,0.9987
converge,1,0,normal,4,-16.0000,swapped,-42.3248,-23.5158,47.1835,48.4773,29.4642,30.5964,-16.8692,40.5239,65312,-332,4,40,16381,0,0,16761.1033,0,0,9748,6512,1.4216,0,,0.9844
converge,1,0,normal,5,-16.0000,swapped,-42.4468,-23.4570,47.3509,49.1413,29.3603,30.5379,-16.8103,40.8307,65424,257,6,40,16381,0,0,16792.0012,0,0,9727,6526,1.4570,0,,1.0459
converge,1,0,normal,6,-16.0000,swapped,-41.9246,-23.3980,45.8828,48.4136,29.2680,30.4897,-16.7738,41.0507,65463,-351,7,40,16381,0,0,18529.4968,0,0,9739,6496,1.4855,0,,1.0026
converge,1,0,normal,7,-16.0000,swapped,-43.8651,-23.5316,48.7447,49.8703,29.5996,30.7630,-16.7469,41.1220,65429,-121,5,40,16381,0,0,15894.7408,0,0,9737,6482,1.4917,0,,0.9965
converge,1,0,normal,8,-16.0000,swapped,-43.5701,-23.5327,48.2590,49.5955,29.5181,30.7187,-16.7310,41.2082,65536,235,6,40,16381,0,0,16544.5802,0,0,9725,6500,1.4990,0,,0.9925
converge,1,0,normal,9,-16.0000,swapped,-42.9729,-23.5047,47.1036,48.9574,29.6352,30.8251,-16.7206,41.2906,65382,-15,7,40,16381,0,0,17473.9944,0,0,9714,6491,1.5122,0,,1.0053
converge,1,0,normal,10,-16.0000,swapped,-43.4604,-23.5586,48.6990,49.4180,29.5907,30.6932,-16.7128,41.2930,65576,-118,6,40,16381,0,0,17119.1491,0,0,9723,6484,1.5136,0,,1.0496
converge,1,0,normal,11,-16.0000,swapped,-43.3056,-23.4842,47.8969,49.2778,29.3902,30.4469,-16.7080,41.2859,65535,-142,6,40,16381,0,0,17732.8796,0,0,9730,6473,1.5178,0,,1.0153
converge,1,0,normal,12,-16.0000,swapped,-43.9176,-23.5875,48.9971,49.7921,29.4747,30.7313,-16.7061,41.3223,65653,-35,5,40,16381,0,0,16684.2718,0,0,9740,6476,1.5123,0,,0.9987
converge,1,0,normal,13,-16.0000,swapped,-43.2757,-23.4070,48.1042,49.6721,29.2005,30.4229,-16.7044,41.3437,65671,7,7,40,16381,0,0,17781.6271,0,0,9750,6483,1.5153,0,,0.9908
converge,1,0,normal,14,-16.0000,swapped,-43.4169,-23.5383,48.4437,49.8156,29.6107,30.7576,-16.7078,41.3763,65547,-324,6,40,16381,0,0,18966.9694,0,0,9767,6459,1.5129,0,,1.0462
converge,1,0,normal,15,-16.0000,swapped,-43.1939,-23.4530,47.9814,49.3570,29.1368,30.3719,-16.7134,41.3928,65467,204,6,40,16381,0,0,19503.9911,0,0,9752,6471,1.5153,0,,1.0031
converge,1,0,normal,16,-16.0000,swapped,-43.3108,-23.4864,48.1035,49.2253,29.4148,30.6374,-16.7199,41.4754,65300,88,6,40,16381,0,0,19554.7364,0,0,9730,6466,1.5156,0,,1.0444
converge,1,0,normal,17,-16.0000,swapped,-43.4009,-23.4955,48.3982,49.5714,29.3646,30.5206,-16.7160,41.4580,65897,-31,6,40,16381,0,0,19119.9408,0,0,9758,6482,1.5180,0,,1.2567
converge,1,0,normal,18,-16.0000,swapped,-43.7280,-23.4490,48.6466,49.7525,29.3733,30.3736,-16.7080,41.4284,65635,-251,6,40,16381,0,0,17441.9195,0,0,9778,6468,1.5129,0,,1.1989
converge,1,0,normal,19,-16.0000,swapped,-43.6112,-23.4474,48.5387,49.5104,29.4153,30.4503,-16.7174,41.4327,65234,-39,6,40,16381,0,0,17613.3181,0,0,9757,6450,1.5106,0,,1.0740
converge,1,0,normal,20,-16.0000,swapped,-43.5869,-23.5588,48.5615,49.9250,29.5718,30.6982,-16.7244,41.4776,65583,-7,6,40,16381,0,0,19450.5783,0,0,9761,6452,1.5104,0,,2.0669
converge,1,0,normal,21,-16.0000,swapped,-44.0306,-23.5167,48.7177,50.0467,29.4568,30.6540,-16.7182,41.5190,65807,229,5,40,16381,0,0,18730.0327,0,0,9770,6483,1.5091,0,,2.2207
converge,1,0,normal,22,-16.0000,swapped,-43.4971,-23.4242,48.2947,49.8734,29.2837,30.6650,-16.7150,41.5218,65449,166,6,40,16381,0,0,19933.0010,0,0,9755,6491,1.5082,0,,2.0407
converge,1,0,normal,23,-16.0000,swapped,-44.0890,-23.5250,49.0061,50.1822,29.6024,30.6148,-16.7252,41.4893,65629,-103,5,40,16381,0,0,18274.9844,0,0,9767,6488,1.5045,0,,2.0931
converge,2,0,normal,0,-16.0000,swapped,-27.5205,-27.5205,33.6255,30.6302,33.6255,30.6302,-14.6257,-114.1764,64142,3842,2,40,16381,0,0,12345.1533,0,1,7342,-3728,1.0227,0,,6.5162
converge,2,0,normal,1,-16.0000,swapped,-32.9369,-27.5866,39.3229,35.9492,33.7565,30.5570,-14.6255,-112.8484,64918,2174,1,40,16381,0,0,13277.3463,0,0,7369,-3589,1.0410,0,,1.1179
converge,2,0,normal,2,-16.0000,swapped,-37.8105,-27.5689,44.6382,41.1774,33.6180,30.5307,-14.5793,-113.0423,65258,1068,1,40,16381,0,0,13333.6942,0,0,7383,-3521,1.0543,0,,0.7716
converge,2,0,normal,3,-16.0000,swapped,-41.1089,-27.4425,48.7118,45.3042,33.5252,30.4991,-14.5386,-113.6161,65250,643,2,40,16381,0,0,14746.3257,0,0,7384,-3477,1.0627,0,,0.8520
converge,2,0,normal,4,-16.0000,swapped,-44.9320,-27.6855,54.9027,51.6994,33.8465,30.7035,-14.5050,-114.0369,65485,473,1,40,16381,0,0,12650.1760,0,0,7394,-3449,1.0629,0,,0.8647
converge,2,0,normal,5,-16.0000,swapped,-46.1836,-27.7373,56.8777,53.9815,33.8301,30.7190,-14.4767,-114.5035,65612,148,1,40,16381,0,0,13236.8595,0,0,7402,-3443,1.0626,0,,0.8690
converge,2,0,normal,6,-16.0000,swapped,-46.1740,-27.6038,56.1495,53.1659,33.8931,30.8152,-14.4613,-114.7238,65572,135,1,40,16381,0,0,13661.8968,0,0,7408,-3436,1.0758,0,,1.1255
converge,2,0,normal,7,-16.0000,swapped,-47.1949,-27.6075,58.7122,56.1622,33.7938,30.6425,-14.4568,-114.8138,65386,8,1,40,16381,0,0,13551.8770,0,0,7400,-3432,1.0865,0,,0.9179
converge,2,0,normal,8,-16.0000,swapped,-47.0676,-27.4930,57.4817,54.5860,33.6516,30.4413,-14.4580,-114.9191,65452,-33,1,40,16381,0,0,13952.6685,0,0,7394,-3432,1.1017,0,,0.9196
converge,2,0,normal,9,-16.0000,swapped,-48.1905,-27.6823,59.3765,56.8427,33.7116,30.7111,-14.4539,-114.9307,65545,174,1,40,16381,0,0,13297.5271,0,0,7399,-3422,1.1096,0,,1.0624
converge,2,0,normal,10,-16.0000,swapped,-48.0523,-27.4672,58.5210,55.8881,33.4511,30.4173,-14.4462,-115.0971,65499,-91,1,40,16381,0,0,13915.5977,0,0,7395,-3426,1.1223,0,,1.0202
converge,2,0,normal,11,-16.0000,swapped,-47.0998,-27.6104,56.8390,53.9027,33.8627,30.7249,-14.4454,-115.1130,65477,9,1,40,16381,0,0,15004.4656,0,0,7392,-3424,1.1451,0,,0.9958
converge,2,0,normal,12,-16.0000,swapped,-47.1602,-27.4708,55.5874,52.5794,33.4217,30.4331,-14.4421,-115.0493,65544,195,1,40,16381,0,0,15625.1740,0,0,7398,-3413,1.1690,0,,0.7585
converge,2,0,normal,13,-16.0000,swapped,-47.3670,-27.5011,56.2087,53.5484,33.6767,30.6175,-14.4419,-115.0599,65589,77,1,40,16381,0,0,15307.9496,0,0,7403,-3410,1.1938,0,,0.8009
converge,2,0,normal,14,-16.0000,swapped,-48.2308,-27.5695,57.2115,54.5815,33.6152,30.5082,-14.4382,-115.1950,65397,-143,1,40,16381,0,0,15134.1436,0,0,7392,-3414,1.2143,0,,0.7596
converge,2,0,normal,15,-16.0000,swapped,-49.3631,-27.5511,59.3163,56.6453,33.6439,30.4109,-14.4381,-115.2361,65583,7,0,40,16381,0,0,14020.4707,0,0,7395,-3415,1.2207,0,,0.8947
converge,2,0,normal,16,-16.0000,swapped,-49.5847,-27.5469,59.5995,56.8034,33.6688,30.4813,-14.4357,-115.2510,65588,42,0,40,16381,0,0,14039.3511,0,0,7399,-3414,1.2207,0,,1.2507
converge,2,0,normal,17,-16.0000,swapped,-48.5295,-27.6581,58.0540,55.3244,33.8008,30.6749,-14.4366,-115.2710,65499,51,1,40,16381,0,0,15655.2969,0,0,7398,-3410,1.2207,0,,1.2002
converge,2,0,normal,18,-16.0000,swapped,-49.8641,-27.5937,59.1781,56.4835,33.7307,30.6584,-14.4392,-115.1788,65551,-167,0,40,16381,0,0,15016.5621,0,0,7395,-3420,1.2207,0,,1.5447
converge,2,0,normal,19,-16.0000,swapped,-49.0129,-27.5178,58.2622,55.7883,33.5403,30.6160,-14.4342,-115.3495,65619,0,1,40,16381,0,0,15638.3746,0,0,7400,-3422,1.2207,0,,1.7885
converge,2,0,normal,20,-16.0000,swapped,-50.5982,-27.5774,60.5639,58.1709,33.8904,30.6108,-14.4397,-115.2230,65556,-10,0,40,16381,0,0,14706.4022,0,0,7401,-3423,1.2207,0,,1.3374
converge,2,0,normal,21,-16.0000,swapped,-50.6927,-27.5752,60.3974,57.6234,33.5644,30.4534,-14.4405,-115.2204,65646,24,0,40,16381,0,0,14030.8801,0,0,7408,-3425,1.2207,0,,1.8989
converge,2,0,normal,22,-16.0000,swapped,-50.7455,-27.6317,60.0042,57.6153,33.8189,30.5623,-14.4442,-115.2453,65608,122,0,40,16381,0,0,14665.3367,0,0,7415,-3420,1.2207,0,,1.9312
converge,2,0,normal,23,-16.0000,swapped,-50.2036,-27.5476,58.5513,56.5010,33.6998,30.6178,-14.4482,-115.2624,65502,-203,0,40,16381,0,0,14509.9238,0,0,7408,-3431,1.2207,0,,1.3035
converge,3,0,normal,0,-16.0000,swapped,-25.5136,-25.5136,28.7431,29.4475,28.7431,29.4475,-16.8159,165.7564,60944,987,0,44,16381,0,0,11865.6550,0,1,10776,-1176,1.1411,0,,4.8899
converge,3,0,normal,1,-16.0000,swapped,-30.8355,-25.5053,34.1915,34.7855,28.7819,29.4532,-16.8152,166.1876,63018,597,1,44,16381,0,0,13694.8202,0,0,10574,-1104,1.2892,0,,1.0865
converge,3,0,normal,2,-16.0000,swapped,-36.0465,-25.4847,39.3646,40.1307,28.6085,29.5433,-16.6547,166.1939,64034,391,1,44,16381,0,0,15377.7866,0,0,10456,-1060,1.4194,0,,1.0946
converge,3,0,normal,3,-16.0000,swapped,-40.5438,-25.5778,44.3823,44.9231,28.7174,29.5103,-16.4881,166.0711,64708,171,2,44,16381,0,0,17043.0934,0,0,10391,-1040,1.5244,0,,0.9726
converge,3,0,normal,4,-16.0000,swapped,-42.1917,-25.4674,46.9381,47.7716,28.6067,29.4614,-16.3587,165.9109,64946,262,4,40,16381,0,0,17596.2351,0,0,10346,-1015,1.6115,0,,1.0213
converge,3,0,normal,5,-16.0000,swapped,-42.2038,-25.3695,46.3287,47.8852,28.5302,29.4258,-16.2687,165.7927,65090,52,5,40,16381,0,0,19611.0796,0,0,10311,-1007,1.6850,0,,0.7481
converge,3,0,normal,6,-16.0000,swapped,-44.9498,-25.6331,50.1396,50.9079,28.8298,29.6615,-16.1984,165.6969,65286,54,4,40,16381,0,0,17480.2285,0,0,10292,-1001,1.7268,0,,0.8708
converge,3,0,normal,7,-16.0000,swapped,-44.5234,-25.6698,49.4125,50.3737,28.7842,29.6544,-16.1488,165.6094,65365,103,5,40,16381,0,0,18576.1920,0,0,10279,-992,1.7623,0,,1.1272
converge,3,0,normal,8,-16.0000,swapped,-43.9012,-25.6007,48.2781,49.7913,28.8943,29.7537,-16.1164,165.5914,65317,30,6,40,16381,0,0,19692.1016,0,0,10262,-988,1.7955,0,,1.0233
converge,3,0,normal,9,-16.0000,swapped,-44.2912,-25.6420,49.8394,50.5975,28.8102,29.5963,-16.0932,165.5709,65408,-1,5,40,16381,0,0,19594.1063,0,0,10252,-987,1.8119,0,,1.0351
converge,3,0,normal,10,-16.0000,swapped,-44.0133,-25.4597,48.9268,50.2808,28.6387,29.3692,-16.0781,165.5432,65457,-33,5,40,16377,4,1,20393.1071,0,0,10246,-989,1.8285,0,,1.0479
converge,3,0,normal,11,-16.0000,swapped,-44.3866,-25.6795,49.8801,50.4332,28.6971,29.6437,-16.0650,165.5532,65586,-12,5,40,16381,0,0,19285.7171,0,0,10250,-990,1.8325,0,,1.0374
converge,3,0,normal,12,-16.0000,swapped,-43.8057,-25.3843,48.9550,50.5619,28.4531,29.3464,-16.0552,165.5032,65500,35,6,40,16377,4,1,20525.3491,0,0,10247,-987,1.8406,0,,1.0221
converge,3,0,normal,13,-16.0000,swapped,-43.4703,-25.5750,48.9027,49.7649,28.8501,29.6809,-16.0536,165.5161,65550,-133,5,40,16371,10,4,21868.8868,0,0,10247,-997,1.8430,0,,0.9952
converge,3,0,normal,14,-16.0000,swapped,-43.1991,-25.4317,48.1720,48.9889,28.4086,29.3402,-16.0505,165.5348,65501,132,6,40,16376,5,2,22393.5672,0,0,10245,-986,1.8503,0,,0.9697
converge,3,0,normal,15,-16.0000,swapped,-43.0316,-25.5307,48.2267,49.1588,28.6694,29.5661,-16.0523,165.5571,65475,8,5,40,16368,13,4,22410.2585,0,0,10240,-985,1.8504,0,,1.0067
converge,3,0,normal,16,-16.0000,swapped,-43.5593,-25.5353,48.9052,50.2370,28.6166,29.4497,-16.0474,165.5136,65619,-27,5,40,16368,13,4,22035.3943,0,0,10246,-988,1.8514,0,,1.1436
converge,3,0,normal,17,-16.0000,swapped,-43.9914,-25.4307,49.2926,50.4675,28.6210,29.3194,-16.0437,165.4996,65629,-128,5,40,16373,8,2,20313.0944,0,0,10252,-999,1.8507,0,,1.0792
converge,3,0,normal,18,-16.0000,swapped,-43.8741,-25.4429,49.3045,50.2414,28.6628,29.3889,-16.0459,165.4950,65426,-16,5,40,16377,4,1,20525.7836,0,0,10243,-999,1.8516,0,,0.9850
converge,3,0,normal,19,-16.0000,swapped,-43.3873,-25.5974,48.9623,49.9181,28.8143,29.6155,-16.0504,165.5203,65584,-12,5,40,16372,9,3,22341.6454,0,0,10247,-1000,1.8503,0,,1.0871
converge,3,0,normal,20,-16.0000,swapped,-44.1089,-25.5518,49.4075,50.2678,28.7041,29.5874,-16.0483,165.5663,65617,31,5,40,16373,8,2,21680.8989,0,0,10254,-998,1.8483,0,,1.7199
converge,3,0,normal,21,-16.0000,swapped,-43.4221,-25.4886,48.7960,49.9940,28.5292,29.5692,-16.0466,165.5347,65521,50,5,40,16376,5,2,22826.1228,0,0,10253,-994,1.8488,0,,2.0257
converge,3,0,normal,22,-16.0000,swapped,-44.0858,-25.5987,49.4448,50.4693,28.8511,29.5437,-16.0523,165.5548,65616,-76,5,40,16377,4,1,21291.2547,0,0,10259,-1001,1.8453,0,,2.3046
converge,3,0,normal,23,-16.0000,swapped,-44.1205,-25.4526,49.2758,50.4086,28.5427,29.3741,-16.0527,165.5420,65460,55,5,40,16377,4,1,20277.1278,0,0,10253,-996,1.8470,0,,2.4832
