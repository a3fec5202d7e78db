# Metal revision 1: REVISION reads 0x0014
# Bit 4 (metal revision bit 0) moves from its TIELO to its TIEHI.
# action	first	second
move	u_ring.u_revision.g_bit[4].u_low/L	u_ring.u_revision.g_bit[4].u_high/H
