# ECO after routing

# The ECO places delay cells wherever hold at FF misses this margin in either mode (ps), because
# the new cells' wires are timed only once they are routed and extracted again.
FTM_ECO_HOLD_MARGIN ?= 3
