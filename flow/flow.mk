# Flow settings of mfe

# Bank count, chosen from the first synthesis at full size
NUM_BANKS ?= 4

# Core clock period in ps, as the constraints give it
PERIOD_PS := 937

# Floorplan
CORE_UTILIZATION := 0.46
CORE_ASPECT := 1.6

# Core size frozen at RTL freeze from the settings above, in um
CORE_WIDTH := 209.952
CORE_HEIGHT := 131.220

# Signal routing layers, M8 and M9 being only for the supply
MAX_SIGNAL_LAYER := M7

# Global placement target density, also the fill assumed for the channels
PLACE_DENSITY := 0.60

# Build folders
FLOW_BUILD := build/flow
FLOW_CELLS := build/cells

# Run the ECO round on the routed database, ahead of the final stage
ECO ?= 1
