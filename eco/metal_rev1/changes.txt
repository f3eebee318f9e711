# Metal revision 1: ID bit 4 reads the high tie cell of revision bit 0
# instance  pin  net now  new net
_207952_  A2  u_regs.revision_low[0]  _064971_
