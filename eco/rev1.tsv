# Metal revision 1: ABORT when the last run's records did not reach the ring, REVISION 0x0014
# Each row is an action and its fields, separated by tabs:
#   spare    LABEL  MASTER  UNIT  NEAR   takes the free spare of MASTER in UNIT's control groups nearest to NEAR
#   clock    PIN    CLOCK                puts a flop's clock pin on the leaf net of CLOCK nearest to the flop
#   splice   LABEL                       splices a spare flop into the chain of its nearest member, SE included
#   connect  PIN    PIN                  takes an input pin to the net of the second pin
#   move     PIN    PIN                  takes every load of the first driver's net to the second driver's net
# A pin is CELL/PIN, where CELL is a cell of the start layout or a spare's label.

# Spares: the register C and its seven gates
spare	flop	SDFHx1_ASAP7_75t_L	ring	u_ring.error_abort$_DFFE_PP_
spare	final_reset	NOR2x1_ASAP7_75t_L	ring	flop
spare	copied	INVx1_ASAP7_75t_L	ring	flop
spare	acknowledge	INVx1_ASAP7_75t_L	ring	flop
spare	next	AO32x1_ASAP7_75t_L	ring	flop
spare	no_evidence	AO22x1_ASAP7_75t_L	ring	flop
spare	evidence	INVx1_ASAP7_75t_L	ring	flop
spare	noted_copied	OA21x2_ASAP7_75t_L	ring	flop

# G = F and not reset
connect	final_reset/A	u_ring.u_final_sync.stage[1]$_DFF_P_/QN
connect	final_reset/B	rebuffer2349/Y

# C and A in true polarity
connect	copied/A	flop/QN
connect	acknowledge/A	u_ring.done_acknowledge$_DFFE_PP_/QN

# C's next state: G and B and C, or G and A (B is busy_sync from the inverter of its QN)
connect	next/A1	final_reset/Y
connect	next/A2	_089908_/Y
connect	next/A3	copied/Y
connect	next/B1	final_reset/Y
connect	next/B2	acknowledge/Y
connect	flop/D	next/Y

# U = F and (A or R), from not U = not A and not R, or not F
connect	no_evidence/A1	u_ring.done_acknowledge$_DFFE_PP_/QN
connect	no_evidence/A2	u_ring.u_request_sync.stage[1]$_DFF_P_/QN
connect	no_evidence/B1	u_ring.u_final_sync.stage[1]$_DFF_P_/QN
connect	no_evidence/B2	u_ring.u_final_sync.stage[1]$_DFF_P_/QN
connect	evidence/A	no_evidence/Y

# N and E = (C or U) and N, where N is final_noted from the NAND2 _054764_
connect	noted_copied/A1	copied/Y
connect	noted_copied/A2	evidence/Y
connect	noted_copied/B	_054764_/Y

# ABORT's set term: the OR4 _089909_ takes N and E in place of N
connect	_089909_/A	noted_copied/Y

# The register's clock and scan
clock	flop/CLK	ring_clk
splice	flop

# REVISION bit 4 (METAL bit 0) from its TIELO to its TIEHI
move	u_ring.u_revision.g_bit[4].u_low/L	u_ring.u_revision.g_bit[4].u_high/H
