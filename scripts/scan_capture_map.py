#!/usr/bin/env python3
# Scan capture map
import re
import sys
from pathlib import Path

CHAINS = 8
CLOCK_PORTS = ("clk", "ring_clk")
GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
BRANCH_GATE = re.compile(r"u_\w+_gate\.u_cell$")
SPARE_PREFIX = "spare_"
TOP = "scan_capture_tb.dut"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read every standard cell and its pins, and the memories' read data nets
# No clock, scan or gate path runs through a memory, so only its outputs are
# kept. Spare cells are kept apart by name. They drive nothing, and their
# inputs are tied, so they are neither mapped nor simulated, but their
# outputs stay in the driver table so that a spare met on a traced path
# stops the run.
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    cell_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M):
        inputs.add(match.group(2))
    if not {"clk", "ring_clk", "scan_en", "scan_mode"} <= inputs:
        fail(f"{path} lacks one of the inputs clk, ring_clk, scan_en and scan_mode")
    cells = {}
    spares = {}
    drivers = {}
    memory_outputs = set()
    for statement in body.split(";"):
        if re.match(r"\s*RM_", statement):
            for bus in re.findall(r"\.\w*DOUT\s*\(\s*\{([^}]*)\}", statement):
                memory_outputs.update(clean(net) for net in bus.split(","))
            continue
        match = cell_pattern.match(statement)
        if not match:
            if not re.match(r"\s*((wire|input|output)\s[^;]*|endmodule\s*)?$", statement):
                fail(f"unparsed statement in {path}: {' '.join(statement.split())[:120]}")
            continue
        master, name, pin_text = match.groups()
        name = clean(name)
        pins = {pin: clean(net) for pin, net in pin_pattern.findall(pin_text) if net.strip()}
        if name.startswith(SPARE_PREFIX):
            spares[name] = (master, pins)
        else:
            cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return cells, spares, drivers, inputs, memory_outputs


# Return the cell that drives a net, failing on a spare
def driver_cell(net, cells, drivers, path):
    name, pin = drivers[net]
    if name not in cells:
        fail(f"{path} net {net} is driven by the spare cell {name}")
    return name, pin


# Trace a clock pin back to the nearest gate or clock port
def clock_source(net, cells, drivers):
    inversions = 0
    while net not in CLOCK_PORTS:
        if net not in drivers:
            fail(f"clock net {net} has no driver and is no clock port")
        name, _ = driver_cell(net, cells, drivers, "clock")
        master, pins = cells[name]
        if master == GATE_CELL:
            return name, inversions
        if INVERTER_CELL.match(master):
            inversions += 1
        elif not BUFFER_CELL.match(master):
            fail(f"clock net {net} is driven by {name} ({master}), neither buffer, inverter nor clock gate")
        net = pins["A"]
    return net, inversions


# Trace a scan input back to the previous flop or a scan_in port
def scan_source(net, cells, drivers):
    inversions = 0
    while True:
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            return ("port", int(match.group(1))), inversions
        if net not in drivers:
            fail(f"scan net {net} has no driver")
        name, pin = driver_cell(net, cells, drivers, "scan")
        master, pins = cells[name]
        if FLOP_CELL.match(master) and pin == "Q":
            return ("flop", name), inversions
        if INVERTER_CELL.match(master):
            inversions += 1
        elif not BUFFER_CELL.match(master):
            fail(f"scan net {net} is driven by {name} ({master})")
        net = pins["A"]


# Trace a net back through buffers and inverter pairs to the port that drives it
def port_source(net, cells, drivers):
    inversions = 0
    while net in drivers:
        name, _ = drivers[net]
        if name not in cells:
            return None
        master, pins = cells[name]
        if INVERTER_CELL.match(master):
            inversions += 1
        elif not BUFFER_CELL.match(master):
            return None
        net = pins["A"]
    return net if inversions % 2 == 0 else None


def escaped(name):
    return f"\\{name} "


