# Release 1.3: DPD threshold updates of zero write nothing, made with spare cells on release 1.2.
# The threshold input registers' QN outputs are the inverted value bits, so an AOI21 or OAI21
# whose third input stays on the tie cell acts as a NAND and is high when either bit is set. The
# OR2x2 cells carry the long wires west, and valid joins only at the last gate, so that the zero
# detect starts as early as the register outputs allow. The latest bits take the faster inputs.
# instance  pin  net now  new net

# Nonzero flag of bits 2, 8, 11, 13, group spare_8_2
spare_8_2_aoi21  A1  spare_8_2_low  _004001_
spare_8_2_aoi21  A2  spare_8_2_low  _004004_
spare_8_2_aoi21  Y  -  eco_nz_q0_a
spare_8_2_oai21  A1  spare_8_2_low  _004006_
spare_8_2_oai21  B  spare_8_2_low  _003995_
spare_8_2_oai21  Y  -  eco_nz_q0_b
spare_8_2_or2  A  spare_8_2_low  eco_nz_q0_a
spare_8_2_or2  B  spare_8_2_low  eco_nz_q0_b
spare_8_2_or2  Y  -  eco_nz_q0

# Nonzero flag of bits 0, 4, 6, 12, group spare_8_1
spare_8_1_aoi21  A1  spare_8_1_low  _003997_
spare_8_1_aoi21  A2  spare_8_1_low  _003993_
spare_8_1_aoi21  Y  -  eco_nz_q1_a
spare_8_1_oai21  A1  spare_8_1_low  _004005_
spare_8_1_oai21  B  spare_8_1_low  _003999_
spare_8_1_oai21  Y  -  eco_nz_q1_b
spare_8_1_or2  A  spare_8_1_low  eco_nz_q1_a
spare_8_1_or2  B  spare_8_1_low  eco_nz_q1_b
spare_8_1_or2  Y  -  eco_nz_q1

# Nonzero flag of bits 7, 9, 10, 15, group spare_7_2
spare_7_2_aoi21  A1  spare_7_2_low  _004000_
spare_7_2_aoi21  A2  spare_7_2_low  _004003_
spare_7_2_aoi21  Y  -  eco_nz_q2_a
spare_7_2_oai21  A1  spare_7_2_low  _004008_
spare_7_2_oai21  B  spare_7_2_low  _004002_
spare_7_2_oai21  Y  -  eco_nz_q2_b
spare_7_2_or2  A  spare_7_2_low  eco_nz_q2_a
spare_7_2_or2  B  spare_7_2_low  eco_nz_q2_b
spare_7_2_or2  Y  -  eco_nz_q2

# Nonzero flag of bits 1, 3, 5, 14, group spare_6_2
spare_6_2_aoi21  A1  spare_6_2_low  _003996_
spare_6_2_aoi21  A2  spare_6_2_low  _003998_
spare_6_2_aoi21  Y  -  eco_nz_q3_a
spare_6_2_oai21  A1  spare_6_2_low  _004007_
spare_6_2_oai21  B  spare_6_2_low  _003994_
spare_6_2_oai21  Y  -  eco_nz_q3_b
spare_6_2_or2  A  spare_6_2_low  eco_nz_q3_a
spare_6_2_or2  B  spare_6_2_low  eco_nz_q3_b
spare_6_2_or2  Y  -  eco_nz_q3

# Nonzero flags of the halves
spare_7_1_or2  A  spare_7_1_low  eco_nz_q0
spare_7_1_or2  B  spare_7_1_low  eco_nz_q1
spare_7_1_or2  Y  -  eco_nz_lo
spare_6_1_or2  A  spare_6_1_low  eco_nz_q2
spare_6_1_or2  B  spare_6_1_low  eco_nz_q3
spare_6_1_or2  Y  -  eco_nz_hi

# Gate the valid bit at the decode's driver
spare_6_1_inv0  A  spare_6_1_low  net11368
spare_6_1_inv0  Y  -  eco_valid
spare_6_1_oai21  A1  spare_6_1_low  eco_nz_lo
spare_6_1_oai21  A2  spare_6_1_low  eco_nz_hi
spare_6_1_oai21  B  spare_6_1_low  eco_valid
spare_6_1_oai21  Y  -  eco_thr_update_n
rebuffer9662  A  net11368  eco_thr_update_n

# Shorten the enable of clock gate 72, whose decode path is the longest: one OR2x2 gives the
# same function as the AND2 and inverter that feed its AO21 (hit or reset), which keep their loads
spare_4_0_or2  A  spare_4_0_low  _048176_
spare_4_0_or2  B  spare_4_0_low  net5406
spare_4_0_or2  Y  -  eco_enable_72
_231597_  B  _082366_  eco_enable_72

# Metal revision 1: ID bit 4 reads the high tie cell of revision bit 0
_207952_  A2  u_regs.revision_low[0]  _064971_
