Spare cells of release 1.2
==========================

The spare report (``make spare-report``, scripts/spare_report.py) on the final layout of commit
60c9529, release 1.2, which the sign-off run signoff8 rebuilt from a clean clone. The layout
picture in runs/irbis_cfr_layout.png marks each group in yellow.

Forty-five groups stand on a grid of 9 by 5 points, 38.04 um apart in x and 33.80 um in y. Each
group is placed and fixed before global placement (stage 2_5_spares), 17 of them moved out of a
macro halo, the east strip or the clock's way in from the south centre, and none dropped. Every
group holds 13 LVT cells and its own tie-low cell, which drives all of the group's inputs, the
flip-flops' clocks included. Every output is open. The spares and their tie nets are kept out of
scan, the clock tree and every repair.

The report, as printed::

    spare cells by master
      AND2x2_ASAP7_75t_L          45      3.94 um2
      AOI21x1_ASAP7_75t_L         45      5.25 um2
      BUFx2_ASAP7_75t_L           45      3.28 um2
      DFFHQNx1_ASAP7_75t_L        90     26.24 um2
      INVx1_ASAP7_75t_L           90      3.94 um2
      NAND2x1_ASAP7_75t_L         45      3.94 um2
      NOR2x1_ASAP7_75t_L          45      3.94 um2
      OAI21x1_ASAP7_75t_L         45      5.25 um2
      OR2x2_ASAP7_75t_L           45      3.94 um2
      TIELOx1_ASAP7_75t_L         45      1.97 um2
      XOR2x2_ASAP7_75t_L          45      7.22 um2
      total                      585     68.89 um2 in 45 groups
    
    measuring the distance from every standard cell to its nearest group
      141550 standard cells, spares, macros, taps and fill aside
                                   x um     y um   larger
      worst                       24.73    24.16    24.73
      95th percentile             17.87    16.06    17.98
      worst cell _157550_ at (148.61 155.11)
    
    metal revision tie cells
      bit 0: low at (188.082 52.380), beside the high cell, 0.46 um from its load
      bit 1: low at (188.784 51.570), beside the high cell, 0.28 um from its load
      bit 2: low at (188.352 51.300), beside the high cell, 0.38 um from its load
      bit 3: low at (189.270 51.030), beside the high cell, 0.65 um from its load
    reading build/flow/irbis_cfr/6_final.v
      793308 instances, 154438 driven nets
      bit 0: u_regs.revision_low[0] reaches u_regs.response_data[4]$_DFFE_PP_
      bit 1: u_regs.revision_low[1] reaches u_regs.response_data[5]$_DFFE_PP_
      bit 2: u_regs.revision_low[2] reaches u_regs.response_data[6]$_DFFE_PP_
      bit 3: u_regs.revision_low[3] reaches u_regs.response_data[7]$_DFFE_PP_
    spare report: 45 groups, 585 cells, 68.89 um2, PASS

The 95th percentile of the distance to the nearest group lies under the half pitch of 20 um. The
worst cell lies in the north channel between groups spare_3_4 and spare_4_4, where spare_3_4 moved
out of a macro halo. ``make spare-report-bad`` shows the report failing on a copy without group
spare_4_2 (33.6 um) and on one without spares.

The spares draw 0.67 uW of leakage and no other power. In the power check of run dev2 the 90 spare
flip-flops are counted among the registers.
