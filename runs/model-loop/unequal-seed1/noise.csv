scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
noise,0,0,normal,0,-16.0000,swapped,-26.9332,-26.9332,33.9799,29.9562,33.9799,29.9562,-15.3755,-3.6166,64070,2064,1,44,16381,0,0,11806.3524,0,1,9060,-2576,1.0790,0,,5.1444
noise,1,1,normal,0,-16.0000,swapped,-24.6447,-24.6447,30.9078,28.4880,30.9078,28.4880,-17.3208,40.8062,61671,-2438,1,44,16381,0,0,12041.2501,0,1,9961,6980,1.1015,0,,7.1835
noise,2,2,normal,0,-16.0000,swapped,-28.7132,-28.7132,34.6494,28.4277,34.6494,28.4277,-14.5493,-112.6652,64397,3960,1,44,16381,0,0,12176.4307,0,1,7279,-3733,1.0345,0,,9.2977
noise,3,3,normal,0,-16.0000,swapped,-26.2731,-26.2731,30.0927,27.5201,30.0927,27.5201,-16.8261,166.0662,60884,1092,0,44,16381,0,0,12191.3442,0,1,10786,-1170,1.1421,0,,5.5615
noise,0,0,normal,1,-16.0000,swapped,-32.5409,-26.9964,39.6274,35.5039,34.3419,30.1104,-15.3767,-2.8917,64778,1162,1,44,16381,0,0,13119.0467,0,0,9030,-2481,1.1414,0,,1.3745
noise,1,1,normal,1,-16.0000,swapped,-30.1147,-24.4722,36.1033,33.7959,30.6147,28.5292,-17.3255,39.9095,63558,-1368,1,44,16381,0,0,13600.1424,0,0,9884,6771,1.2111,0,,1.6290
noise,2,2,normal,1,-16.0000,swapped,-34.4390,-28.9239,40.7402,34.0392,35.0813,28.5471,-14.5491,-111.3506,64967,2079,1,44,16381,0,0,11922.4708,0,0,7307,-3601,1.0575,0,,1.6239
noise,3,3,normal,1,-16.0000,swapped,-31.7873,-26.2130,35.4791,32.8774,29.8796,27.2820,-16.8296,166.4719,63009,629,0,44,16381,0,0,12881.3903,0,0,10584,-1096,1.2824,0,,2.1256
noise,0,0,normal,2,-16.0000,swapped,-37.8209,-27.0110,44.8213,40.3225,34.4143,29.9172,-15.3284,-3.0123,65242,745,1,44,16381,0,0,12835.3502,0,0,9024,-2424,1.1874,0,,1.3940
noise,1,1,normal,2,-16.0000,swapped,-35.5371,-24.4871,41.3376,38.9915,30.7714,28.4694,-17.1893,39.9426,64479,-726,2,44,16381,0,0,14777.6817,0,0,9842,6662,1.3056,0,,1.6818
noise,2,2,normal,2,-16.0000,swapped,-39.4901,-28.9244,46.2214,39.2280,34.9924,28.4399,-14.5093,-111.5949,65213,1287,1,44,16381,0,0,12768.1407,0,0,7324,-3520,1.0733,0,,2.0931
noise,3,3,normal,2,-16.0000,swapped,-36.9494,-26.1931,40.4768,37.8917,29.6924,27.1350,-16.6677,166.4707,64153,309,1,44,16381,0,0,14347.6820,0,0,10475,-1059,1.4142,0,,1.5035
noise,0,0,normal,3,-16.0000,swapped,-41.1511,-26.9980,48.1251,43.0262,34.2601,30.1077,-15.2766,-3.3712,65299,388,2,40,16381,0,0,14473.2815,0,0,9015,-2393,1.2247,0,,1.7873
noise,1,1,normal,3,-16.0000,swapped,-39.1992,-24.5168,44.5828,42.2595,30.7835,28.5224,-17.0559,40.2893,65061,-622,4,44,16381,0,0,16663.0909,0,0,9838,6591,1.3839,0,,2.2143
noise,2,2,normal,3,-16.0000,swapped,-43.5396,-28.9624,51.1131,43.9259,34.9529,28.5485,-14.4761,-112.0068,65383,578,1,40,16381,0,0,12925.5321,0,0,7331,-3484,1.0841,0,,1.8579
noise,3,3,normal,3,-16.0000,swapped,-41.0437,-26.2736,45.2189,42.7608,29.9221,27.5816,-16.4987,166.2976,64649,193,2,44,16381,0,0,15703.9314,0,0,10406,-1036,1.5271,0,,1.3456
noise,0,0,normal,4,-16.0000,swapped,-44.7592,-27.0675,52.3394,46.7177,34.3061,30.0827,-15.2399,-3.5247,65416,228,2,44,16381,0,0,13926.3184,0,0,9011,-2375,1.2455,0,,1.3085
noise,1,1,normal,4,-16.0000,swapped,-43.9891,-24.6587,49.1234,47.0111,31.0042,28.5908,-16.9502,40.6254,65272,-323,3,44,16381,0,0,15686.9913,0,0,9834,6554,1.4255,0,,1.5669
noise,2,2,normal,4,-16.0000,swapped,-45.0748,-28.7093,54.0362,46.0120,34.6863,28.3523,-14.4455,-112.6344,65413,388,1,40,16381,0,0,13934.8227,0,0,7334,-3459,1.0914,0,,1.9267
noise,3,3,normal,4,-16.0000,swapped,-44.8492,-26.3699,49.8062,46.1494,30.1718,27.4699,-16.3697,166.1593,64943,155,2,44,16381,0,0,16627.3270,0,0,10360,-1019,1.6096,0,,1.4690
noise,0,0,normal,5,-16.0000,swapped,-45.5606,-27.0085,53.1656,47.0415,34.1636,29.9435,-15.2109,-3.8578,65436,122,2,40,16381,0,0,14148.0211,0,0,9006,-2365,1.2605,0,,1.5368
noise,1,1,normal,5,-16.0000,swapped,-43.5281,-24.4720,48.3831,46.4427,30.7917,28.4740,-16.8846,40.9218,64944,-200,5,40,16381,0,0,16588.5654,0,0,9800,6509,1.4644,0,,1.2961
noise,2,2,normal,5,-16.0000,swapped,-47.8641,-28.9531,59.7140,51.7486,35.0681,28.4347,-14.4259,-113.0837,65539,158,1,40,16381,0,0,12451.6307,0,0,7338,-3450,1.0911,0,,1.2056
noise,3,3,normal,5,-16.0000,swapped,-45.4453,-26.4999,51.1938,47.9073,30.2620,27.6120,-16.2748,166.0615,65241,56,3,44,16381,0,0,17527.1675,0,0,10337,-1012,1.6748,0,,1.1364
noise,0,0,normal,6,-16.0000,swapped,-45.8277,-26.9673,53.6785,47.7681,34.0845,30.0291,-15.1968,-4.0718,65625,98,2,40,16381,0,0,14960.5049,0,0,9014,-2360,1.2695,0,,1.0637
noise,1,1,normal,6,-16.0000,swapped,-44.7347,-24.6546,49.3600,47.5613,30.7885,28.4486,-16.8397,41.1484,65822,40,4,44,16381,0,0,15672.3860,0,0,9819,6526,1.4924,0,,1.0967
noise,2,2,normal,6,-16.0000,swapped,-48.0682,-28.9429,59.9058,51.7287,35.0671,28.7415,-14.4128,-113.2744,65460,100,1,40,16381,0,0,13683.0483,0,0,7336,-3442,1.0905,0,,1.0658
noise,3,3,normal,6,-16.0000,swapped,-44.9648,-26.2014,50.1553,46.8647,29.8107,27.2982,-16.2091,165.9739,65150,50,4,44,16381,0,0,17668.9906,0,0,10307,-1005,1.7309,0,,1.1281
noise,0,0,normal,7,-16.0000,swapped,-46.7447,-27.0993,54.3192,48.7917,34.4921,30.0663,-15.1837,-4.1550,65532,52,2,40,16381,0,0,14523.9917,0,0,9015,-2356,1.2703,0,,1.3390
noise,1,1,normal,7,-16.0000,swapped,-44.6812,-24.5506,49.4838,47.4426,30.7632,28.2959,-16.7986,41.3014,65456,-60,4,40,16381,0,0,15352.1028,0,0,9816,6518,1.5050,0,,1.0970
noise,2,2,normal,7,-16.0000,swapped,-48.2997,-28.7959,59.6108,51.4907,34.7597,28.3947,-14.4044,-113.3622,65575,49,1,40,16381,0,0,13384.4030,0,0,7340,-3440,1.0896,0,,1.1982
noise,3,3,normal,7,-16.0000,swapped,-44.1924,-26.1501,49.2494,45.9858,29.7463,27.2667,-16.1667,165.9327,65337,42,6,40,16381,0,0,18976.3620,0,0,10292,-1000,1.7789,0,,1.4093
noise,0,0,normal,8,-16.0000,swapped,-46.9723,-26.9954,54.5467,49.0437,34.2150,30.0585,-15.1824,-4.1515,65425,55,2,40,16381,0,0,14407.8894,0,0,9008,-2350,1.2687,0,,1.4620
noise,1,1,normal,8,-16.0000,swapped,-43.8481,-24.5302,48.6176,47.0963,30.7535,28.4379,-16.7892,41.3797,65537,-128,6,40,16381,0,0,16220.5956,0,0,9823,6509,1.5198,0,,1.6200
noise,2,2,normal,8,-16.0000,swapped,-49.3233,-28.8825,61.4024,53.8590,34.8820,28.4265,-14.3992,-113.5033,65545,-87,0,40,16381,0,0,12852.1159,0,0,7338,-3445,1.0858,0,,1.9092
noise,3,3,normal,8,-16.0000,swapped,-45.4470,-26.5662,50.8105,47.6784,30.2322,27.6463,-16.1344,165.8649,65514,-18,4,44,16381,0,0,18581.6440,0,0,10290,-1001,1.7989,0,,1.0732
noise,0,0,normal,9,-16.0000,swapped,-46.6444,-26.9969,54.0550,48.4157,34.2539,29.9218,-15.1828,-4.2012,65298,-4,2,40,16381,0,0,14606.4041,0,0,8992,-2346,1.2701,0,,1.4862
noise,1,1,normal,9,-16.0000,swapped,-44.5344,-24.5788,49.2617,47.4130,30.7187,28.4048,-16.7849,41.4230,65457,7,5,43,16381,0,0,15275.7044,0,0,9817,6506,1.5234,0,,1.5111
noise,2,2,normal,9,-16.0000,swapped,-48.8930,-28.8065,59.3572,51.6208,34.7572,28.4115,-14.3963,-113.5771,65680,74,1,40,16381,0,0,14030.0721,0,0,7348,-3445,1.0826,0,,1.6247
noise,3,3,normal,9,-16.0000,swapped,-45.3496,-26.2730,50.8845,47.4974,30.0736,27.3284,-16.1087,165.8572,65419,27,4,44,16381,0,0,17856.0823,0,0,10281,-998,1.8157,0,,1.3943
noise,0,0,normal,10,-16.0000,swapped,-45.1352,-26.9682,52.1488,46.1482,34.3472,30.0283,-15.1799,-4.3146,65478,-50,3,40,16381,0,0,16166.2984,0,0,8987,-2348,1.2775,0,,1.4788
noise,1,1,normal,10,-16.0000,swapped,-43.7484,-24.6534,48.5831,46.5274,30.7918,28.5706,-16.7786,41.4794,65569,-26,6,40,16381,0,0,17613.0642,0,0,9821,6506,1.5279,0,,1.4908
noise,2,2,normal,10,-16.0000,swapped,-49.0507,-28.8720,59.3508,51.7096,34.9102,28.5310,-14.3955,-113.6856,65515,-28,1,40,16381,0,0,13459.4262,0,0,7346,-3446,1.0799,0,,1.3043
noise,3,3,normal,10,-16.0000,swapped,-45.6140,-26.2883,51.2182,47.7136,29.8548,27.3493,-16.0936,165.8603,65634,-2,4,44,16381,0,0,17952.6900,0,0,10289,-999,1.8236,0,,1.4276
noise,0,0,normal,11,-16.0000,swapped,-46.4431,-26.9984,53.3519,47.8599,34.2457,30.1071,-15.1674,-4.2962,65433,63,2,40,16381,0,0,15142.7372,0,0,8981,-2342,1.2766,0,,0.9687
noise,1,1,normal,11,-16.0000,swapped,-44.0302,-24.5173,48.9414,46.7809,30.7611,28.4508,-16.7768,41.4893,65570,-89,5,40,16381,0,0,16479.8554,0,0,9828,6501,1.5325,0,,1.0631
noise,2,2,normal,11,-16.0000,swapped,-49.2587,-28.8212,59.7342,51.8424,34.7996,28.3324,-14.3997,-113.6904,65376,202,0,40,16381,0,0,14025.5339,0,0,7342,-3430,1.0832,0,,1.3750
noise,3,3,normal,11,-16.0000,swapped,-44.0190,-26.1164,49.4138,46.5727,29.8780,27.3088,-16.0868,165.8213,65343,30,6,40,16373,8,2,20569.5123,0,0,10274,-995,1.8412,0,,1.0284
noise,0,0,noise,12,-16.0000,swapped,-44.3283,-26.9465,50.4671,44.4912,34.2559,30.1017,-15.1611,-4.2231,65489,6,5,40,16381,0,0,16613.5068,0,0,8978,-2341,1.2850,0,,1.1242
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9828,6501,1.5325,,,0.4376
noise,2,2,noise,12,-16.0000,swapped,-47.4922,-28.8158,57.3090,49.3358,35.0298,28.4149,-14.4006,-113.6575,65486,-3,1,40,16381,0,0,15195.6996,0,0,7339,-3429,1.1046,0,,1.5349
noise,3,3,noise,12,-16.0000,swapped,-44.8738,-26.2539,50.4251,46.9656,29.8888,27.4160,-16.0877,165.8054,65470,13,5,40,16381,0,0,19740.9044,0,0,10269,-993,1.8486,0,,1.4417
noise,0,0,noise,13,-16.0000,swapped,-45.9443,-27.0113,52.5625,46.8740,34.4184,29.8750,-15.1541,-4.3088,65550,14,3,40,16381,0,0,16127.6409,0,0,8979,-2340,1.2853,0,,1.2214
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9828,6501,1.5325,,,0.5393
noise,2,2,noise,13,-16.0000,swapped,-49.9919,-28.8297,60.3964,52.5078,34.7894,28.4053,-14.3959,-113.5408,65583,-106,0,40,16381,0,0,13552.4236,0,0,7339,-3436,1.1149,0,,1.7732
noise,3,3,noise,13,-16.0000,swapped,-44.8670,-26.3484,50.2679,47.0163,30.0148,27.4510,-16.0766,165.8113,65595,-16,5,40,16381,0,0,19460.3025,0,0,10274,-995,1.8516,0,,1.3018
noise,0,0,noise,14,-16.0000,swapped,-46.0361,-26.9224,52.8801,47.6490,34.2202,29.8834,-15.1474,-4.3357,65604,26,3,40,16381,0,0,15396.8562,0,0,8984,-2339,1.2813,0,,1.3354
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9828,6501,1.5325,,,0.5057
noise,2,2,noise,14,-16.0000,swapped,-50.5204,-28.9626,60.8979,53.3879,34.9613,28.4821,-14.3912,-113.9184,65627,-68,0,40,16381,0,0,13404.1254,0,0,7342,-3442,1.1240,0,,1.2057
noise,3,3,noise,14,-16.0000,swapped,-44.6865,-26.2287,50.3901,46.9794,30.0247,27.2103,-16.0745,165.8020,65500,-9,5,40,16381,0,0,18945.2425,0,0,10271,-995,1.8602,0,,1.3288
noise,0,0,noise,15,-16.0000,swapped,-46.6231,-27.0042,53.0149,47.6442,34.1689,29.9601,-15.1458,-4.2693,65511,13,2,40,16381,0,0,15219.1650,0,0,8983,-2338,1.2774,0,,1.1901
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9828,6501,1.5325,,,0.5679
noise,2,2,noise,15,-16.0000,swapped,-51.5751,-29.0811,62.7843,55.7218,35.0171,28.6181,-14.3891,-113.6935,65569,-101,0,40,16381,0,0,12885.6445,0,0,7341,-3448,1.1277,0,,1.2452
noise,3,3,noise,15,-16.0000,swapped,-45.0232,-26.3678,50.8842,47.0519,29.9311,27.3939,-16.0707,165.8268,65656,-40,4,40,16381,0,0,18553.1376,0,0,10280,-999,1.8572,0,,1.5727
noise,0,0,return,16,-16.0000,swapped,-46.7255,-26.9235,53.5421,48.3246,34.2308,29.8890,-15.1472,-4.3300,65626,22,2,40,16381,0,0,14997.5755,0,0,8990,-2338,1.2768,0,,1.1184
noise,1,1,return,12,-16.0000,swapped,-43.6693,-24.5472,48.4977,46.2645,30.7108,28.4080,-16.7736,41.5118,65715,-17,6,40,16381,0,0,17174.4578,0,0,9842,6509,1.5357,0,,1.1125
noise,2,2,return,16,-16.0000,swapped,-48.5250,-28.6844,56.9910,49.4743,34.6747,28.3852,-14.3955,-113.7373,65521,155,1,40,16381,0,0,14665.9055,0,0,7344,-3439,1.1510,0,,1.6864
noise,3,3,return,16,-16.0000,swapped,-44.9419,-26.2919,50.4811,47.0822,29.9861,27.3182,-16.0689,165.8100,65485,-7,5,40,16381,0,0,19315.4592,0,0,10276,-999,1.8563,0,,1.1327
noise,0,0,return,17,-16.0000,swapped,-46.9226,-27.0431,53.2945,48.1259,34.1360,30.0538,-15.1475,-4.3168,65595,-171,2,40,16381,0,0,15005.0833,0,0,8991,-2351,1.2721,0,,1.4204
noise,1,1,return,13,-16.0000,swapped,-44.3727,-24.6171,49.5185,47.2376,30.8839,28.6313,-16.7756,41.5352,65546,2,5,40,16381,0,0,15919.4795,0,0,9843,6510,1.5290,0,,1.3219
noise,2,2,return,17,-16.0000,swapped,-51.1155,-28.8021,60.7416,53.2519,34.9356,28.6129,-14.3938,-113.6201,65548,-56,0,40,16381,0,0,13889.8002,0,0,7343,-3442,1.1600,0,,1.4555
noise,3,3,return,17,-16.0000,swapped,-45.2794,-26.3502,51.1454,47.6629,29.8510,27.2844,-16.0722,165.8316,65556,-32,4,40,16381,0,0,19964.3651,0,0,10277,-1002,1.8510,0,,1.2507
noise,0,0,return,18,-16.0000,swapped,-45.6381,-26.9140,51.7204,45.8553,34.0348,29.6102,-15.1516,-4.3360,65623,63,4,40,16381,0,0,16530.4106,0,0,8998,-2348,1.2769,0,,1.0851
noise,1,1,return,14,-16.0000,swapped,-44.2083,-24.5846,49.1713,46.7734,30.7357,28.3606,-16.7790,41.5473,65912,126,5,40,16381,0,0,16584.2084,0,0,9865,6538,1.5272,0,,1.1107
noise,2,2,return,18,-16.0000,swapped,-51.9980,-28.9461,62.8239,55.9135,34.9414,28.4363,-14.3954,-113.6939,65541,-28,0,40,16381,0,0,13019.7061,0,0,7343,-3444,1.1657,0,,1.5560
noise,3,3,return,18,-16.0000,swapped,-43.7303,-26.1385,49.0133,45.3094,29.8360,27.3425,-16.0747,165.8274,65489,56,4,40,16371,10,4,22695.4200,0,0,10274,-997,1.8556,0,,1.1310
noise,0,0,return,19,-16.0000,swapped,-45.4200,-26.8872,52.0866,46.2055,34.0299,29.9227,-15.1544,-4.2972,65423,-30,4,40,16381,0,0,15652.9818,0,0,8990,-2348,1.2792,0,,1.1277
noise,1,1,return,15,-16.0000,swapped,-43.5424,-24.5886,48.0383,46.5322,30.8175,28.5064,-16.7844,41.5599,65394,-72,6,40,16381,0,0,19141.6186,0,0,9858,6525,1.5273,0,,1.1073
noise,2,2,return,19,-16.0000,swapped,-51.5259,-28.9483,61.6493,53.7214,34.9445,28.5856,-14.3941,-113.6827,65529,1,0,40,16381,0,0,13635.5280,0,0,7343,-3444,1.1760,0,,1.0605
noise,3,3,return,19,-16.0000,swapped,-44.6128,-26.2397,50.1598,46.7772,29.9266,27.3846,-16.0740,165.7920,65324,70,5,40,16377,4,1,20150.3242,0,0,10258,-990,1.8611,0,,1.0113
noise,0,0,return,20,-16.0000,swapped,-45.9323,-27.0410,52.8670,47.1927,34.3855,29.9824,-15.1593,-4.3932,65539,73,3,40,16381,0,0,15639.0057,0,0,8992,-2343,1.2798,0,,1.0377
noise,1,1,return,16,-16.0000,swapped,-44.4953,-24.6870,49.1259,47.3578,31.1634,28.7026,-16.8002,41.5288,65400,198,4,40,16381,0,0,16432.8077,0,0,9838,6533,1.5173,0,,1.2018
noise,2,2,return,20,-16.0000,swapped,-50.7938,-28.7289,59.9285,51.5874,34.6318,28.1548,-14.3976,-113.5910,65607,-77,0,40,16381,0,0,13953.9523,0,0,7345,-3450,1.1902,0,,1.3497
noise,3,3,return,20,-16.0000,swapped,-45.6181,-26.4618,51.7445,48.0575,30.1326,27.7252,-16.0704,165.8030,65631,-43,3,44,16381,0,0,17319.6834,0,0,10265,-994,1.8527,0,,1.5393
noise,0,0,return,21,-16.0000,swapped,-46.6914,-27.0374,53.0753,47.9678,34.2670,30.0068,-15.1583,-4.2967,65434,-5,2,40,16381,0,0,14967.8508,0,0,8985,-2341,1.2759,0,,1.9102
noise,1,1,return,17,-16.0000,swapped,-44.6499,-24.6759,49.3305,47.2949,30.9128,28.6399,-16.8006,41.5297,65421,-30,5,40,16381,0,0,17185.5174,0,0,9831,6525,1.5184,0,,1.5367
noise,2,2,return,21,-16.0000,swapped,-52.1850,-28.8712,61.9350,54.2227,34.5965,28.4611,-14.3982,-113.5190,65535,9,0,40,16381,0,0,13133.9585,0,0,7345,-3449,1.1979,0,,0.9558
noise,3,3,return,21,-16.0000,swapped,-44.9468,-26.2592,50.5325,47.2021,29.9324,27.3779,-16.0631,165.8220,65592,-6,5,40,16377,4,1,20757.2661,0,0,10269,-995,1.8597,0,,1.0980
noise,0,0,return,22,-16.0000,swapped,-46.3250,-26.9694,52.9478,47.2833,34.3176,29.8822,-15.1581,-4.2907,65543,-44,3,40,16381,0,0,15787.4986,0,0,8985,-2344,1.2760,0,,0.9931
noise,1,1,return,18,-16.0000,swapped,-43.9567,-24.5119,48.7390,46.8487,30.5436,28.4229,-16.8011,41.4899,65691,-48,6,40,16381,0,0,17294.0386,0,0,9845,6529,1.5296,0,,0.9803
noise,2,2,return,22,-16.0000,swapped,-50.1060,-28.7798,58.9539,51.1655,34.8878,28.4299,-14.4033,-113.6644,65502,91,1,40,16381,0,0,15272.0716,0,0,7346,-3443,1.2170,0,,1.0203
noise,3,3,return,22,-16.0000,swapped,-44.9496,-26.2203,50.4117,47.4876,29.7923,27.4521,-16.0634,165.8220,65591,10,5,40,16372,9,3,20288.6240,0,0,10273,-995,1.8662,0,,1.2901
noise,0,0,return,23,-16.0000,swapped,-45.8590,-26.8912,52.5502,47.2365,34.1129,29.6594,-15.1534,-4.2803,65735,-14,4,40,16381,0,0,17277.7691,0,0,8998,-2349,1.2760,0,,1.4350
noise,1,1,return,19,-16.0000,swapped,-43.8216,-24.5377,48.5203,46.5684,30.5653,28.3618,-16.7925,41.4875,65391,-80,6,40,16381,0,0,16882.8671,0,0,9838,6516,1.5321,0,,1.1771
noise,2,2,return,23,-16.0000,swapped,-51.5724,-28.7605,62.4040,55.1135,34.6646,28.3568,-14.4022,-113.6427,65546,13,0,40,16381,0,0,14359.7571,0,0,7347,-3442,1.2207,0,,1.0737
noise,3,3,return,23,-16.0000,swapped,-45.1336,-26.2590,51.0393,47.4876,29.9146,27.3923,-16.0638,165.7993,65550,-30,4,40,16381,0,0,18863.4169,0,0,10274,-997,1.8629,0,,1.5152
noise,0,0,return,24,-16.0000,swapped,-46.7796,-26.9062,53.1567,47.5294,34.1088,29.7448,-15.1512,-4.3822,65387,-80,2,40,16381,0,0,15048.9794,0,0,8986,-2352,1.2725,0,,1.0042
noise,1,1,return,20,-16.0000,swapped,-44.0281,-24.4703,48.9320,47.0001,30.5739,28.3593,-16.7971,41.4852,65427,26,5,40,16381,0,0,17708.8916,0,0,9829,6513,1.5321,0,,0.9887
noise,2,2,return,24,-16.0000,swapped,-52.3418,-29.0750,62.1533,54.7744,35.1637,28.6689,-14.3993,-113.6631,65560,-116,0,40,16381,0,0,13875.2500,0,0,7345,-3449,1.2207,0,,1.0613
noise,3,3,return,24,-16.0000,swapped,-44.9386,-26.2049,50.4353,47.1231,29.7785,27.1784,-16.0699,165.8224,65707,16,4,40,16372,9,3,20966.6341,0,0,10288,-997,1.8628,0,,1.2315
noise,0,0,return,25,-16.0000,swapped,-47.4093,-27.1642,53.7709,48.9326,34.5421,30.0777,-15.1602,-4.4749,65817,2,2,40,16381,0,0,15361.6062,0,0,9005,-2357,1.2676,0,,1.0808
noise,1,1,return,21,-16.0000,swapped,-43.8486,-24.4992,48.5665,46.8203,30.6265,28.3627,-16.7898,41.4984,65441,-44,6,40,16381,0,0,19163.7713,0,0,9824,6505,1.5361,0,,1.0984
noise,2,2,return,25,-16.0000,swapped,-50.8043,-28.7992,60.4423,51.8824,34.7740,28.4712,-14.4018,-113.7324,65487,32,0,40,16381,0,0,14488.4195,0,0,7343,-3446,1.2207,0,,1.1076
noise,3,3,return,25,-16.0000,swapped,-45.3982,-26.2814,51.5664,47.6336,29.8502,27.1688,-16.0677,165.8043,65478,-33,4,40,16381,0,0,17858.8646,0,0,10283,-999,1.8552,0,,1.0213
noise,0,0,return,26,-16.0000,swapped,-47.2639,-26.9943,53.2270,48.2515,34.1820,29.9586,-15.1549,-4.2146,65351,25,2,40,16381,0,0,15219.9515,0,0,8993,-2352,1.2621,0,,1.0732
noise,1,1,return,22,-16.0000,swapped,-44.3699,-24.6391,49.3443,46.8002,30.9526,28.5177,-16.7843,41.5219,65617,71,5,40,16381,0,0,17149.8940,0,0,9827,6514,1.5337,0,,1.0743
noise,2,2,return,26,-16.0000,swapped,-53.5345,-28.8604,64.0157,57.1435,34.8090,28.3973,-14.4011,-113.6152,65545,3,0,40,16381,0,0,12422.9763,0,0,7344,-3446,1.2207,0,,1.0406
noise,3,3,return,26,-16.0000,swapped,-45.4139,-26.2990,51.6239,47.6983,30.0170,27.4138,-16.0764,165.8333,65593,18,4,40,16381,0,0,19474.5579,0,0,10288,-998,1.8557,0,,0.9179
noise,0,0,return,27,-16.0000,swapped,-46.1350,-26.9300,52.1686,46.6076,34.1331,30.0184,-15.1658,-4.2721,65593,57,3,40,16381,0,0,16142.4717,0,0,8998,-2349,1.2653,0,,0.8921
noise,1,1,return,23,-16.0000,swapped,-44.5140,-24.6179,49.4718,46.9233,30.7245,28.3501,-16.7780,41.5126,65758,63,5,40,16381,0,0,17903.4986,0,0,9840,6530,1.5332,0,,1.0702
noise,2,2,return,27,-16.0000,swapped,-53.1964,-28.9284,63.2769,55.4388,34.9448,28.5758,-14.4017,-113.6255,65505,53,0,40,16381,0,0,13418.5815,0,0,7344,-3442,1.2207,0,,0.9523
noise,3,3,return,27,-16.0000,swapped,-45.1033,-26.1705,50.8530,47.3000,29.8311,27.2544,-16.0780,165.8084,65423,-43,5,40,16381,0,0,19709.1894,0,0,10279,-1000,1.8594,0,,1.0753
