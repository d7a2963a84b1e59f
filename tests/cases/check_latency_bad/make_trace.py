#!/usr/bin/env python3
# Detector latency bad case

PERIOD_PS = 8000
CYCLES = 16
ENTRIES = 8

# Hypotheses 0 to 2 load on edges 2 to 4, and hypothesis 1 takes a cycle too many
loads = {2: 0, 3: 1, 4: 2}
entries = {8: [0], 10: [0, 2, 1]}

lines = ["$comment written by make_trace.py $end", "$timescale 1 ps $end", "$scope module acq_trace_top $end",
         "$scope module bench $end", "$scope module dut $end", "$var wire 1 ! clk $end",
         "$scope module u_detector $end", "$var reg 12 \" grid_men [11:0] $end",
         "$var reg 24 # address_index [23:0] $end", "$scope module u_peaklist $end",
         "$var reg 8 $ valid [7:0] $end", "$var reg 192 % index [191:0] $end",
         "$upscope $end", "$upscope $end", "$upscope $end", "$upscope $end", "$upscope $end",
         "$enddefinitions $end", "#0", "$dumpvars", "0!", "b0 \"", "b0 #", "b0 $", "b0 %", "$end"]

# Registers change at the rising edge
for edge in range(1, CYCLES + 1):
    lines += [f"#{edge * PERIOD_PS - PERIOD_PS // 2}", "0!", f"#{edge * PERIOD_PS}", "1!"]
    if edge in loads:
        lines += ["b111111111111 \"", f"b{loads[edge]:b} #"]
    elif edge - 1 in loads:
        lines.append("b0 \"")
    if edge in entries:
        stored = entries[edge]
        valid = "".join("1" if entry < len(stored) else "0" for entry in reversed(range(ENTRIES)))
        index = "".join(f"{stored[entry] if entry < len(stored) else 0:024b}" for entry in reversed(range(ENTRIES)))
        lines += [f"b{valid} $", f"b{index} %"]
open("trace.vcd", "w").write("\n".join(lines) + "\n")
