scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
limit,0,0,limited,0,-16.0000,swapped,-26.9332,-26.9332,33.9799,29.9562,33.9799,29.9562,-15.3755,-3.6166,64070,2064,1,44,16381,0,0,11806.3524,0,1,9060,-2576,1.0790,0,,1.9778
limit,0,0,limited,1,-16.0000,swapped,-32.5925,-27.0218,39.6374,35.4918,34.3175,30.0174,-15.3750,-2.8735,64710,1107,1,44,16381,0,0,12208.7340,0,0,9025,-2483,1.1409,0,,1.0149
limit,0,0,limited,2,-16.0000,swapped,-37.8666,-27.0230,44.8519,40.4850,34.2262,30.0089,-15.3237,-2.9701,65090,626,1,44,16381,0,0,12582.3935,0,0,9006,-2431,1.1854,0,,0.9710
limit,0,0,limited,3,-16.0000,swapped,-41.9392,-26.9864,49.1337,44.1807,34.2821,30.0081,-15.2743,-3.2892,65354,536,1,44,16381,0,0,13481.8908,0,0,9003,-2391,1.2202,0,,0.8454
limit,0,0,limited,4,-16.0000,swapped,-43.3741,-26.9309,50.7035,44.8114,34.2415,29.9363,-15.2350,-3.5883,65334,267,2,40,16381,0,0,14214.6810,0,0,8994,-2369,1.2505,0,,0.9946
limit,0,0,limited,5,-16.0000,swapped,-44.4952,-26.9620,51.9195,45.8874,34.1035,30.0578,-15.2034,-3.8816,65537,163,3,40,16381,0,0,14859.3527,0,0,8997,-2358,1.2680,0,,1.0934
limit,0,0,limited,6,-16.0000,swapped,-46.4220,-26.9942,54.2804,48.8043,34.4169,29.9788,-15.1835,-3.9959,65538,65,2,40,16381,0,0,14990.8640,0,0,8998,-2354,1.2719,0,,0.8786
limit,0,0,limited,7,-16.0000,swapped,-45.5183,-26.9564,53.3159,47.6085,34.1186,29.9741,-15.1755,-4.1248,65328,-41,3,40,16381,0,0,14469.0152,0,0,8983,-2353,1.2780,0,,0.9177
limit,0,0,limited,8,-16.0000,swapped,-43.9989,-26.8603,50.8407,44.8123,34.0224,29.8390,-15.1731,-4.2330,65686,113,3,40,16377,4,1,16260.6653,0,0,8995,-2348,1.2857,0,,0.8970
limit,0,0,limited,9,-16.0000,swapped,-46.8136,-27.0557,53.9215,49.1158,34.3420,30.0708,-15.1616,-4.2717,65462,39,2,40,16381,0,0,13906.7012,0,0,8991,-2344,1.2794,0,,0.9876
limit,0,0,limited,10,-16.0000,swapped,-46.4662,-27.0447,53.5494,48.2120,34.3460,30.1040,-15.1579,-4.2848,65704,-17,2,40,16381,0,0,14200.8801,0,0,9002,-2348,1.2808,0,,1.0505
limit,0,0,limited,11,-16.0000,swapped,-45.4661,-27.0118,51.9207,46.2038,34.3687,30.1976,-15.1559,-4.3043,65276,-5,3,40,16381,0,0,14975.5231,0,0,8984,-2344,1.2841,0,,0.7718
limit,0,0,limited,12,-16.0000,swapped,-47.0214,-27.0789,54.0267,49.3765,34.5219,30.0435,-15.1598,-4.3458,65719,32,2,40,16381,0,0,14231.6533,0,0,8997,-2345,1.2780,0,,0.8223
limit,0,0,limited,13,-16.0000,swapped,-46.1522,-26.9363,52.9095,47.3359,34.1454,29.9278,-15.1566,-4.3631,65717,-30,3,40,16381,0,0,15189.8104,0,0,9009,-2350,1.2792,0,,0.8695
limit,0,0,limited,14,-16.0000,swapped,-47.3799,-27.1010,54.0443,49.1620,34.4083,30.1252,-15.1583,-4.2944,65465,-68,2,40,16381,0,0,14444.6098,0,0,9003,-2353,1.2689,0,,0.7084
limit,0,0,limited,15,-16.0000,swapped,-46.2570,-26.8997,52.8955,47.4109,33.9403,29.8734,-15.1652,-4.3478,65496,19,2,40,16381,0,0,15491.0568,0,0,9001,-2351,1.2700,0,,0.8597
limit,0,0,limited,16,-16.0000,swapped,-45.5705,-27.0318,52.7293,47.1337,34.3823,30.1933,-15.1682,-4.3266,65396,16,3,40,16381,0,0,15607.8762,0,0,8992,-2347,1.2718,0,,0.7173
limit,0,0,limited,17,-16.0000,swapped,-45.0734,-26.8351,51.2107,45.4480,33.9169,29.8787,-15.1666,-4.1543,65447,51,2,40,16377,4,1,16390.6882,0,0,8987,-2342,1.2732,0,,0.8479
limit,0,0,limited,18,-16.0000,swapped,-45.4352,-26.9456,52.0391,46.4320,34.2445,29.9697,-15.1646,-4.3733,65592,52,2,40,16377,4,1,16022.0968,0,0,8992,-2339,1.2743,0,,0.7321
limit,0,0,limited,19,-16.0000,swapped,-46.3448,-26.9577,52.9093,47.4962,34.2834,29.9225,-15.1571,-4.2444,65608,-42,3,40,16381,0,0,15417.8925,0,0,8996,-2343,1.2748,0,,0.7216
limit,0,0,limited,20,-16.0000,swapped,-46.7128,-26.9317,53.4490,48.0171,34.1530,29.8138,-15.1551,-4.3454,65505,-15,2,40,16381,0,0,14446.0019,0,0,8994,-2343,1.2716,0,,0.7480
limit,0,0,limited,21,-16.0000,swapped,-47.0282,-26.9799,53.6067,48.1577,34.1491,29.9374,-15.1565,-4.3863,65600,10,2,40,16381,0,0,14538.5574,0,0,8999,-2343,1.2692,0,,0.7663
limit,0,0,limited,22,-16.0000,swapped,-45.4220,-27.0102,52.3571,46.7736,34.3474,30.1103,-15.1612,-4.3433,65473,-60,3,40,16381,0,0,15669.5764,0,0,8994,-2346,1.2740,0,,0.7975
limit,0,0,limited,23,-16.0000,swapped,-46.7571,-26.9964,52.8227,47.7294,34.3419,30.1104,-15.1623,-4.2884,65539,-94,2,40,16381,0,0,15853.0892,0,0,8993,-2353,1.2679,0,,0.8391
limit,1,0,limited,0,-16.0000,swapped,-24.6594,-24.6594,30.7303,28.5013,30.7303,28.5013,-17.3240,40.8244,62083,-2307,1,44,16381,0,0,11222.4062,0,1,9989,7016,1.1006,0,,2.8091
limit,1,0,limited,1,-16.0000,swapped,-30.2855,-24.5591,36.4097,33.8503,30.7627,28.4535,-17.3268,39.8288,63405,-1464,1,44,16381,0,0,12516.9655,0,0,9905,6790,1.1993,0,,0.9062
limit,1,0,limited,2,-16.0000,swapped,-35.4195,-24.5180,41.1827,38.8295,30.7871,28.4410,-17.2076,39.8930,64574,-778,2,44,16381,0,0,13861.8271,0,0,9873,6681,1.2959,0,,0.9219
limit,1,0,limited,3,-16.0000,swapped,-39.9028,-24.5049,45.1070,43.0550,30.6750,28.5396,-17.0709,40.2748,64789,-517,3,44,16381,0,0,15243.8645,0,0,9843,6604,1.3696,0,,0.9312
limit,1,0,limited,4,-16.0000,swapped,-44.0440,-24.6447,49.0806,47.0769,30.9078,28.4880,-16.9701,40.6162,65221,-343,3,44,16381,0,0,15763.7738,0,0,9837,6562,1.4150,0,,0.9138
limit,1,0,limited,5,-16.0000,swapped,-43.4061,-24.4942,48.4857,46.7587,30.6472,28.4598,-16.9022,40.9064,65438,-167,5,44,16381,0,0,15695.9809,0,0,9838,6545,1.4582,0,,0.9166
limit,1,0,limited,6,-16.0000,swapped,-42.2025,-24.4533,46.8835,44.8169,30.6375,28.3953,-16.8575,41.1250,65142,-218,5,40,16367,14,5,17667.2546,0,0,9819,6509,1.4833,0,,0.9214
limit,1,0,limited,7,-16.0000,swapped,-44.6516,-24.5508,49.3659,47.5022,30.8868,28.5887,-16.8276,41.2778,65641,-61,4,44,16381,0,0,15168.9198,0,0,9830,6510,1.5000,0,,0.9446
limit,1,0,limited,8,-16.0000,swapped,-43.9869,-24.5566,48.8088,47.0270,30.8389,28.5644,-16.7979,41.3961,65290,25,5,40,16381,0,0,15868.6091,0,0,9810,6500,1.5120,0,,0.9348
limit,1,0,limited,9,-16.0000,swapped,-43.0274,-24.5602,47.4087,45.5047,30.9085,28.7043,-16.7890,41.4604,65875,-33,5,40,16365,16,4,16928.7070,0,0,9837,6514,1.5253,0,,0.9296
limit,1,0,limited,10,-16.0000,swapped,-44.4892,-24.6327,49.6909,47.1810,31.0028,28.5632,-16.7736,41.4905,65372,34,5,40,16381,0,0,15688.7890,0,0,9823,6508,1.5234,0,,0.9291
limit,1,0,limited,11,-16.0000,swapped,-43.7533,-24.5678,48.6186,46.1609,30.6588,28.4266,-16.7807,41.5084,65352,11,4,40,16369,12,3,16999.5136,0,0,9809,6500,1.5240,0,,0.9234
limit,1,0,limited,12,-16.0000,swapped,-44.7663,-24.6544,49.7043,47.3475,30.9105,28.6016,-16.7778,41.5259,65734,115,4,44,16381,0,0,15997.2919,0,0,9818,6519,1.5248,0,,0.9303
limit,1,0,limited,13,-16.0000,swapped,-43.2206,-24.4543,47.9845,45.8716,30.4980,28.3835,-16.7715,41.5148,65495,-47,6,40,16376,5,2,17496.9319,0,0,9817,6514,1.5314,0,,0.9148
limit,1,0,limited,14,-16.0000,swapped,-42.9488,-24.5935,48.5185,45.7735,30.8962,28.6863,-16.7744,41.4980,65737,-152,5,40,16368,13,4,17534.3572,0,0,9840,6513,1.5302,0,,0.9084
limit,1,0,limited,15,-16.0000,swapped,-42.6012,-24.5137,47.1280,44.5562,30.4832,28.4041,-16.7730,41.4761,65620,60,6,40,16372,9,3,18142.5029,0,0,9843,6522,1.5340,0,,0.9388
limit,1,0,limited,16,-16.0000,swapped,-42.5950,-24.5174,47.5273,44.8694,30.7705,28.5017,-16.7838,41.5187,65374,0,5,40,16368,13,4,17848.4074,0,0,9831,6514,1.5325,0,,0.9214
limit,1,0,limited,17,-16.0000,swapped,-43.4842,-24.6093,48.4854,46.0883,30.8063,28.4472,-16.7861,41.5088,65627,71,4,40,16371,10,4,17381.0877,0,0,9834,6524,1.5271,0,,0.9279
limit,1,0,limited,18,-16.0000,swapped,-44.1429,-24.5097,49.1021,46.8155,30.7198,28.2885,-16.7841,41.5139,65509,-105,5,40,16377,4,1,16006.5528,0,0,9837,6515,1.5278,0,,0.9440
limit,1,0,limited,19,-16.0000,swapped,-44.2160,-24.5060,49.0186,46.7181,30.7312,28.3935,-16.7862,41.5043,65389,47,5,40,16377,4,1,16126.0625,0,0,9824,6511,1.5283,0,,1.0045
limit,1,0,limited,20,-16.0000,swapped,-42.8004,-24.5950,47.9688,45.4371,30.9134,28.6193,-16.7893,41.5097,65582,84,5,40,16358,23,8,17635.0978,0,0,9823,6520,1.5269,0,,0.9380
limit,1,0,limited,21,-16.0000,swapped,-43.9492,-24.6255,48.6394,45.8511,30.8291,28.5721,-16.7830,41.5091,65761,-14,4,44,16372,9,3,17708.3392,0,0,9841,6530,1.5210,0,,0.9248
limit,1,0,limited,22,-16.0000,swapped,-42.8418,-24.4722,47.8852,45.3198,30.6147,28.5292,-16.7809,41.4782,65448,39,5,40,16371,10,4,17959.7997,0,0,9832,6529,1.5275,0,,0.9342
limit,1,0,limited,23,-16.0000,swapped,-44.7505,-24.5973,49.5900,47.3775,30.9246,28.5413,-16.7896,41.4824,65715,-12,4,42,16377,4,1,16002.0492,0,0,9846,6537,1.5246,0,,0.9901
limit,2,0,limited,0,-16.0000,swapped,-28.7920,-28.7920,34.8253,28.5840,34.8253,28.5840,-14.5446,-112.7428,64362,3916,1,44,16381,0,0,12124.0596,0,1,7274,-3729,1.0352,0,,4.3935
limit,2,0,limited,1,-16.0000,swapped,-34.4837,-28.9843,40.7429,33.9643,35.0786,28.4819,-14.5434,-111.3400,64980,2097,1,44,16381,0,0,12551.5960,0,0,7303,-3597,1.0587,0,,1.0026
limit,2,0,limited,2,-16.0000,swapped,-39.3370,-28.8240,45.9811,39.1444,34.8164,28.4775,-14.5087,-111.4994,65219,1060,1,40,16381,0,0,12447.5357,0,0,7314,-3529,1.0758,0,,1.0077
limit,2,0,limited,3,-16.0000,swapped,-42.7136,-28.7132,50.2287,43.0445,34.7805,28.3935,-14.4732,-112.0857,65338,763,1,40,16381,0,0,14030.4216,0,0,7324,-3481,1.0883,0,,0.9969
limit,2,0,limited,4,-16.0000,swapped,-46.6360,-28.9394,56.6681,49.0402,34.9773,28.5138,-14.4421,-112.5949,65444,335,1,40,16381,0,0,12267.5176,0,0,7328,-3460,1.0905,0,,1.0078
limit,2,0,limited,5,-16.0000,swapped,-47.6694,-28.9953,58.7280,50.9934,34.9918,28.5557,-14.4165,-112.9737,65585,295,1,40,16381,0,0,12673.3964,0,0,7339,-3445,1.0926,0,,1.0186
limit,2,0,limited,6,-16.0000,swapped,-47.6201,-28.8840,57.7411,49.8621,35.0616,28.6875,-14.4024,-113.2523,65499,-24,1,40,16381,0,0,13327.1364,0,0,7336,-3445,1.0940,0,,1.0223
limit,2,0,limited,7,-16.0000,swapped,-48.9984,-28.9316,61.5431,54.5374,35.1421,28.5078,-14.3973,-113.4881,65548,171,0,40,16381,0,0,12657.1164,0,0,7341,-3436,1.0897,0,,0.7917
limit,2,0,limited,8,-16.0000,swapped,-48.6845,-28.8118,59.6030,51.9317,34.8195,28.4362,-14.3959,-113.6016,65592,81,1,40,16381,0,0,13483.6735,0,0,7346,-3433,1.0883,0,,0.7396
limit,2,0,limited,9,-16.0000,swapped,-49.7062,-29.0086,61.3827,54.2975,35.0344,28.5879,-14.3947,-113.5941,65560,-53,0,40,16381,0,0,12896.9425,0,0,7346,-3437,1.0828,0,,0.9647
limit,2,0,limited,10,-16.0000,swapped,-49.0988,-28.7132,59.1948,51.6843,34.6494,28.4277,-14.3946,-113.7190,65517,38,0,40,16381,0,0,13727.2467,0,0,7346,-3434,1.0816,0,,0.7749
limit,2,0,limited,11,-16.0000,swapped,-48.7171,-28.9118,59.0192,51.4054,35.0463,28.6726,-14.3970,-113.7300,65493,-114,1,40,16381,0,0,13838.0000,0,0,7341,-3439,1.0805,0,,0.6967
limit,2,0,limited,12,-16.0000,swapped,-48.4488,-28.7336,56.7754,49.2101,34.6587,28.4954,-14.3956,-113.5583,65485,34,1,40,16381,0,0,14480.1045,0,0,7339,-3436,1.0801,0,,0.7560
limit,2,0,limited,13,-16.0000,swapped,-48.7852,-28.7490,57.8898,50.4259,34.9823,28.5086,-14.3975,-113.7848,65483,95,1,40,16381,0,0,14247.7536,0,0,7339,-3429,1.0794,0,,0.7119
limit,2,0,limited,14,-16.0000,swapped,-49.8923,-28.9187,59.1721,51.9850,34.9360,28.4373,-14.3928,-113.6252,65619,-40,0,40,16381,0,0,13657.6023,0,0,7343,-3433,1.0771,0,,0.7156
limit,2,0,limited,15,-16.0000,swapped,-50.6773,-28.8174,60.5756,53.2296,34.8732,28.3284,-14.3896,-113.7368,65508,-56,0,40,16381,0,0,12888.4080,0,0,7340,-3435,1.0733,0,,0.7570
limit,2,0,limited,16,-16.0000,swapped,-51.1004,-28.8125,61.0774,53.5695,34.8494,28.4399,-14.3905,-113.7876,65521,57,0,40,16381,0,0,12879.1125,0,0,7341,-3431,1.0703,0,,0.7751
limit,2,0,limited,17,-16.0000,swapped,-49.5160,-28.9306,58.5119,51.2350,34.9999,28.6079,-14.3934,-113.7320,65546,-41,0,40,16381,0,0,13839.2097,0,0,7341,-3434,1.0708,0,,0.7643
limit,2,0,limited,18,-16.0000,swapped,-50.7482,-28.9371,59.3720,52.0782,34.9611,28.6040,-14.3932,-113.6747,65594,-162,0,40,16381,0,0,13941.6455,0,0,7340,-3445,1.0672,0,,0.8460
limit,2,0,limited,19,-16.0000,swapped,-49.8147,-28.7467,58.5901,51.2458,34.8012,28.5258,-14.3887,-113.7115,65621,39,0,40,16381,0,0,14213.4952,0,0,7346,-3445,1.0669,0,,0.7664
limit,2,0,limited,20,-16.0000,swapped,-52.1057,-28.9239,62.1098,55.1086,35.0813,28.5471,-14.3956,-113.7210,65520,-28,0,40,16381,0,0,12941.0705,0,0,7344,-3446,1.0617,0,,0.9266
limit,2,0,limited,21,-16.0000,swapped,-52.2978,-28.8738,62.1891,55.2130,34.8323,28.3819,-14.3983,-113.7599,65518,89,0,40,16381,0,0,13019.8235,0,0,7345,-3440,1.0593,0,,0.8804
limit,2,0,limited,22,-16.0000,swapped,-52.3460,-28.9682,61.8888,54.9003,35.0409,28.3879,-14.4003,-113.6707,65505,30,0,40,16381,0,0,12854.8858,0,0,7344,-3438,1.0571,0,,0.7025
limit,2,0,limited,23,-16.0000,swapped,-49.8836,-28.7670,58.0434,50.8349,34.9626,28.4548,-14.4003,-113.7526,65622,-3,0,40,16381,0,0,14180.5597,0,0,7349,-3440,1.0595,0,,0.6896
limit,3,0,limited,0,-16.0000,swapped,-26.2488,-26.2488,29.9584,27.3799,29.9584,27.3799,-16.8283,166.0373,60898,1061,0,44,16381,0,0,11564.4587,0,1,10791,-1173,1.1383,0,,3.1778
limit,3,0,limited,1,-16.0000,swapped,-31.5854,-26.1809,35.4306,32.8273,30.0099,27.3521,-16.8292,166.4635,63015,638,0,44,16381,0,0,13205.4530,0,0,10589,-1098,1.2868,0,,0.9709
limit,3,0,limited,2,-16.0000,swapped,-36.8850,-26.1717,40.6983,38.2436,29.8756,27.4685,-16.6655,166.4630,64042,342,1,44,16381,0,0,15042.0048,0,0,10471,-1058,1.4203,0,,0.9273
limit,3,0,limited,3,-16.0000,swapped,-42.2294,-26.3770,46.4419,43.3808,30.0989,27.3863,-16.4977,166.3294,64723,157,1,44,16377,4,1,16164.6177,0,0,10407,-1039,1.5194,0,,0.9406
limit,3,0,limited,4,-16.0000,swapped,-43.2089,-26.1463,48.3782,45.3520,29.8444,27.3682,-16.3710,166.1797,64997,128,2,44,16368,13,4,16504.8653,0,0,10365,-1025,1.6074,0,,0.9491
limit,3,0,limited,5,-16.0000,swapped,-41.8399,-26.0666,47.0484,43.3304,29.8452,27.2994,-16.2817,166.0689,65106,55,3,44,16354,27,9,18958.7316,0,0,10331,-1017,1.6737,0,,0.9140
limit,3,0,limited,6,-16.0000,swapped,-45.9838,-26.2894,51.5554,47.8532,30.0562,27.4537,-16.2140,165.9781,65332,56,3,44,16365,16,4,16652.8376,0,0,10315,-1011,1.7189,0,,0.9153
limit,3,0,limited,7,-16.0000,swapped,-44.4333,-26.3130,50.2204,46.3363,30.0362,27.4734,-16.1646,165.9397,65374,70,3,44,16340,41,14,17598.1572,0,0,10303,-1004,1.7481,0,,0.7327
limit,3,0,limited,8,-16.0000,swapped,-42.3231,-26.2805,47.4403,43.2478,30.1194,27.6076,-16.1363,165.8998,65573,-10,3,44,16323,58,22,18863.3957,0,0,10306,-1005,1.7698,0,,0.7530
limit,3,0,limited,9,-16.0000,swapped,-45.3132,-26.3817,51.5731,47.1562,30.1858,27.4336,-16.1139,165.8637,65417,25,3,44,16355,26,8,17651.7390,0,0,10297,-1002,1.7839,0,,0.9101
limit,3,0,limited,10,-16.0000,swapped,-43.1956,-26.2120,48.9654,44.4148,29.8559,27.3322,-16.1087,165.8428,65446,2,3,44,16333,48,18,19180.8574,0,0,10290,-1001,1.7952,0,,0.9598
limit,3,0,limited,11,-16.0000,swapped,-45.1783,-26.4152,50.9822,46.4880,30.0773,27.4869,-16.0989,165.8479,65573,17,3,44,16355,26,8,18184.2023,0,0,10293,-1000,1.8010,0,,0.7254
limit,3,0,limited,12,-16.0000,swapped,-42.6138,-26.0647,48.2307,44.0103,29.7065,27.3112,-16.0937,165.8298,65495,11,3,44,16299,82,25,19763.9414,0,0,10290,-999,1.8076,0,,0.7282
limit,3,0,limited,13,-16.0000,swapped,-41.9369,-26.2948,48.6714,43.8232,30.0906,27.5883,-16.0919,165.8216,65554,-86,3,44,16330,51,18,19720.4477,0,0,10291,-1006,1.8091,0,,0.7755
limit,3,0,limited,14,-16.0000,swapped,-41.4893,-26.1150,46.7080,42.1024,29.7048,27.3608,-16.0888,165.8605,65598,48,3,44,16300,81,27,20489.9045,0,0,10296,-1003,1.8130,0,,0.7526
limit,3,0,limited,15,-16.0000,swapped,-41.4490,-26.2015,47.3244,42.5657,30.0059,27.4274,-16.0911,165.8234,65436,29,3,44,16329,52,19,20221.0992,0,0,10288,-1000,1.8156,0,,1.0138
limit,3,0,limited,16,-16.0000,swapped,-42.7427,-26.3103,48.6368,44.2568,29.9953,27.3420,-16.0892,165.8599,65638,-26,3,44,16319,62,20,19601.1037,0,0,10296,-1003,1.8142,0,,0.7981
limit,3,0,limited,17,-16.0000,swapped,-43.1862,-26.1314,49.1156,44.7065,29.9156,27.1976,-16.0867,165.8281,65492,-29,3,44,16330,51,18,18256.8327,0,0,10292,-1005,1.8154,0,,0.7546
limit,3,0,limited,18,-16.0000,swapped,-43.5329,-26.1535,49.2625,44.7939,29.9195,27.3088,-16.0886,165.8229,65488,35,3,44,16319,62,20,18285.0677,0,0,10289,-1002,1.8147,0,,0.7053
limit,3,0,limited,19,-16.0000,swapped,-41.1122,-26.2731,47.4373,42.9498,30.0927,27.5201,-16.0923,165.8425,65571,6,3,44,16321,60,24,19845.1656,0,0,10292,-1002,1.8152,0,,0.6977
limit,3,0,limited,20,-16.0000,swapped,-43.3105,-26.3106,48.9774,44.3370,30.0147,27.4843,-16.0882,165.8517,65648,-75,2,44,16341,40,13,19855.1562,0,0,10300,-1009,1.8114,0,,0.6719
limit,3,0,limited,21,-16.0000,swapped,-41.5038,-26.1499,47.5477,42.9963,29.8317,27.4288,-16.0868,165.8451,65532,7,3,44,16308,73,25,20104.7721,0,0,10300,-1008,1.8144,0,,0.7016
limit,3,0,limited,22,-16.0000,swapped,-44.8870,-26.3363,50.9088,46.8257,30.1135,27.4444,-16.0923,165.8433,65599,-4,3,44,16337,44,14,18247.4663,0,0,10305,-1009,1.8120,0,,0.6800
limit,3,0,limited,23,-16.0000,swapped,-43.9442,-26.2130,50.1338,46.1138,29.8796,27.2820,-16.0941,165.8385,65446,67,3,44,16336,45,15,18415.4514,0,0,10298,-1003,1.8135,0,,0.8459
