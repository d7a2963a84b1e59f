# Simulation commands of the checks

# Threads
SIM_THREADS ?= 4
SIM_RTL_CMD = $(SIM_CMD) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Netlists
# A netlist runs with the specify blocks of the kit's cell models turned off,
# so every cell acts in zero delay and the checks stay purely functional.
SIM_NETLIST_CMD = $(SIM_RTL_CMD) -nospecify

# Netlists side by side
# The pattern checks run several netlist simulations at once. One gains
# nothing from more threads (a parallel pattern run of 300 patterns took
# 9 to 10 s at 1, 2 and 4 threads), so each gets one.
SIM_NETLIST_JOB_CMD = $(SIM_CMD) --threads 1 --build-threads 1 -nospecify
