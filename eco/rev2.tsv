# Metal revision 2: the start request falls a ring cycle before a ring reset, REVISION 0x0024
# Each row is an action and its fields, separated by tabs:
#   spare    LABEL  MASTER  UNIT  NEAR   takes the free spare of MASTER in UNIT's control groups nearest to NEAR
#   connect  PIN    PIN                  takes an input pin to the net of the second pin
#   move     PIN    PIN                  takes every load of the first driver's net to the second driver's net
# A pin is CELL/PIN, where CELL is a cell of the start layout (metal revision 1's) or a spare's label.

# Spare: pending's next state and the first reset stage
spare	early	OA21x2_ASAP7_75t_L	ring	u_ring.pending$_DFFE_PP_

# Next state and not rst_next: (N or N) and the first stage's true level, from the inverter between the stages
connect	early/A1	_089913_/Y
connect	early/A2	_089913_/Y
connect	early/B	_057632_/Y
connect	u_ring.pending$_DFFE_PP_/D	early/Y

# REVISION bit 4 (METAL bit 0) back to its TIELO, and bit 5 (METAL bit 1) from its TIELO to its TIEHI
move	u_ring.u_revision.g_bit[4].u_high/H	u_ring.u_revision.g_bit[4].u_low/L
move	u_ring.u_revision.g_bit[5].u_low/L	u_ring.u_revision.g_bit[5].u_high/H
