#!/usr/bin/env python3
# Functional ECO cones
"""Find the registers, clock gates and outputs whose logic differs between the released and the
patched synthesized netlists, and write the cells and connections that carry the patched logic
into the released routed top, as Tcl lists for the ECO stage.

usage: eco_cones.py SCOPE RELEASED.v RELEASED.def PATCHED.v LIBERTY OUT.tcl REPORT.txt LEF...

SCOPE lists the instance prefixes of the modules that the patch changes, separated by commas. A pin
whose logic differs in structure but not over random samples is proved equal or different by the
solver where it lies in that scope or reads a register of it. Elsewhere, the logic of the same RTL
over the same registers is taken as unchanged, which the equivalence check of sign-off proves.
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

    def __init__(self, netlist, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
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
                    self.values[current] = seeded.getrandbits(VECTORS)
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
            self.values[current] = eval(python_expression(function), {}, {"v": variables}) & MASK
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
            inputs = set(re.findall(r"\b([A-Za-z_]\w*)\b", function))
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
    nets = [net for net in sorted(released.driver) if released.driver[net][0] != "port" or net in released.ports]
    values = {}
    for net in nets:
        value = released_cones.value(net)
        if value not in (0, MASK) and value not in clocks:
            values[net] = value
    found = {}
    for end in ends:
        if end not in released_ends or end[0] not in locations:
            continue
        old = released_cones.value(released_ends[end])
        new = patched_cones.value(patched_ends[end])
        x, y = locations[end[0]]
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
    for cones in (patched_cones, released_cones):
        cones.smt_names = {}
        cones.smt_order = []
    miters = []
    declared = set()
    for index, (end, gate, net) in enumerate(candidates):
        body = []
        patched_term = patched_cones.smt(patched_ends[end], "p", body, declared)
        old_term = released_cones.smt(released_ends[end], "r", body, declared)
        net_term = released_cones.smt(net, "r", body, declared)
        miters.append((f"rectify_{index}", body, f"(not (= {patched_term} {gate[5].format(o=old_term, r=net_term)}))"))
    refuted = solve(miters)
    for index, (end, gate, net) in enumerate(candidates):
        if f"rectify_{index}" not in refuted and end not in found:
            found[end] = (gate, net)
    return found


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


def main():
    if len(sys.argv) < 9:
        raise SystemExit(__doc__)
    scope = tuple(sys.argv[1].split(","))
    released_path, def_path, patched_path, liberty, out_path, report_path = sys.argv[2:8]
    directions = read_lef_directions(sys.argv[8:])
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
    changed = []
    undecided = []
    outside = 0
    new_cells = []
    for end, net in sorted(patched_ends.items()):
        if end[0] != "port" and end[0] not in released.cells:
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
        elif end[0].startswith(scope) or any(point.startswith(scope) for point in patched_cones.support(net)):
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
    rectified = rectify(data, patched_ends, released_ends, patched_cones, released_cones, released, locations)
    data = [end for end in data if end not in rectified]
    progress(f"{len(rectified)} pins rectified with one gate on their released logic")

    # Index the released layout's nets by their samples, so that the patched logic can reuse a net
    # that already carries one of its functions, from the driver nearest to where it is needed
    released_by_value = defaultdict(list)
    for net in sorted(released.driver):
        driver = released.driver[net]
        if driver[0] != "port" and released.cells[driver[0]][0].startswith("sg13g2_slgcp"):
            continue
        value = released_cones.value(net)
        if value not in (0, MASK):
            released_by_value[value].append(net)

    def place_of(cell):
        """The layout's place of a cell, or for a new register the place of the first layout cell
        that its output reaches."""
        seen = set()
        queue = [cell]
        while queue:
            current = queue.pop(0)
            if current in locations:
                return locations[current]
            if current in seen or current not in patched.cells:
                continue
            seen.add(current)
            for pin, net in patched.cells[current][1].items():
                if patched.driver.get(net) == (current, pin):
                    queue.extend(load for load, _ in patched.loads[net])
        raise SystemExit(f"eco_cones: FAIL no place near {cell}")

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

        anchors = {end: place_of(end[0]) for end in data + new_resets}
        for end in data + new_resets:
            walk(patched_ends[end], anchors[end])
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
                net_names[net] = f"eco1_net_{len(net_names)}"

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
            out.write(f"    {{eco1_cell_{index} {master} {{{connections}}}}}\n")
        for index, (end, (gate, net)) in enumerate(sorted(rectified.items())):
            driver = released.driver[net]
            other = ["port", net] if driver[0] == "port" else ["pin", driver[0], driver[1]]
            connections = f"{gate[1]} {{{{old}} {{{end[0]}}} {{{end[1]}}}}} {gate[2]} {{{' '.join(tcl_word(w) for w in other)}}} {gate[3]} {{{{new}} {{eco1_rectified_{index}}}}}"
            out.write(f"    {{eco1_rectify_{index} {gate[0]} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_data_pins {\n")
        for index, (end, (gate, net)) in enumerate(sorted(rectified.items())):
            out.write(f"    {{{tcl_word(end[0])} {end[1]} {{{{new}} {{eco1_rectified_{index}}}}}}}\n")
        for end in data:
            target = reference_of(patched_ends[end], anchors[end])
            out.write(f"    {{{tcl_word(end[0])} {end[1]} {{{' '.join(tcl_word(w) for w in target)}}}}}\n")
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
        report.write(f"pins rectified with one gate: {len(rectified)}\n")
        for end, (gate, net) in sorted(rectified.items()):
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
