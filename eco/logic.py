# Cell functions, random simulation and equivalence proofs for gate netlists

import gzip
import re
import subprocess
import zlib

import numpy

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def base_name(master):
    return SUFFIX.sub("", master)


def liberty_functions(paths):
    """Output pin functions of every combinational cell, by cell name without its threshold suffix."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = base_name(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(expression):
    """A Python expression over the dictionary v of input words."""
    code = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v['{m.group(0)}']", expression)
    code = code.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"(?<![\w'])1(?![\w'])", "ONES", code)
    code = re.sub(r"(?<![\w'])0(?![\w'])", "ZERO", code)
    return code


class Simulator:
    """Bit-parallel random simulation of one netlist, with the boundary keyed by name so that two netlists see the
    same values. A quarter of the words are sparse and a quarter dense, to reach decoded conditions."""

    def __init__(self, design, functions, words, seed):
        self.design = design
        self.functions = functions
        self.words = words
        self.seed = seed
        self.values = {}
        self.ones = numpy.full(words, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)
        self.zero = numpy.zeros(words, dtype=numpy.uint64)
        self.compiled = {}

    def boundary(self, key):
        generator = numpy.random.default_rng([self.seed, zlib.crc32(repr(key).encode())])
        raw = generator.integers(0, 2 ** 64, size=(3, self.words), dtype=numpy.uint64, endpoint=False)
        value = raw[0].copy()
        quarter = self.words // 4
        middle = slice(quarter, 2 * quarter)
        late = slice(2 * quarter, 3 * quarter)
        value[middle] = raw[0][middle] & raw[1][middle] & raw[2][middle]
        value[late] = raw[0][late] | raw[1][late] | raw[2][late]
        return value

    def value(self, net):
        stack = [net]
        design = self.design
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = design.boundary_key(current)
            if key is not None:
                if key[0] == "CONST":
                    self.values[current] = self.ones if key[1] == "1'b1" else self.zero
                else:
                    self.values[current] = self.boundary(key)
                stack.pop()
                continue
            cell, pin = design.driver[current]
            master, pins = design.netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if not design.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            base = base_name(master)
            code = self.compiled.get((base, pin))
            if code is None:
                code = compile(compile_function(self.functions[base][pin]), base, "eval")
                self.compiled[(base, pin)] = code
            words = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(code, {"ONES": self.ones, "ZERO": self.zero}, {"v": words})
            stack.pop()
        return self.values[net]


def simulated_signatures(design, functions, nets, words, rounds):
    """A hash of each net's values over rounds of random patterns."""
    signatures = dict.fromkeys(nets, 0)
    for round_index in range(rounds):
        simulator = Simulator(design, functions, words, round_index)
        for net in nets:
            signatures[net] = hash((signatures[net], simulator.value(net).tobytes()))
    return signatures


def sop_terms(expression):
    """Product terms of a flat sum-of-products function, each a list of (input, positive)."""
    text = expression.strip()
    if text in ("0", "1"):
        return text
    terms = []
    for term in text.split("+"):
        literals = []
        for factor in term.replace("(", " ").replace(")", " ").split("*"):
            factor = factor.strip()
            literals.append((factor.lstrip("!").strip(), not factor.startswith("!")))
        terms.append(literals)
    return terms


def topological_nets(design):
    """Every driven net, each after the nets that its driver reads."""
    order = []
    done = set()
    for start in list(design.driver):
        if start in done:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if expanded or design.boundary_key(net) is not None:
                done.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            cell, pin = design.driver[net]
            master, pins = design.netlist.cells[cell]
            for input_pin, input_net in pins.items():
                if not design.is_output(master, input_pin) and input_net not in done:
                    stack.append((input_net, False))
    return order


