stage,run,commit,WNS,TNS,hold,overflow,DRC count,area,cells
place,layout_first_placement-3,6c27ac7,-0.0543,-0.1774,0.0053,,,21720,67620
