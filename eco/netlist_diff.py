#!/usr/bin/env python3
# Functional patch from two synthesized netlists

"""Compares the frozen and the patched synthesized netlists cone by cone and writes the patch for the routed layout.

The two netlists share their boundary: registers (by name), input ports, macro outputs and constants. Synthesis of
a changed RTL gives other gates in places that did not change, so an endpoint (a register's input, an output port or
a macro input) counts as changed only when its logic differs. Structurally equal cones are equal. Others are
compared by random simulation, and where the simulation finds no difference, by a SAT proof. A changed endpoint gets
the patched netlist's logic, built from nets of the layout wherever one is proved equal, and from new cells elsewhere.
"""

import argparse
import glob
import multiprocessing
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Netlist
from logic import Matcher, liberty_functions, simulated_signatures

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def pin_directions(lef_paths):
    directions = {}
    master = pin = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
    return directions


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def bus_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Design:
    """A netlist with its drivers, loads and net signatures."""

    def __init__(self, path, directions):
        self.netlist = Netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in self.netlist.cells.items():
            if SEQUENTIAL.match(master):
                self.registers[register_name(name)] = name
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.netlist.inputs:
            self.driver[port] = ("PORT", port)
        for left, right in self.netlist.assigns:
            raise ValueError(f"assign {left} = {right} is not handled")
        self.signatures = {}

    def is_output(self, master, pin):
        direction = self.directions.get((master, pin), self.directions.get((master, bus_pin(pin))))
        if direction is None:
            raise KeyError(f"no direction for {master}/{pin}")
        return direction == "OUTPUT"

    def boundary_key(self, net):
        """The key of a net that the two netlists share, or None for a gate's output."""
        if net.startswith("1'b"):
            return ("CONST", net)
        source = self.driver.get(net)
        if source is None:
            return ("UNDRIVEN", net)
        cell, pin = source
        if cell == "PORT":
            return ("PORT", net)
        master = self.netlist.cells[cell][0]
        if SEQUENTIAL.match(master):
            return ("REG", register_name(cell), pin)
        if master.startswith("TIEHI"):
            return ("CONST", "1'b1")
        if master.startswith("TIELO"):
            return ("CONST", "1'b0")
        if not master.endswith(("_R", "_L", "_SL")):
            return ("MACRO", cell, pin)
        return None


def endpoints(design):
    """Every point whose logic is compared: register inputs, output ports and macro inputs."""
    points = {}
    for name, (master, pins) in design.netlist.cells.items():
        combinational = master.endswith(("_R", "_L", "_SL")) and not SEQUENTIAL.match(master)
        if combinational:
            continue
        for pin, net in pins.items():
            if design.is_output(master, pin):
                continue
            key = ("REG", register_name(name), pin) if SEQUENTIAL.match(master) else ("MACRO", name, pin)
            points[key] = net
    for port in design.netlist.outputs:
        points[("OUTPUT", port)] = port
    return points


PROOF_CONTEXT = None


