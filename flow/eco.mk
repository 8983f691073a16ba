# ECO after routing

# The ECO places delay cells wherever hold at FF misses this margin in either mode (ps), because
# the new cells' wires are timed only once they are routed and extracted again. 8 ps covers the
# 4 to 6 ps by which a chip's flat timing can read hold inside the block worse, with 2 ps for the
# difference between the ECO's timing and sign-off's (floorplan document, ECO).
FTM_ECO_HOLD_MARGIN ?= 8

# Vt swaps make setup slack of every mode at SS at least this margin (ps). The released block
# repairs to 0; a later change that hangs new sinks on clock leaves repairs to its own margin
# (floorplan document, ECO).
FTM_ECO_SETUP_MARGIN ?= 0
