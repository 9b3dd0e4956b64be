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
