run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,record
r01,1f8766d,synthesis,-1.04,-105.3,,,,34632,2080028,r01_first_synthesis.rst
r02,ac65fff,synthesis,-0.94,-70.7,,,,34084,2074350,r01_first_synthesis.rst
r03,f9493b1,detailed placement,0.93,0.0,,,,31255,1381275,r03_first_placement.rst
r04,52f558b,route and ECO,0.29,0.0,0.085,7,0,41883,,r05_first_signoff.rst
r05,fbbe0e5,whole sign-off,0.856,0.0,0.096,7,0,41600,757447,r05_first_signoff.rst
r06,d3359ff,fill and decks,,,,,0,,,r06_fill_and_mutants.rst
r07,55f4cef,whole sign-off,0.856,0.0,0.096,11,0,41600,757447,r07_signoff_pass.rst
r08,7d30620,release sign-off,0.856,0.0,0.096,11,0,41600,757447,r07_signoff_pass.rst
r09,ebaeba0,whole sign-off,0.856,0.0,0.096,11,0,41600,757447,r09_fill_width.rst
r10,215b4f8,whole sign-off,0.969,0.0,0.088,10,0,41657,757258,r10_release.rst
r11,b9926e4,whole sign-off,0.969,0.0,0.088,10,0,41657,757258,r10_release.rst
r12,b9926e4,release sign-off,0.969,0.0,0.088,10,0,41657,757258,r10_release.rst
r13,e7e1e60,whole sign-off,0.969,0.0,0.078,,0,41657,757258,r13_release_1_1.rst
r14,203b4dc,whole sign-off,0.969,0.0,0.078,,0,41657,757258,r13_release_1_1.rst
r15,203b4dc,release sign-off,0.969,0.0,0.078,,0,41657,757258,r13_release_1_1.rst
r16,0b176a7,whole sign-off,0.969,0.0,0.072,,0,41657,757258,r16_release_1_1_masks.rst
r17,772fdac,whole sign-off,0.969,0.0,0.072,,0,41657,757258,r16_release_1_1_masks.rst
r18,772fdac,release sign-off,0.969,0.0,0.072,,0,41657,757258,r16_release_1_1_masks.rst
r19,607d908,power breakdown,,,,,,,,r19_power_breakdown.rst
r20,05c6af4,whole sign-off,0.930,0.0,0.083,4,0,44229,780422,r20_release_2_0.rst
r21,48cbc57,whole sign-off,0.930,0.0,0.083,4,0,44229,780422,r20_release_2_0.rst
r22,48cbc57,release sign-off,0.930,0.0,0.083,4,0,44229,780422,r20_release_2_0.rst
r23,18b4c39,whole sign-off,0.930,0.0,0.083,4,0,44229,780422,r20_release_2_0.rst
r24,18b4c39,release sign-off,0.930,0.0,0.083,4,0,44229,780422,r20_release_2_0.rst
r25,18b4c39,clock-tree check,0.930,0.0,0.083,4,0,44229,780422,r25_release_2_0_clocks.rst
r26,18b4c39,current-density check,0.930,0.0,0.083,4,0,44229,780422,r26_current_density.rst
r27,18b4c39,hold-buffer count,0.930,0.0,0.083,4,0,44229,780422,r27_release_2_0_hold.rst
r28,c6a90ca,whole sign-off,1.191,0.0,0.060,4,0,42102,757641,r28_release_2_1.rst
r29,c6a90ca,release sign-off,1.191,0.0,0.060,4,0,42102,757641,r28_release_2_1.rst
r30,5eac42b,whole sign-off,1.191,0.0,0.060,4,0,42102,757641,r28_release_2_1.rst
r31,c6a90ca,pad table,1.191,0.0,0.060,4,0,42102,757641,r31_release_2_1_pads.rst
r32,158d99f,whole sign-off,1.191,0.0,0.060,4,0,42102,757641,r32_release_2_2.rst
r33,b45a176,release sign-off,1.191,0.0,0.060,4,0,42102,757641,r32_release_2_2.rst
r35,663df2a,whole sign-off,1.191,0.0,0.060,4,0,42102,757641,r32_release_2_2.rst
r36,663df2a,release sign-off,1.191,0.0,0.060,4,0,42102,757641,r32_release_2_2.rst
r37,1bdbd10,outline trial at global route,0.750,0.0,0.077,1,,,,r37_release_3_0_outline.rst
r38,1cbf10e,whole sign-off,0.980,0.0,0.060,1,0,42917,773408,r38_release_3_0.rst
r40,005e554,whole sign-off,0.980,0.0,0.060,1,0,42917,773408,r38_release_3_0.rst
r41,005e554,release sign-off,0.980,0.0,0.060,1,0,42917,773408,r38_release_3_0.rst
r42,46a9b04,whole sign-off,0.883,0.0,0.075,4,0,43002,770877,r42_release_3_1.rst
r43,831472a,whole sign-off,0.883,0.0,0.075,4,0,43002,770877,r42_release_3_1.rst
r44,831472a,release sign-off,0.883,0.0,0.075,4,0,43002,770877,r42_release_3_1.rst
