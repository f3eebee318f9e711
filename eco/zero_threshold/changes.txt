# Release 1.3: DPD threshold updates of zero write nothing, made with spare cells on release 1.2.
# The threshold input registers' QN outputs are the inverted value bits, so each pair's NAND
# is high when either bit is set. The AOI21 after the halves gives the update strobe, and
# the inverter puts it in place of the valid bit's buffered QN at the decode's driver.
# instance  pin  net now  new net

# Bits 0 to 3
spare_8_2_nand2  A  spare_8_2_low  _003993_
spare_8_2_nand2  B  spare_8_2_low  _003994_
spare_8_2_nand2  Y  -  eco_nonzero_0_1
spare_8_2_aoi21  A1  spare_8_2_low  _003995_
spare_8_2_aoi21  A2  spare_8_2_low  _003996_
spare_8_2_aoi21  Y  -  eco_nonzero_2_3
spare_8_2_nor2  A  spare_8_2_low  eco_nonzero_0_1
spare_8_2_nor2  B  spare_8_2_low  eco_nonzero_2_3
spare_8_2_nor2  Y  -  eco_zero_0_3

# Bits 4 to 7
spare_8_1_nand2  A  spare_8_1_low  _003997_
spare_8_1_nand2  B  spare_8_1_low  _003998_
spare_8_1_nand2  Y  -  eco_nonzero_4_5
spare_8_1_aoi21  A1  spare_8_1_low  _003999_
spare_8_1_aoi21  A2  spare_8_1_low  _004000_
spare_8_1_aoi21  Y  -  eco_nonzero_6_7
spare_8_1_nor2  A  spare_8_1_low  eco_nonzero_4_5
spare_8_1_nor2  B  spare_8_1_low  eco_nonzero_6_7
spare_8_1_nor2  Y  -  eco_zero_4_7

# Bits 8 to 11
spare_7_2_nand2  A  spare_7_2_low  _004001_
spare_7_2_nand2  B  spare_7_2_low  _004002_
spare_7_2_nand2  Y  -  eco_nonzero_8_9
spare_7_2_aoi21  A1  spare_7_2_low  _004003_
spare_7_2_aoi21  A2  spare_7_2_low  _004004_
spare_7_2_aoi21  Y  -  eco_nonzero_10_11
spare_7_2_nor2  A  spare_7_2_low  eco_nonzero_8_9
spare_7_2_nor2  B  spare_7_2_low  eco_nonzero_10_11
spare_7_2_nor2  Y  -  eco_zero_8_11

# Bits 12 to 15
spare_7_1_nand2  A  spare_7_1_low  _004005_
spare_7_1_nand2  B  spare_7_1_low  _004006_
spare_7_1_nand2  Y  -  eco_nonzero_12_13
spare_7_1_aoi21  A1  spare_7_1_low  _004007_
spare_7_1_aoi21  A2  spare_7_1_low  _004008_
spare_7_1_aoi21  Y  -  eco_nonzero_14_15
spare_7_1_nor2  A  spare_7_1_low  eco_nonzero_12_13
spare_7_1_nor2  B  spare_7_1_low  eco_nonzero_14_15
spare_7_1_nor2  Y  -  eco_zero_12_15

# Zero flags of each half, on the stronger AND gates for the long wires west
spare_8_1_and2  A  spare_8_1_low  eco_zero_0_3
spare_8_1_and2  B  spare_8_1_low  eco_zero_4_7
spare_8_1_and2  Y  -  eco_zero_0_7
spare_7_1_and2  A  spare_7_1_low  eco_zero_8_11
spare_7_1_and2  B  spare_7_1_low  eco_zero_12_15
spare_7_1_and2  Y  -  eco_zero_8_15

# Gate the valid bit beside the decode's driver
spare_6_1_aoi21  A1  spare_6_1_low  eco_zero_0_7
spare_6_1_aoi21  A2  spare_6_1_low  eco_zero_8_15
spare_6_1_aoi21  B  spare_6_1_low  net11368
spare_6_1_aoi21  Y  -  eco_thr_update
spare_6_1_inv0  A  spare_6_1_low  eco_thr_update
spare_6_1_inv0  Y  -  eco_thr_update_n
rebuffer9662  A  net11368  eco_thr_update_n

# Metal revision 1: ID bit 4 reads the high tie cell of revision bit 0
_207952_  A2  u_regs.revision_low[0]  _064971_
