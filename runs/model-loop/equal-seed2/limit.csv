scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
limit,0,0,limited,0,-16.0000,swapped,-25.3310,-25.3310,32.7892,32.1516,32.7892,32.1516,-15.5408,-4.6350,63337,2130,1,44,16381,0,0,12012.8788,0,1,9165,-2635,1.0823,0,,2.2361
limit,0,0,limited,1,-16.0000,swapped,-31.0389,-25.4069,38.1445,37.6131,32.8786,32.1264,-15.5379,-3.8967,64602,1469,1,44,16381,0,0,13204.9112,0,0,9129,-2513,1.1512,0,,1.0849
limit,0,0,limited,2,-16.0000,swapped,-36.1393,-25.3511,42.8662,42.1994,32.8213,32.0183,-15.4641,-3.9444,65166,676,2,44,16381,0,0,14048.7028,0,0,9116,-2459,1.2062,0,,1.0719
limit,0,0,limited,3,-16.0000,swapped,-39.3358,-25.2754,45.9925,44.9920,32.8190,31.9796,-15.3957,-4.2671,65115,502,3,40,16381,0,0,15822.9644,0,0,9096,-2416,1.2488,0,,1.0086
limit,0,0,limited,4,-16.0000,swapped,-43.4854,-25.3654,50.1297,49.2257,32.9781,32.2124,-15.3443,-4.5702,65239,37,2,40,16381,0,0,14252.7204,0,0,9076,-2408,1.2725,0,,0.9573
limit,0,0,limited,5,-16.0000,swapped,-42.8466,-25.2767,49.3045,48.3628,32.7117,31.9352,-15.3086,-4.9132,65513,273,4,40,16381,0,0,15471.5901,0,0,9080,-2389,1.2969,0,,0.9628
limit,0,0,limited,6,-16.0000,swapped,-44.6038,-25.3423,50.8555,50.1261,33.0123,32.1782,-15.2766,-5.0322,65339,-93,3,40,16381,0,0,15213.4221,0,0,9065,-2392,1.3066,0,,0.9764
limit,0,0,limited,7,-16.0000,swapped,-44.8435,-25.4163,50.9674,50.3889,32.9380,32.3833,-15.2629,-5.0668,65254,-20,3,40,16381,0,0,15413.4503,0,0,9045,-2388,1.3120,0,,0.9767
limit,0,0,limited,8,-16.0000,swapped,-44.3940,-25.3784,50.0306,49.5661,32.9411,32.1253,-15.2486,-5.1449,65608,242,4,40,16381,0,0,15590.0561,0,0,9054,-2373,1.3204,0,,1.0372
limit,0,0,limited,9,-16.0000,swapped,-43.8263,-25.3521,50.2085,49.6526,32.9443,32.2922,-15.2341,-5.0951,65375,-176,5,40,16381,0,0,15826.7501,0,0,9040,-2382,1.3268,0,,1.0137
limit,0,0,limited,10,-16.0000,swapped,-42.5622,-25.2767,49.4054,48.6495,32.6574,31.8215,-15.2273,-5.2871,65657,52,6,40,16377,4,1,16336.7739,0,0,9049,-2381,1.3370,0,,1.0482
limit,0,0,limited,11,-16.0000,swapped,-43.5728,-25.3915,49.0240,48.7419,32.8332,32.1699,-15.2180,-5.2993,65696,397,5,40,16381,0,0,15660.1042,0,0,9067,-2356,1.3385,0,,1.0301
limit,0,0,limited,12,-16.0000,swapped,-44.2626,-25.4523,50.0995,49.9265,33.0877,32.2702,-15.2164,-5.3498,65373,-96,4,40,16381,0,0,15597.0485,0,0,9054,-2360,1.3333,0,,1.0105
limit,0,0,limited,13,-16.0000,swapped,-43.8480,-25.4396,49.4701,48.9034,32.9094,32.2544,-15.2235,-5.3857,65742,48,4,40,16376,5,2,16286.3685,0,0,9069,-2360,1.3295,0,,1.0134
limit,0,0,limited,14,-16.0000,swapped,-44.1237,-25.3254,49.7497,49.2793,32.8126,32.0328,-15.2228,-5.3857,65472,267,5,40,16381,0,0,15458.4048,0,0,9069,-2340,1.3308,0,,1.0349
limit,0,0,limited,15,-16.0000,swapped,-44.0442,-25.2319,50.1114,49.9552,32.5208,31.7365,-15.2279,-5.4695,65359,123,4,40,16381,0,0,15138.8502,0,0,9059,-2328,1.3314,0,,1.0179
limit,0,0,limited,16,-16.0000,swapped,-44.0107,-25.3313,49.6176,49.2007,32.8074,32.0648,-15.2277,-5.4323,65481,-177,4,40,16377,4,1,16052.9027,0,0,9052,-2339,1.3320,0,,1.0343
limit,0,0,limited,17,-16.0000,swapped,-44.2992,-25.3259,49.9746,49.7414,32.9371,32.0493,-15.2209,-5.4752,65657,-291,3,40,16376,5,2,16779.3895,0,0,9055,-2361,1.3256,0,,1.0139
limit,0,0,limited,18,-16.0000,swapped,-43.4823,-25.2979,49.0684,48.4739,32.8071,32.0124,-15.2160,-5.5354,65745,-169,3,40,16376,5,2,17389.0832,0,0,9066,-2376,1.3225,0,,1.0160
limit,0,0,limited,19,-16.0000,swapped,-44.5539,-25.4099,50.2017,49.7357,33.0390,32.1608,-15.2140,-5.5226,65487,88,4,40,16381,0,0,15552.6401,0,0,9064,-2369,1.3221,0,,1.0304
limit,0,0,limited,20,-16.0000,swapped,-44.8223,-25.3431,50.6214,50.6283,32.6151,31.8730,-15.2252,-5.3535,65659,26,4,40,16381,0,0,15852.3119,0,0,9073,-2369,1.3210,0,,1.0128
limit,0,0,limited,21,-16.0000,swapped,-45.4606,-25.3894,51.0150,50.8369,32.9712,32.2896,-15.2251,-5.3630,65325,148,3,40,16381,0,0,15646.0342,0,0,9061,-2355,1.3149,0,,1.0670
limit,0,0,limited,22,-16.0000,swapped,-45.0043,-25.3754,50.6297,50.2846,33.0927,32.3217,-15.2313,-5.3953,65701,-193,4,40,16381,0,0,15752.9109,0,0,9069,-2371,1.3166,0,,1.0461
limit,0,0,limited,23,-16.0000,swapped,-45.7618,-25.4116,51.5416,51.5804,33.0554,32.2404,-15.2275,-5.3758,65331,53,3,40,16381,0,0,15036.3818,0,0,9056,-2364,1.3132,0,,1.0656
limit,1,0,limited,0,-16.0000,swapped,-23.5251,-23.5251,29.4605,30.5128,29.4605,30.5128,-17.1887,40.5804,62108,-2317,1,44,16381,0,0,12375.0525,0,1,9799,6946,1.1114,0,,3.0125
limit,1,0,limited,1,-16.0000,swapped,-29.1215,-23.4685,35.0275,35.7517,29.4565,30.5075,-17.1917,39.6121,64014,-1508,2,44,16381,0,0,14760.0098,0,0,9765,6753,1.2214,0,,1.0203
limit,1,0,limited,2,-16.0000,swapped,-34.9085,-23.5433,40.7027,41.3492,29.5877,30.7057,-17.0644,39.6584,64813,-829,2,44,16381,0,0,13798.3340,0,0,9754,6654,1.3047,0,,0.9876
limit,1,0,limited,3,-16.0000,swapped,-38.4802,-23.4202,43.6008,44.9219,29.3963,30.4754,-16.9566,39.9950,64768,-633,4,40,16381,0,0,15552.7640,0,0,9729,6568,1.3758,0,,0.9154
limit,1,0,limited,4,-16.0000,swapped,-42.5812,-23.5643,47.3948,48.4767,29.5878,30.6617,-16.8716,40.3627,65538,-40,4,40,16381,0,0,15787.6678,0,0,9731,6565,1.4212,0,,0.8801
limit,1,0,limited,5,-16.0000,swapped,-43.5182,-23.5611,47.8695,49.3951,29.5523,30.8854,-16.8096,40.7007,65577,-12,4,40,16377,4,1,16269.3172,0,0,9735,6566,1.4498,0,,0.8143
limit,1,0,limited,6,-16.0000,swapped,-43.3235,-23.5990,47.6879,48.9514,29.5362,30.6493,-16.7755,40.8600,65313,-364,5,40,16373,8,2,16546.6190,0,0,9737,6528,1.4676,0,,0.8167
limit,1,0,limited,7,-16.0000,swapped,-42.8257,-23.4829,47.8108,49.3634,29.5305,30.8219,-16.7633,40.9609,65672,-11,5,40,16369,12,3,16940.0712,0,0,9748,6534,1.4839,0,,0.8913
limit,1,0,limited,8,-16.0000,swapped,-42.1058,-23.4386,47.5216,49.0355,29.3328,30.3215,-16.7469,41.0589,65226,-276,6,40,16360,21,6,17522.0105,0,0,9739,6498,1.4925,0,,0.7799
limit,1,0,limited,9,-16.0000,swapped,-42.7414,-23.5133,47.2156,48.6765,29.4941,30.7314,-16.7443,41.1124,65086,-345,5,40,16360,21,6,16708.9689,0,0,9723,6450,1.5001,0,,0.9959
limit,1,0,limited,10,-16.0000,swapped,-43.4431,-23.5354,48.3673,49.8099,29.6940,30.7308,-16.7302,41.2000,65871,25,5,40,16365,16,4,16605.8714,0,0,9747,6468,1.5070,0,,0.7419
limit,1,0,limited,11,-16.0000,swapped,-43.0083,-23.5668,47.7875,48.7706,29.5040,30.7668,-16.7117,41.3342,65309,156,5,40,16368,13,4,17404.1501,0,0,9722,6468,1.5067,0,,0.8368
limit,1,0,limited,12,-16.0000,swapped,-43.0005,-23.5024,47.8761,48.9126,29.4592,30.5255,-16.7134,41.3995,65709,-309,6,40,16361,20,5,16699.2333,0,0,9750,6454,1.5127,0,,1.0102
limit,1,0,limited,13,-16.0000,swapped,-42.9402,-23.3505,48.0348,49.1423,29.1414,30.2345,-16.7077,41.3795,65609,-119,6,40,16364,17,5,16537.6517,0,0,9761,6449,1.5185,0,,1.0408
limit,1,0,limited,14,-16.0000,swapped,-42.7757,-23.4949,47.8075,48.7553,29.4547,30.5775,-16.7084,41.4625,65592,139,6,40,16361,20,5,17447.5133,0,0,9758,6462,1.5187,0,,0.9015
limit,1,0,limited,15,-16.0000,swapped,-42.8203,-23.5340,47.9580,48.7304,29.5451,30.5654,-16.7112,41.5206,65508,275,5,40,16372,9,3,18174.6396,0,0,9742,6481,1.5112,0,,0.8796
limit,1,0,limited,16,-16.0000,swapped,-42.1768,-23.4713,47.0928,47.9841,29.4783,30.5128,-16.7140,41.4998,65395,198,5,40,16371,10,4,18713.5256,0,0,9722,6489,1.5063,0,,0.8407
limit,1,0,limited,17,-16.0000,swapped,-43.5515,-23.5231,48.4744,49.6241,29.6460,30.6576,-16.7119,41.4342,65668,-83,5,40,16360,21,6,16683.0011,0,0,9736,6489,1.5056,0,,0.8662
limit,1,0,limited,18,-16.0000,swapped,-43.5738,-23.4580,48.7240,49.7539,29.2657,30.3911,-16.7116,41.3817,65437,126,5,40,16377,4,1,17112.8082,0,0,9722,6494,1.5081,0,,0.7980
limit,1,0,limited,19,-16.0000,swapped,-43.9450,-23.5858,48.8935,49.8011,29.5693,30.8112,-16.7099,41.3568,65794,-219,5,40,16377,4,1,17143.6363,0,0,9752,6491,1.5084,0,,0.7845
limit,1,0,limited,20,-16.0000,swapped,-43.6497,-23.5593,48.8845,49.5261,29.6763,30.8183,-16.7092,41.3079,65314,105,5,40,16372,9,3,17180.4797,0,0,9730,6488,1.5052,0,,1.0370
limit,1,0,limited,21,-16.0000,swapped,-44.1172,-23.5721,49.5365,50.1221,29.6553,30.7288,-16.7184,41.3440,65878,-88,5,40,16377,4,1,16159.5181,0,0,9760,6498,1.5056,0,,1.0364
limit,1,0,limited,22,-16.0000,swapped,-42.3829,-23.5233,47.4633,48.2929,29.3366,30.5676,-16.7152,41.3295,65682,118,4,40,16368,13,4,18911.9688,0,0,9765,6514,1.5000,0,,1.0961
limit,1,0,limited,23,-16.0000,swapped,-41.5406,-23.4324,46.8761,47.6056,29.2771,30.4571,-16.7263,41.3535,65311,-110,5,40,16348,33,12,17933.9771,0,0,9754,6495,1.4956,0,,0.7622
limit,2,0,limited,0,-16.0000,swapped,-27.5175,-27.5175,33.6516,30.4547,33.6516,30.4547,-14.6309,-114.1698,64126,3872,2,40,16381,0,0,12417.7417,0,1,7344,-3728,1.0231,0,,4.5386
limit,2,0,limited,1,-16.0000,swapped,-32.9803,-27.6233,39.4122,36.0302,33.8679,30.6386,-14.6257,-112.8830,64936,2068,1,40,16381,0,0,12506.5826,0,0,7369,-3595,1.0407,0,,1.0529
limit,2,0,limited,2,-16.0000,swapped,-37.9776,-27.6380,44.8350,41.5645,33.7764,30.8502,-14.5813,-112.9022,65108,1138,1,40,16381,0,0,12884.7849,0,0,7376,-3519,1.0521,0,,1.0689
limit,2,0,limited,3,-16.0000,swapped,-41.8722,-27.6641,49.6993,46.1743,33.7592,30.5373,-14.5374,-113.4710,65362,775,1,40,16381,0,0,13247.6359,0,0,7387,-3471,1.0608,0,,1.0517
limit,2,0,limited,4,-16.0000,swapped,-44.1781,-27.5701,53.6302,50.5752,33.7666,30.7699,-14.5040,-113.8654,65525,181,1,40,16381,0,0,13593.4390,0,0,7391,-3460,1.0655,0,,1.0467
limit,2,0,limited,5,-16.0000,swapped,-44.7882,-27.5271,55.1753,52.2262,33.5553,30.3334,-14.4780,-114.4648,65542,158,1,40,16381,0,0,13952.9332,0,0,7396,-3451,1.0683,0,,1.0260
limit,2,0,limited,6,-16.0000,swapped,-46.1960,-27.6086,55.8928,53.4880,33.7501,30.6699,-14.4645,-114.7432,65335,358,1,40,16381,0,0,13517.2101,0,0,7394,-3426,1.0665,0,,1.0553
limit,2,0,limited,7,-16.0000,swapped,-47.0442,-27.7427,57.8713,55.6238,33.9431,30.7061,-14.4574,-114.9691,65547,-86,1,40,16381,0,0,13391.0293,0,0,7392,-3431,1.0633,0,,1.0267
limit,2,0,limited,8,-16.0000,swapped,-46.9523,-27.6611,56.6262,53.9038,33.7496,30.7158,-14.4496,-115.0394,65543,235,1,40,16381,0,0,14070.5801,0,0,7399,-3418,1.0605,0,,1.0508
limit,2,0,limited,9,-16.0000,swapped,-47.5248,-27.5597,57.3405,54.9003,33.7172,30.5282,-14.4471,-115.0648,65526,115,1,40,16381,0,0,13435.0582,0,0,7401,-3411,1.0581,0,,1.0505
limit,2,0,limited,10,-16.0000,swapped,-47.7433,-27.3675,57.8684,55.8499,33.4492,30.2354,-14.4457,-115.2329,65387,41,1,40,16381,0,0,13134.0597,0,0,7394,-3405,1.0554,0,,1.0099
limit,2,0,limited,11,-16.0000,swapped,-47.8212,-27.5379,57.0860,54.8654,33.6885,30.5613,-14.4431,-115.1408,65555,-105,1,40,16381,0,0,13874.1677,0,0,7392,-3411,1.0535,0,,0.8622
limit,2,0,limited,12,-16.0000,swapped,-48.0377,-27.5481,57.1249,55.0360,33.8150,30.5192,-14.4373,-115.1531,65629,-114,1,40,16381,0,0,14312.9444,0,0,7394,-3420,1.0496,0,,0.9047
limit,2,0,limited,13,-16.0000,swapped,-47.2849,-27.5043,55.5014,53.4388,33.7100,30.5063,-14.4349,-115.2494,65672,-29,1,40,16381,0,0,14812.9588,0,0,7401,-3425,1.0472,0,,0.9356
limit,2,0,limited,14,-16.0000,swapped,-48.8489,-27.6486,57.9181,55.8109,33.9098,30.6238,-14.4326,-115.3000,65534,10,1,40,16381,0,0,13443.3458,0,0,7401,-3424,1.0435,0,,0.7656
limit,2,0,limited,15,-16.0000,swapped,-49.3134,-27.5212,58.6454,57.0262,33.4986,30.3892,-14.4418,-115.1336,65585,129,0,40,16381,0,0,13832.4276,0,0,7407,-3418,1.0399,0,,0.7348
limit,2,0,limited,16,-16.0000,swapped,-49.9117,-27.6262,58.8756,57.1806,33.8079,30.7349,-14.4422,-115.1656,65401,-39,0,40,16381,0,0,13700.5389,0,0,7398,-3417,1.0359,0,,0.8425
limit,2,0,limited,17,-16.0000,swapped,-49.7235,-27.6630,58.7542,56.8099,33.9268,30.7588,-14.4455,-115.2413,65638,-101,0,40,16381,0,0,13624.3064,0,0,7401,-3425,1.0342,0,,0.8121
limit,2,0,limited,18,-16.0000,swapped,-50.3992,-27.6616,59.8805,58.1883,33.8920,30.6964,-14.4438,-115.1676,65471,-63,0,40,16381,0,0,13161.1779,0,0,7396,-3427,1.0310,0,,0.7570
limit,2,0,limited,19,-16.0000,swapped,-48.3740,-27.6366,55.8051,54.1043,33.5862,30.5707,-14.4458,-115.2358,65505,50,1,40,16381,0,0,14908.4824,0,0,7396,-3423,1.0308,0,,0.8056
limit,2,0,limited,20,-16.0000,swapped,-47.9951,-27.5185,55.5836,53.9241,33.5270,30.4557,-14.4437,-115.0826,65478,145,1,40,16381,0,0,14176.1445,0,0,7397,-3413,1.0324,0,,1.0127
limit,2,0,limited,21,-16.0000,swapped,-50.7222,-27.6227,59.0362,57.7810,33.7701,30.4552,-14.4385,-115.1985,65615,-200,0,40,16381,0,0,13060.9496,0,0,7396,-3426,1.0300,0,,0.9612
limit,2,0,limited,22,-16.0000,swapped,-50.6746,-27.6473,58.5182,57.0592,33.7000,30.5349,-14.4372,-115.1357,65531,75,0,40,16381,0,0,13450.5132,0,0,7398,-3422,1.0279,0,,0.9797
limit,2,0,limited,23,-16.0000,swapped,-49.7605,-27.5686,57.6610,55.7275,33.5082,30.4704,-14.4398,-115.1878,65455,111,0,40,16381,0,0,14007.2277,0,0,7396,-3414,1.0271,0,,0.9611
limit,3,0,limited,0,-16.0000,swapped,-25.5190,-25.5190,28.7010,29.4250,28.7010,29.4250,-16.8221,165.7755,60921,1086,1,44,16381,0,0,13564.0490,0,1,10781,-1168,1.1436,0,,3.3222
limit,3,0,limited,1,-16.0000,swapped,-31.1267,-25.6248,34.3706,35.0530,28.8259,29.6251,-16.8136,166.2062,62985,602,0,44,16381,0,0,13079.5293,0,0,10577,-1096,1.2816,0,,0.7624
limit,3,0,limited,2,-16.0000,swapped,-35.7014,-25.4284,39.2233,39.8743,28.6486,29.3991,-16.6617,166.1599,63979,359,1,44,16381,0,0,15302.5444,0,0,10454,-1054,1.4169,0,,0.8021
limit,3,0,limited,3,-16.0000,swapped,-40.7504,-25.6518,44.5109,44.9472,28.8455,29.5737,-16.4899,166.0314,64778,287,2,44,16377,4,1,16166.4147,0,0,10396,-1025,1.5204,0,,0.8221
limit,3,0,limited,4,-16.0000,swapped,-43.1355,-25.6932,47.1665,47.9448,28.7842,29.7927,-16.3585,165.9268,65021,201,2,44,16376,5,2,17166.4294,0,0,10357,-1005,1.6005,0,,0.8728
limit,3,0,limited,5,-16.0000,swapped,-43.0077,-25.7524,47.4898,48.0970,28.7552,29.5276,-16.2661,165.7752,65206,-7,3,44,16350,31,10,17969.7547,0,0,10331,-1003,1.6560,0,,0.8281
limit,3,0,limited,6,-16.0000,swapped,-42.0164,-25.5643,47.5718,48.2569,28.7678,29.7265,-16.2078,165.6943,65342,30,3,44,16325,56,17,18683.0846,0,0,10316,-999,1.7005,0,,0.7142
limit,3,0,limited,7,-16.0000,swapped,-40.4536,-25.4159,46.6418,47.0004,28.5758,29.2574,-16.1659,165.5804,65293,-71,3,40,16308,73,25,19438.3647,0,0,10296,-1003,1.7322,0,,0.8725
limit,3,0,limited,8,-16.0000,swapped,-41.2296,-25.5568,45.9330,46.2233,28.7376,29.6412,-16.1382,165.5352,65318,-36,3,44,16298,83,29,18879.4489,0,0,10279,-1004,1.7527,0,,0.9196
limit,3,0,limited,9,-16.0000,swapped,-42.3485,-25.6252,47.7454,48.2329,28.9308,29.6586,-16.1135,165.5224,65581,-18,3,44,16303,78,24,18725.8550,0,0,10282,-1006,1.7671,0,,0.7595
limit,3,0,limited,10,-16.0000,swapped,-41.5985,-25.6346,46.8305,46.8250,28.7348,29.6753,-16.0978,165.5533,65437,91,3,44,16305,76,25,19731.1464,0,0,10275,-998,1.7757,0,,0.7102
limit,3,0,limited,11,-16.0000,swapped,-41.4016,-25.5167,46.4836,46.7233,28.7043,29.4584,-16.0922,165.5647,65605,-94,3,44,16261,120,39,18970.7769,0,0,10280,-1006,1.7827,0,,0.8064
limit,3,0,limited,12,-16.0000,swapped,-41.0876,-25.3346,46.8259,47.1923,28.4012,29.1641,-16.0867,165.5286,65497,15,4,40,16259,122,38,18582.2662,0,0,10277,-1004,1.7898,0,,1.0866
limit,3,0,limited,13,-16.0000,swapped,-40.9665,-25.5323,46.2387,46.3370,28.6923,29.4977,-16.0839,165.5899,65522,20,3,44,16270,111,36,19612.0535,0,0,10276,-1002,1.7909,0,,0.9562
limit,3,0,limited,14,-16.0000,swapped,-41.9271,-25.5901,47.4004,47.5165,28.7882,29.4660,-16.0806,165.5964,65467,65,3,40,16297,84,24,20192.0558,0,0,10271,-996,1.7937,0,,1.0441
limit,3,0,limited,15,-16.0000,swapped,-40.7744,-25.4727,46.0241,46.1540,28.7145,29.4390,-16.0789,165.5663,65504,10,3,40,16301,80,23,20703.0141,0,0,10269,-995,1.7961,0,,1.0283
limit,3,0,limited,16,-16.0000,swapped,-41.6648,-25.5719,47.1408,47.2353,28.8887,29.5714,-16.0727,165.5198,65601,-58,3,42,16295,86,29,18935.7537,0,0,10274,-1000,1.7952,0,,1.0929
limit,3,0,limited,17,-16.0000,swapped,-42.0399,-25.4415,47.7722,48.2385,28.4980,29.3094,-16.0743,165.5627,65540,70,3,40,16264,117,36,19565.7600,0,0,10275,-995,1.7944,0,,1.0454
limit,3,0,limited,18,-16.0000,swapped,-42.8530,-25.6640,48.1140,48.5587,28.7943,29.7062,-16.0712,165.5532,65617,-53,3,43,16306,75,24,19456.0454,0,0,10281,-1000,1.7928,0,,1.0903
limit,3,0,limited,19,-16.0000,swapped,-42.0605,-25.6309,47.4828,47.8144,28.9163,29.7156,-16.0740,165.5293,65438,3,3,40,16292,89,29,19339.5748,0,0,10273,-999,1.7922,0,,1.0503
limit,3,0,limited,20,-16.0000,swapped,-43.1037,-25.6515,48.8244,49.1610,28.8836,29.6399,-16.0781,165.5589,65659,-39,3,43,16296,85,28,18592.4136,0,0,10282,-1003,1.7922,0,,1.0219
limit,3,0,limited,21,-16.0000,swapped,-41.0479,-25.6119,46.2172,46.5824,28.5778,29.5004,-16.0768,165.5403,65587,69,3,40,16309,72,21,20719.4836,0,0,10287,-998,1.7923,0,,0.9902
limit,3,0,limited,22,-16.0000,swapped,-39.1314,-25.4406,44.6926,44.8591,28.5329,29.3897,-16.0822,165.5840,65510,-30,3,40,16272,109,37,20057.5523,0,0,10285,-1000,1.7905,0,,1.0145
limit,3,0,limited,23,-16.0000,swapped,-42.8390,-25.5266,47.9739,48.5898,28.7363,29.3938,-16.0784,165.5430,65502,-117,3,40,16288,93,30,18437.7789,0,0,10281,-1009,1.7904,0,,0.9529
