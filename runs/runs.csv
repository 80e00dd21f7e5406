stage,run,commit,WNS,TNS,hold,overflow,DRC count,area,cells
place,layout_first_placement-3,6c27ac7,-0.0543,-0.1774,0.0053,,,21720,67620
synth,synth_first_size-1,6c27ac7,-0.329,-117.8,,,,20071,63034
synth,synth_first_size-2,969e79d,-0.287,-135.8,,,,20152,63745
synth,synth_first_size-3,969e79d,-0.271,-116.7,,,,19387,58239
synth,synth_first_size-4,969e79d,-0.279,-62.5,,,,18786,54981
