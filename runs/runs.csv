stage,run,commit,WNS,TNS,hold,overflow,DRC count,area,cells
place,layout_first_placement-3,6c27ac7,-0.0543,-0.1774,0.0053,,,21720,67620
synth,synth_first_size-1,6c27ac7,-0.329,-117.8,,,,20071,63034
synth,synth_first_size-2,969e79d,-0.287,-135.8,,,,20152,63745
synth,synth_first_size-3,969e79d,-0.271,-116.7,,,,19387,58239
synth,synth_first_size-4,969e79d,-0.279,-62.5,,,,18786,54981
place,layout_cols6_placement-1,59db874,0.0320,0.0,-0.0014,,,20179,61942
cts,layout_clock_tree-1,59db874,0.0047,0.0,0.0096,,,20586,65907
cts,layout_clock_tree-2,59db874,0.0178,0.0,0.0100,,,20388,63789
final,layout_first_route-1,59db874,0.0263,0.0,0.0037,0,0,20488,64985
final,layout_first_route-2,8a3a646,0.0198,0.0,0.0103,0,0,20516,65343
