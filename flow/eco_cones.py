#!/usr/bin/env python3
# Functional ECO cones
"""Find the registers, clock gates and outputs whose logic differs between the released and the
patched synthesized netlists, and write the cells and connections that carry the patched logic
into the released routed top, as Tcl lists for the ECO stage.

usage: eco_cones.py [--prefix NAME] [--substitute] [--register-anchors] [--scope-cells] [--helper-gates]
                    [--fanout-room] [--ports-copied] SCOPE RELEASED.v RELEASED.def PATCHED.v LIBERTY OUT.tcl
                    REPORT.txt LEF...

NAME starts the names of the new cells and nets (eco1 by default). With --substitute, one gate is
put into a released net wherever that gives changed pins their patched logic. SCOPE lists the
instance prefixes of the modules that the patch changes, separated by commas. A pin whose logic
differs in structure but not over random samples is proved equal or different by the solver where
it lies in that scope or reads a register of it, or with --scope-cells only where it lies in that
scope, which keeps the arithmetic that reads the scope's registers from the solver. With
--helper-gates, a changed pin may also be rectified by one gate whose other input is a new
two-input gate over released nets that carry functions of the pin's patched logic. With
--fanout-room, no released net at the library's fanout limit takes a new load. With --ports-copied, an
output port takes its patched logic whole, never a gate over its released logic, so that no input that
the patch takes out of a port's logic keeps a path to it. Elsewhere, the logic of the same RTL over the same
registers is taken as unchanged, which the equivalence check of sign-off proves.
"""

import hashlib
import random
import subprocess
import re
import sys
from collections import defaultdict

VECTORS = 256
MASK = (1 << VECTORS) - 1
# Chain outputs, which the layout drives from its chains and synthesis ties low
SCAN_PORTS = ("scan_out",)
# Pins outside the scope that read its registers go to the solver too, unless --scope-cells is given
SCOPE_READERS = True
# Gates that --helper-gates may put before a rectifier to give it its other input, and how many of
# the nearest released nets they may read
HELPER_GATES = ()
HELPER_INPUTS = 40
# With --fanout-room no new load is put on a net of the layout that has the library's fanout limit
FANOUT_ROOM = False
# The library's fanout limit, which a gate put into a released net keeps on that net
MAX_FANOUT = 8


def progress(text):
    print(f"eco_cones: {text}", flush=True)


# Read pin directions from the LEF views
def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# Read the output functions and the sequential cells of the library
def read_liberty(path):
    text = open(path).read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
            sequential.add(name)
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            head = pin.group(2)
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            function = re.search(r'function\s*:\s*"([^"]+)"', head)
            if direction and direction.group(1) == "output" and function:
                functions.setdefault(name, {})[pin.group(1)] = function.group(1)
    return functions, sequential


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def smt_expression(function, variables):
    """Turn a Liberty function of !, *, + and ^ into an SMT-LIB Boolean term."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^]|[01]", function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = either()
            position += 1
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return variables[token]

    def product():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(xor " + " ".join(terms) + ")"

    def either():
        nonlocal position
        terms = [exclusive()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return either()


# Read a flat structural netlist
class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.virtual = set()
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise SystemExit(f"eco_cones: FAIL no module in {path}")
        body = module.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output"):
                bits = [words[-1]]
                width = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) == 3 else None
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = [f"{words[-1]}[{i}]" for i in range(low, high + 1)]
                for bit in bits:
                    self.ports[bit] = words[0]
                    if words[0] == "input":
                        self.driver[bit] = ("port", bit)
                    else:
                        self.loads[bit].append(("port", bit))
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                alias = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^\s;]+)$", statement)
                if not alias:
                    raise SystemExit(f"eco_cones: FAIL unread assignment in {path}: {statement[:80]}")
                self.aliases[alias.group(1).lstrip("\\")] = alias.group(2).lstrip("\\")
                continue
            cell = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                raise SystemExit(f"eco_cones: FAIL unread statement in {path}: {statement[:80]}")
            master, name, connections = cell.group(1), cell.group(2).lstrip("\\"), cell.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^\s(){}]+)\s*\)", connections):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = bit
                else:
                    pins[pin.group(1)] = value.lstrip("\\")
            if master not in directions:
                raise SystemExit(f"eco_cones: FAIL no LEF view of {master}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: FAIL no pin {pin} on {master}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net, source in self.aliases.items():
            if source in self.driver:
                self.driver[net] = self.driver[source]


def match_register_names(patched, released):
    """Give the patched netlist's registers the names of the layout's, where synthesis gave a
    register another cell type suffix ($_DFF_PN0_ for $_DFF_PP0_, say)."""
    released_by_base = defaultdict(list)
    for cell in released.cells:
        released_by_base[cell.split("$")[0]].append(cell)
    renamed = {}
    for cell in list(patched.cells):
        if cell in released.cells or "$" not in cell:
            continue
        matches = released_by_base.get(cell.split("$")[0], [])
        if len(matches) == 1 and matches[0] not in patched.cells:
            renamed[cell] = matches[0]
    for old, new in renamed.items():
        patched.cells[new] = patched.cells.pop(old)
    for net, driver in list(patched.driver.items()):
        if driver[0] in renamed:
            patched.driver[net] = (renamed[driver[0]], driver[1])
    for net, loads in patched.loads.items():
        patched.loads[net] = [(renamed.get(cell, cell), pin) for cell, pin in loads]
    return renamed


class Cones:
    """Evaluates nets of one netlist as vectors over named boundary points."""

    def __init__(self, netlist, functions, sequential, columns=()):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.columns = columns
        self.mask = (1 << (VECTORS + len(columns))) - 1
        self.values = {}
        self.shapes = {}
        self.smt_names = {}
        self.smt_order = []

    def is_logic(self, cell):
        master = self.netlist.cells[cell][0]
        return master in self.functions and master not in self.sequential

    def boundary(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: FAIL net {net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        cell, pin = driver
        if self.is_logic(cell):
            return None
        return (cell, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            point = self.boundary(current)
            if point is not None:
                if isinstance(point, int):
                    self.values[current] = point
                else:
                    seeded = random.Random("/".join(point))
                    value = seeded.getrandbits(VECTORS)

                    # Samples that the solver found, random where it left the point free
                    for index, column in enumerate(self.columns):
                        bit = column.get(point)
                        if bit is None:
                            bit = seeded.getrandbits(1)
                        value |= bit << (VECTORS + index)
                    self.values[current] = value
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            function = self.functions[master][pin]
            inputs = set(re.findall(r"\b([A-Za-z_]\w*)\b", function))
            missing = [pins[name] for name in inputs if pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            variables = {name: self.values[pins[name]] for name in inputs}
            self.values[current] = eval(python_expression(function), {}, {"v": variables}) & self.mask
            stack.pop()
        return self.values[net]

    def shape(self, net):
        """A key of the logic behind a net that is equal for equal structure over equal boundaries."""
        if net in self.shapes:
            return self.shapes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            point = self.boundary(current)
            if point is not None:
                self.shapes[current] = str(point)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = sorted((name, value) for name, value in pins.items() if name != pin)
            missing = [value for name, value in inputs if value not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            key = master + "." + pin + "(" + ",".join(name + "=" + self.shapes[value] for name, value in inputs) + ")"
            self.shapes[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.shapes[net]

    def smt(self, net, prefix, lines, declared):
        """Define the logic behind a net as SMT-LIB terms, once a net, and return the net's term."""
        names = self.smt_names
        order = self.smt_order
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            point = self.boundary(current)
            if point is not None:
                if isinstance(point, int):
                    names[current] = "true" if point else "false"
                else:
                    variable = "b_" + hashlib.sha1("/".join(point).encode()).hexdigest()[:16]
                    if variable not in declared:
                        declared.add(variable)
                        lines.append(f"(declare-const {variable} Bool)")
                    names[current] = variable
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            function = self.functions[master][pin]
            inputs = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))
            missing = [pins[name] for name in inputs if pins[name] not in names]
            if missing:
                stack.extend(missing)
                continue
            term = smt_expression(function, {name: names[pins[name]] for name in inputs})
            names[current] = f"{prefix}_{len(order)}"
            order.append(current)
            lines.append(f"(define-fun {names[current]} () Bool {term})")
            stack.pop()
        return names[net]

    def support(self, net):
        """Boundary points behind a net."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            point = self.boundary(current)
            if point is not None:
                if not isinstance(point, int):
                    found.add(point[0] if point[0] != "port" else point[1])
                continue
            cell, pin = self.netlist.driver[current]
            stack.extend(value for name, value in self.netlist.cells[cell][1].items() if name != pin)
        return found

    def nets(self, net):
        """Nets of the logic behind a net, its boundary nets included."""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            if self.boundary(current) is not None:
                continue
            cell, pin = self.netlist.driver[current]
            stack.extend(value for name, value in self.netlist.cells[cell][1].items() if name != pin)
        return found

    def cone(self, net):
        """Logic cells behind a net, up to registers, clock gates, macros and ports."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            cell = driver[0]
            if cell in seen or not self.is_logic(cell):
                continue
            seen.add(cell)
            found.append(cell)
            master, pins = self.netlist.cells[cell]
            for pin, pin_net in pins.items():
                if pin != driver[1]:
                    stack.append(pin_net)
        return found


