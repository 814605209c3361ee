#!/usr/bin/env python3
# Layout nets that carry the ECO's signals

"""Finds the nets of a gate netlist that carry each signal that the log overflow interrupt needs.

Every register output and input port is given random values, the bridge address is drawn from the register offsets
that the signals decode, and each net's value is compared with the signal's function over the register bits. A net
matches when it equals the function in every pattern. The equivalence check of the finished ECO proves the result.
"""

import argparse
import glob
import re
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/eco")
from logic import base_name, compile_function, liberty_functions
from netlist_diff import Design, pin_directions

WORDS = 256
OFFSETS = (0x010, 0x014, 0x020, 0x030)


class Values:
    """Bit-parallel values of every net, with biased register values."""

    def __init__(self, design, functions, seed):
        self.design = design
        self.functions = functions
        self.generator = numpy.random.default_rng(seed)
        self.ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)
        self.zero = numpy.zeros(WORDS, dtype=numpy.uint64)
        self.state = {}
        self.values = {}
        self.compiled = {}
        choice = self.generator.integers(0, len(OFFSETS) + 1, size=(WORDS, 64))
        drawn = self.generator.integers(0, 4096, size=(WORDS, 64))
        table = numpy.array(OFFSETS + (0,))
        self.address = numpy.where(choice < len(OFFSETS), table[choice], drawn)

    def random(self):
        return self.generator.integers(0, 2 ** 64, size=WORDS, dtype=numpy.uint64, endpoint=False)

    def register(self, name):
        if name not in self.state:
            match = re.fullmatch(r"u_regs\.bridge_addr\[(\d+)\]", name)
            if match:
                bits = ((self.address >> int(match.group(1))) & 1).astype(numpy.uint64)
                shifts = numpy.arange(64, dtype=numpy.uint64)
                self.state[name] = numpy.bitwise_or.reduce(bits << shifts, axis=1)
            else:
                self.state[name] = self.random()
        return self.state[name]

    def value(self, net):
        design = self.design
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = design.boundary_key(current)
            if key is not None:
                if key[0] == "CONST":
                    self.values[current] = self.ones if key[1] == "1'b1" else self.zero
                elif key[0] == "REG":
                    state = self.register(key[1])
                    self.values[current] = ~state if key[2].startswith("QN") else state
                else:
                    self.values[current] = self.random()
                stack.pop()
                continue
            cell, pin = design.driver[current]
            master, pins = design.netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if not design.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (base_name(master), pin)
            if key not in self.compiled:
                self.compiled[key] = compile(compile_function(self.functions[key[0]][pin]), key[0], "eval")
            words = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.compiled[key], {"ONES": self.ones, "ZERO": self.zero}, {"v": words})
            stack.pop()
        return self.values[net]


def signals(values):
    """The functions of the signals over register bits."""
    state = values.register
    address = [state(f"u_regs.bridge_addr[{bit}]") for bit in range(12)]

    def decode(offset):
        word = values.ones.copy()
        for bit in range(12):
            word &= address[bit] if (offset >> bit) & 1 else ~address[bit]
        return word

    reset = state("u_core_reset_sync.sync_q")
    write = state("u_regs.bridge_write")
    access = state("u_regs.u_request_sync.sync_q") & ~state("u_regs.bridge_ack") & \
        ~state("u_regs.access_applied") & ~reset
    enable_hit = decode(0x014)
    load = ~reset & access & write & enable_hit
    return {
        "reset_n": ~reset,
        "enable_hold": ~reset & ~(access & write & enable_hit),
        "enable_load": load,
        "write_data_9": state("u_regs.bridge_wdata[9]"),
        "access_start": access,
        "bridge_write": write,
        "overflow_n": ~state("u_regs.log_overflow"),
        "status_hit": decode(0x010),
        "enable_hit": enable_hit,
    }


def buffer_tree(design, net):
    """True when only buffers and inverters lie between the net and a register or port."""
    while design.boundary_key(net) is None:
        cell, _ = design.driver[net]
        master, pins = design.netlist.cells[cell]
        if not base_name(master).startswith(("BUF", "INV")):
            return False
        net = pins["A"]
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--tcl", required=True, help="output: candidate nets of each signal")
    args = parser.parse_args()

    lefs = glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef") + \
        [f"{args.platform}/lef/fakeregfile_128x64.lef"]
    libraries = glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*")
    print(f"Reading {args.netlist}")
    design = Design(args.netlist, pin_directions(lefs))
    functions = liberty_functions(libraries)

    # Compare every driven net with each signal over two independent draws
    found = {}
    for seed in (1, 2):
        values = Values(design, functions, seed)
        targets = signals(values)
        matches = {name: set() for name in targets}
        for net in design.driver:
            if design.driver[net][0] == "PORT":
                continue
            word = values.value(net)
            for name, target in targets.items():
                if numpy.array_equal(word, target):
                    matches[name].add(net)
        for name in targets:
            found[name] = matches[name] if name not in found else found[name] & matches[name]
        print(f"Draw {seed}: " + ", ".join(f"{name} {len(found[name])}" for name in targets))

    # Take a single register's signal only from its buffer and inverter tree
    for name in ("reset_n", "write_data_9", "bridge_write", "overflow_n"):
        found[name] = {net for net in found[name] if buffer_tree(design, net)}

    missing = [name for name, nets in found.items() if not nets]
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by meco/find_nets.py: layout nets that carry each signal of the ECO\n")
        handle.write("set eco_signals {\n")
        for name, nets in found.items():
            handle.write(f"    {name} {{{' '.join(sorted(nets))}}}\n")
        handle.write("}\n")
    for name, nets in found.items():
        print(f"{name:14s} {' '.join(sorted(nets))}")
    if missing:
        sys.exit("FAIL: no net carries " + ", ".join(missing))
    print(f"All {len(found)} signals found")


if __name__ == "__main__":
    main()
