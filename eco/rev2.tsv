# Metal revision 2: the start request to the core falls as the ring's reset asserts, REVISION 0x0024
# Each row is an action and its fields, separated by tabs:
#   spare    LABEL  MASTER  UNIT  NEAR   takes the free spare of MASTER in UNIT's control groups nearest to NEAR
#   connect  PIN    PIN                  takes an input pin to the net of the second pin
#   move     PIN    PIN                  takes every load of the first driver's net to the second driver's net
# A pin is CELL/PIN, where CELL is a cell of the start layout (metal revision 1's) or a spare's label.

# Spare: not pending or reset, an OR2 from an AO22 with its inputs in pairs
spare	withdraw	AO22x1_ASAP7_75t_L	ring	_089822_
connect	withdraw/A1	u_ring.pending$_DFFE_PP_/QN
connect	withdraw/A2	u_ring.pending$_DFFE_PP_/QN
connect	withdraw/B1	u_ring.u_rst_sync.stage[1]$_DFF_P_/QN
connect	withdraw/B2	u_ring.u_rst_sync.stage[1]$_DFF_P_/QN

# The inverter that drives the request's long net to the core takes it in place of pending's QN, so
# the net carries pending and not reset and keeps its wires. Its other load, pending's next state,
# already holds not reset in the same term (the AO32's A1), so that function stays.
connect	_089822_/A	withdraw/Y

# REVISION bit 4 (METAL bit 0) back to its TIELO, and bit 5 (METAL bit 1) from its TIELO to its TIEHI
move	u_ring.u_revision.g_bit[4].u_high/H	u_ring.u_revision.g_bit[4].u_low/L
move	u_ring.u_revision.g_bit[5].u_low/L	u_ring.u_revision.g_bit[5].u_high/H
