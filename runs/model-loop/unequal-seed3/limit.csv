scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
limit,0,0,limited,0,-16.0000,swapped,-27.1156,-27.1156,34.3803,29.9999,34.3803,29.9999,-15.3704,-3.7408,64210,2143,1,44,16381,0,0,11408.9713,0,1,9056,-2589,1.0851,0,,2.5014
limit,0,0,limited,1,-16.0000,swapped,-32.4153,-26.9593,39.3144,35.1352,34.1490,29.8975,-15.3702,-3.0262,64807,1262,1,44,16381,0,0,12642.1794,0,0,9031,-2487,1.1581,0,,1.1755
limit,0,0,limited,2,-16.0000,swapped,-37.8599,-27.0282,44.9260,40.6027,34.3382,30.1280,-15.3230,-2.9522,64944,567,1,44,16381,0,0,13398.4422,0,0,9001,-2437,1.2089,0,,1.2293
limit,0,0,limited,3,-16.0000,swapped,-42.1419,-26.9821,48.9025,43.8430,34.1035,29.8772,-15.2773,-3.3410,65377,466,1,44,16381,0,0,14614.8293,0,0,8999,-2402,1.2427,0,,1.2389
limit,0,0,limited,4,-16.0000,swapped,-44.2098,-27.0045,51.4334,45.9156,34.3319,30.0133,-15.2331,-3.7998,65600,377,2,40,16381,0,0,14790.9455,0,0,9010,-2377,1.2680,0,,1.2600
limit,0,0,limited,5,-16.0000,swapped,-44.6274,-26.9530,51.5351,45.7189,34.0241,29.9043,-15.2057,-3.9210,65362,65,2,40,16381,0,0,14777.2981,0,0,8999,-2369,1.2896,0,,1.2499
limit,0,0,limited,6,-16.0000,swapped,-45.1393,-26.8974,52.5897,46.5567,34.1797,29.9782,-15.1918,-4.0981,65355,101,3,40,16381,0,0,15127.8184,0,0,8988,-2359,1.3015,0,,1.0277
limit,0,0,limited,7,-16.0000,swapped,-46.8926,-27.0150,54.2559,48.9712,34.0990,29.9594,-15.1805,-4.2501,65489,-54,2,40,16381,0,0,13978.3433,0,0,8984,-2362,1.3035,0,,0.8974
limit,0,0,limited,8,-16.0000,swapped,-45.8730,-27.0449,52.4321,46.8765,34.2784,30.0442,-15.1646,-4.3321,65435,106,3,40,16381,0,0,15091.5672,0,0,8979,-2353,1.3076,0,,1.1735
limit,0,0,limited,9,-16.0000,swapped,-44.7962,-26.9880,52.4671,46.8987,34.1984,30.0166,-15.1609,-4.4405,65709,53,4,40,16381,0,0,15453.0838,0,0,8992,-2352,1.3148,0,,1.0933
limit,0,0,limited,10,-16.0000,swapped,-45.9906,-26.9485,52.8439,47.5384,34.1627,29.8893,-15.1545,-4.4367,65641,-28,3,40,16381,0,0,15686.3574,0,0,8999,-2356,1.3112,0,,0.8655
limit,0,0,limited,11,-16.0000,swapped,-43.6860,-26.8483,49.6893,43.6002,33.8525,29.8670,-15.1603,-4.4278,65381,40,5,40,16381,0,0,15978.5788,0,0,8989,-2350,1.3216,0,,1.0623
limit,0,0,limited,12,-16.0000,swapped,-46.5134,-27.1404,52.9438,47.9262,34.4818,30.1171,-15.1633,-4.3715,65404,-153,2,40,16381,0,0,14228.7611,0,0,8977,-2358,1.3137,0,,1.1973
limit,0,0,limited,13,-16.0000,swapped,-45.8575,-26.9576,52.5337,47.5814,34.2099,30.0532,-15.1607,-4.3502,65586,-14,3,40,16381,0,0,15206.2661,0,0,8980,-2360,1.3159,0,,1.1812
limit,0,0,limited,14,-16.0000,swapped,-47.2375,-27.1269,53.6645,48.9251,34.6379,30.3145,-15.1508,-4.3897,65569,-4,2,40,16381,0,0,14738.4966,0,0,8982,-2361,1.3080,0,,1.1711
limit,0,0,limited,15,-16.0000,swapped,-46.7302,-27.0308,53.2350,48.2049,34.2456,30.0795,-15.1487,-4.4154,65487,-7,2,40,16381,0,0,14969.4802,0,0,8979,-2361,1.3079,0,,0.9671
limit,0,0,limited,16,-16.0000,swapped,-45.9786,-26.9670,51.9865,46.6223,34.0951,29.9593,-15.1514,-4.3752,65538,51,3,40,16381,0,0,15653.6425,0,0,8980,-2357,1.3086,0,,1.1568
limit,0,0,limited,17,-16.0000,swapped,-46.5325,-26.8456,53.1869,48.3438,34.0314,29.7651,-15.1473,-4.3226,65433,-50,2,40,16381,0,0,15096.6019,0,0,8972,-2359,1.3082,0,,1.1614
limit,0,0,limited,18,-16.0000,swapped,-45.6781,-26.9309,52.1203,46.5604,34.3637,30.0179,-15.1506,-4.3423,65550,59,3,40,16381,0,0,15668.2243,0,0,8974,-2355,1.3110,0,,1.1494
limit,0,0,limited,19,-16.0000,swapped,-45.2863,-26.9439,51.1792,45.5718,34.2748,29.8060,-15.1456,-4.3382,65515,-15,4,40,16381,0,0,15827.0717,0,0,8972,-2356,1.3150,0,,1.1336
limit,0,0,limited,20,-16.0000,swapped,-45.8663,-26.9708,51.8503,46.3865,34.1252,29.9059,-15.1440,-4.3175,65412,-34,3,40,16381,0,0,15467.2886,0,0,8963,-2356,1.3155,0,,1.0304
limit,0,0,limited,21,-16.0000,swapped,-46.7847,-26.9936,53.1448,48.0208,34.1808,29.9194,-15.1405,-4.3062,65686,3,2,40,16381,0,0,14727.9792,0,0,8973,-2358,1.3127,0,,0.9486
limit,0,0,limited,22,-16.0000,swapped,-47.5590,-27.1032,54.0543,49.2207,34.4722,30.3166,-15.1379,-4.3270,65744,-28,2,40,16381,0,0,14353.7809,0,0,8987,-2364,1.3059,0,,1.1847
limit,0,0,limited,23,-16.0000,swapped,-45.7049,-26.8766,51.9859,46.4816,33.9190,29.8920,-15.1440,-4.3186,65437,78,3,40,16381,0,0,15517.8856,0,0,8982,-2357,1.3089,0,,1.1023
limit,1,0,limited,0,-16.0000,swapped,-24.5794,-24.5794,30.8658,28.6720,30.8658,28.6720,-17.3243,40.8986,61917,-2396,1,44,16381,0,0,11837.5804,0,1,9978,7002,1.1037,0,,3.3292
limit,1,0,limited,1,-16.0000,swapped,-30.3108,-24.5627,36.2216,33.7966,30.5994,28.4137,-17.3303,39.8856,63570,-1372,1,44,16381,0,0,13571.4194,0,0,9902,6793,1.2040,0,,0.8248
limit,1,0,limited,2,-16.0000,swapped,-35.6382,-24.4796,41.6094,39.0852,30.9015,28.5492,-17.2000,39.9206,64157,-895,2,44,16381,0,0,14327.9833,0,0,9844,6654,1.2928,0,,0.8480
limit,1,0,limited,3,-16.0000,swapped,-39.7167,-24.5358,44.8454,42.9077,30.6012,28.4291,-17.0693,40.2609,65118,-550,3,44,16381,0,0,15064.0430,0,0,9841,6591,1.3740,0,,1.0598
limit,1,0,limited,4,-16.0000,swapped,-42.5693,-24.5648,47.6392,45.3688,30.7166,28.5020,-16.9559,40.6311,65296,-271,4,44,16381,0,0,15988.4181,0,0,9837,6559,1.4293,0,,1.0631
limit,1,0,limited,5,-16.0000,swapped,-44.4764,-24.5670,49.1174,46.9638,30.6674,28.4819,-16.8898,40.9389,65519,-55,4,44,16381,0,0,14897.7020,0,0,9839,6554,1.4630,0,,1.1616
limit,1,0,limited,6,-16.0000,swapped,-43.8452,-24.5557,48.4545,46.4359,30.7935,28.5276,-16.8432,41.1469,65474,-179,4,44,16372,9,3,16438.6606,0,0,9843,6538,1.4814,0,,1.1562
limit,1,0,limited,7,-16.0000,swapped,-42.6264,-24.4519,48.3558,46.5210,30.7741,28.5218,-16.8263,41.2604,65127,-120,5,40,16368,13,4,17008.2909,0,0,9818,6509,1.4983,0,,1.2025
limit,1,0,limited,8,-16.0000,swapped,-43.8300,-24.5187,48.8151,46.4738,30.7151,28.3489,-16.8120,41.3560,65397,12,4,42,16377,4,1,17269.7470,0,0,9807,6503,1.5105,0,,1.2110
limit,1,0,limited,9,-16.0000,swapped,-41.3249,-24.4250,45.7064,43.3361,30.4521,28.4066,-16.7977,41.4375,65614,25,5,40,16354,27,9,17581.1109,0,0,9812,6509,1.5251,0,,1.1692
limit,1,0,limited,10,-16.0000,swapped,-44.2956,-24.6791,48.8462,47.0871,30.9868,28.6668,-16.7785,41.4620,65942,28,5,44,16377,4,1,16078.4859,0,0,9841,6531,1.5256,0,,1.1506
limit,1,0,limited,11,-16.0000,swapped,-42.6369,-24.5529,47.7116,46.0498,30.7390,28.5325,-16.7757,41.4722,65422,93,5,40,16367,14,5,17319.5625,0,0,9828,6532,1.5254,0,,1.1673
limit,1,0,limited,12,-16.0000,swapped,-44.6031,-24.7626,49.4212,47.1675,31.1040,28.8499,-16.7821,41.4827,65571,-90,4,44,16376,5,2,16345.2786,0,0,9835,6527,1.5171,0,,1.1432
limit,1,0,limited,13,-16.0000,swapped,-43.9230,-24.5403,48.7494,46.8324,30.7510,28.5700,-16.7855,41.4533,65540,-50,5,40,16377,4,1,16745.8863,0,0,9838,6523,1.5226,0,,1.1704
limit,1,0,limited,14,-16.0000,swapped,-43.0305,-24.5023,47.5153,45.4007,30.6259,28.4902,-16.7889,41.4729,65566,4,5,40,16371,10,4,17570.4650,0,0,9840,6525,1.5235,0,,0.9068
limit,1,0,limited,15,-16.0000,swapped,-43.4145,-24.5018,48.3473,46.5264,30.5345,28.2673,-16.7858,41.4781,65676,-3,5,40,16376,5,2,17095.7471,0,0,9851,6532,1.5252,0,,0.8603
limit,1,0,limited,16,-16.0000,swapped,-42.9344,-24.5128,47.8657,45.3347,30.9328,28.5593,-16.7928,41.4971,65453,-57,5,40,16371,10,4,17235.0319,0,0,9848,6524,1.5233,0,,0.8057
limit,1,0,limited,17,-16.0000,swapped,-43.1036,-24.6386,47.8941,44.9454,30.8517,28.3243,-16.7947,41.4850,65488,82,4,40,16368,13,4,17607.1896,0,0,9840,6528,1.5179,0,,0.9493
limit,1,0,limited,18,-16.0000,swapped,-43.6184,-24.5441,48.2839,45.6310,30.6973,28.4094,-16.7977,41.5011,65778,138,5,40,16365,16,4,16992.9628,0,0,9851,6550,1.5193,0,,1.1457
limit,1,0,limited,19,-16.0000,swapped,-43.9037,-24.5604,48.7466,46.5528,30.7288,28.4298,-16.7937,41.4954,65459,-46,5,40,16376,5,2,16425.1844,0,0,9848,6543,1.5212,0,,0.8590
limit,1,0,limited,20,-16.0000,swapped,-44.5526,-24.6343,49.2302,47.5805,30.9562,28.8362,-16.8032,41.4553,65412,45,4,40,16377,4,1,16036.0852,0,0,9836,6540,1.5179,0,,0.8368
limit,1,0,limited,21,-16.0000,swapped,-43.3504,-24.4931,48.5155,45.6624,30.4350,28.3911,-16.8062,41.4507,65544,-67,6,40,16368,13,4,17029.5842,0,0,9840,6535,1.5254,0,,0.7663
limit,1,0,limited,22,-16.0000,swapped,-43.8197,-24.5556,48.7560,46.4242,30.7256,28.3607,-16.8015,41.4390,65443,-4,5,40,16372,9,3,16731.3216,0,0,9833,6530,1.5243,0,,0.7827
limit,1,0,limited,23,-16.0000,swapped,-43.6583,-24.6257,48.7714,46.3979,30.8838,28.4726,-16.7971,41.4374,65485,1,4,44,16371,10,4,17991.4031,0,0,9829,6528,1.5159,0,,0.9901
limit,2,0,limited,0,-16.0000,swapped,-28.8833,-28.8833,34.7419,28.4557,34.7419,28.4557,-14.5470,-112.6374,64487,3711,1,44,16381,0,0,12063.2424,0,1,7286,-3725,1.0280,0,,3.5072
limit,2,0,limited,1,-16.0000,swapped,-34.1338,-28.7386,40.4220,33.8578,34.8637,28.5054,-14.5452,-111.3490,64901,2159,1,40,16381,0,0,12692.2427,0,0,7312,-3587,1.0485,0,,0.8162
limit,2,0,limited,2,-16.0000,swapped,-39.3381,-28.8167,45.9671,39.1605,34.7872,28.4698,-14.5124,-111.5168,65311,1139,1,44,16381,0,0,12002.0280,0,0,7331,-3517,1.0604,0,,1.0975
limit,2,0,limited,3,-16.0000,swapped,-43.0787,-28.8728,50.9983,43.8380,34.9315,28.5404,-14.4705,-112.0657,65307,669,1,40,16381,0,0,13068.2094,0,0,7336,-3473,1.0684,0,,0.9875
limit,2,0,limited,4,-16.0000,swapped,-44.8211,-28.8015,55.1173,47.3824,34.9328,28.5476,-14.4476,-112.6874,65475,355,1,40,16381,0,0,13459.3362,0,0,7342,-3451,1.0742,0,,0.7773
limit,2,0,limited,5,-16.0000,swapped,-46.6587,-28.7750,58.3366,50.2493,34.8637,28.4066,-14.4267,-113.0318,65538,214,1,40,16381,0,0,13744.1179,0,0,7348,-3439,1.0733,0,,0.7755
limit,2,0,limited,6,-16.0000,swapped,-45.7183,-28.6896,54.6494,46.5477,34.6378,28.4748,-14.4162,-113.2407,65502,166,1,40,16381,0,0,14096.7870,0,0,7350,-3429,1.0763,0,,0.9351
limit,2,0,limited,7,-16.0000,swapped,-47.9610,-29.0257,60.2818,52.9016,35.0976,28.5996,-14.4092,-113.3392,65576,-105,1,40,16381,0,0,12729.5142,0,0,7350,-3436,1.0707,0,,0.8359
limit,2,0,limited,8,-16.0000,swapped,-47.7363,-28.8589,58.9373,51.8623,34.8890,28.5324,-14.4047,-113.4093,65503,94,1,40,16381,0,0,13551.7560,0,0,7351,-3430,1.0680,0,,1.1951
limit,2,0,limited,9,-16.0000,swapped,-48.8785,-29.0788,60.8267,53.8993,35.2308,28.7612,-14.4008,-113.5451,65536,-70,0,40,16381,0,0,13076.5028,0,0,7349,-3434,1.0619,0,,1.1337
limit,2,0,limited,10,-16.0000,swapped,-48.9328,-28.8749,60.5097,53.1823,34.9017,28.5557,-14.3991,-113.6531,65528,-34,0,40,16381,0,0,13268.2370,0,0,7348,-3436,1.0588,0,,1.1862
limit,2,0,limited,11,-16.0000,swapped,-48.6119,-28.8321,58.1427,50.7740,34.8074,28.4833,-14.4003,-113.6040,65551,63,1,40,16381,0,0,13861.2685,0,0,7351,-3433,1.0566,0,,1.1407
limit,2,0,limited,12,-16.0000,swapped,-49.2109,-28.7607,60.2697,53.2223,34.7276,28.3085,-14.3969,-113.5379,65533,-35,0,40,16381,0,0,13387.0910,0,0,7350,-3435,1.0538,0,,1.1513
limit,2,0,limited,13,-16.0000,swapped,-48.8171,-28.8287,58.6296,51.0404,35.0991,28.5170,-14.4014,-113.5644,65532,39,1,40,16381,0,0,13829.6589,0,0,7351,-3433,1.0518,0,,1.2065
limit,2,0,limited,14,-16.0000,swapped,-48.7373,-28.8499,57.6887,49.8567,34.9236,28.3277,-14.3996,-113.5711,65471,-11,1,40,16381,0,0,13884.8145,0,0,7347,-3432,1.0504,0,,1.0079
limit,2,0,limited,15,-16.0000,swapped,-49.5009,-28.8285,58.9632,51.3402,34.8384,28.4697,-14.4007,-113.5322,65522,-5,0,40,16381,0,0,13618.4889,0,0,7346,-3432,1.0483,0,,0.8775
limit,2,0,limited,16,-16.0000,swapped,-50.4702,-28.8930,60.4763,53.2881,34.8845,28.4540,-14.3965,-113.5155,65611,-11,0,40,16381,0,0,13100.3751,0,0,7350,-3435,1.0449,0,,0.7978
limit,2,0,limited,17,-16.0000,swapped,-51.1493,-28.9607,61.6173,54.7718,35.1041,28.7559,-14.3975,-113.5541,65598,-2,0,40,16381,0,0,12742.8955,0,0,7353,-3437,1.0404,0,,0.9559
limit,2,0,limited,18,-16.0000,swapped,-49.8069,-28.7798,59.2533,51.4134,34.6195,28.4686,-14.4021,-113.5397,65488,46,0,40,16381,0,0,13723.2695,0,0,7352,-3433,1.0402,0,,0.8968
limit,2,0,limited,19,-16.0000,swapped,-50.7919,-28.8722,60.5050,53.3023,34.8772,28.3646,-14.4039,-113.5231,65515,16,0,40,16381,0,0,13376.6050,0,0,7351,-3432,1.0377,0,,0.8398
limit,2,0,limited,20,-16.0000,swapped,-50.7167,-28.8776,60.0214,53.0385,35.0246,28.4482,-14.4015,-113.6499,65495,-76,0,40,16381,0,0,14176.3354,0,0,7347,-3435,1.0354,0,,0.9844
limit,2,0,limited,21,-16.0000,swapped,-51.4192,-28.8816,61.1497,54.0985,35.0072,28.4609,-14.4006,-113.7541,65605,136,0,40,16381,0,0,13124.8697,0,0,7354,-3429,1.0332,0,,0.8907
limit,2,0,limited,22,-16.0000,swapped,-51.7169,-28.8604,61.6873,54.4055,34.7474,28.5313,-14.3973,-113.6521,65530,-75,0,40,16381,0,0,13027.7397,0,0,7352,-3433,1.0307,0,,0.8589
limit,2,0,limited,23,-16.0000,swapped,-51.5886,-28.9880,61.4883,53.8228,34.9681,28.4167,-14.4014,-113.5017,65511,-47,0,40,16381,0,0,13347.5170,0,0,7349,-3435,1.0294,0,,1.0725
limit,3,0,limited,0,-16.0000,swapped,-26.2414,-26.2414,29.8121,27.3010,29.8121,27.3010,-16.8342,166.0903,60896,1076,0,44,16381,0,0,12449.6329,0,1,10795,-1174,1.1380,0,,4.0801
limit,3,0,limited,1,-16.0000,swapped,-31.6679,-26.1924,35.5798,32.9154,30.0856,27.4352,-16.8307,166.4488,62874,609,0,44,16381,0,0,13642.9806,0,0,10581,-1100,1.2807,0,,1.0481
limit,3,0,limited,2,-16.0000,swapped,-36.6872,-26.1919,40.4663,38.0075,29.8102,27.3505,-16.6706,166.4736,64116,312,1,44,16381,0,0,14866.2470,0,0,10469,-1063,1.4193,0,,0.7911
limit,3,0,limited,3,-16.0000,swapped,-41.0634,-26.2060,45.4747,42.4472,29.9124,27.4082,-16.4978,166.3398,64690,238,2,44,16377,4,1,16340.0246,0,0,10403,-1037,1.5303,0,,0.9826
limit,3,0,limited,4,-16.0000,swapped,-44.5338,-26.2339,49.1871,45.7308,29.8501,27.3780,-16.3678,166.1918,65057,152,2,44,16381,0,0,15746.1198,0,0,10366,-1021,1.6147,0,,0.9609
limit,3,0,limited,5,-16.0000,swapped,-43.8808,-26.2784,48.9910,45.0107,29.9851,27.4283,-16.2701,166.0699,65222,55,2,44,16359,22,7,17781.7077,0,0,10342,-1014,1.6716,0,,1.0932
limit,3,0,limited,6,-16.0000,swapped,-42.0598,-26.1434,49.0347,45.1096,29.9786,27.4444,-16.2132,165.9560,65229,39,3,44,16343,38,14,18661.9234,0,0,10318,-1008,1.7157,0,,1.1881
limit,3,0,limited,7,-16.0000,swapped,-43.8425,-26.1902,49.8136,45.5085,29.9106,27.2845,-16.1711,165.9051,65362,40,3,44,16353,28,10,19194.1523,0,0,10305,-1004,1.7470,0,,0.8926
limit,3,0,limited,8,-16.0000,swapped,-40.0144,-26.0461,45.1475,40.6185,29.6941,27.3678,-16.1464,165.8794,65453,44,3,44,16306,75,27,19715.9094,0,0,10299,-1000,1.7736,0,,0.8644
limit,3,0,limited,9,-16.0000,swapped,-44.4203,-26.4465,49.9700,45.9284,30.1637,27.5290,-16.1201,165.8696,65678,-47,2,44,16343,38,14,17899.7302,0,0,10310,-1005,1.7804,0,,0.8641
limit,3,0,limited,10,-16.0000,swapped,-41.9609,-26.2301,47.9381,44.5620,29.9398,27.4296,-16.1094,165.8581,65434,62,3,44,16325,56,20,19387.5107,0,0,10302,-999,1.7906,0,,0.8601
limit,3,0,limited,11,-16.0000,swapped,-44.8636,-26.5273,50.6817,46.2870,30.2863,27.7061,-16.1020,165.8370,65485,-52,3,44,16354,27,9,18517.8874,0,0,10298,-1003,1.7920,0,,1.0241
limit,3,0,limited,12,-16.0000,swapped,-43.4521,-26.2367,49.0127,45.4115,29.9432,27.4659,-16.0989,165.8077,65484,3,3,44,16328,53,17,18974.7475,0,0,10294,-1002,1.8006,0,,1.0069
limit,3,0,limited,13,-16.0000,swapped,-42.2933,-26.1843,47.5147,43.4459,29.8414,27.3928,-16.0979,165.8259,65513,7,3,44,16339,42,15,19896.8666,0,0,10292,-1001,1.8092,0,,1.0058
limit,3,0,limited,14,-16.0000,swapped,-42.5951,-26.1259,48.6450,44.8529,29.7486,27.1847,-16.0903,165.8381,65589,-1,3,44,16313,68,23,19368.0378,0,0,10296,-1001,1.8109,0,,0.8874
limit,3,0,limited,15,-16.0000,swapped,-41.8001,-26.2103,47.5502,43.0714,30.1509,27.4437,-16.0927,165.8349,65488,-21,3,44,16326,55,19,19710.3995,0,0,10292,-1002,1.8121,0,,0.9323
limit,3,0,limited,16,-16.0000,swapped,-41.7101,-26.3268,47.0110,42.3584,30.0240,27.2285,-16.0898,165.8310,65539,19,3,44,16327,54,18,19878.0603,0,0,10292,-1000,1.8105,0,,1.0236
limit,3,0,limited,17,-16.0000,swapped,-42.3241,-26.2149,47.5212,43.0528,29.8996,27.3386,-16.0902,165.8466,65657,27,3,44,16321,60,24,19368.7758,0,0,10302,-999,1.8113,0,,0.8016
limit,3,0,limited,18,-16.0000,swapped,-43.1164,-26.2261,48.8415,44.5218,29.9277,27.3392,-16.0870,165.8460,65530,-30,3,44,16320,61,19,18702.7716,0,0,10301,-1001,1.8126,0,,0.8840
limit,3,0,limited,19,-16.0000,swapped,-44.2914,-26.4027,50.0403,46.3627,30.1392,27.7117,-16.0924,165.8321,65561,-36,2,44,16337,44,17,18190.7114,0,0,10303,-1004,1.8083,0,,0.8241
limit,3,0,limited,20,-16.0000,swapped,-41.5637,-26.1274,47.6711,42.8442,29.6589,27.3329,-16.0981,165.8342,65532,-7,3,44,16307,74,26,19460.6179,0,0,10303,-1004,1.8109,0,,0.7976
limit,3,0,limited,21,-16.0000,swapped,-43.0383,-26.2342,49.1441,44.7633,29.9229,27.2615,-16.0974,165.8441,65509,-5,3,44,16319,62,20,18988.7789,0,0,10301,-1004,1.8090,0,,0.7949
limit,3,0,limited,22,-16.0000,swapped,-43.0817,-26.2935,49.0899,45.0214,30.0723,27.3586,-16.0954,165.8238,65483,-25,3,44,16358,23,8,20185.2292,0,0,10297,-1005,1.8088,0,,0.8723
limit,3,0,limited,23,-16.0000,swapped,-43.5742,-26.2367,49.4078,45.2786,30.0492,27.3806,-16.0971,165.8083,65443,56,3,44,16326,55,19,18561.7210,0,0,10290,-1000,1.8160,0,,0.9056
