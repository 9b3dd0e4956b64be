run,design,taps,stage,cells,wns_ps,tns_ps,hold_ps,overflow_pct,drc,core_um2,cell_um2
01,cdr_channel,8,synth,52464,,,,,,,
01,cdr_channel,4,synth,41449,,,,,,,
01,cdr_channel,12,synth,64857,,,,,,,
01,cdr_channel,8,synth,44080,,,,,,,5716
01,cdr_channel,4,synth,35615,,,,,,,4650
02,cdr_channel,8,floorplan,,,,,,,21772,6192
03,cdr_channel,8,detailed placement,42939,70.3,0,-15.8,0.49,,20995,5655
05,cdr_channel,8,detailed placement,42899,69.6,0,-16.9,0.81,,19596,5651
06,cdr_channel,4,detailed placement,34967,82.7,0,-16.6,0.45,,17496,4617
08,cdr_channel,8,global placement,42386,,,,0.81,,19596,
top-synth,groyne_cdr,8,synth,22036,,,,,,,2852
top-place,groyne_cdr,8,detailed placement,28107,-770.5,-94332.9,25.2,,,228267,3401
top-loop,groyne_cdr,8,synth,19226,,,,,,,2591
top-loop,groyne_cdr,8,detailed placement,23451,-95.2,-5723.1,25.2,,,228267,2980
top-loop,groyne_cdr,8,detailed placement,23528,1.5,0,25.2,,,228267,2990
top-loop,groyne_cdr,8,detailed placement,23682,-0.3,-0.3,25.2,,,228267,3035
10,cdr_channel,4,global placement,,,,,0.00,,19316,
11,cdr_channel,4,detailed placement,34861,40.6,0,-11.4,,,19316,4991
12,cdr_channel,4,clock tree,,4.1,0,5.9,,,19316,
12,cdr_channel,4,clock tree,,-1.1,-1.1,7.3,,,19316,
13,cdr_channel,4,global route,,1.7,0,9.1,0.00,,19316,
13,cdr_channel,4,final,40692,16.8,0,5.4,0.00,0,19316,5424
12,cdr_channel,4,clock tree,,36.3,0,9.2,,,19316,
top-scan,groyne_cdr,4,synth,17586,,,,,,,2337
top-scan,groyne_cdr,4,detailed placement,21662,-4.1,-4.1,43.7,,,222614,2726
top-scan,groyne_cdr,4,scan,21665,,,,,,222614,2918
top-cts,groyne_cdr,4,clock tree,,-69.0,-702.1,,,,222614,
top-cts,groyne_cdr,4,clock tree,24753,-23.0,-93.7,4.9,,,222614,3327
14,cdr_channel,4,global route,,5.5,0,3.6,0.00,,19316,
14,cdr_channel,4,final,39397,55.0,0,5.0,0.00,0,19316,5328
top-route,groyne_cdr,4,global route,,-126.8,-5159.6,-4.0,0.00,,222614,
top-route,groyne_cdr,4,global route,,-69.0,-1373.4,1.9,0.00,,222614,
top-route,groyne_cdr,4,detailed route,,,,,,84,222614,
15,cdr_channel,4,final,39561,67.4,0.0,3.5,,0,19316,5340
16,cdr_channel,4,final,39492,61.6,0.0,3.3,0.00,0,19316,5335
top-final,groyne_cdr,4,detailed placement,21661,-72.7,-338.9,44.0,,,225547,
top-final,groyne_cdr,4,clock tree,,-85.7,-1516.4,7.9,,,225547,
top-final,groyne_cdr,4,global route,,-108.4,-5677.9,-0.2,0.00,,225547,
top-final,groyne_cdr,4,final,25181,-158.5,-10758.1,-17.8,0.00,0,225547,3392
p1,cdr_channel,4,final,39536,58.5,0.0,0.9,0.00,0,19316,5338
p2,cdr_channel,4,final,39511,65.8,0.0,3.5,0.00,0,19316,5336
t3,groyne_cdr,4,detailed placement,21509,-61.4,-281.1,43.8,,,222452,
t3,groyne_cdr,4,clock tree,,-83.4,-660.3,6.6,,,222452,
t3,groyne_cdr,4,global route,,-105.5,-2787.6,-12.6,0.00,,222452,
t3,groyne_cdr,4,final,25976,-120.4,-3448.1,-21.8,0.00,0,222452,3442
t4,groyne_cdr,4,clock tree,,-372.3,-39929.8,7.2,,,222452,
t7,groyne_cdr,4,final,,-130.4,-4805.5,-28.0,0.00,0,222452,3420
irA,cdr_channel,4,final,,,,,,0,19316,
irB,cdr_channel,4,final,,,,,,0,19316,
p3,cdr_channel,4,final,39499,64.1,0.0,3.1,0.00,0,19316,5335
t9,groyne_cdr,4,detailed placement,26290,-0.2,-0.2,43.4,,,222452,
t9,groyne_cdr,4,clock tree,,-0.2,-0.2,7.8,,,222452,
t9,groyne_cdr,4,global route,,-54.1,-1908.0,12.0,0.00,,222452,
t9,groyne_cdr,4,final,,-61.9,-3675.0,-26.1,0.00,0,222452,4029
t10,groyne_cdr,4,clock tree,,-0.5,-0.5,8.7,,,222452,
t10,groyne_cdr,4,global route,,-31.7,-690.4,2.3,0.00,,222452,
t10,groyne_cdr,4,final,30846,-59.9,-278.2,6.8,0.00,0,222452,3776
t11,groyne_cdr,4,eco,,5.1,0.0,10.0,,0,222452,
t11,groyne_cdr,4,final,30882,-4.3,-5.5,10.0,0.00,0,222452,
t11b,groyne_cdr,4,eco,,6.4,0.0,10.0,,0,222452,
t11b,groyne_cdr,4,final,,-7.0,-17.9,10.0,0.00,0,222452,
t12,groyne_cdr,4,global route,,-39.4,-961.1,21.2,0.00,,222452,
t13,groyne_cdr,4,placement,27030,1.2,0.0,43.4,,,222452,
t13,groyne_cdr,4,global route failed on overflow,,,,,,,222452,
t12,groyne_cdr,4,route,,-41.5,-255.8,1.2,,0,222452,
t12,groyne_cdr,4,eco,,-1.4,-1.4,10.0,,0,222452,
t12,groyne_cdr,4,final,,-17.0,-51.9,8.2,,0,222452,
t14,groyne_cdr,4,eco,,5.0,0.0,10.0,,0,222452,
t14,groyne_cdr,4,final,,-31.2,-91.8,7.2,,0,222452,
t14,groyne_cdr,4,threshold swaps,,1.7,0.0,6.1,,,222452,
t15,groyne_cdr,4,eco,,5.0,0.0,10.0,,0,222452,
t15,groyne_cdr,4,final,,-23.2,-279.1,9.8,,0,222452,
t15,groyne_cdr,4,threshold swaps,,-2.5,-2.5,8.7,,,222452,
t16,groyne_cdr,4,eco,,-24.9,-158.0,10.0,,0,222452,
t16,groyne_cdr,4,threshold swaps,,-16.2,-47.7,7.9,,,222452,
t16,groyne_cdr,4,final,,-3.7,-3.7,10.0,0.00,0,222452,
t16v,groyne_cdr,4,final,,3.4,0.0,10.0,0.00,0,222452,
p4,cdr_channel,4,final,39499,64.1,0.0,3.1,0.00,0,19316,5335
t17,groyne_cdr,4,global route,,-33.1,-666.7,7.1,0.00,,222452,
t17,groyne_cdr,4,route,,-20.4,-130.6,11.1,,0,222452,
t17,groyne_cdr,4,eco,,-8.2,-13.3,11.1,,199,222452,
t17,groyne_cdr,4,threshold swaps,,-20.7,-161.6,1.2,,0,222452,
t17,groyne_cdr,4,final,31216,5.9,0.0,1.2,0.00,0,222452,3892.5
p5,cdr_channel,4,final,39499,64.1,0.0,3.1,0.00,0,19316,5335
t18,groyne_cdr,4,global route,,-33.1,-666.7,7.1,0.00,,222452,
t18,groyne_cdr,4,route,,-18.5,-139.2,11.0,,0,222452,
t18,groyne_cdr,4,eco,,-8.1,-13.2,11.0,,218,222452,
t18,groyne_cdr,4,threshold swaps,,-14.1,-58.9,-11.0,,0,222452,
t18,groyne_cdr,4,final,31200,5.9,0.0,-11.0,0.00,0,222452,3891.2
t18c,groyne_cdr,4,threshold swaps,,-14.1,-58.9,5.1,,0,222452,
t18c,groyne_cdr,4,final,,4.4,0.0,1.1,,,222452,
p6,cdr_channel,4,final,39499,64.1,0.0,3.1,0.00,0,19316,5335
t19,groyne_cdr,4,global route,,-33.1,-666.7,7.1,0.00,,222452,
t19,groyne_cdr,4,route,,-20.4,-130.6,11.1,,0,222452,
t19,groyne_cdr,4,eco,,-8.2,-13.3,11.1,,199,222452,
t19,groyne_cdr,4,threshold swaps,,-17.7,-98.5,5.2,,0,222452,
t19,groyne_cdr,4,final,31345,5.6,0.0,10.1,0.00,0,222452,3933.4
p7,cdr_channel,4,final,39499,64.1,0.0,3.1,0.00,0,19316,5335
t20,groyne_cdr,4,global route,,-33.1,-666.7,7.1,0.00,,222452,
t20,groyne_cdr,4,route,,-18.5,-139.2,11.0,,0,222452,
t20,groyne_cdr,4,eco,,-8.1,-13.2,11.0,,218,222452,
t20,groyne_cdr,4,threshold swaps,,-14.1,-58.9,5.1,,0,222452,
t20,groyne_cdr,4,final,31341,4.4,0.0,1.1,0.00,0,222452,3932.5
p8,cdr_channel,4,cts,,-38.9,-256.1,7.3,,,19316,
p9,cdr_channel,4,final,39802,7.1,0.0,-5.5,,0,19316,5356
p11,cdr_channel,4,final,40144,0.9,0.0,5.6,,0,19316,5381
t21a,groyne_cdr,4,cts,,-82.6,-3733.9,9.1,,,222452,
t21,groyne_cdr,4,cts,,-31.2,-1323.6,8.9,,,222452,
t21,groyne_cdr,4,global route,,-54.4,-7927.7,-8.7,0.00,,222452,
t21,groyne_cdr,4,route,,-67.3,-11316.3,-29.3,,0,222452,
t21,groyne_cdr,4,eco,,-80.4,-11696.2,2.4,,0,222452,
t21,groyne_cdr,4,final,29638,-68.0,-9620.0,7.0,0.00,0,222452,3762.3
p12,cdr_channel,4,final,40164,-6.8,-6.8,-1.5,,0,19316,5381
p13,cdr_channel,4,final,40144,0.9,0.0,5.6,,0,19316,5381
t22,groyne_cdr,4,eco,,-27.2,-923.2,5.0,,0,222452,
t23,groyne_cdr,4,eco,,-12.7,-164.9,2.1,,0,222452,
p14,cdr_channel,4,final,40143,-1.1,-1.1,5.0,,0,19316,5381
p15,cdr_channel,4,final,40127,12.7,0.0,7.7,,0,19316,5380
t25,groyne_cdr,4,final,,5.2,0.0,5.0,,0,222452,3767.3
p17,cdr_channel,4,final,40127,12.7,0.0,7.7,,0,19316,5380
t26,groyne_cdr,4,route,,-48.9,-8140.5,15.1,0.00,0,222452,
t27,groyne_cdr,4,eco,,-5.4,-13.0,0.6,,,222452,
t28,groyne_cdr,4,eco,,-14.3,-47.7,0.3,,,222452,
t29,groyne_cdr,4,final,29374,-11.7,-11.7,6.9,,0,222452,3741.3
t30,groyne_cdr,4,final,29376,5.8,0.0,6.9,,0,222452,3741.5
p18,cdr_channel,4,final,40127,12.7,0.0,7.7,,0,19316,5380
t31,groyne_cdr,4,route,,-47.3,-2943.6,-0.8,0.00,0,222452,
t31,groyne_cdr,4,eco,,-28.5,-136.0,0.0,,,222452,
t32,groyne_cdr,4,final,,4.2,0.0,6.9,,,222452,
p19,cdr_channel,4,final,40127,12.7,0.0,7.7,,0,19316,5380
t33,groyne_cdr,4,final,29376,5.8,0.0,6.9,,0,222452,3741.5
p20,cdr_channel,4,final,40094,7.9,0.0,3.5,,0,19316,5388
t34,groyne_cdr,4,route,,-161.6,-13839.5,-2.2,0.00,0,222452,
p22,cdr_channel,4,final,40656,11.2,0.0,6.5,,0,19316,5447
t35,groyne_cdr,4,route,,-126.5,-11430.2,-1.0,0.00,0,222452,
t35,groyne_cdr,4,final,29858,-25.1,-144.5,11.2,,0,222452,
t36,groyne_cdr,4,cts,,-45.7,-1974.6,7.8,,,222452,
t36,groyne_cdr,4,route,,-176.3,-9261.2,-6.4,0.00,0,222452,
t36,groyne_cdr,4,final,,-25.8,-128.4,5.5,,0,222452,
t37,groyne_cdr,4,cts,,-44.0,-1841.7,7.8,,,222452,
t38,groyne_cdr,4,cts,,-39.3,-1279.1,8.5,,,222452,
t38,groyne_cdr,4,route,,-52.6,-16585.0,-9.5,0.00,0,222452,
t39,groyne_cdr,4,cts,,-44.3,-1554.8,9.4,,,222452,
t39,groyne_cdr,4,route,,-78.9,-20019.1,-9.9,0.00,0,222452,
t39,groyne_cdr,4,final,,-31.1,-877.1,-7.7,,0,222452,
t40,groyne_cdr,4,cts,,-42.0,-1531.3,8.2,,,222452,
t40,groyne_cdr,4,route,,-90.3,-12348.7,-18.1,0.00,0,222452,
t40,groyne_cdr,4,final,,-19.2,-395.0,5.4,,0,222452,
t41,groyne_cdr,4,cts,,-57.2,-1284.8,9.2,,,222452,
t41,groyne_cdr,4,route,,-95.2,-12959.3,11.8,0.00,0,222452,
t41,groyne_cdr,4,final,29947,5.3,0.0,7.5,,0,222452,3772.2
p23,cdr_channel,4,final,40656,11.2,0.0,6.5,,0,19316,5447
t42,groyne_cdr,4,cts,,-57.2,-1284.8,9.2,,,222452,
t42,groyne_cdr,4,route,,-95.2,-12958.2,11.8,0.00,0,222452,
t42,groyne_cdr,4,final,30052,5.2,0.0,1.7,,0,222452,3780.1
