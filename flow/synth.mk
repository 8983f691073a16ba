# synthesis

export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA           = 0
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# DONT_USE_CELLS comes from the top-level Makefile on make's command line, because the platform
# overwrites any value set here.
