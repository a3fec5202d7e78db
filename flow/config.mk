# Clevedon-CDE flow settings

export DESIGN = cde
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Outline, in um
# Sized at RTL freeze from the measured area: 14,791 um2 of cells after scan swap, taps and macros at
# 55.9% of the trial core (230.04 x 115.02 um) need 27,908 um2 at 53%, so 236.52 x 117.99 um (4,380
# sites by 437 rows), which the floorplan rounds up to its grids.
export CORE_WIDTH = 236.52
export CORE_HEIGHT = 117.99
export CORE_MARGIN = 1.08
export TARGET_UTILIZATION = 53

# Macro keep-out and taps
export MACRO_HALO = 2
export TAP_DISTANCE = 25

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export NORTH_PIN_LAYER = M5
export NORTH_PIN_PITCH = 0.384
export SPECTRA_PIN_START = 20
export RESULT_PIN_START = 206
export WEST_PIN_LAYERS = M4 M6
export WEST_PIN_BAND = 30

# Bit-slice columns and scan
# The columns start past the keep-out of the east banks, which end at x = 110 um, and leave 15.5 um
# east of them for the peak search and result queue.
export SLICE_X_START = 112
export SLICE_X_END = 221
export SCAN_CHAINS_CLK = 8

# Spare cells
# Every spare group has one scan flop and every control group two: 48 grid groups and 10 control
# groups. The flops stay out of the chains.
export SPARE_FLOPS = 68

# Placement
export PLACE_DENSITY = 0.62

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, scan flops go in after the floorplan, and the RVT library is read only for
# the clock gate that the RTL instantiates.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Clock tree
export MIN_CLOCK_ROUTING_LAYER = M4
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The skew limit also holds the tree builder's reserve for what legalizing and routing add, about 45 ps
# on this block. At 30 ps that reserve alone passed the limit, and three placements of one netlist gave
# trees of 386 to 703 buffers. At 55 ps the builder keeps the tree balanced, with 379 to 443 buffers.
export CTS_MAX_SKEW = 55
export CTS_MAX_SLEW = 50
# Mean arrival at the registers at SS and FF that the slot holds, in ps from the clock edge at the
# constraints' driver (release 2.0's), and what routing and extraction take off the estimates after the
# tree. The offsets are the mean of three layouts, within 1.2 ps of each.
export CLOCK_INSERTION = clk 316.2 184.2 ring_clk 123.3 67.5
export CLOCK_ROUTE_OFFSET = clk {15.9 10.2} ring_clk {6.2 3.4}

# Repair
export HOLD_MARGIN = 10

# Routing capacity held back from global routing, by layer
# M2 and M3 keep a quarter of their tracks for reaching the cells' pins. Above them 15% is enough:
# over the pilot memory the detailed router has cleared M6 gcells that carried 7 routes on 8 or 9 tracks.
export ROUTING_ADJUSTMENT = M2-M3 0.25 M4-M7 0.15
# The router holds back only 10% of M6, the one horizontal layer over the pilot memory, where the ring's
# record nets cross to the core. At 15% the first route ended one or two tracks over at the memory's west
# edge; at 10% it ends with none, and detailed routing stays clean. The placer keeps 15%.
export ROUTE_ADJUSTMENT = M6 0.10

# Fill, in each threshold flavour that the rows hold
export FILL_CELLS = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Core clock
# One layout serves both speed grades, so it is closed at the 1.1 GHz grade's 909 ps. The 1.0 GHz
# grade is the same layout signed off with its own constraints.
export CLK_PERIOD = 909
