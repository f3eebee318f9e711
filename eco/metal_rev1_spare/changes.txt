# Metal revision 1 through a spare cell: ID bit 4 reads a spare inverter whose input stays on its
# group's tie-low cell, in place of the low tie cell of revision bit 0. The inverter stands 3.5 um
# from the read gate in release 1.2.
# instance  pin  net now  new net
_207952_  A2  u_regs.revision_low[0]  spare_revision_0
spare_4_1_inv0  Y  -  spare_revision_0