class Matcher:
    """Finds the nets of a patched netlist that equal nets of the frozen one: by structure over nets already matched,
    and by a SAT proof, cut at matched nets, where random simulation gives equal values."""

    def __init__(self, frozen, patched, functions, frozen_values, patched_values, solver, cone_limit=300, timeout=900):
        self.timeout = timeout
        self.timeouts = 0
        self.frozen = frozen
        self.patched = patched
        self.functions = functions
        self.solver = solver
        self.cone_limit = cone_limit
        self.terms = {}
        self.proofs = 0
        self.proved = 0
        self.frozen_id = {}
        for net in topological_nets(frozen):
            self.frozen_id[net] = self.structure(frozen, net, self.frozen_id)
        self.frozen_ids = set(self.frozen_id.values())
        by_value = {}
        for net in self.frozen_id:
            by_value.setdefault(frozen_values[net], []).append(net)
        self.shared = set()
        self.patched_id = {}
        for net in topological_nets(patched):
            identity = self.structure(patched, net, self.patched_id)
            if identity not in self.frozen_ids:
                for candidate in by_value.get(patched_values[net], [])[:2]:
                    if self.equal(candidate, net):
                        identity = self.frozen_id[candidate]
                        break
            if identity in self.frozen_ids:
                self.shared.add(identity)
            self.patched_id[net] = identity

    def structure(self, design, net, ids):
        key = design.boundary_key(net)
        if key is not None:
            return ("B",) + key
        cell, pin = design.driver[net]
        master, pins = design.netlist.cells[cell]
        inputs = tuple(sorted((p, ids[n]) for p, n in pins.items() if not design.is_output(master, p)))
        return hash((base_name(master), pin, inputs))

    def sop(self, master, pin):
        key = (base_name(master), pin)
        if key not in self.terms:
            self.terms[key] = sop_terms(self.functions[key[0]][pin])
        return self.terms[key]

    def equal(self, frozen_net, patched_net, cut=True, cone_limit=None, second=None):
        """Proves a net of the frozen netlist equal to one of the patched netlist, or of the design in second, a
        (design, identities) pair whose nets are never cut."""
        limit = cone_limit or self.cone_limit
        variables = {}
        clauses = []

        def variable(key):
            if key not in variables:
                variables[key] = len(variables) + 1
            return variables[key]

        def encode(design, ids, net, tag):
            top = None
            stack = [net]
            seen = set()
            gates = 0
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                key = design.boundary_key(current)
                if key is not None:
                    literal = variable(("ID", ("B",) + key))
                    if key[0] == "CONST":
                        clauses.append([literal if key[1] == "1'b1" else -literal])
                    if current == net:
                        top = literal
                    continue
                if cut and current != net and ids.get(current) in self.shared:
                    continue
                gates += 1
                if gates > limit:
                    return None
                output = variable((tag, current))
                if current == net:
                    top = output
                cell, pin = design.driver[current]
                master, pins = design.netlist.cells[cell]
                terms = self.sop(master, pin)
                if terms in ("0", "1"):
                    clauses.append([output if terms == "1" else -output])
                    continue
                term_literals = []
                for term in terms:
                    literals = []
                    for name, positive in term:
                        input_net = pins[name]
                        stack.append(input_net)
                        input_key = design.boundary_key(input_net)
                        if input_key is not None:
                            base = variable(("ID", ("B",) + input_key))
                        elif cut and ids.get(input_net) in self.shared:
                            base = variable(("ID", ids[input_net]))
                        else:
                            base = variable((tag, input_net))
                        literals.append(base if positive else -base)
                    if len(literals) == 1:
                        term_literals.append(literals[0])
                        continue
                    auxiliary = variable((tag, current, len(term_literals), "term"))
                    for literal in literals:
                        clauses.append([-auxiliary, literal])
                    clauses.append([auxiliary] + [-literal for literal in literals])
                    term_literals.append(auxiliary)
                clauses.append([-output] + term_literals)
                for literal in term_literals:
                    clauses.append([output, -literal])
            return top

        left = encode(self.frozen, self.frozen_id, frozen_net, "f")
        if left is None:
            return False
        other, other_ids = second if second else (self.patched, self.patched_id)
        right = encode(other, other_ids, patched_net, "p")
        if right is None:
            return False
        clauses.append([left, right])
        clauses.append([-left, -right])
        self.proofs += 1
        if self.proofs % 500 == 0:
            print(f"netlist_diff: {self.proofs} proofs, {self.proved} equal", flush=True)
        text = f"p cnf {len(variables)} {len(clauses)}\n" + "".join(" ".join(map(str, c)) + " 0\n" for c in clauses)
        try:
            result = subprocess.run([self.solver, "/dev/stdin"], input=text, capture_output=True, text=True,
                                    timeout=self.timeout)
        except subprocess.TimeoutExpired:
            self.timeouts += 1
            return False
        answer = result.stdout.split("\n")[0].strip()
        if answer == "unsat":
            self.proved += 1
            return True
        if answer == "sat":
            return False
        raise RuntimeError(f"solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
