# Simulation commands of the checks

# Threads
SIM_THREADS ?= 4
SIM_RTL_CMD = $(SIM_CMD) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Netlists
# A netlist runs with the specify blocks of the kit's cell models turned off,
# so every cell acts in zero delay and the checks stay purely functional.
SIM_NETLIST_CMD = $(SIM_RTL_CMD) -nospecify
