scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
converge,0,0,normal,0,-16.0000,swapped,-26.9332,-26.9332,33.9799,29.9562,33.9799,29.9562,-15.3755,-3.6166,64070,2064,1,44,16381,0,0,11806.3524,0,1,9060,-2576,1.0790,0,,2.9802
converge,0,0,normal,1,-16.0000,swapped,-32.5925,-27.0218,39.6374,35.4918,34.3175,30.0174,-15.3750,-2.8735,64710,1107,1,44,16381,0,0,12208.7340,0,0,9025,-2483,1.1409,0,,0.9838
converge,0,0,normal,2,-16.0000,swapped,-37.8666,-27.0230,44.8519,40.4850,34.2262,30.0089,-15.3237,-2.9701,65090,626,1,44,16381,0,0,12582.3935,0,0,9006,-2431,1.1854,0,,0.8764
converge,0,0,normal,3,-16.0000,swapped,-41.9392,-26.9864,49.1337,44.1807,34.2821,30.0081,-15.2743,-3.2892,65354,536,1,44,16381,0,0,13481.8908,0,0,9003,-2391,1.2202,0,,0.6718
converge,0,0,normal,4,-16.0000,swapped,-43.3741,-26.9309,50.7035,44.8114,34.2415,29.9363,-15.2350,-3.5883,65334,267,2,40,16381,0,0,14214.6810,0,0,8994,-2369,1.2505,0,,0.6874
converge,0,0,normal,5,-16.0000,swapped,-44.5510,-26.9620,52.0057,45.9310,34.1035,30.0578,-15.2032,-3.8816,65538,164,3,40,16381,0,0,14936.1714,0,0,8997,-2358,1.2677,0,,0.7276
converge,0,0,normal,6,-16.0000,swapped,-46.4760,-26.9942,54.3390,48.8626,34.4169,29.9788,-15.1833,-3.9970,65541,65,2,40,16381,0,0,15099.5593,0,0,8999,-2354,1.2712,0,,0.6781
converge,0,0,normal,7,-16.0000,swapped,-45.6063,-26.9564,53.4312,47.6802,34.1186,29.9741,-15.1752,-4.1250,65326,-42,3,40,16381,0,0,14559.0077,0,0,8984,-2353,1.2769,0,,0.6692
converge,0,0,normal,8,-16.0000,swapped,-44.1779,-26.8603,51.0756,44.9428,34.0224,29.8390,-15.1732,-4.2344,65657,121,4,40,16381,0,0,16591.5920,0,0,8995,-2347,1.2872,0,,0.7037
converge,0,0,normal,9,-16.0000,swapped,-46.7639,-27.0557,53.8241,49.0696,34.3420,30.0708,-15.1620,-4.2739,65469,37,2,40,16381,0,0,14019.6481,0,0,8991,-2343,1.2792,0,,0.6734
converge,0,0,normal,10,-16.0000,swapped,-46.5737,-27.0447,53.6871,48.3192,34.3460,30.1040,-15.1579,-4.2877,65713,-20,2,40,16381,0,0,14345.8797,0,0,9003,-2348,1.2795,0,,0.6761
converge,0,0,normal,11,-16.0000,swapped,-45.6638,-27.0118,52.2209,46.3648,34.3687,30.1976,-15.1555,-4.3094,65279,-2,3,40,16381,0,0,15224.9943,0,0,8985,-2344,1.2817,0,,0.6530
converge,0,0,normal,12,-16.0000,swapped,-47.1366,-27.0789,54.1778,49.5150,34.5219,30.0435,-15.1599,-4.3494,65726,33,2,40,16381,0,0,14394.5632,0,0,8999,-2345,1.2747,0,,0.7867
converge,0,0,normal,13,-16.0000,swapped,-46.4008,-26.9363,53.2456,47.5576,34.1454,29.9278,-15.1569,-4.3658,65717,-25,3,40,16381,0,0,15508.5559,0,0,9011,-2350,1.2748,0,,0.8008
converge,0,0,normal,14,-16.0000,swapped,-47.5687,-27.1010,54.3066,49.3779,34.4083,30.1252,-15.1595,-4.2964,65469,-69,1,40,16381,0,0,14661.8743,0,0,9005,-2353,1.2638,0,,0.6666
converge,0,0,normal,15,-16.0000,swapped,-46.5908,-26.8997,53.3230,47.6892,33.9403,29.8734,-15.1665,-4.3487,65501,19,2,40,16381,0,0,15918.8519,0,0,9003,-2351,1.2643,0,,0.6693
converge,0,0,normal,16,-16.0000,swapped,-45.9124,-27.0318,53.1308,47.3902,34.3823,30.1933,-15.1697,-4.3295,65398,17,3,40,16381,0,0,16061.0284,0,0,8994,-2347,1.2661,0,,0.6694
converge,0,0,normal,17,-16.0000,swapped,-45.5316,-26.8351,51.8583,45.8461,33.9169,29.8787,-15.1682,-4.1575,65417,61,4,40,16381,0,0,17089.9939,0,0,8987,-2341,1.2708,0,,0.6711
converge,0,0,normal,18,-16.0000,swapped,-45.7359,-26.9456,52.4358,46.6639,34.2445,29.9697,-15.1662,-4.3764,65574,59,3,40,16381,0,0,16624.5922,0,0,8991,-2338,1.2741,0,,0.9819
converge,0,0,normal,19,-16.0000,swapped,-46.4842,-26.9577,53.0517,47.5956,34.2834,29.9225,-15.1577,-4.2481,65625,-40,3,40,16381,0,0,15872.9859,0,0,8996,-2342,1.2729,0,,0.9857
converge,0,0,normal,20,-16.0000,swapped,-46.8862,-26.9317,53.6159,48.1764,34.1530,29.8138,-15.1546,-4.3503,65522,-18,2,40,16381,0,0,14678.6343,0,0,8995,-2343,1.2684,0,,1.0315
converge,0,0,normal,21,-16.0000,swapped,-47.2707,-26.9799,53.8864,48.4089,34.1491,29.9374,-15.1562,-4.3907,65609,11,2,40,16381,0,0,14778.1250,0,0,9000,-2343,1.2648,0,,0.7125
converge,0,0,normal,22,-16.0000,swapped,-45.8131,-27.0102,52.7968,47.0676,34.3474,30.1103,-15.1613,-4.3463,65479,-60,4,40,16381,0,0,16134.1942,0,0,8995,-2346,1.2693,0,,0.6912
converge,0,0,normal,23,-16.0000,swapped,-47.0490,-26.9964,53.2358,48.0304,34.3419,30.1104,-15.1631,-4.2904,65548,-95,2,40,16381,0,0,16329.8904,0,0,8994,-2353,1.2629,0,,0.7450
converge,1,0,normal,0,-16.0000,swapped,-24.6594,-24.6594,30.7303,28.5013,30.7303,28.5013,-17.3240,40.8244,62083,-2307,1,44,16381,0,0,11222.4062,0,1,9989,7016,1.1006,0,,3.8598
converge,1,0,normal,1,-16.0000,swapped,-30.2855,-24.5591,36.4097,33.8503,30.7627,28.4535,-17.3268,39.8288,63405,-1464,1,44,16381,0,0,12516.9655,0,0,9905,6790,1.1993,0,,1.0667
converge,1,0,normal,2,-16.0000,swapped,-35.4195,-24.5180,41.1827,38.8295,30.7871,28.4410,-17.2076,39.8930,64574,-778,2,44,16381,0,0,13861.8271,0,0,9873,6681,1.2959,0,,1.0509
converge,1,0,normal,3,-16.0000,swapped,-39.9028,-24.5049,45.1070,43.0550,30.6750,28.5396,-17.0709,40.2748,64789,-517,3,44,16381,0,0,15243.8645,0,0,9843,6604,1.3696,0,,1.0587
converge,1,0,normal,4,-16.0000,swapped,-44.0440,-24.6447,49.0806,47.0769,30.9078,28.4880,-16.9701,40.6162,65221,-343,3,44,16381,0,0,15763.7738,0,0,9837,6562,1.4150,0,,1.0594
converge,1,0,normal,5,-16.0000,swapped,-43.4061,-24.4942,48.4857,46.7587,30.6472,28.4598,-16.9022,40.9064,65438,-167,5,44,16381,0,0,15695.9809,0,0,9838,6545,1.4582,0,,1.0567
converge,1,0,normal,6,-16.0000,swapped,-42.5565,-24.4533,47.0473,45.5156,30.6375,28.3953,-16.8574,41.1250,65085,-261,6,40,16381,0,0,17667.2546,0,0,9817,6503,1.4906,0,,1.0764
converge,1,0,normal,7,-16.0000,swapped,-44.5492,-24.5508,49.2645,47.3169,30.8868,28.5887,-16.8273,41.2788,65664,-47,4,44,16381,0,0,15261.9717,0,0,9829,6506,1.5051,0,,1.0662
converge,1,0,normal,8,-16.0000,swapped,-43.9485,-24.5566,48.7616,46.9644,30.8389,28.5644,-16.7958,41.4060,65305,35,5,40,16381,0,0,15968.5507,0,0,9810,6497,1.5154,0,,1.0632
converge,1,0,normal,9,-16.0000,swapped,-43.2559,-24.5602,47.5795,45.9166,30.9085,28.7043,-16.7867,41.4716,65833,-66,7,40,16381,0,0,17085.0018,0,0,9836,6507,1.5336,0,,1.0463
converge,1,0,normal,10,-16.0000,swapped,-44.2913,-24.6327,49.4941,46.9488,31.0028,28.5632,-16.7716,41.5029,65398,58,5,40,16381,0,0,15846.7601,0,0,9823,6505,1.5285,0,,1.0511
converge,1,0,normal,11,-16.0000,swapped,-43.9558,-24.5678,48.7064,46.4296,30.6588,28.4266,-16.7777,41.5277,65322,-11,5,40,16381,0,0,17268.8270,0,0,9807,6494,1.5318,0,,1.0425
converge,1,0,normal,12,-16.0000,swapped,-44.6063,-24.6544,49.5541,47.1627,30.9105,28.6016,-16.7757,41.5432,65766,131,4,44,16381,0,0,16218.6512,0,0,9818,6515,1.5296,0,,1.0681
converge,1,0,normal,13,-16.0000,swapped,-43.5935,-24.4543,48.2232,46.5307,30.4980,28.3835,-16.7682,41.5322,65485,-54,6,40,16381,0,0,17893.0113,0,0,9817,6508,1.5367,0,,1.0259
converge,1,0,normal,14,-16.0000,swapped,-43.6508,-24.5935,48.8347,46.6688,30.8962,28.6863,-16.7714,41.5144,65702,-176,6,40,16381,0,0,18011.1488,0,0,9838,6503,1.5387,0,,0.9819
converge,1,0,normal,15,-16.0000,swapped,-43.5738,-24.5137,48.0770,46.1604,30.4832,28.4041,-16.7696,41.4973,65641,77,6,40,16381,0,0,18994.7951,0,0,9842,6514,1.5414,0,,0.9908
converge,1,0,normal,16,-16.0000,swapped,-43.5759,-24.5174,48.2174,46.1461,30.7705,28.5017,-16.7791,41.5475,65363,-17,6,40,16381,0,0,18552.7004,0,0,9830,6504,1.5415,0,,0.9925
converge,1,0,normal,17,-16.0000,swapped,-43.9348,-24.6093,48.7459,46.7809,30.8063,28.4472,-16.7817,41.5375,65624,72,5,40,16381,0,0,17961.8576,0,0,9833,6514,1.5380,0,,0.9789
converge,1,0,normal,18,-16.0000,swapped,-44.1083,-24.5097,49.0333,46.7710,30.7198,28.2885,-16.7794,41.5470,65539,-79,5,40,16381,0,0,16354.5686,0,0,9837,6508,1.5353,0,,0.9791
converge,1,0,normal,19,-16.0000,swapped,-44.2494,-24.5060,49.0502,46.8008,30.7312,28.3935,-16.7812,41.5399,65414,67,5,40,16381,0,0,16492.2689,0,0,9824,6507,1.5329,0,,0.9938
converge,1,0,normal,20,-16.0000,swapped,-43.7016,-24.5950,48.5486,46.6724,30.9134,28.6193,-16.7849,41.5403,65519,40,6,40,16381,0,0,18230.9970,0,0,9821,6509,1.5381,0,,1.0063
converge,1,0,normal,21,-16.0000,swapped,-44.4289,-24.6255,49.0666,46.7898,30.8291,28.5721,-16.7797,41.5349,65760,-7,5,40,16381,0,0,18442.6003,0,0,9838,6520,1.5333,0,,0.9763
converge,1,0,normal,22,-16.0000,swapped,-43.9668,-24.4722,48.6696,46.4653,30.6147,28.5292,-16.7758,41.5092,65457,49,6,40,16381,0,0,18913.0329,0,0,9830,6520,1.5390,0,,0.9949
converge,1,0,normal,23,-16.0000,swapped,-44.6089,-24.5973,49.4095,47.1788,30.9246,28.5413,-16.7846,41.5143,65750,16,4,40,16381,0,0,16340.5204,0,0,9845,6532,1.5321,0,,0.9816
converge,2,0,normal,0,-16.0000,swapped,-28.7920,-28.7920,34.8253,28.5840,34.8253,28.5840,-14.5446,-112.7428,64362,3916,1,44,16381,0,0,12124.0596,0,1,7274,-3729,1.0352,0,,5.0431
converge,2,0,normal,1,-16.0000,swapped,-34.4837,-28.9843,40.7429,33.9643,35.0786,28.4819,-14.5434,-111.3400,64980,2097,1,44,16381,0,0,12551.5960,0,0,7303,-3597,1.0587,0,,0.7364
converge,2,0,normal,2,-16.0000,swapped,-39.3370,-28.8240,45.9811,39.1444,34.8164,28.4775,-14.5087,-111.4994,65219,1060,1,40,16381,0,0,12447.5357,0,0,7314,-3529,1.0758,0,,0.8736
converge,2,0,normal,3,-16.0000,swapped,-42.7507,-28.7132,50.2968,43.0665,34.7805,28.3935,-14.4731,-112.0857,65340,764,1,40,16381,0,0,14127.7067,0,0,7324,-3481,1.0880,0,,1.0419
converge,2,0,normal,4,-16.0000,swapped,-46.6647,-28.9394,56.7166,49.0979,34.9773,28.5138,-14.4420,-112.5954,65447,336,1,40,16381,0,0,12296.7700,0,0,7328,-3460,1.0898,0,,0.9207
converge,2,0,normal,5,-16.0000,swapped,-47.7234,-28.9953,58.9292,51.0928,34.9918,28.5557,-14.4163,-112.9737,65589,296,1,40,16381,0,0,12715.7807,0,0,7339,-3445,1.0916,0,,0.7930
converge,2,0,normal,6,-16.0000,swapped,-47.7091,-28.8840,58.1070,49.9920,35.0616,28.6875,-14.4022,-113.2520,65505,-22,1,40,16381,0,0,13398.9204,0,0,7337,-3445,1.0926,0,,0.7351
converge,2,0,normal,7,-16.0000,swapped,-49.0476,-28.9316,61.7939,54.6760,35.1421,28.5078,-14.3971,-113.4876,65548,168,0,40,16381,0,0,12706.6139,0,0,7342,-3436,1.0879,0,,0.7075
converge,2,0,normal,8,-16.0000,swapped,-48.7850,-28.8118,60.0398,52.0955,34.8195,28.4362,-14.3963,-113.6033,65593,80,1,40,16381,0,0,13581.2558,0,0,7347,-3433,1.0861,0,,1.0355
converge,2,0,normal,9,-16.0000,swapped,-49.7726,-29.0086,61.7210,54.4877,35.0344,28.5879,-14.3953,-113.5966,65562,-55,0,40,16381,0,0,12965.1151,0,0,7347,-3437,1.0806,0,,1.0529
converge,2,0,normal,10,-16.0000,swapped,-49.2382,-28.7132,59.7400,51.8829,34.6494,28.4277,-14.3952,-113.7213,65519,36,0,40,16381,0,0,13867.3119,0,0,7347,-3435,1.0790,0,,1.0951
converge,2,0,normal,11,-16.0000,swapped,-48.9012,-28.9118,59.6076,51.6141,35.0463,28.6726,-14.3978,-113.7322,65493,-109,1,40,16381,0,0,14009.7635,0,0,7342,-3440,1.0857,0,,1.0782
converge,2,0,normal,12,-16.0000,swapped,-48.6683,-28.7336,57.4522,49.4276,34.6587,28.4954,-14.3965,-113.5590,65487,39,1,40,16381,0,0,14781.1102,0,0,7340,-3436,1.1015,0,,0.7150
converge,2,0,normal,13,-16.0000,swapped,-49.0408,-28.7490,58.6668,50.7249,34.9823,28.5086,-14.3985,-113.7830,65492,94,1,40,16381,0,0,14530.4164,0,0,7340,-3430,1.1170,0,,0.6764
converge,2,0,normal,14,-16.0000,swapped,-50.1456,-28.9187,59.9712,52.3586,34.9360,28.4373,-14.3938,-113.6255,65622,-34,0,40,16381,0,0,13861.2278,0,0,7344,-3434,1.1280,0,,0.6711
converge,2,0,normal,15,-16.0000,swapped,-50.9471,-28.8174,61.4177,53.7007,34.8732,28.3284,-14.3906,-113.7355,65515,-51,0,40,16381,0,0,13011.0347,0,0,7342,-3436,1.1364,0,,0.6768
converge,2,0,normal,16,-16.0000,swapped,-51.3820,-28.8125,62.0534,54.1380,34.8494,28.4399,-14.3918,-113.7840,65523,57,0,40,16381,0,0,12998.4449,0,0,7343,-3432,1.1437,0,,0.6950
converge,2,0,normal,17,-16.0000,swapped,-49.9986,-28.9306,59.6920,51.7588,34.9999,28.6079,-14.3950,-113.7311,65549,-39,0,40,16381,0,0,14112.9859,0,0,7343,-3434,1.1596,0,,0.6917
converge,2,0,normal,18,-16.0000,swapped,-51.1211,-28.9371,60.5235,52.5546,34.9611,28.6040,-14.3952,-113.6733,65600,-168,0,40,16381,0,0,14242.0162,0,0,7342,-3445,1.1694,0,,0.7075
converge,2,0,normal,19,-16.0000,swapped,-50.3230,-28.7467,59.9086,51.8382,34.8012,28.5258,-14.3905,-113.7133,65631,33,0,40,16381,0,0,14633.9929,0,0,7348,-3446,1.1844,0,,0.7191
converge,2,0,normal,20,-16.0000,swapped,-52.4298,-28.9239,63.1364,55.7787,35.0813,28.5471,-14.3974,-113.7256,65526,-29,0,40,16381,0,0,13104.5020,0,0,7347,-3447,1.1891,0,,0.6774
converge,2,0,normal,21,-16.0000,swapped,-52.7483,-28.8738,63.4795,56.0792,34.8323,28.3819,-14.4003,-113.7621,65521,86,0,40,16381,0,0,13204.6271,0,0,7348,-3442,1.1949,0,,0.7086
converge,2,0,normal,22,-16.0000,swapped,-52.7996,-28.9682,63.3188,55.8370,35.0409,28.3879,-14.4029,-113.6727,65504,35,0,40,16381,0,0,13021.4710,0,0,7347,-3439,1.2002,0,,0.6979
converge,2,0,normal,23,-16.0000,swapped,-50.6451,-28.7670,59.7392,51.6233,34.9626,28.4548,-14.4033,-113.7528,65626,-5,0,40,16381,0,0,14638.1166,0,0,7352,-3442,1.2175,0,,0.7272
converge,3,0,normal,0,-16.0000,swapped,-26.2488,-26.2488,29.9584,27.3799,29.9584,27.3799,-16.8283,166.0373,60898,1061,0,44,16381,0,0,11564.4587,0,1,10791,-1173,1.1383,0,,4.3027
converge,3,0,normal,1,-16.0000,swapped,-31.5854,-26.1809,35.4306,32.8273,30.0099,27.3521,-16.8292,166.4635,63015,638,0,44,16381,0,0,13205.4530,0,0,10589,-1098,1.2868,0,,0.7219
converge,3,0,normal,2,-16.0000,swapped,-36.8850,-26.1717,40.6983,38.2436,29.8756,27.4685,-16.6655,166.4630,64042,342,1,44,16381,0,0,15042.0048,0,0,10471,-1058,1.4203,0,,0.7523
converge,3,0,normal,3,-16.0000,swapped,-42.2459,-26.3770,46.4508,43.3986,30.0989,27.3863,-16.4977,166.3294,64702,162,1,44,16381,0,0,16164.6177,0,0,10406,-1038,1.5220,0,,0.7776
converge,3,0,normal,4,-16.0000,swapped,-43.3960,-26.1463,48.5387,45.5125,29.8444,27.3682,-16.3707,166.1798,64959,133,3,44,16381,0,0,16538.6796,0,0,10361,-1023,1.6143,0,,0.6941
converge,3,0,normal,5,-16.0000,swapped,-43.2417,-26.0666,48.1570,45.2617,29.8452,27.2994,-16.2802,166.0660,65023,74,5,40,16381,0,0,19048.0760,0,0,10321,-1013,1.6911,0,,0.6851
converge,3,0,normal,6,-16.0000,swapped,-46.0324,-26.2894,51.6459,47.8166,30.0562,27.4537,-16.2111,165.9703,65343,50,3,44,16381,0,0,16809.2047,0,0,10306,-1008,1.7362,0,,0.6889
converge,3,0,normal,7,-16.0000,swapped,-45.2487,-26.3130,50.8133,47.3150,30.0362,27.4734,-16.1583,165.9271,65292,92,5,44,16381,0,0,17774.0635,0,0,10288,-999,1.7750,0,,0.7128
converge,3,0,normal,8,-16.0000,swapped,-44.3974,-26.2805,49.3209,46.4621,30.1194,27.6076,-16.1276,165.8874,65449,19,6,40,16381,0,0,19191.7998,0,0,10281,-997,1.8115,0,,0.7091
converge,3,0,normal,9,-16.0000,swapped,-45.2853,-26.3817,51.3498,47.3369,30.1858,27.4336,-16.1026,165.8482,65457,21,4,44,16381,0,0,18024.6389,0,0,10275,-995,1.8240,0,,0.7192
converge,3,0,normal,10,-16.0000,swapped,-44.8550,-26.2120,50.3270,46.7512,29.8559,27.3322,-16.0908,165.8204,65423,15,5,40,16381,0,0,19694.3851,0,0,10266,-993,1.8401,0,,0.7209
converge,3,0,normal,11,-16.0000,swapped,-45.2655,-26.4152,51.0333,47.2323,30.0773,27.4869,-16.0806,165.8225,65613,7,4,44,16381,0,0,18637.9955,0,0,10272,-993,1.8427,0,,0.7354
converge,3,0,normal,12,-16.0000,swapped,-44.3931,-26.0647,49.8221,46.7965,29.7065,27.3112,-16.0724,165.8010,65436,24,6,40,16377,4,1,20484.1387,0,0,10264,-990,1.8550,0,,0.7071
converge,3,0,normal,13,-16.0000,swapped,-44.4439,-26.2948,50.2976,46.8776,30.0906,27.5883,-16.0707,165.7940,65564,-91,5,40,16372,9,3,20617.4545,0,0,10266,-997,1.8579,0,,0.7094
converge,3,0,normal,14,-16.0000,swapped,-44.0658,-26.1150,49.1907,45.8980,29.7048,27.3608,-16.0652,165.8291,65558,53,5,40,16376,5,2,21652.7479,0,0,10268,-993,1.8672,0,,0.7165
converge,3,0,normal,15,-16.0000,swapped,-44.1089,-26.2015,49.6465,46.2427,30.0059,27.4274,-16.0670,165.7883,65460,18,5,40,16372,9,3,21341.3827,0,0,10262,-991,1.8689,0,,0.6980
converge,3,0,normal,16,-16.0000,swapped,-44.6778,-26.3103,50.3343,47.1456,29.9953,27.3420,-16.0645,165.8273,65654,-31,5,40,16373,8,2,20628.1170,0,0,10271,-994,1.8670,0,,0.7197
converge,3,0,normal,17,-16.0000,swapped,-44.7653,-26.1314,50.4824,47.1419,29.9156,27.1976,-16.0616,165.7939,65477,-32,5,40,16381,0,0,18873.6792,0,0,10266,-996,1.8677,0,,0.7125
converge,3,0,normal,18,-16.0000,swapped,-44.7265,-26.1535,50.3172,46.9098,29.9195,27.3088,-16.0643,165.7862,65477,33,5,40,16381,0,0,19064.4722,0,0,10262,-993,1.8685,0,,0.7360
converge,3,0,normal,19,-16.0000,swapped,-44.4058,-26.2731,49.8852,46.8067,30.0927,27.5201,-16.0670,165.8069,65564,2,5,40,16372,9,3,21016.2710,0,0,10264,-993,1.8712,0,,0.7233
converge,3,0,normal,20,-16.0000,swapped,-44.9794,-26.3106,50.5337,47.1085,30.0147,27.4843,-16.0635,165.8184,65699,-94,4,40,16377,4,1,21160.4021,0,0,10276,-1002,1.8635,0,,0.7267
converge,3,0,normal,21,-16.0000,swapped,-44.4475,-26.1499,50.1814,46.6480,29.8317,27.4288,-16.0605,165.8096,65522,18,5,40,16376,5,2,21563.9958,0,0,10275,-1000,1.8697,0,,0.7654
converge,3,0,normal,22,-16.0000,swapped,-45.0726,-26.3363,50.8778,47.2109,30.1135,27.4444,-16.0690,165.8134,65629,-17,4,40,16381,0,0,18908.4542,0,0,10282,-1002,1.8634,0,,0.6976
converge,3,0,normal,23,-16.0000,swapped,-45.0840,-26.2130,50.7973,47.2306,29.8796,27.2820,-16.0703,165.8089,65456,62,5,40,16381,0,0,19075.5751,0,0,10276,-997,1.8633,0,,0.6994