def main():
    if len(sys.argv) != 3:
        fail(f"usage: {sys.argv[0]} NETLIST OUT_DIR")
    netlist, out = sys.argv[1], Path(sys.argv[2])
    cells, spares, drivers, inputs, memory_outputs = read_netlist(netlist)
    flops = sorted(name for name, (master, _) in cells.items() if FLOP_CELL.match(master))
    gates = [name for name, (master, _) in cells.items() if master == GATE_CELL]
    print(f"scan capture map: {len(cells)} cells, {len(flops)} scan flops, {len(gates)} clock gates in {netlist}")
    if not flops or not gates:
        fail("the netlist has no scan flops or no clock gates")

    # Keep the spares off the chains and the clocks
    # A spare scan flop would be stitched into a chain, so none may exist.
    for name, (master, pins) in sorted(spares.items()):
        if FLOP_CELL.match(master):
            fail(f"the spare cell {name} is a scan flop ({master}), and no spare may be on a chain")
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and (net in CLOCK_PORTS or re.fullmatch(r"scan_(in|out)\[\d+\]", net)):
                fail(f"the spare cell {name} has its pin {pin} on {net}")
    print(f"scan capture map: {len(spares)} spare cells left out by name")

    # Name the spare flops in use
    # A spare flop whose clock pin is on a clock net holds logic of a metal-only
    # change. It is on no chain, so no pattern loads or unloads it.
    for name, (master, pins) in sorted(spares.items()):
        clock = pins.get("CLK", "")
        if clock.startswith("clknet_") or clock in CLOCK_PORTS:
            print(f"scan capture map: spare flop {name} is in use on {clock}, off every chain, so no pattern "
                  "loads or unloads it; with ring_in_valid held low the frame alignment flag it holds sets "
                  "on the first shift edge")

    # Find each gate's upstream gate and clock
    gate_parent = {}
    gate_root = {}
    for gate in gates:
        source, inversions = clock_source(cells[gate][1]["CLK"], cells, drivers)
        if inversions % 2:
            fail(f"clock gate {gate} sees an inverted clock")
        gate_parent[gate] = source if source in cells else None
        gate_root[gate] = source
    for gate in gates:
        while gate_root[gate] in cells:
            gate_root[gate] = gate_root[gate_root[gate]]
        if gate_root[gate] != "clk":
            fail(f"clock gate {gate} runs on {gate_root[gate]}, and only gates on clk are sampled")

    # Count the gates by the port behind their test pin
    test_ports = {}
    for gate in gates:
        port = port_source(cells[gate][1].get("SCE", ""), cells, drivers) or "other logic"
        test_ports[port] = test_ports.get(port, 0) + 1
    for port, count in sorted(test_ports.items()):
        print(f"scan capture map: {count} clock gates have their test pin on {port}")

    # Order gates so that every parent comes first
    ordered = []
    placed = set()
    def place(gate):
        if gate in placed:
            return
        if gate_parent[gate]:
            place(gate_parent[gate])
        placed.add(gate)
        ordered.append(gate)
    for gate in sorted(gates):
        place(gate)
    gate_index = {gate: index for index, gate in enumerate(ordered)}

    # Find each flop's nearest gate and clock
    flop_gate = {}
    flop_root = {}
    for flop in flops:
        source, inversions = clock_source(cells[flop][1]["CLK"], cells, drivers)
        if inversions % 2:
            fail(f"flop {flop} sees an inverted clock")
        if source in cells:
            flop_gate[flop] = source
            flop_root[flop] = gate_root[source]
        else:
            flop_gate[flop] = None
            flop_root[flop] = source

    # Follow each chain from its scan_in port
    next_flop = {}
    first = {}
    inversion = {}
    for flop in flops:
        source, inversions = scan_source(cells[flop][1]["SCD"], cells, drivers)
        inversion[flop] = inversions % 2
        table = first if source[0] == "port" else next_flop
        if source[1] in table:
            fail(f"{flop} and {table[source[1]]} both follow {source[1]}")
        table[source[1]] = flop
    chains = []
    for chain in range(CHAINS):
        if chain not in first:
            fail(f"no flop follows scan_in[{chain}]")
        order = [first[chain]]
        while order[-1] in next_flop:
            order.append(next_flop[order[-1]])
        chains.append(order)

    # Find the last flop before each scan_out port
    out_inversion = []
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = port
        inversions = 0
        while True:
            if net not in drivers:
                fail(f"{port} has no AND gate with scan_mode before it")
            name, _ = driver_cell(net, cells, drivers, "scan output")
            master, pins = cells[name]
            if re.match(r"sg13g2_and2_\d+$", master) and port_source(pins["B"], cells, drivers) == "scan_mode":
                break
            if INVERTER_CELL.match(master):
                inversions += 1
            elif not BUFFER_CELL.match(master):
                fail(f"{port} is driven through {name} ({master})")
            net = pins["A"]
        source, more = scan_source(pins["A"], cells, drivers)
        if source != ("flop", chains[chain][-1]):
            fail(f"{port} does not follow the last flop {chains[chain][-1]} of chain {chain}")
        out_inversion.append((inversions + more) % 2)

    # Check that every flop is in exactly one chain
    chained = [flop for order in chains for flop in order]
    if len(chained) != len(flops) or set(chained) != set(flops):
        fail(f"the chains hold {len(chained)} flops, {len(set(chained))} distinct, of {len(flops)}")
    for chain, order in enumerate(chains):
        roots = sorted({flop_root[flop] for flop in order})
        if len(roots) != 1:
            fail(f"chain {chain} runs on more than one clock: {' '.join(roots)}")
        print(f"scan capture map: chain {chain} has {len(order)} flops on {roots[0]}")

    # Find the flops whose D a memory output can reach
    # Memory read data is unknown until its address was written, and every
    # other net must have a driver.
    readers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append((name, pin))
    sources = [net for net in readers if net not in drivers and net.split("[")[0] not in inputs]
    floating = [net for net in sources if net not in memory_outputs]
    if floating:
        fail(f"{len(floating)} nets have no driver, such as {floating[0]}")
    seen = set(sources)
    frontier = list(sources)
    flop_memory = set()
    while frontier:
        for name, pin in readers.get(frontier.pop(), []):
            master, pins = cells[name]
            if FLOP_CELL.match(master):
                if pin == "D":
                    flop_memory.add(name)
                continue
            if master == GATE_CELL:
                continue
            for output, net in pins.items():
                if output in OUTPUT_PINS and net not in seen:
                    seen.add(net)
                    frontier.append(net)
    print(f"scan capture map: {len(sources)} memory outputs reach the D of {len(flop_memory)} flops")

    # Count gates by class and unit
    def gate_class(gate):
        return "branch" if BRANCH_GATE.fullmatch(gate) else "group"
    def gate_unit(gate):
        return "top" if gate_class(gate) == "branch" else gate.split(".")[0]
    units = sorted({gate_unit(gate) for gate in ordered})
    for unit in units:
        members = [gate for gate in ordered if gate_unit(gate) == unit]
        gated = sum(1 for flop in flops if flop_gate[flop] in members)
        print(f"scan capture map: {unit} has {len(members)} gates over {gated} flops")
    ungated = sum(1 for flop in flops if flop_gate[flop] is None)
    print(f"scan capture map: {ungated} flops have no gate")

    # Write the map as a table
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "capture_map.txt", "w") as table:
        for gate in ordered:
            parent = gate_parent[gate] or "-"
            table.write(f"gate {gate} {gate_class(gate)} {gate_unit(gate)} {gate_root[gate]} {parent}\n")
        for chain, order in enumerate(chains):
            for position, flop in enumerate(order):
                memory = int(flop in flop_memory)
                table.write(f"flop {flop} {chain} {position} {inversion[flop]} {flop_root[flop]} {memory} "
                            f"{flop_gate[flop] or '-'}\n")

    # Write the map for the testbench
    # The package gives the sizes, and the probe module reads the gate and
    # flop pins of the netlist by name.
    unit_index = {unit: index for index, unit in enumerate(units)}
    flop_list = [flop for order in chains for flop in order]
    lines = [
        "// Scan capture map of " + Path(netlist).name,
        "package scan_capture_map;",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int FLOPS = {len(flop_list)};",
        f"  localparam int GATES = {len(ordered)};",
        f"  localparam int UNITS = {len(units)};",
        f"  localparam int CHAIN_FLOPS [CHAINS] = '{{{', '.join(str(len(order)) for order in chains)}}};",
        f"  localparam bit OUT_INVERSION [CHAINS] = '{{{', '.join(str(value) for value in out_inversion)}}};",
        "endpackage",
        "",
        "module scan_capture_probe;",
        "  import scan_capture_map::*;",
        "",
        "  string unit_name [UNITS];",
        "  string gate_name [GATES];",
        "  int    gate_parent [GATES];",
        "  bit    gate_branch [GATES];",
        "  int    gate_unit [GATES];",
        "  string flop_name [FLOPS];",
        "  int    flop_chain [FLOPS];",
        "  int    flop_position [FLOPS];",
        "  bit    flop_inversion [FLOPS];",
        "  bit    flop_ring [FLOPS];",
        "  bit    flop_memory [FLOPS];",
        "  int    flop_gate [FLOPS];",
        "  logic  gate_enable [GATES];",
        "  logic  flop_d [FLOPS];",
        "  logic  flop_q [FLOPS];",
        "  logic  flop_reset [FLOPS];",
        "",
        "  task automatic load_map();",
    ]
    for unit, index in unit_index.items():
        lines.append(f"    unit_name[{index}] = \"{unit}\";")
    for index, gate in enumerate(ordered):
        parent = gate_index[gate_parent[gate]] if gate_parent[gate] else -1
        branch = int(gate_class(gate) == "branch")
        lines.append(f"    gate_name[{index}] = \"{gate}\"; gate_parent[{index}] = {parent}; "
                     f"gate_branch[{index}] = {branch}; gate_unit[{index}] = {unit_index[gate_unit(gate)]};")
    position_of = {flop: (chain, position) for chain, order in enumerate(chains) for position, flop in enumerate(order)}
    for index, flop in enumerate(flop_list):
        chain, position = position_of[flop]
        gate = gate_index[flop_gate[flop]] if flop_gate[flop] else -1
        ring = int(flop_root[flop] == "ring_clk")
        lines.append(f"    flop_name[{index}] = \"{flop}\"; flop_chain[{index}] = {chain}; "
                     f"flop_position[{index}] = {position}; flop_inversion[{index}] = {inversion[flop]}; "
                     f"flop_ring[{index}] = {ring}; flop_memory[{index}] = {int(flop in flop_memory)}; "
                     f"flop_gate[{index}] = {gate};")
    lines += ["  endtask", "", "  task automatic read_gates();"]
    for index, gate in enumerate(ordered):
        lines.append(f"    gate_enable[{index}] = {TOP}.{escaped(gate)}.GATE;")
    lines += ["  endtask", "", "  task automatic read_flops();"]
    for index, flop in enumerate(flop_list):
        reference = f"{TOP}.{escaped(flop)}"
        lines.append(f"    flop_d[{index}] = {reference}.D; flop_q[{index}] = {reference}.Q; "
                     f"flop_reset[{index}] = {reference}.RESET_B;")
    lines += ["  endtask", "", "endmodule", ""]
    (out / "capture_map.sv").write_text("\n".join(lines))
    print(f"scan capture map: {len(flop_list)} flops and {len(ordered)} gates written to {out}")


if __name__ == "__main__":
    main()
