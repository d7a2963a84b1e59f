#!/usr/bin/env python3
"""Check a placed warminster_acq against its floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Floorplan targets
# The outline was sized for 70% utilization and is fixed. Placement adds
# about 4.5 points of repair, clock and hold cells, so a netlist at the
# floorplan's 72% stop places at about 76.5%, within the 77% allowed here.
# Rows may start up to a site or a row inside the core, where the core edge
# is off the site grid.
FIXED_DIE_UM = (0.0, 0.0, 3010.44, 2007.18)
FIXED_CORE_UM = (18.9, 18.9, 2991.54, 1988.28)
OUTLINE_TOLERANCE_UM = 0.005
SITE_WIDTH_UM = 0.48
UTILIZATION_RANGE = (0.68, 0.77)
PAIR_CHANNEL_RANGE = (40.0, 210.0)
CLOCK_TOLERANCE_UM = 5.0
WEST_LIMIT_UM = 700.0
WEST_TIERS = {"u_cap_mem": "north", "u_scratch_mem": "south"}
GRID_LIMIT_FRACTION = 0.42
TAP_TOLERANCE_UM = 10.0
MAX_FANOUT = 8

# Pins by edge
WEST = ["clk", "rst_n", "fe_valid", "fe_i", "fe_q", "fe_agc_gain", "fe_capture_en"]
EAST = ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
        "apb_prdata", "apb_pready", "apb_pslverr", "irq"]
SOUTH = ["test_mode", "scan_en", "scan_in", "scan_out", "mbist_start", "mbist_done", "mbist_fail"]

# Scan chains by clock
CHAIN_CLOCKS = ["clk"] * 15 + ["pclk"]

# Supply taps as fractions of the width
TAPS = [("north", 1, 6), ("north", 1, 2), ("north", 5, 6), ("south", 1, 4), ("south", 3, 4)]

# Layout settings
SETTINGS = {
    "MIN_ROUTING_LAYER": "Metal2",
    "MAX_ROUTING_LAYER": "Metal5",
    "CORNERS": "slow fast",
    "GPL_TIMING_DRIVEN": "0",
    "REMOVE_ABC_BUFFERS": "1",
    "SKIP_CTS_REPAIR_TIMING": "1",
    "DIE_AREA": "0 0 3010.44 2007.18",
    "CORE_AREA": "18.9 18.9 2991.54 1988.28",
}

# DEF names of R90 and R270
ROTATED = {"W": "R90", "E": "R270"}


class Result:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"check_placement: {'pass' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes, classes and pin directions of the LEF macros."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    design["rows"] = rows

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        if words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": None, "halo": None}
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            component["placed"] = (int(match.group(2)) / units, int(match.group(3)) / units)
            component["orient"] = match.group(4)
        match = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if match:
            component["halo"] = [int(value) / units for value in match.groups()]
        components[unescape(words[1])] = component
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        words = statement.split()
        if words[0] != "-":
            continue
        name = unescape(words[1])
        net = re.search(r"\+ NET (\S+)", statement)
        ports = []
        for chunk in re.split(r"\+ PORT", statement):
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", chunk)
            if not placed:
                continue
            x, y = (int(value) / units for value in placed.groups())
            for shape in re.finditer(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk):
                x1, y1, x2, y2 = (int(value) / units for value in shape.groups()[1:])
                ports.append((shape.group(1), x + x1, y + y1, x + x2, y + y2))
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins.setdefault(name, {"net": unescape(net.group(1)) if net else name,
                               "use": use.group(1) if use else "SIGNAL",
                               "direction": direction.group(1) if direction else "INPUT", "ports": []})
        pins[name]["ports"].extend(ports)
    design["pins"] = pins

    blockages = []
    for statement in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
            continue
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if rect:
            blockages.append([int(value) / units for value in rect.groups()])
    design["blockages"] = blockages

    nets = {}
    for statement in statements(section(text, "NETS")):
        words = statement.split()
        if words[0] != "-":
            continue
        body = statement.split("+")[0]
        nets[unescape(words[1])] = [(unescape(component), pin) for component, pin in
                                    re.findall(r"\( (\S+) (\S+) \)", body)]
    design["nets"] = nets
    return design


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for match in re.finditer(r"^export (\w+)\s*\??=\s*(.*)$", text, re.M):
        settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default the kit's")
    parser.add_argument("--sync", help="synchronizer instances, one path and module a line")
    args = parser.parse_args()

    if not args.lef:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        args.lef = [os.path.join(platform, "sg13g2_stdcell.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef")]
    for path in [args.def_file, args.config] + args.lef + ([args.sync] if args.sync else []):
        if not os.path.isfile(path):
            print(f"check_placement: ERROR missing input {path}")
            sys.exit(2)

    print(f"check_placement: reading {args.def_file}", flush=True)
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    result = Result()
    components = design["components"]
    die_lx, die_ly, die_ux, die_uy = design["die"]
    die_width = die_ux - die_lx
    die_height = die_uy - die_ly

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lef})
    if unknown:
        print(f"check_placement: ERROR masters without a LEF: {' '.join(unknown[:5])}")
        sys.exit(2)

    # Outline
    die_area = die_width * die_height
    die_ok = all(math.isclose(a, b, abs_tol=OUTLINE_TOLERANCE_UM) for a, b in zip(design["die"], FIXED_DIE_UM))
    result.item("outline", die_ok,
                f"die {die_width:.2f} x {die_height:.2f} um, {die_area / 1e6:.3f} mm2, "
                f"fixed {FIXED_DIE_UM[2]:.2f} x {FIXED_DIE_UM[3]:.2f} um")

    # Utilization
    if design["rows"]:
        core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]))
        row_height = min(abs(a[1] - b[1]) for a, b in zip(design["rows"], design["rows"][1:]) if a[1] != b[1])
        core = core[:3] + (core[3] + row_height,)
    else:
        core = design["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if design["rows"]:
        steps = (SITE_WIDTH_UM, row_height, SITE_WIDTH_UM, row_height)
        inside = [core[i] >= FIXED_CORE_UM[i] - OUTLINE_TOLERANCE_UM if i < 2 else core[i] <= FIXED_CORE_UM[i] + OUTLINE_TOLERANCE_UM
                  for i in range(4)]
        near = [abs(core[i] - FIXED_CORE_UM[i]) < steps[i] + OUTLINE_TOLERANCE_UM for i in range(4)]
        result.item("core", all(inside) and all(near),
                    f"rows span {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um, "
                    f"fixed core {FIXED_CORE_UM[0]:.2f} {FIXED_CORE_UM[1]:.2f} to "
                    f"{FIXED_CORE_UM[2]:.2f} {FIXED_CORE_UM[3]:.2f} um")
    else:
        result.item("core", False, "no rows in the placement")
    cell_area = 0.0
    macro_area = 0.0
    for component in components.values():
        master = lef[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    result.item("utilization", UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                f"{100 * utilization:.1f}% of {core_area / 1e6:.3f} mm2 core "
                f"(cells {cell_area / 1e6:.3f}, memories {macro_area / 1e6:.3f} mm2), "
                f"allowed {100 * UTILIZATION_RANGE[0]:.0f}% to {100 * UTILIZATION_RANGE[1]:.0f}%")

    # Memories
    memories = {}
    for name, component in components.items():
        master = lef[component["master"]]
        if master["class"] != "BLOCK" or component["placed"] is None:
            continue
        width, height = master["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        x, y = component["placed"]
        memories[name] = dict(component, box=(x, y, x + width, y + height))
    placed_memories = [c for c in components.values() if lef[c["master"]]["class"] == "BLOCK"]
    bad_orient = [n for n, m in memories.items() if m["orient"] not in ROTATED]
    off_tier = [n for n, m in memories.items()
                if not (math.isclose(m["box"][3], core[3], abs_tol=0.01) or math.isclose(m["box"][1], core[1], abs_tol=0.01))]
    result.item("memories", len(memories) == 14 == len(placed_memories) and not bad_orient and not off_tier,
                f"{len(memories)} placed of {len(placed_memories)}, not R90/R270: {bad_orient[:3] or 'none'}, "
                f"off the tiers: {off_tier[:3] or 'none'}")

    # Pairs facing across a channel
    # Only the grid memories stand in pairs. The capture memory faces the
    # array alone.
    unpaired = []
    for name, memory in memories.items():
        if memory["orient"] != "W" or not name.startswith("u_grid_mem"):
            continue
        partners = [other for other in memories.values() if other["orient"] == "E"
                    and math.isclose(other["box"][1], memory["box"][1], abs_tol=0.01)
                    and PAIR_CHANNEL_RANGE[0] <= other["box"][0] - memory["box"][2] <= PAIR_CHANNEL_RANGE[1]]
        if not partners:
            unpaired.append(name)
    result.item("pairs", not unpaired and len(memories) >= 14,
                f"memories with pins east and no partner across a channel: {unpaired[:3] or 'none'}")

    # Regions
    def tier_of(box):
        return "north" if math.isclose(box[3], core[3], abs_tol=0.01) else "south"
    misplaced_memories = []
    grid_tiers = defaultdict(int)
    for name, memory in memories.items():
        role = re.sub(r"_\d+$", "", re.split(r"[./]", name)[0])
        box = memory["box"]
        if role in WEST_TIERS and (box[2] > die_lx + WEST_LIMIT_UM or tier_of(box) != WEST_TIERS[role]):
            misplaced_memories.append(name)
        elif role == "u_grid_mem":
            grid_tiers[tier_of(box)] += 1
            if box[0] < die_lx + GRID_LIMIT_FRACTION * die_width:
                misplaced_memories.append(name)
    result.item("regions", not misplaced_memories and grid_tiers == {"north": 6, "south": 6},
                f"out of their region: {misplaced_memories[:3] or 'none'}, grid memories by tier {dict(grid_tiers)}")

    # Keep-outs
    bare = []
    for name, memory in memories.items():
        if memory["halo"] is None:
            bare.append(name)
            continue
        left, bottom, right, top = memory["halo"]
        x1, y1, x2, y2 = memory["box"]
        need = (x1 - left, y1 - bottom, x2 + right, y2 + top)
        covered = any(b[0] <= need[0] + 0.01 and b[1] <= need[1] + 0.01 and b[2] >= need[2] - 0.01
                      and b[3] >= need[3] - 0.01 for b in design["blockages"])
        if not covered or max(memory["halo"]) <= 0:
            bare.append(name)
    result.item("keep-outs", not bare and memories, f"memories without halo and blockage: {bare[:3] or 'none'}")

    # Signal pins
    misplaced = []
    sides = {"west": WEST, "east": EAST, "south": SOUTH}
    clock_y = None
    south_memories = [m["box"] for m in memories.values() if math.isclose(m["box"][1], core[1], abs_tol=0.01)]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for s, groups in sides.items() if port_group(name) in groups), None)
        if side is None or not pin["ports"]:
            misplaced.append(name)
            continue
        _, x1, y1, x2, y2 = pin["ports"][0]
        at = {"west": x1 <= die_lx + 1, "east": x2 >= die_ux - 1, "south": y1 <= die_ly + 1}[side]
        if side == "south" and any(box[0] <= (x1 + x2) / 2 <= box[2] for box in south_memories):
            at = False
        if not at:
            misplaced.append(name)
        if name == "clk":
            clock_y = (y1 + y2) / 2
    clock_ok = clock_y is not None and abs(clock_y - (die_ly + die_uy) / 2) <= CLOCK_TOLERANCE_UM
    result.item("signal pins", not misplaced and clock_ok,
                f"off their edge: {misplaced[:4] or 'none'}, clk at y {clock_y} against mid-west {(die_ly + die_uy) / 2:.2f}")

    # Supply pins
    missing = []
    for net in ("VDD", "VSS"):
        ports = design["pins"].get(net, {"ports": []})["ports"]
        for edge, numerator, denominator in TAPS:
            x = die_lx + die_width * numerator / denominator
            found = [p for p in ports if p[0] == "TopMetal1"
                     and abs((p[1] + p[3]) / 2 - x) <= TAP_TOLERANCE_UM
                     and ((edge == "north" and p[4] >= die_uy - 0.01) or (edge == "south" and p[2] <= die_ly + 0.01))]
            if not found:
                missing.append(f"{net} {edge} {numerator}/{denominator}")
    result.item("supply pins", not missing, f"missing taps: {missing[:4] or 'none'}")

    # Routing layers and settings
    wrong = [f"{key}={settings.get(key)}" for key, value in SETTINGS.items() if settings.get(key) != value]
    if re.search(r"decap", settings.get("FILL_CELLS", "")):
        wrong.append("FILL_CELLS has decap cells")
    result.item("settings", not wrong, f"differing: {wrong or 'none'}")

    # Net drivers and loads
    driver = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                # An input port drives its net and an output port loads it.
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components.get(component, {}).get("master")
            direction = lef.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def is_buffer(component):
        return re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_", components[component]["master"]) is not None

    def downstream(net, pin_name):
        """Loads on a pin of this name, through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin))
                elif is_buffer(component) and pin == "A":
                    output = net_of.get((component, "X")) or net_of.get((component, "Y"))
                    if output:
                        stack.append(output)
                elif pin == pin_name:
                    found.append((component, pin))
        return found

    def clock_source(component):
        net = net_of.get((component, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            net = net_of.get((source, "A")) or net_of.get((source, "CLK"))
        return None

    # Spare flops
    # A spare flop waits for a metal-only fix with its clock, scan input and
    # scan enable tied and its output on an antenna diode alone, so it
    # belongs to no chain. Only a scan flop named spare_* with a tie cell on
    # each of those pins and no other load on its outputs counts as one.
    def tied(flop, pin):
        source = driver.get(net_of.get((flop, pin)))
        return source is not None and source[0] != "PIN" and components[source[0]]["master"].startswith("sg13g2_tie")

    def is_spare(flop):
        outputs = [net_of.get((flop, pin)) for pin in ("Q", "Q_N")]
        loaded = any(not components[load[0]]["master"].startswith("sg13g2_antenna")
                     for net in outputs if net for load in loads.get(net, []) if load[0] != "PIN")
        return flop.startswith("spare_") and all(tied(flop, pin) for pin in ("CLK", "SCD", "SCE")) and not loaded

    # Scan chains
    scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    plain_flops = {n for n, c in components.items() if re.match(r"sg13g2_df", c["master"])}
    spare_flops = {flop for flop in scan_flops if is_spare(flop)}
    scan_flops -= spare_flops

    chained = set()
    chain_lengths = []
    chain_errors = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            next_loads = [load for load in downstream(net, "SCD") if load[0] != "PIN" or load[1] == f"scan_out[{chain}]"]
            flops = [load for load in next_loads if load[0] != "PIN"]
            outputs = [load for load in next_loads if load[0] == "PIN"]
            if outputs and not flops:
                break
            if len(flops) != 1:
                chain_errors.append(f"chain {chain} forks or ends after {len(members)} flops")
                members = None
                break
            flop = flops[0][0]
            if flop in chained or flop not in scan_flops:
                chain_errors.append(f"chain {chain} reaches {flop} twice or as a plain flop")
                members = None
                break
            chained.add(flop)
            members.append(flop)
            net = net_of.get((flop, "Q"))
        if members is None:
            chain_lengths.append(0)
            continue
        if net is None or not members:
            chain_errors.append(f"chain {chain} does not reach scan_out[{chain}]")
        clocks = {clock_source(flop) for flop in members}
        if clocks != {clock}:
            chain_errors.append(f"chain {chain} on {sorted(str(c) for c in clocks)}, not {clock}")
        chain_lengths.append(len(members))
    core_lengths = chain_lengths[:15]
    balanced = core_lengths and max(core_lengths) - min(core_lengths) <= 1
    result.item("scan chains", not chain_errors and balanced,
                f"lengths {chain_lengths}, {'; '.join(chain_errors[:3]) or 'all on their clock'}")

    loose = sorted(scan_flops - chained)
    feeding = [flop for flop in plain_flops
               if (flop, "Q") in net_of and downstream(net_of[(flop, "Q")], "SCD")]
    stray = []
    if args.sync:
        prefixes = [line.split()[0] + "." for line in open(args.sync) if line.strip()]
        stray = [flop for flop in plain_flops
                 if not any(flop.replace("/", ".").startswith(prefix) for prefix in prefixes)]
    result.item("scan coverage", not loose and not feeding and not stray and scan_flops,
                f"{len(chained)} of {len(scan_flops)} scan flops chained, {len(plain_flops)} plain flops, "
                f"{len(spare_flops)} spare flops, "
                f"plain flops feeding a scan input: {feeding[:3] or 'none'}, "
                f"plain flops outside synchronizers: {stray[:3] or 'none'}")

    # Scan enable tree
    enable = net_of.get(("PIN", "scan_en"))
    reached = set()
    widest = 0
    stack = [enable] if enable else []
    while stack:
        current = stack.pop()
        widest = max(widest, len(loads.get(current, [])))
        for component, pin in loads.get(current, []):
            if component != "PIN" and is_buffer(component) and pin == "A":
                output = net_of.get((component, "X")) or net_of.get((component, "Y"))
                if output:
                    stack.append(output)
            elif pin == "SCE":
                reached.add(component)
    missing_enable = [flop for flop in scan_flops if flop not in reached]
    result.item("scan enable", not missing_enable and widest <= MAX_FANOUT and scan_flops,
                f"{len(scan_flops) - len(missing_enable)} of {len(scan_flops)} scan enables reached, "
                f"widest net {widest} loads "
                f"(limit {MAX_FANOUT})")

    print(f"check_placement: {'failed' if result.failures else 'passed'} with {result.failures} failing rule(s)")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    # Exit 1 for failing rules and 2 for a check that could not run
    try:
        main()
    except (OSError, ValueError, AttributeError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"check_placement: ERROR {error!r}")
        sys.exit(2)
