# Metal revision 1: ID bit 4 reads the high tie cell of revision bit 0
# instance  pin  net now  new net
_200252_  B2  u_regs.revision_low[0]  _035665_