def prove_endpoint(key):
    matcher, frozen_points, patched_points = PROOF_CONTEXT
    old_net, net = frozen_points[key], patched_points[key]
    if matcher.equal(old_net, net, cut=True, cone_limit=3000):
        return "cut"
    if matcher.equal(old_net, net, cut=False, cone_limit=6000):
        return "whole"
    return "timeout" if matcher.timeouts else "changed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch to write, as Tcl lists")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--words", type=int, default=256, help="random patterns a round, in 64-bit words")
    parser.add_argument("--rounds", type=int, default=16, help="rounds of random simulation")
    parser.add_argument("--solver", default="yices-sat")
    parser.add_argument("--jobs", type=int, default=6, help="processes for the proofs of endpoints")
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in glob.glob(pattern)]
    directions = pin_directions(lefs)
    print(f"netlist_diff: {len(lefs)} LEF files, {len(directions)} pins")
    libraries = [path for pattern in args.liberty for path in glob.glob(pattern)]
    functions = liberty_functions(libraries)
    print(f"netlist_diff: {len(libraries)} Liberty files, {len(functions)} cell functions")
    frozen = Design(args.frozen, directions)
    patched = Design(args.patched, directions)
    layout = Design(args.layout, directions)
    print(f"netlist_diff: frozen {len(frozen.netlist.cells)} cells, patched {len(patched.netlist.cells)}, "
          f"layout {len(layout.netlist.cells)}", flush=True)

    # Match the nets of the two netlists
    frozen_points = endpoints(frozen)
    patched_points = endpoints(patched)
    frozen_values = simulated_signatures(frozen, functions, list(frozen.driver) + list(frozen.loads), args.words, args.rounds)
    patched_values = simulated_signatures(patched, functions, list(patched.driver) + list(patched.loads), args.words, args.rounds)
    print(f"netlist_diff: {args.rounds} rounds of {64 * args.words} random patterns", flush=True)
    matcher = Matcher(frozen, patched, functions, frozen_values, patched_values, args.solver)
    print(f"netlist_diff: {matcher.proved} nets proved equal in {matcher.proofs} proofs", flush=True)

    # Nets of the layout by identity
    available = {}
    for net, (cell, pin) in frozen.driver.items():
        if cell == "PORT":
            reference = ("PORT", net)
        elif cell in layout.netlist.cells and pin in layout.netlist.cells[cell][1]:
            reference = ("PIN", cell, pin)
        elif SEQUENTIAL.match(frozen.netlist.cells[cell][0]) and register_name(cell) in layout.registers:
            reference = ("PIN", layout.registers[register_name(cell)], pin)
        else:
            continue
        candidates = available.setdefault(matcher.frozen_id[net], [])
        if len(candidates) < 3:
            candidates.append((reference, net))

    # Compare the endpoints, by a proof of their whole cones where the matched nets fall short
    # A proof that runs out of gates or time counts the endpoint as changed, which costs cells but never logic.
    candidates = []
    counts = {"structure": 0, "cut": 0, "whole": 0}
    for key, net in sorted(patched_points.items(), key=str):
        if key[0] == "REG" and key[1] not in frozen.registers:
            continue
        if key not in frozen_points:
            raise SystemExit(f"netlist_diff: FAIL endpoint {key} is new and not a register input")
        if matcher.patched_id.get(net) == matcher.frozen_id.get(frozen_points[key]):
            counts["structure"] += 1
        else:
            candidates.append(key)
    print(f"netlist_diff: {counts['structure']} endpoints equal by matched nets, {len(candidates)} to prove", flush=True)
    global PROOF_CONTEXT
    PROOF_CONTEXT = (matcher, frozen_points, patched_points)
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        verdicts = pool.map(prove_endpoint, candidates, chunksize=16)
    changed = []
    timeouts = verdicts.count("timeout") + matcher.timeouts
    if timeouts:
        raise SystemExit(f"netlist_diff: FAIL {timeouts} proofs ran out of time, so the difference would depend on the "
                         f"machine's load")
    for key, verdict in zip(candidates, verdicts):
        if verdict == "changed":
            changed.append(key)
        else:
            counts[verdict] += 1
    removed = sorted(set(frozen.registers) - set(patched.registers))
    added_registers = sorted(set(patched.registers) - set(frozen.registers))
    for key in frozen_points:
        if key not in patched_points and not (key[0] == "REG" and key[1] in removed):
            raise SystemExit(f"netlist_diff: FAIL endpoint {key} is missing from the patched netlist")
    print(f"netlist_diff: endpoints equal by matched nets {counts['structure']}, proved equal over matched nets "
          f"{counts['cut']} and over their whole cones {counts['whole']}")
    print(f"netlist_diff: {len(changed)} of {len(patched_points)} endpoints changed, {len(added_registers)} registers "
          f"added, {len(removed)} removed", flush=True)

    # Build the new logic of each changed endpoint
    cells = []
    connections = []
    built = {}
    work = [patched_points[key] for key in changed]
    reused = 0

    # The layout's repair moved inverters and rebuilt logic under the synthesized names, so a gate of the layout
    # is reused only where a proof shows that its output still carries the frozen netlist's function.
    carried = {}

    def layout_carries(candidate, frozen_net):
        nonlocal refused
        if candidate[0] != "PIN" or SEQUENTIAL.match(layout.netlist.cells[candidate[1]][0]):
            return True
        if candidate not in carried:
            layout_net = layout.netlist.cells[candidate[1]][1][candidate[2]]
            carried[candidate] = matcher.equal(frozen_net, layout_net, cut=False, cone_limit=4000,
                                               second=(layout, {}))
            refused += not carried[candidate]
        return carried[candidate]

    refused = 0

    def reference(net):
        nonlocal reused
        if net in built:
            return built[net]
        if net.startswith("1'b"):
            raise SystemExit(f"netlist_diff: FAIL constant {net} on a changed cone")
        identity = matcher.patched_id[net]
        for candidate, frozen_net in available.get(identity, []):
            if layout_carries(candidate, frozen_net):
                reused += 1
                built[net] = candidate
                return built[net]
        cell, pin = patched.driver[net]
        if cell == "PORT":
            raise SystemExit(f"netlist_diff: FAIL input port {net} not found in the layout")
        master, pins = patched.netlist.cells[cell]
        if SEQUENTIAL.match(master) and register_name(cell) in frozen.registers:
            built[net] = ("PIN", layout.registers[register_name(cell)], pin)
            return built[net]
        new_net = f"{args.prefix}net_{len(built)}"
        built[net] = ("NET", new_net)
        name = f"{args.prefix}{register_name(cell)}" if SEQUENTIAL.match(master) else f"{args.prefix}cell_{len(cells)}"
        cells.append((name, master, cell))
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin:
                connections.append((name, input_pin, ("NET", new_net)))
            elif patched.is_output(master, input_pin):
                continue
            elif SEQUENTIAL.match(master) and input_pin == "CLK":
                connections.append((name, input_pin, ("CLOCK", matcher.patched_id[input_net])))
            else:
                work.append(input_net)
                connections.append((name, input_pin, ("LATER", input_net)))
        return built[net]

    while work:
        reference(work.pop())
    connections = [(cell, pin, reference(target[1]) if target[0] == "LATER" else target)
                   for cell, pin, target in connections]
    print(f"netlist_diff: {reused} nets of the layout reused, {len(carried)} proved against the layout, "
          f"{refused} of them refused")
    if matcher.timeouts:
        raise SystemExit(f"netlist_diff: FAIL {matcher.timeouts} proofs ran out of time")

    # Write the patch
    def tcl(item):
        if isinstance(item, (tuple, list)):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        return "{" + str(item) + "}"

    clock_nets = {}
    for cell, pin, target in connections:
        if target[0] == "CLOCK":
            clock_nets.setdefault(target[1], None)
    for signature in clock_nets:
        registers = [layout.registers[name] for name, full in frozen.registers.items()
                     if name in layout.registers and matcher.frozen_id[frozen.netlist.cells[full][1]["CLK"]] == signature]
        if not registers:
            raise SystemExit("netlist_diff: FAIL no register of the layout shares a new register's clock")
        clock_nets[signature] = registers

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/netlist_diff.py from the frozen and patched synthesized netlists\n")
        out.write("set eco_cells {\n")
        for name, master, source in cells:
            out.write(f"  {tcl((name, master, source))}\n")
        out.write("}\nset eco_connections {\n")
        for cell, pin, target in connections:
            if target[0] == "CLOCK":
                target = ("CLOCK", " ".join(clock_nets[target[1]][:200]))
            out.write(f"  {tcl((cell, pin, target))}\n")
        out.write("}\nset eco_endpoints {\n")
        for key in changed:
            target = reference(patched_points[key])
            if key[0] == "REG":
                out.write(f"  {tcl((('PIN', layout.registers[key[1]], key[2]), target))}\n")
            elif key[0] == "MACRO":
                out.write(f"  {tcl((('PIN', key[1], key[2]), target))}\n")
            else:
                out.write(f"  {tcl((('OUTPUT', key[1]), target))}\n")
        out.write("}\nset eco_removed_registers {\n")
        for name in removed:
            out.write(f"  {tcl(frozen.registers[name])}\n")
        out.write("}\n")

    print(f"netlist_diff: {len(cells)} cells to add ({sum(1 for c in cells if SEQUENTIAL.match(c[1]))} registers), "
          f"{len(connections)} connections, {len(changed)} endpoints to reconnect")
    for key in changed:
        print(f"netlist_diff: changed {' '.join(map(str, key))}")


if __name__ == "__main__":
    main()