def endpoints(netlist, cones):
    """Input pins of registers, clock gates, macros and lanes, and output ports, with their nets."""
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if cones.is_logic(cell):
            continue
        for pin, net in pins.items():
            if (cell, pin) not in [netlist.driver.get(net)]:
                found[(cell, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def boundary_points(cones, net):
    """Boundary points behind a net, each with the net that carries it."""
    found = {}
    for current in cones.nets(net):
        point = cones.boundary(current)
        if point is not None and not isinstance(point, int):
            found[point] = current
    return found


def changed_ends(patched_ends, released_ends, patched_cones, released_cones, new_cells):
    """Data, reset and enable pins whose samples differ, other than those of new registers."""
    found = []
    for end, net in sorted(patched_ends.items()):
        if end[0] in new_cells or end[1] == "CLK" or end[1].startswith(SCAN_PORTS) or end not in released_ends:
            continue
        if patched_cones.value(net) != released_cones.value(released_ends[end]):
            found.append(end)
    return found


def rewire(patched, released, patched_ends, released_ends, patched_cones, released_cones, new_cells, functions, sequential):
    """Find released logic that gives the patched logic of a group of changed pins once the one
    register or port that it reads in place of another is swapped, such as the gate at the root of
    a reset tree that now reads a new flop. Move that input of the gate nearest the old source, in
    the released netlist too, where this leaves fewer pins changed. Return the moves as
    [(cell, pin, (driver, driver pin))] and the cones of the changed released netlist."""
    moves = []
    changed = changed_ends(patched_ends, released_ends, patched_cones, released_cones, new_cells)
    tried = set()
    while True:
        groups = defaultdict(list)
        for end in changed:
            groups[patched_cones.value(patched_ends[end])].append(end)
        accepted = False
        for ends in sorted(groups.values(), key=lambda group: (-len(group), group[0])):
            released_points = boundary_points(released_cones, released_ends[ends[0]])
            patched_points = boundary_points(patched_cones, patched_ends[ends[0]])
            gone = [point for point in released_points if point not in patched_points]
            added = [point for point in patched_points if point not in released_points]
            if len(gone) != 1 or len(added) != 1 or (gone[0], added[0]) in tried:
                continue
            tried.add((gone[0], added[0]))

            # The input to move is the one cell of the cone that reads the old source through
            # buffers alone
            readers = []
            for cell in released_cones.cone(released_ends[ends[0]]):
                master, pins = released.cells[cell]
                if is_buffer(master):
                    continue
                for pin, net in pins.items():
                    if released.driver.get(net) == (cell, pin):
                        continue
                    while released.driver.get(net, ("port",))[0] != "port" and released_cones.is_logic(released.driver[net][0]) \
                            and is_buffer(released.cells[released.driver[net][0]][0]):
                        net = released.cells[released.driver[net][0]][1]["A"]
                    if released_cones.boundary(net) == gone[0]:
                        readers.append((cell, pin))
            if len(readers) != 1:
                continue
            cell, pin = readers[0]
            source = added[0]
            borrowed = False
            if source[0] == "port":
                new_net = source[1]
            elif source[0] in released.cells:
                new_net = released.cells[source[0]][1][source[1]]
            else:
                # A new register stands in the released netlist as its output alone
                new_net = f"{source[0]}/{source[1]}"
                released.driver[new_net] = source
                released.cells[source[0]] = (patched.cells[source[0]][0], {source[1]: new_net})
                borrowed = True
            old_net = released.cells[cell][1][pin]
            released.cells[cell][1][pin] = new_net
            trial = Cones(released, functions, sequential)
            now = changed_ends(patched_ends, released_ends, patched_cones, trial, new_cells)
            if len(now) < len(changed):
                released.loads[old_net].remove((cell, pin))
                released.loads[new_net].append((cell, pin))
                moves.append((cell, pin, source))
                released_cones = trial
                progress(f"{cell}/{pin} moved from {gone[0][0]} to {source[0]}, {len(changed) - len(now)} pins fewer changed")
                changed = now
                accepted = True
                break
            released.cells[cell][1][pin] = old_net
            if borrowed:
                del released.cells[source[0]]
                del released.driver[new_net]
        if not accepted:
            return moves, released_cones


def is_buffer(master):
    return master.startswith(("sg13g2_buf", "sg13g2_dlygate"))


def borrow(patched, released, patched_cones, net, borrowed):
    """Copy the patched logic behind a net into the released netlist as cells that the layout does
    not have, down to registers and ports, and return the released net that carries it."""
    if net in borrowed:
        return borrowed[net]
    point = patched_cones.boundary(net)
    if point is not None:
        if point[0] == "port":
            found = point[1]
        elif point[0] in released.cells:
            found = released.cells[point[0]][1][point[1]]
        else:
            found = f"{point[0]}/{point[1]}"
            released.driver[found] = point
            released.cells[point[0]] = (patched.cells[point[0]][0], {point[1]: found})
        borrowed[net] = found
        return found
    cell, pin = patched.driver[net]
    master, pins = patched.cells[cell]
    copy = f"borrowed:{cell}"
    mapped = {}
    for name, other in pins.items():
        if name == pin:
            mapped[name] = f"borrowed:{net}"
        else:
            mapped[name] = borrow(patched, released, patched_cones, other, borrowed)
    released.cells[copy] = (master, mapped)
    released.virtual.add(copy)
    released.driver[mapped[pin]] = (copy, pin)
    for name, other in mapped.items():
        if name != pin:
            released.loads[other].append((copy, name))
    borrowed[net] = mapped[pin]
    return mapped[pin]


class Trial:
    """Values of the released netlist with some input pins given other values."""

    def __init__(self, cones, compiled):
        self.cones = cones
        self.netlist = cones.netlist
        self.compiled = compiled

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            function = self.cones.functions[master][pin]
            self.compiled[key] = (compile(python_expression(function), "function", "eval"),
                                  set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))
        return self.compiled[key]

    def ends(self, readers, released_ends):
        """The nets after the readers up to registers and ports, and the pins that they reach."""
        nets = set()
        reached = {reader for reader in readers if reader in released_ends}
        stack = [cell for cell, pin in readers]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen or cell not in self.netlist.cells or not self.cones.is_logic(cell):
                continue
            seen.add(cell)
            for pin, net in self.netlist.cells[cell][1].items():
                if self.netlist.driver.get(net) != (cell, pin):
                    continue
                nets.add(net)
                for load in self.netlist.loads.get(net, []):
                    if load in released_ends:
                        reached.add(load)
                    stack.append(load[0])
        return nets, reached

    def values(self, readers, value, nets, ends, released_ends):
        """Each reached pin's value with the readers given the value."""
        memo = {}

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo or current not in nets:
                    stack.pop()
                    continue
                cell, pin = self.netlist.driver[current]
                master, pins = self.netlist.cells[cell]
                code, inputs = self.function(master, pin)
                missing = [pins[name] for name in inputs
                           if (cell, name) not in readers and pins[name] in nets and pins[name] not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                variables = {}
                for name in inputs:
                    if (cell, name) in readers:
                        variables[name] = value
                    elif pins[name] in nets:
                        variables[name] = memo[pins[name]]
                    else:
                        variables[name] = self.cones.value(pins[name])
                memo[current] = eval(code, {}, {"v": variables}) & self.cones.mask
                stack.pop()
            return memo[net] if net in nets else self.cones.value(net)

        return {end: value if end in readers else evaluate(released_ends[end]) for end in ends}


def sample_distance(first, second):
    return bin(first ^ second).count("1")


def in_scope(end, net, cones, scope):
    """Whether a pin lies in the scope, or reads one of its registers."""
    if end[0].startswith(scope):
        return True
    return SCOPE_READERS and any(point.startswith(scope) for point in cones.support(net))


def substitute(patched, released, patched_ends, released_ends, patched_cones, released_cones, new_cells,
               functions, sequential, scope):
    """Put one gate into released nets where that gives changed pins their patched logic and
    leaves every other pin as it was: the gate combines the net with a function of the sources
    that the patch added (a run or stop qualifier, say), and takes over the net's readers in the
    cones of the changed pins. Gates are taken greedily, most pins first, then most samples
    brought nearer, and one that gives no pin its patched logic only where no other helps. Where
    the solver finds a pin that a gate made equal on the samples to differ, the gate is taken out
    and the solver's sample joins the others. A gate that gives no proved pin its patched logic in
    the end is taken out again. Return the gates as
    [(gate, released net, patched net of the other input, readers)], the pins that they reach and
    the changed cones."""
    applied = {}
    borrowed = {}
    compiled = {}
    serial = 0
    columns = []
    first_changed = changed_ends(patched_ends, released_ends, patched_cones, released_cones, new_cells)
    proved = set()

    # Pins of the patched modules that the samples take as equal start with a sample of the solver
    # where they differ
    undecided = []
    for end, net in sorted(patched_ends.items()):
        if end[0] in new_cells or end[1] == "CLK" or end[1].startswith(SCAN_PORTS) or end not in released_ends \
                or end in first_changed:
            continue
        if in_scope(end, net, patched_cones, scope):
            undecided.append(end)
    models = counterexamples([(patched_ends[end], released_ends[end]) for end in undecided], patched_cones, released_cones)
    for index in sorted(models):
        columns.append(models[index])
        first_changed.append(undecided[index])
    progress(f"{len(undecided)} pins of the patched modules with equal samples, {len(models)} of them differ")

    def apply(gate, net, other, readers):
        nonlocal serial
        name = f"gate:{serial}"
        serial += 1
        output = f"{name}/{gate[3]}"
        other_net = borrow(patched, released, patched_cones, other, borrowed)
        released.cells[name] = (gate[0], {gate[1]: net, gate[2]: other_net, gate[3]: output})
        released.virtual.add(name)
        released.driver[output] = (name, gate[3])
        released.loads[net].append((name, gate[1]))
        released.loads[other_net].append((name, gate[2]))
        for cell, pin in readers:
            released.loads[released.cells[cell][1][pin]].remove((cell, pin))
            released.cells[cell][1][pin] = output
            released.loads[output].append((cell, pin))
            if (cell, pin) in released_ends:
                released_ends[(cell, pin)] = output
        applied[name] = (gate, net, other, readers)

    def remove(name):
        gate, net, other, readers = applied.pop(name)
        output = released.cells[name][1][gate[3]]
        for cell, pin in readers:
            released.loads[output].remove((cell, pin))
            released.cells[cell][1][pin] = net
            released.loads[net].append((cell, pin))
            if (cell, pin) in released_ends:
                released_ends[(cell, pin)] = net
        released.loads[net].remove((name, gate[1]))
        released.loads[released.cells[name][1][gate[2]]].remove((name, gate[2]))
        del released.cells[name]
        del released.driver[output]
        released.virtual.discard(name)

    def reached_by(name, cones):
        gate, net, other, readers = applied[name]
        return Trial(cones, compiled).ends(set(readers), released_ends)[1]

    def confirm(guided_patched, guided_released):
        """Prove the pins that the samples take as equal, add a sample for each that is not, and
        return those."""
        equal = [end for end in first_changed if end not in proved and guided_patched.value(patched_ends[end])
                 == guided_released.value(released_ends[end])]
        pairs = [(patched_ends[end], released_ends[end]) for end in equal]
        models = counterexamples(pairs, guided_patched, guided_released)
        for index, end in enumerate(equal):
            if index in models:
                columns.append(models[index])
            else:
                proved.add(end)
        return {equal[index] for index in models}

    while True:
        guided_patched = Cones(patched, functions, sequential, tuple(columns))
        guided_released = Cones(released, functions, sequential, tuple(columns))
        mask = guided_patched.mask
        changed = changed_ends(patched_ends, released_ends, guided_patched, guided_released, new_cells)
        changed_set = set(changed)
        cells = set()
        nets = set()
        added = set()
        for end in changed:
            cells.update(guided_released.cone(released_ends[end]))
            nets.update(guided_released.nets(released_ends[end]))
            released_points = boundary_points(guided_released, released_ends[end])
            added.update(point for point in boundary_points(guided_patched, patched_ends[end]) if point not in released_points)

        # The other input is a function of the added sources alone, one polarity of each
        others = {}
        for end in changed:
            for net in sorted(guided_patched.nets(patched_ends[end])):
                points = boundary_points(guided_patched, net)
                value = guided_patched.value(net)
                if points and set(points) <= added and value not in (0, mask) and value not in others \
                        and (~value & mask) not in others:
                    others[value] = net

        def readers_of(net):
            found_readers = []
            stack = [net]
            while stack:
                current = stack.pop()
                for cell, pin in released.loads.get(current, []):
                    if cell == "port" or cell in released.virtual:
                        continue
                    if cell in cells and is_buffer(released.cells[cell][0]):
                        stack.append(released.cells[cell][1]["X"])
                    elif cell in cells or (cell, pin) in changed_set:
                        found_readers.append((cell, pin))
            return sorted(found_readers)

        trial = Trial(guided_released, compiled)
        scored = []
        for net in sorted(nets):
            if released.driver.get(net, ("port",))[0] in released.virtual:
                continue
            readers = readers_of(net)
            loads = released.loads.get(net, [])
            if not readers or len(loads) - sum(1 for reader in readers if reader in loads) + 1 > MAX_FANOUT:
                continue
            reached_nets, reached = trial.ends(set(readers), released_ends)
            differ = 0
            for end in reached:
                if end in changed_set:
                    differ |= guided_patched.value(patched_ends[end]) ^ guided_released.value(released_ends[end])
            if not differ:
                continue
            old = guided_released.value(net)
            for other_value, other in others.items():
                for index, gate in enumerate(RECTIFIERS):
                    value = gate[4](old, other_value) & mask
                    if value == old or not (value ^ old) & differ:
                        continue
                    values = trial.values(set(readers), value, reached_nets, reached, released_ends)
                    fixed = []
                    gain = 0
                    for end, end_value in values.items():
                        if end not in patched_ends:
                            continue
                        target = guided_patched.value(patched_ends[end])
                        before = sample_distance(target, guided_released.value(released_ends[end]))
                        after = sample_distance(target, end_value)
                        if after > before:
                            gain = None
                            break
                        gain += before - after
                        if before and not after:
                            fixed.append(end)
                    if gain:
                        scored.append((-len(fixed), -gain, len(readers), net, other, index, readers, reached_nets, fixed))
        if not scored:
            if confirm(guided_patched, guided_released):
                progress(f"{len(columns)} samples from the solver")
                continue
            break

        # Take the best gates that give pins their patched logic, whose readers and reached logic do
        # not meet, or else the one that brings most samples nearer
        scored.sort(key=lambda entry: entry[:6])
        if scored[0][0] == 0:
            scored = scored[:1]
        taken_nets = set()
        taken_cells = set()
        batch = []
        for entry in scored:
            net, readers, reached_nets = entry[3], entry[6], entry[7]
            reader_cells = {cell for cell, pin in readers}
            if reached_nets & taken_nets or reader_cells & taken_cells or net in taken_nets:
                continue
            taken_nets |= reached_nets | {net}
            taken_cells |= reader_cells
            apply(RECTIFIERS[entry[5]], net, entry[4], readers)
            batch.append((f"gate:{serial - 1}", entry))

        # Take a gate out again where the solver finds a pin that it made equal on the samples to
        # differ, whose sample then joins the others
        guided_patched = Cones(patched, functions, sequential, tuple(columns))
        guided_released = Cones(released, functions, sequential, tuple(columns))
        wrong = confirm(guided_patched, guided_released)
        kept = 0
        for name, entry in batch:
            if wrong & set(entry[8]):
                proved.difference_update(reached_by(name, guided_released))
                remove(name)
                continue
            kept += 1
            progress(f"{RECTIFIERS[entry[5]][0]} on {entry[3]} with {entry[4]} for {len(entry[6])} readers: "
                     f"{-entry[0]} pins equal, {-entry[1]} samples nearer")
        progress(f"{len(applied)} gates in released nets, {kept} of {len(batch)} kept, {len(proved)} pins proved, "
                 f"{len(columns)} samples from the solver")

    # Take out the gates that give no proved pin its patched logic
    released_cones = Cones(released, functions, sequential)
    while True:
        equal = {end for end in proved if patched_cones.value(patched_ends[end]) == released_cones.value(released_ends[end])}
        idle = [name for name in sorted(applied) if not reached_by(name, released_cones) & equal]
        if not idle:
            break
        for name in idle:
            remove(name)
        released_cones = Cones(released, functions, sequential)
        progress(f"{len(idle)} gates taken out again, since they give no pin its patched logic")
    found = []
    reached = set()
    for name in sorted(applied, key=lambda name: int(name.split(":")[1])):
        found.append(applied[name])
        reached |= reached_by(name, released_cones)
    for gate, net, other, readers in found:
        progress(f"{gate[0]} on {net} with {other} for {len(readers)} readers")
    return found, reached, released_cones


def tcl_word(text):
    return "{" + text + "}"


# Gates that rectify a released pin's logic with one more net: new = old op net
RECTIFIERS = [
    ("sg13g2_and2_1", "A", "B", "X", lambda old, other: old & other, "(and {o} {r})"),
    ("sg13g2_nor2b_1", "B_N", "A", "Y", lambda old, other: old & ~other, "(and {o} (not {r}))"),
    ("sg13g2_or2_1", "A", "B", "X", lambda old, other: old | other, "(or {o} {r})"),
    ("sg13g2_nand2b_1", "A_N", "B", "Y", lambda old, other: old | ~other, "(or {o} (not {r}))"),
]


CANDIDATES = 64


def read_def_locations(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    locations = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
        locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def solve(miters):
    """Run the solver on named miters, each a list of SMT lines ending in the miter's term, and
    return the names of those that can be true."""
    lines = ["(set-logic QF_UF)"]
    names = []
    for name, body, term in miters:
        lines.extend(body)
        lines.append(f"(define-fun {name} () Bool {term})")
        lines.append(f"(check-sat-assuming ({name}))")
        names.append(name)
    if not names:
        return set()
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(names) or any(answer not in ("sat", "unsat") for answer in answers):
        odd = [answer for answer in answers if answer not in ("sat", "unsat")]
        raise SystemExit(f"eco_cones: FAIL the solver gave {len(answers)} answers for {len(names)} miters, {odd[:5]}: {result.stderr[:200]}")
    return {name for name, answer in zip(names, answers) if answer == "sat"}


def rectify(ends, patched_ends, released_ends, patched_cones, released_cones, released, locations):
    """Find for each changed pin a released net that, with the pin's released logic and one gate,
    gives its patched logic. Return {pin: (gate, net)} for those that the solver confirms."""
    candidates = []
    clocks = {released_cones.value(port) for port in released.ports if port.startswith("clk")}
    nets = [net for net in sorted(released.driver) if (released.driver[net][0] != "port" or net in released.ports)
            and released.driver[net][0] not in released.virtual]
    values = {}
    for net in nets:
        value = released_cones.value(net)
        if value not in (0, MASK) and value not in clocks and not full(released, net):
            values[net] = value
    by_value = defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)
    found = {}
    for end in ends:
        place = locations.get(end[0])
        if end[0] == "port":
            place = locations.get(released.driver.get(end[1], ("port",))[0])
        if end not in released_ends or place is None:
            continue
        old = released_cones.value(released_ends[end])
        new = patched_cones.value(patched_ends[end])
        x, y = place
        def distance(net):
            driver = released.driver[net][0]
            if driver == "port" or driver not in locations:
                return float("inf")
            return abs(locations[driver][0] - x) + abs(locations[driver][1] - y)

        # Samples rarely reach a wide comparison, so the other input is sought among the functions
        # that the patched logic of the pin uses, and the nearest few of each gate go to the solver
        used = {patched_cones.value(net) for net in patched_cones.nets(patched_ends[end])}
        for gate in RECTIFIERS:
            matches = [net for net, value in values.items() if value in used and gate[4](old, value) & MASK == new]
            for net in sorted(matches, key=distance)[:CANDIDATES]:
                candidates.append((end, gate, net))

        # A copied gate over released nets, nearest first, where no released net will do
        helpers = 0
        for helper in helper_gates(patched_ends[end], patched_cones, by_value, values, distance) if HELPER_GATES else []:
            for gate in RECTIFIERS:
                if helpers < CANDIDATES and gate[4](old, helper[3]) & MASK == new:
                    candidates.append((end, gate, helper))
                    helpers += 1
    for cones in (patched_cones, released_cones):
        cones.smt_names = {}
        cones.smt_order = []
    miters = []
    declared = set()
    for index, (end, gate, net) in enumerate(candidates):
        body = []
        patched_term = patched_cones.smt(patched_ends[end], "p", body, declared)
        old_term = released_cones.smt(released_ends[end], "r", body, declared)
        if isinstance(net, tuple):
            master, output, inputs, value = net
            function = patched_cones.functions[master][output]
            net_term = smt_expression(function, {pin: released_cones.smt(other, "r", body, declared) for pin, other in inputs.items()})
        else:
            net_term = released_cones.smt(net, "r", body, declared)
        miters.append((f"rectify_{index}", body, f"(not (= {patched_term} {gate[5].format(o=old_term, r=net_term)}))"))
    refuted = solve(miters)
    for index, (end, gate, net) in enumerate(candidates):
        if f"rectify_{index}" not in refuted and end not in found:
            found[end] = (gate, net)
    return found


def full(netlist, net):
    """Whether a net has no room for another load, with --fanout-room."""
    return FANOUT_ROOM and len(netlist.loads[net]) >= MAX_FANOUT


def helper_gates(net, patched_cones, by_value, values, distance):
    """Two-input gates over released nets that carry a function of the logic behind a patched net or
    its complement, as (master, output pin, {input pin: released net}, value), nearest first."""
    inputs = set()
    for value in {patched_cones.value(current) for current in patched_cones.nets(net)}:
        for wanted in (value, ~value & MASK):
            if by_value.get(wanted):
                inputs.add(min(by_value[wanted], key=distance))
    inputs = sorted(inputs, key=lambda other: (distance(other), other))[:HELPER_INPUTS]
    helpers = []
    for master in HELPER_GATES:
        functions = patched_cones.functions[master]
        (output, function), = functions.items()
        pins = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))
        for first in inputs:
            for second in inputs:
                if first == second:
                    continue
                samples = {pins[0]: values[first], pins[1]: values[second]}
                value = eval(python_expression(function), {}, {"v": samples}) & MASK
                helpers.append((distance(first) + distance(second), master, output, {pins[0]: first, pins[1]: second}, value))
    helpers.sort(key=lambda helper: helper[0])
    return [helper[1:] for helper in helpers]


