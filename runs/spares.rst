Spare cells
===========

After release 1.3's change
--------------------------

The spare report (``make spare-report LAYOUT_DIR=build/metal_eco``) on release 1.2's layout
with the change of ``eco/zero_threshold`` (runs/zero_threshold.rst). It takes a spare as used when
its output drives a net or one of its inputs left the group's tie cell. Seventeen cells of seven
groups are used, and the layout picture marks those groups in cyan::

    spare cells used
      spare_4_0_or2      spare_4_0  OR2x2_ASAP7_75t_L      A=_048176_ B=net5406 Y=eco_enable_72
      spare_6_1_inv0     spare_6_1  INVx1_ASAP7_75t_L      A=net11368 Y=eco_valid
      spare_6_1_oai21    spare_6_1  OAI21x1_ASAP7_75t_L    A1=eco_nz_lo A2=eco_nz_hi B=eco_valid Y=eco_thr_update_n
      spare_6_1_or2      spare_6_1  OR2x2_ASAP7_75t_L      A=eco_nz_q2 B=eco_nz_q3 Y=eco_nz_hi
      spare_6_2_aoi21    spare_6_2  AOI21x1_ASAP7_75t_L    A1=_003996_ A2=_003998_ B=spare_6_2_low Y=eco_nz_q3_a
      spare_6_2_oai21    spare_6_2  OAI21x1_ASAP7_75t_L    A1=_004007_ A2=spare_6_2_low B=_003994_ Y=eco_nz_q3_b
      spare_6_2_or2      spare_6_2  OR2x2_ASAP7_75t_L      A=eco_nz_q3_a B=eco_nz_q3_b Y=eco_nz_q3
      spare_7_1_or2      spare_7_1  OR2x2_ASAP7_75t_L      A=eco_nz_q0 B=eco_nz_q1 Y=eco_nz_lo
      spare_7_2_aoi21    spare_7_2  AOI21x1_ASAP7_75t_L    A1=_004000_ A2=_004003_ B=spare_7_2_low Y=eco_nz_q2_a
      spare_7_2_oai21    spare_7_2  OAI21x1_ASAP7_75t_L    A1=_004008_ A2=spare_7_2_low B=_004002_ Y=eco_nz_q2_b
      spare_7_2_or2      spare_7_2  OR2x2_ASAP7_75t_L      A=eco_nz_q2_a B=eco_nz_q2_b Y=eco_nz_q2
      spare_8_1_aoi21    spare_8_1  AOI21x1_ASAP7_75t_L    A1=_003997_ A2=_003993_ B=spare_8_1_low Y=eco_nz_q1_a
      spare_8_1_oai21    spare_8_1  OAI21x1_ASAP7_75t_L    A1=_004005_ A2=spare_8_1_low B=_003999_ Y=eco_nz_q1_b
      spare_8_1_or2      spare_8_1  OR2x2_ASAP7_75t_L      A=eco_nz_q1_a B=eco_nz_q1_b Y=eco_nz_q1
      spare_8_2_aoi21    spare_8_2  AOI21x1_ASAP7_75t_L    A1=_004001_ A2=_004004_ B=spare_8_2_low Y=eco_nz_q0_a
      spare_8_2_oai21    spare_8_2  OAI21x1_ASAP7_75t_L    A1=_004006_ A2=spare_8_2_low B=_003995_ Y=eco_nz_q0_b
      spare_8_2_or2      spare_8_2  OR2x2_ASAP7_75t_L      A=eco_nz_q0_a B=eco_nz_q0_b Y=eco_nz_q0

    spare cells left in the groups used
      spare_4_0  AND2x2 1 AOI21x1 1 BUFx2 1 DFFHQNx1 2 INVx1 2 NAND2x1 1 NOR2x1 1 OAI21x1 1 XOR2x2 1
      spare_6_1  AND2x2 1 AOI21x1 1 BUFx2 1 DFFHQNx1 2 INVx1 1 NAND2x1 1 NOR2x1 1 XOR2x2 1
      spare_6_2  AND2x2 1 BUFx2 1 DFFHQNx1 2 INVx1 2 NAND2x1 1 NOR2x1 1 XOR2x2 1
      spare_7_1  AND2x2 1 AOI21x1 1 BUFx2 1 DFFHQNx1 2 INVx1 2 NAND2x1 1 NOR2x1 1 OAI21x1 1 XOR2x2 1
      spare_7_2  AND2x2 1 BUFx2 1 DFFHQNx1 2 INVx1 2 NAND2x1 1 NOR2x1 1 XOR2x2 1
      spare_8_1  AND2x2 1 BUFx2 1 DFFHQNx1 2 INVx1 2 NAND2x1 1 NOR2x1 1 XOR2x2 1
      spare_8_2  AND2x2 1 BUFx2 1 DFFHQNx1 2 INVx1 2 NAND2x1 1 NOR2x1 1 XOR2x2 1

    spare groups: 45, 38 whole, 7 with cells used, 17 cells used

The distances below count only the 38 groups that are still whole, so they tell you how far a
further fix may have to reach. The figures of all 45 groups are those of release 1.2 below,
since no cell moved::

    measuring the distance from every standard cell to its nearest whole group
      141550 standard cells, spares, macros, taps and fill aside, 38 groups
                                   x um     y um   larger
      worst                       50.62    50.62    50.62
      95th percentile             27.38    38.74    39.55
      worst cell _146308_ at (283.37 69.80)

    metal revision tie cells
      bit 0: low at (188.082 52.380), beside the high cell, the high cell 0.35 um from its load
      bit 1: low at (188.784 51.570), beside the high cell, the low cell 0.28 um from its load
      bit 2: low at (188.352 51.300), beside the high cell, the low cell 0.38 um from its load
      bit 3: low at (189.270 51.030), beside the high cell, the low cell 0.65 um from its load
      metal revision 1

The report passed, with the revision bits read from the netlist as before.

Release 1.2
-----------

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
