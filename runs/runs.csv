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
signoff,signoff_first-1,8a3a646,0.0292,0.0,0.0141,0,202,20425,62226
final,layout_grid-1,2796848,0.0155,0.0,0.0123,0,0,20625,
signoff,signoff_first-2,2796848,0.0199,0.0,0.0104,0,0,20535,
final,layout_grid-2,9274813,0.0164,0.0,0.0134,0,0,20551,
signoff,signoff_first-3,9274813,0.0259,0.0,0.0143,0,0,20461,
final,layout_grid-3,04b8372,0.0186,0.0,0.0142,0,0,20589,
signoff,signoff_pass-1,04b8372,0.0291,0.0,0.0113,0,0,20498,63066
signoff,signoff_clean-1,21396b3,0.0291,0.0,0.0113,0,0,20498,63066
signoff,signoff_outline-1,3d225bd,0.0291,0.0,0.0113,0,0,20498,63066
signoff,signoff_outline-2,cc1d73b,0.0291,0.0,0.0113,0,0,20498,63066
signoff,release_1_0-1,9d1d413,0.0291,0.0,0.0113,0,0,20498,63066
signoff,release_1_0-2,9d1d413,0.0291,0.0,0.0113,0,0,20498,63066
grt,layout_869-b,56db276,0.0095,0.0,0.0160,5,,20684,
final,layout_869-b,56db276,0.0110,0.0,0.0126,0,0,20684,
grt,layout_869-g,56db276,0.0113,0.0,0.0160,9,,20601,
final,layout_869-g,56db276,0.0173,0.0,0.0135,0,0,20601,
eco,layout_869-eco,6aa9c6c,0.0202,0.0,0.0135,0,0,20601,62671
signoff,signoff_869-1,6d2392f,0.0270,0.0,0.0103,0,0,20601,62671
signoff,release_1_1-1,987d0a1,0.0270,0.0,0.0103,0,0,20601,62671
signoff,release_1_1-2,987d0a1,0.0270,0.0,0.0103,0,0,20601,62671
grt,release_1_2-spare1,756509e,0.0134,0.0,0.0160,0,,,62872
eco,release_1_2-base,36b35ae,0.0207,0.0,0.0134,0,0,20333,62873
signoff,release_1_2-base,36b35ae,0.0269,0.0,0.0125,0,0,20333,62873
eco,release_1_2-relu,6a2425b,0.0207,0.0,0.0134,0,0,20333,62873
signoff,release_1_2-relu-1,67f8da8,0.0269,0.0,0.0125,0,0,20333,62873
signoff,release_1_2-base-2,e79ed17,0.0269,0.0,0.0125,0,0,20333,62873
signoff,release_1_2-relu-2,e79ed17,0.0269,0.0,0.0125,0,0,20333,62873
signoff,release_1_2-relu-release,e79ed17,0.0269,0.0,0.0125,0,0,20333,62873
signoff,release_1_2-base-release,e79ed17,0.0269,0.0,0.0125,0,0,20333,62873
synth,release_1_3,0de7645,-0.3408,-269.6,,,,,54601
place,release_1_3,a5c7006,0.0445,0.0,0.0023,,,20021,
grt,release_1_3,a5c7006,0.0115,0.0,0.0160,0,,,
final,release_1_3,a5c7006,0.0138,0.0,0.0133,0,0,20516,
eco,release_1_3,a5c7006,0.0203,0.0,0.0133,0,0,20516,63730
signoff,release_1_3-1,a5c7006,0.0238,0.0,0.0138,0,0,20516,63730
signoff,release_1_3-2,fcb7def,0.0238,0.0,0.0138,0,0,20516,63730
signoff,release_1_3-release,249001f,0.0238,0.0,0.0138,0,0,20516,63730
synth,release_1_4,75fbc8c,-0.2694,-83.58,,,,,50688
final,release_1_4_first_tree,75fbc8c,0.0155,0.0,0.0119,0,0,,
final,release_1_4_slvt_tree,75fbc8c,0.0114,0.0,0.0134,0,0,,
place,release_1_4,9a9a572,0.0265,0.0,-0.0092,,,,
grt,release_1_4,9a9a572,0.0219,0.0,0.0160,0,,,
final,release_1_4,9a9a572,0.0241,0.0,0.0138,0,0,,
eco,release_1_4,9a9a572,0.0241,0.0,0.0138,0,0,19800,56558
signoff,release_1_4-1,9a9a572,0.0349,0.0,0.0137,0,0,19800,56558
signoff,release_1_4-2,a537573,0.0349,0.0,0.0137,0,0,19800,56558
signoff,release_1_4-release,6bed4a5,0.0349,0.0,0.0137,0,0,19800,56558
place,release_2_0_floorplan,57ec13a,0.0319,0.0,-0.0124,,,19562,
cts,release_2_0_tree_builder_clusters,57ec13a,0.0168,0.0,0.0160,,,,
grt,release_2_0_tree_40um,34978f1,0.0108,0.0,0.0160,0,,,
final,release_2_0_tree_40um,34978f1,0.0197,0.0,0.0132,0,0,,
signoff,release_2_0_tree_40um-1,34978f1,0.0255,0.0,0.0125,0,0,19810,
grt,release_2_0,01f0664,0.0141,0.0,0.0160,0,,,
final,release_2_0,01f0664,0.0210,0.0,0.0152,0,0,19826,
signoff,release_2_0-1,01f0664,0.0277,0.0,0.0144,0,0,19826,56878
signoff,release_2_0-release,cf404bd,0.0277,0.0,0.0144,0,0,19826,56878
signoff,release_2_1-1,66c1bb5,0.0277,0.0,0.0144,0,0,19826,56878
signoff,release_2_1-release,f0f453b,0.0277,0.0,0.0144,0,0,19826,56878
signoff,release_2_2-1,32e1958,0.0349,0.0,0.0140,0,0,19407,54458
signoff,release_2_2-release,05a1d6f,0.0349,0.0,0.0140,0,0,19407,54458
grt,layout_acc192_floorplan-1,825be29,0.0195,0.0,0.0160,0,,18162,
final,layout_acc192_floorplan-1,825be29,0.0169,0.0,0.0137,0,0,18162,
signoff,release_3_0-1,490cbfd,0.0319,0.0,0.0124,0,0,18151,56291
signoff,release_3_0-release,a0bcae8,0.0319,0.0,0.0124,0,0,18151,56291
signoff,release_3_1-scu-release,f30d58a,0.0243,0.0,0.0143,0,0,19439,54912
signoff,release_3_1-scu_acc192-release,f30d58a,0.0235,0.0,0.0025,0,0,18095,55423
signoff,release_3_2-scu-release,ccfed95,0.0266,0.0,0.0110,0,0,19383,54275
signoff,release_3_2-scu_acc192-release,ccfed95,0.0179,0.0,0.0117,0,0,18083,55400