def prove(pairs, patched_cones, released_cones):
    """Ask the solver whether each pair of nets can differ, and return the pairs that can."""
    lines = ["(set-logic QF_UF)"]
    declared = set()
    for cones in (patched_cones, released_cones):
        cones.smt_names = {}
        cones.smt_order = []
    for index, (patched_net, released_net) in enumerate(pairs):
        patched_term = patched_cones.smt(patched_net, "p", lines, declared)
        released_term = released_cones.smt(released_net, "r", lines, declared)
        lines.append(f"(define-fun miter_{index} () Bool (not (= {patched_term} {released_term})))")
        lines.append(f"(check-sat-assuming (miter_{index}))")
    if not pairs:
        return []
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        odd = [answer for answer in answers if answer not in ("sat", "unsat")]
        raise SystemExit(f"eco_cones: FAIL the solver gave {len(answers)} answers for {len(pairs)} pairs, {odd[:5]}: {result.stderr[:200]}")
    return [pair for pair, answer in zip(pairs, answers) if answer == "sat"]


def counterexamples(pairs, patched_cones, released_cones):
    """Ask the solver for a sample at which each pair of nets differs. Return {index: {point: bit}}
    for the pairs that can differ."""
    lines = ["(set-logic QF_UF)"]
    declared = set()
    for cones in (patched_cones, released_cones):
        cones.smt_names = {}
        cones.smt_order = []
    names = []
    for index, (patched_net, released_net) in enumerate(pairs):
        patched_term = patched_cones.smt(patched_net, "p", lines, declared)
        released_term = released_cones.smt(released_net, "r", lines, declared)
        points = {}
        for cones, net in ((patched_cones, patched_net), (released_cones, released_net)):
            for point in boundary_points(cones, net):
                points["b_" + hashlib.sha1("/".join(point).encode()).hexdigest()[:16]] = point
        lines.append(f"(define-fun miter_{index} () Bool (not (= {patched_term} {released_term})))")
        lines.append(f"(check-sat-assuming (miter_{index}))")
        if points:
            lines.append(f"(get-value ({' '.join(sorted(points))}))")
        names.append(points)
    if not pairs:
        return {}
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = re.findall(r"^(sat|unsat|unknown)$", result.stdout, re.M)
    if len(answers) != len(pairs) or "unknown" in answers:
        raise SystemExit(f"eco_cones: FAIL the solver gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr[:200]}")
    models = {}
    blocks = re.split(r"^(?:sat|unsat)$", result.stdout, flags=re.M)[1:]
    for index, (answer, block, points) in enumerate(zip(answers, blocks, names)):
        if answer != "sat":
            continue
        model = {}
        for name, value in re.findall(r"\((b_[0-9a-f]+) (true|false)\)", block):
            model[points[name]] = 1 if value == "true" else 0
        models[index] = model
    return models


