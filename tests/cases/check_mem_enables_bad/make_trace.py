#!/usr/bin/env python3
# Memory enable bad case

CYCLES = 40
PERIOD_PS = 8000
MACROS = ["u_cap_mem", "u_scratch_mem"] + [f"u_grid_mem_{index}" for index in range(12)]
PINS = ["A_MEN", "A_WEN", "A_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]

# Read once on each functional port and write once on each BIST port
high = {(macro, pin): set() for macro in MACROS for pin in PINS}
for macro in MACROS:
    high[(macro, "A_MEN")].add(2)
    high[(macro, "A_REN")].add(2)
    for pin in ("A_BIST_MEN", "A_BIST_WEN"):
        high[(macro, pin)].add(34)

# Read in the idle window, and enable two ports with neither read nor write
high[("u_grid_mem_3", "A_MEN")].add(12)
high[("u_grid_mem_3", "A_REN")].add(12)
high[("u_scratch_mem", "A_MEN")].add(5)
high[("u_cap_mem", "A_BIST_MEN")].add(36)

# Write the capture macro in the cycle before its BIST write, and read a grid
# macro twice in a row, which only the capture macro may not do
for pin in ("A_MEN", "A_WEN"):
    high[("u_cap_mem", pin)].add(33)
for pin in ("A_MEN", "A_REN"):
    high[("u_grid_mem_5", pin)].add(3)

# Trace header
codes = {}
lines = ["$comment written by make_trace.py $end", "$timescale 1 ps $end", "$scope module acq_trace_top $end",
         "$scope module bench $end", "$scope module dut $end", "$var wire 1 ! clk $end"]
for number, macro in enumerate(MACROS):
    lines += [f"$scope module {macro} $end", "$scope module u_macro $end"]
    for offset, pin in enumerate(PINS):
        code = f"m{number}p{offset}"
        codes[(macro, pin)] = code
        lines.append(f"$var wire 1 {code} {pin} $end")
    lines += ["$upscope $end", "$upscope $end"]
lines += ["$upscope $end"] * 3 + ["$enddefinitions $end", "#0", "$dumpvars", "0!"]
lines += [f"0{code}" for code in codes.values()] + ["$end"]

# Pins change just after the rising edge that ends the cycle before
for cycle in range(1, CYCLES + 1):
    edge = cycle * PERIOD_PS
    lines += [f"#{edge - PERIOD_PS // 2}", "0!", f"#{edge}", "1!"]
    for key, code in codes.items():
        if (cycle in high[key]) != (cycle - 1 in high[key]):
            lines.append(f"{int(cycle in high[key])}{code}")
open("trace.vcd", "w").write("\n".join(lines) + "\n")