def main():
    arguments = sys.argv[1:]
    prefix = "eco1"
    substitute_gates = False
    register_anchors = False
    ports_copied = False
    while arguments and arguments[0].startswith("--"):
        if arguments[0] == "--prefix":
            prefix = arguments[1]
            arguments = arguments[2:]
        elif arguments[0] == "--substitute":
            substitute_gates = True
            arguments = arguments[1:]
        elif arguments[0] == "--fanout-room":
            global FANOUT_ROOM
            FANOUT_ROOM = True
            arguments = arguments[1:]
        elif arguments[0] == "--helper-gates":
            global HELPER_GATES
            HELPER_GATES = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_nand2b_1", "sg13g2_nor2b_1")
            arguments = arguments[1:]
        elif arguments[0] == "--scope-cells":
            global SCOPE_READERS
            SCOPE_READERS = False
            arguments = arguments[1:]
        elif arguments[0] == "--register-anchors":
            register_anchors = True
            arguments = arguments[1:]
        elif arguments[0] == "--ports-copied":
            ports_copied = True
            arguments = arguments[1:]
        else:
            raise SystemExit(__doc__)
    if len(arguments) < 8:
        raise SystemExit(__doc__)
    scope = tuple(arguments[0].split(","))
    released_path, def_path, patched_path, liberty, out_path, report_path = arguments[1:7]
    directions = read_lef_directions(arguments[7:])
    locations = read_def_locations(def_path)
    functions, sequential = read_liberty(liberty)
    progress(f"{len(functions)} cells with functions, {len(sequential)} sequential")
    released = Netlist(released_path, directions)
    patched = Netlist(patched_path, directions)
    progress(f"released layout {len(released.cells)} cells, patched netlist {len(patched.cells)} cells")
    renamed = match_register_names(patched, released)
    progress(f"{len(renamed)} patched registers take the layout's name, which differs in its cell suffix")
    released_cones = Cones(released, functions, sequential)
    patched_cones = Cones(patched, functions, sequential)

    # Compare every data, reset and enable pin over the same boundary values. Clock pins are left
    # out, since the tree has copied clock gates that synthesis does not have.
    released_ends = endpoints(released, released_cones)
    patched_ends = endpoints(patched, patched_cones)
    layout_cells = set(released.cells)

    # Where a gate of the layout needs only another source on one input, such as the root of a
    # reset tree, move that input and keep the logic behind it
    added = {end[0] for end in patched_ends if end[0] != "port" and end[0] not in layout_cells}
    moves, released_cones = rewire(patched, released, patched_ends, released_ends, patched_cones, released_cones,
                                   added, functions, sequential)
    progress(f"{len(moves)} inputs of the layout's gates moved to another source")

    # Every pin after a moved input or a put-in gate is proved, in the patched modules or not
    substitutes = []
    substituted_ends = Trial(released_cones, {}).ends({(cell, pin) for cell, pin, source in moves}, released_ends)[1]
    if substitute_gates:
        substitutes, reached, released_cones = substitute(
            patched, released, patched_ends, released_ends, patched_cones, released_cones, added, functions, sequential,
            scope)
        substituted_ends |= reached
        progress(f"{len(substitutes)} gates put into released nets")

    changed = []
    undecided = []
    outside = 0
    new_cells = []
    for end, net in sorted(patched_ends.items()):
        if end[0] != "port" and end[0] not in layout_cells:
            if end[0] not in new_cells:
                new_cells.append(end[0])
            changed.append(end)
            continue
        if end[1] == "CLK" or end[1].startswith(SCAN_PORTS):
            continue
        if end not in released_ends:
            raise SystemExit(f"eco_cones: FAIL pin {end} is not in the released layout")
        if patched_cones.value(net) != released_cones.value(released_ends[end]):
            changed.append(end)
        elif end in substituted_ends or in_scope(end, net, patched_cones, scope):
            undecided.append(end)
        else:
            outside += 1
    refuted = prove([(patched_ends[end], released_ends[end]) for end in undecided], patched_cones, released_cones)
    refuted_nets = {pair[0] for pair in refuted}
    changed.extend(end for end in undecided if patched_ends[end] in refuted_nets)
    progress(f"{outside} pins with equal samples outside the patched modules, taken as unchanged")
    progress(f"{len(undecided)} pins with equal samples in the patched modules proved, {len(refuted)} of them changed")
    progress(f"{len(patched_ends)} pins compared, {len(changed)} changed, {len(new_cells)} new registers")

    # Reset pins take an existing reset net of the same function, and new registers the clock and
    # reset of an unchanged register
    resets = [end for end in changed if end[1] == "RESET_B" and end[0] not in new_cells]
    data = [end for end in changed if end not in resets and end[1] not in ("RESET_B", "CLK")]
    reference = {}
    for end in resets + [(cell, "RESET_B") for cell in new_cells] + [(cell, "CLK") for cell in new_cells]:
        net = patched_ends[end]
        value = patched_cones.value(net)
        match = None
        for other, other_net in sorted(patched_ends.items()):
            if other[1] != end[1] or other[0] in new_cells or other in changed or other[0] == "port":
                continue
            if patched.cells[other[0]][0] != patched.cells[end[0]][0] and end[1] == "CLK":
                continue
            if patched_cones.value(other_net) == value:
                match = other[0]
                break
        if match is None and end in resets:
            continue
        if match is None:
            raise SystemExit(f"eco_cones: FAIL no unchanged register shares the {end[1]} of {end[0]}")
        reference[end] = match

    # A reset of a new function is built like a data pin's logic, and its pins move together
    new_resets = [end for end in resets if end not in reference]

    # Rectify each changed pin with one gate on its released logic where one will do
    rectified = rectify([end for end in data if not (ports_copied and end[0] == "port")], patched_ends,
                        released_ends, patched_cones, released_cones, released, locations)
    data = [end for end in data if end not in rectified]
    progress(f"{len(rectified)} pins rectified with one gate on their released logic")

    # Index the released layout's nets by their samples, so that the patched logic can reuse a net
    # that already carries one of its functions, from the driver nearest to where it is needed
    released_by_value = defaultdict(list)
    for net in sorted(released.driver):
        driver = released.driver[net]
        if driver[0] != "port" and released.cells[driver[0]][0].startswith("sg13g2_slgcp"):
            continue
        if driver[0] in released.virtual:
            continue
        value = released_cones.value(net)
        if value not in (0, MASK) and not full(released, net):
            released_by_value[value].append(net)

    def place_of(cell):
        """The layout's place of a cell, or for a new register the place of the first layout cell
        that its output reaches. With --register-anchors only a register, clock gate, macro or
        port buffer of the layout counts, since the two netlists give the names of logic cells to
        other gates."""
        seen = set()
        queue = [cell]
        while queue:
            current = queue.pop(0)
            if current in locations and (not register_anchors or current == cell or current not in patched.cells
                                         or not patched_cones.is_logic(current)):
                return locations[current]
            if current in seen or current not in patched.cells:
                continue
            seen.add(current)
            for pin, net in patched.cells[current][1].items():
                if patched.driver.get(net) == (current, pin):
                    for load, load_pin in patched.loads[net]:
                        if load == "port" and register_anchors:
                            load = released.driver.get(load_pin, ("port",))[0]
                        queue.append(load)
        raise SystemExit(f"eco_cones: FAIL no place near {cell}")

    def anchor_of(end):
        """Where the logic of a pin is needed: its cell, or for an output port its released driver."""
        if end[0] == "port" and released.driver.get(end[1], ("port",))[0] in locations:
            return locations[released.driver[end[1]][0]]
        return place_of(end[0])

    def distance(net, anchor):
        driver = released.driver[net][0]
        if driver == "port" or driver not in locations:
            return float("inf")
        return abs(locations[driver][0] - anchor[0]) + abs(locations[driver][1] - anchor[1])

    def own_net(net):
        """The layout's net that the patched boundary net is, by its driver's name."""
        if patched_cones.boundary(net) is None:
            return None
        driver = patched.driver[net]
        if driver[0] == "port":
            return driver[1]
        return released.cells[driver[0]][1].get(driver[1]) if driver[0] in released.cells else None

    # A pin whose logic is copied takes the copy, so a gate keeps only its other readers, and a gate
    # left without readers is dropped
    copied_ends = set(data) | set(new_resets) | set(rectified) | set(resets)
    substitutes = [(gate, net, other, [reader for reader in readers if reader not in copied_ends])
                   for gate, net, other, readers in substitutes]
    substitutes = [entry for entry in substitutes if entry[3]]

    # A gate put into a released net stands at the net's driver, or at its first reader
    substitute_anchors = []
    for gate, net, other, readers in substitutes:
        driver = released.driver[net][0]
        substitute_anchors.append(locations[driver] if driver in locations else locations[readers[0][0]])

    # Copy the logic behind each changed data pin, down to nets that the layout already has
    refused = set()
    while True:
        copied = {}
        chosen = {}

        def choose(net, anchor):
            options = [other for other in released_by_value.get(patched_cones.value(net), []) if (net, other) not in refused]
            if not options:
                return None
            return min(options, key=lambda other: distance(other, anchor))

        def walk(net, anchor):
            stack = [net]
            while stack:
                current = stack.pop()
                boundary = patched_cones.boundary(current) is not None
                if boundary or current not in refused:
                    other = choose(current, anchor)
                    if other is not None:
                        chosen[(current, anchor)] = other
                        continue
                if boundary:
                    continue
                cell = patched.driver[current][0]
                if cell in copied:
                    continue
                copied[cell] = anchor
                for pin, pin_net in patched.cells[cell][1].items():
                    if pin != patched.driver[current][1]:
                        stack.append(pin_net)

        anchors = {end: anchor_of(end) for end in data + new_resets}
        for end in data + new_resets:
            walk(patched_ends[end], anchors[end])
        for index, (gate, net, other, readers) in enumerate(substitutes):
            walk(other, substitute_anchors[index])
        pairs = sorted({(net, other) for (net, anchor), other in chosen.items() if other != own_net(net)})
        wrong = prove(pairs, patched_cones, released_cones)
        if not wrong:
            break
        for pair in wrong:
            refused.add(pair)
            refused.add(pair[0])
        progress(f"{len(wrong)} reused nets refuted by the solver, taking others or copying their logic")
    reused = {key: other for key, other in chosen.items() if other != own_net(key[0])}
    copied_order = list(copied)

    released_cone_cells = set()
    for end in data:
        if end in released_ends:
            released_cone_cells.update(released_cones.cone(released_ends[end]))

    # Name the nets that the copied logic drives
    net_names = {}
    for cell in copied:
        for pin, net in patched.cells[cell][1].items():
            if patched.driver.get(net) == (cell, pin):
                net_names[net] = f"{prefix}_net_{len(net_names)}"

    def reference_of(net, anchor):
        if net in net_names:
            return ["new", net_names[net]]
        if (net, anchor) in chosen:
            driver = released.driver[chosen[(net, anchor)]]
        else:
            driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: FAIL net {net} has no driver")
        if driver[0] == "port":
            return ["port", driver[1]]
        return ["pin", driver[0], driver[1]]

    with open(out_path, "w") as out:
        out.write("# generated by flow/eco_cones.py from the released layout's netlist and the patched synthesized netlist\n")
        out.write("set eco_new_registers {\n")
        for cell in new_cells:
            master = patched.cells[cell][0]
            out.write(f"    {{{tcl_word(cell)} {master} {tcl_word(reference[(cell, 'CLK')])} {tcl_word(reference[(cell, 'RESET_B')])}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for index, cell in enumerate(copied_order):
            master, pins = patched.cells[cell]
            connections = " ".join(f"{pin} {{{' '.join(tcl_word(w) for w in reference_of(net, copied[cell]))}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{prefix}_cell_{index} {master} {{{connections}}}}}\n")
        for index, (end, (gate, net)) in enumerate(sorted(rectified.items())):
            if isinstance(net, tuple):
                master, output, inputs, value = net
                helper_pins = []
                for pin, other in sorted(inputs.items()):
                    driver = released.driver[other]
                    reference = ["port", other] if driver[0] == "port" else ["pin", driver[0], driver[1]]
                    helper_pins.append(f"{pin} {{{' '.join(tcl_word(w) for w in reference)}}}")
                helper_pins.append(f"{output} {{{{new}} {{{prefix}_helper_{index}}}}}")
                out.write(f"    {{{prefix}_helper_cell_{index} {master} {{{' '.join(helper_pins)}}}}}\n")
                other = ["new", f"{prefix}_helper_{index}"]
            else:
                driver = released.driver[net]
                other = ["port", net] if driver[0] == "port" else ["pin", driver[0], driver[1]]
            connections = f"{gate[1]} {{{{old}} {{{end[0]}}} {{{end[1]}}}}} {gate[2]} {{{' '.join(tcl_word(w) for w in other)}}} {gate[3]} {{{{new}} {{{prefix}_rectified_{index}}}}}"
            out.write(f"    {{{prefix}_rectify_{index} {gate[0]} {{{connections}}}}}\n")
        for index, (gate, net, other, readers) in enumerate(substitutes):
            driver = released.driver[net]
            if driver[0] == "port":
                old = ["port", driver[1]]
            elif driver[0] in layout_cells:
                old = ["old", driver[0], driver[1]]
            else:
                old = ["pin", driver[0], driver[1]]
            target = reference_of(other, substitute_anchors[index])
            connections = f"{gate[1]} {{{' '.join(tcl_word(w) for w in old)}}} {gate[2]} {{{' '.join(tcl_word(w) for w in target)}}} {gate[3]} {{{{new}} {{{prefix}_substituted_{index}}}}}"
            out.write(f"    {{{prefix}_substitute_{index} {gate[0]} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_data_pins {\n")
        for index, (end, (gate, net)) in enumerate(sorted(rectified.items())):
            out.write(f"    {{{tcl_word(end[0])} {end[1]} {{{{new}} {{{prefix}_rectified_{index}}}}}}}\n")
        for end in data:
            target = reference_of(patched_ends[end], anchors[end])
            out.write(f"    {{{tcl_word(end[0])} {end[1]} {{{' '.join(tcl_word(w) for w in target)}}}}}\n")
        for cell, pin, source in moves:
            target = ["port", source[1]] if source[0] == "port" else ["pin", source[0], source[1]]
            out.write(f"    {{{tcl_word(cell)} {pin} {{{' '.join(tcl_word(w) for w in target)}}}}}\n")
        for index, (gate, net, other, readers) in enumerate(substitutes):
            for cell, pin in readers:
                out.write(f"    {{{tcl_word(cell)} {pin} {{{{new}} {{{prefix}_substituted_{index}}}}}}}\n")
        out.write("}\n")
        out.write("set eco_reset_pins {\n")
        for end in resets:
            if end in reference:
                target = ["like", reference[end]]
            else:
                target = reference_of(patched_ends[end], anchors[end])
            out.write(f"    {{{tcl_word(end[0])} {{{' '.join(tcl_word(w) for w in target)}}}}}\n")
        out.write("}\n")

    with open(report_path, "w") as report:
        report.write("changed pins of the patched netlist\n")
        for end in changed:
            report.write(f"  {end[0]}/{end[1]}\n")
        report.write(f"new registers: {len(new_cells)}\n")
        for cell in new_cells:
            report.write(f"  {cell} clock as {reference[(cell, 'CLK')]}, reset as {reference[(cell, 'RESET_B')]}\n")
        report.write(f"reset pins moved to an existing reset: {len(resets)}\n")
        for end in resets:
            report.write(f"  {end[0]} as {reference.get(end, 'new logic')}\n")
        if moves:
            report.write(f"inputs of the layout's gates moved to another source: {len(moves)}\n")
            for cell, pin, source in moves:
                report.write(f"  {cell}/{pin} to {source[0]}/{source[1]}\n")
        if substitutes:
            report.write(f"gates put into released nets: {len(substitutes)}\n")
            for gate, net, other, readers in substitutes:
                report.write(f"  {gate[0]} on {net} with {other} for {len(readers)} readers\n")
        report.write(f"pins rectified with one gate: {len(rectified)}\n")
        for end, (gate, net) in sorted(rectified.items()):
            if isinstance(net, tuple):
                net = f"{net[0]} of " + ", ".join(f"{pin} {other}" for pin, other in sorted(net[2].items()))
            report.write(f"  {end[0]}/{end[1]} by {gate[0]} with {net}\n")
        report.write(f"logic cells copied: {len(copied)}\n")
        report.write(f"nets of the layout reused, proved equal: {len(reused)}\n")
        for (net, anchor), old in sorted(reused.items()):
            report.write(f"  {net} as {old}\n")
        report.write(f"cells behind the changed pins in the released layout: {len(released_cone_cells)}\n")
    progress(f"{len(copied)} logic cells to copy, {len(reused)} nets of the layout reused, {len(released_cone_cells)} cells behind the same pins in the layout")
    progress(f"wrote {out_path}")


if __name__ == "__main__":
    main()
