#!/usr/bin/env python3
# Reset-domain check
import argparse
import ast
import itertools
import re
import subprocess
import sys
import time
import tomllib
from collections import Counter
from pathlib import Path

START = time.monotonic()
ROOT = Path(__file__).resolve().parent.parent
SRAM_VIEWS = '/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib'
LIBERTY = ['/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib',
           f'{SRAM_VIEWS}/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib',
           f'{SRAM_VIEWS}/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib',
           str(ROOT / 'build' / 'zone_lane' / 'zone_lane_slow.lib')]
SEQUENCER_FLOPS = 8
SOLVER_TIMEOUT_MS = 60000


class CheckError(Exception):
    pass


def say(text):
    print(f'reset_domains: {text}', flush=True)


def counted(number, word):
    return f'{number} {word}' + ('' if number == 1 else 's')


def display(instance):
    return re.sub(r'\$_[A-Za-z0-9_]*_$', '', instance)


def module_prefix(name):
    return re.sub(r'\[\d+\]|(?<=[a-z_])\d+\b', lambda match: '[*]' if match[0][0] == '[' else '*',
                  name.rsplit('.', 1)[0]) if '.' in name else '(top)'


def wildcard(pattern):
    return re.compile('.*'.join(re.escape(part) for part in pattern.split('*')) + r'\Z')


def matches_any(patterns, name):
    return any(wildcard(pattern).match(name) for pattern in patterns)


def pin_bits(instance, pin, nets):
    if len(nets) == 1:
        return [(f'{instance}.{pin}', nets[0])]
    return [(f'{instance}.{pin}[{len(nets) - 1 - bit}]', net) for bit, net in enumerate(nets)]


def smt_bool(value):
    return 'true' if value else 'false'


# Keep a cell function as a truth table over its pins
class Logic:
    def __init__(self, text):
        if not re.fullmatch(r"[\w\s()!'*+^&|]+", text):
            raise CheckError(f'cannot read Liberty function {text!r}')
        expression = re.sub(r"(\w+)'", r'~\1', text).replace('!', '~').replace('*', '&').replace('+', '|')
        self.pins = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
        self.tree = ast.parse(expression.strip(), mode='eval').body
        code = compile(expression.strip(), text, 'eval')
        self.table = [eval(code, {pin: row >> index & 1 for index, pin in enumerate(self.pins)}) & 1
                      for row in range(1 << len(self.pins))]
        self.smt({pin: pin for pin in self.pins})

    # Return the constant value (or None) and the pins that still matter
    def reduce(self, known):
        rows = [row for row in range(len(self.table))
                if all(row >> index & 1 == known[pin] for index, pin in enumerate(self.pins) if pin in known)]
        if len({self.table[row] for row in rows}) == 1:
            return self.table[rows[0]], []
        return None, [pin for index, pin in enumerate(self.pins) if pin not in known
                      and any(self.table[row] != self.table[row ^ 1 << index] for row in rows)]

    def value(self, values):
        return self.table[sum(values[pin] << index for index, pin in enumerate(self.pins))]

    # Write the function as a solver term over the pins' terms
    def smt(self, terms):
        def term(node):
            if isinstance(node, ast.BinOp) and type(node.op) in (ast.BitAnd, ast.BitOr, ast.BitXor):
                operator = {ast.BitAnd: 'and', ast.BitOr: 'or', ast.BitXor: 'xor'}[type(node.op)]
                return f'({operator} {term(node.left)} {term(node.right)})'
            if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
                return f'(not {term(node.operand)})'
            if isinstance(node, ast.Name):
                return terms[node.id]
            if isinstance(node, ast.Constant) and node.value in (0, 1):
                return smt_bool(node.value)
            raise CheckError(f'cannot write Liberty function {ast.unparse(self.tree)!r} for the solver')
        return term(self.tree)


# Read Liberty

def liberty_groups(tokens, position):
    attributes, groups = {}, []
    while tokens[position] != '}':
        word, mark = tokens[position], tokens[position + 1]
        if mark == ':':
            attributes[word] = tokens[position + 2]
            # Accept a value without its semicolon, because the kit's SRAM views leave some out
            position += 4 if tokens[position + 3] == ';' else 3
        elif mark == '(':
            end = tokens.index(')', position)
            arguments = [token for token in tokens[position + 2:end] if token != ',']
            if tokens[end + 1] == '{':
                body, subgroups, position = liberty_groups(tokens, end + 2)
                groups.append((word, arguments, body, subgroups))
            else:
                position = end + 2 if tokens[end + 1] == ';' else end + 1
        else:
            raise CheckError(f'unexpected {mark!r} after Liberty word {word}')
    return attributes, groups, position + 1


class Cell:
    def __init__(self, name, attributes, groups):
        pins = {arguments[0]: (body, subgroups) for group, arguments, body, subgroups in groups
                if group in ('pin', 'bus') and body.get('direction') != 'internal'}
        self.name = name
        self.direction = {pin: body.get('direction') for pin, (body, _) in pins.items()}
        self.clock = [pin for pin, (body, _) in pins.items()
                      if 'true' in (body.get('clock'), body.get('clock_gate_clock_pin'))]
        self.enables = [pin for pin, (body, _) in pins.items()
                        if 'true' in (body.get('clock_gate_enable_pin'), body.get('clock_gate_test_pin'))]
        self.outputs = {pin: None for pin, direction in self.direction.items() if direction == 'output'}
        functions = {pin: pins[pin][0].get('function') or pins[pin][0].get('state_function') for pin in self.outputs}
        functions = {pin: text for pin, text in functions.items() if text}

        # Note the clock that times each synchronous input
        self.timed = {}
        for pin, (_, subgroups) in pins.items():
            for group, _, body, _ in subgroups:
                if group == 'timing' and re.fullmatch(r'(setup|hold)_(rising|falling)', body.get('timing_type', '')):
                    self.timed[pin] = body.get('related_pin')

        storage = [(arguments, body) for group, arguments, body, _ in groups if group in ('ff', 'latch')]
        self.inverted = set()
        if 'clock_gating_integrated_cell' in attributes:
            self.kind = 'gate'
        elif storage:
            arguments, body = storage[0]
            self.kind = 'flop'
            self.outputs = dict.fromkeys(functions)
            self.inverted = {pin for pin, text in functions.items() if text.strip() == arguments[-1]}
            self.clock = Logic(body.get('clocked_on') or body['enable']).pins
            self.data = Logic(body.get('next_state') or body['data_in'])
            self.resets = [(Logic(body[key]), value) for key, value in (('clear', 0), ('preset', 1)) if key in body]
        elif functions.keys() != self.outputs.keys():
            self.kind = 'macro'
        else:
            self.kind = 'logic'
            self.outputs = {pin: Logic(text) for pin, text in functions.items()}


def read_liberty(path, cells):
    text = re.sub(r'/\*.*?\*/', ' ', Path(path).read_text(), flags=re.S)
    tokens = [token.strip('"') for token in re.findall(r'"(?:[^"\\]|\\.)*"|[^\s(){};:,"\\]+|[(){};:,]', text, re.S)]
    try:
        _, groups, _ = liberty_groups(tokens + ['}'], 0)
        library = [subgroups for group, _, _, subgroups in groups if group == 'library'][0]
    except (IndexError, ValueError):
        raise CheckError(f'cannot read Liberty file {path}')
    found = [Cell(arguments[0], body, subgroups) for group, arguments, body, subgroups in library if group == 'cell']
    cells.update((cell.name, cell) for cell in found)
    return len(found)


# Read a flat netlist

NETLIST_TOKEN = re.compile(r'\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*|\d+|[()\[\]{},;.:])|(.)', re.S)


def read_netlist(path):
    text = Path(path).read_text()
    statements, starts, words = [], [], []
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, other = match.groups()
        if other:
            line = text.count('\n', 0, match.start()) + 1
            raise CheckError(f'cannot parse netlist line {line} of {path}: {text[match.start():].splitlines()[0][:60]!r}')
        if word == ';':
            statements.append(words)
            words = []
        elif escaped or word:
            starts += [] if words else [match.start()]
            words.append(escaped or word)
    if not statements or statements[0][0] != 'module' or words != ['endmodule']:
        raise CheckError(f'{path} is not one flat module')

    # Read the declarations and the instances
    vectors, inputs, outputs, instances = {}, [], [], []
    for number, words in enumerate(statements[1:], 1):
        statement = ' '.join(words)
        declaration = re.fullmatch(r'(input|output|wire) (?:\[ (\d+) : (\d+) \] )?(\S+(?: , \S+)*)', statement)
        instance = re.fullmatch(r'(\S+) (\S+) \( ((?:\. \S+ \( [^()]*\) (?:, )?)*)\)', statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(' , '):
                if high:
                    step = -1 if int(high) >= int(low) else 1
                    vectors[name] = [f'{name}[{bit}]' for bit in range(int(high), int(low) + step, step)]
                if kind == 'input':
                    inputs.append(name)
                elif kind == 'output':
                    outputs.append(name)
        elif instance:
            connections = re.findall(r'\. (\S+) \( ([^()]*)\)', instance[3])
            pins = {pin: connection_bits(connection, vectors) for pin, connection in connections}
            instances.append((instance[1], instance[2], pins))
        else:
            line = text.count('\n', 0, starts[number]) + 1
            raise CheckError(f'cannot parse netlist line {line} of {path}: {statement[:60]!r}')
    return statements[0][1], inputs, outputs, vectors, instances


# Turn a connection into bits, most significant first
def connection_bits(text, vectors):
    bits = []
    items = ' '.join(word for word in text.split() if word not in ('{', '}'))
    for item in items.split(' , ') if items else []:
        match = re.fullmatch(r'(\S+)(?: \[ (\d+) \])?', item)
        if not match:
            raise CheckError(f'cannot read the netlist connection {item!r}')
        bits += [f'{match[1]}[{match[2]}]'] if match[2] else vectors.get(match[1], [match[1]])
    return bits


# Put each partition's cells in place of its instances, connected through the top's nets
def flatten(instances, partitions):
    flat, used = [], dict.fromkeys(partitions, 0)
    for cell, name, pins in instances:
        if cell not in partitions:
            flat.append((cell, name, pins))
            continue
        used[cell] += 1
        _, inputs, outputs, vectors, inner = partitions[cell]
        outer = {}
        for port in inputs + outputs:
            bits = vectors.get(port, [port])
            if pins.get(port) and len(pins[port]) != len(bits):
                raise CheckError(f'{name}.{port} has {len(pins[port])} bits, the {cell} netlist has {len(bits)}')
            outer.update(zip(bits, pins.get(port, [])))
        flat += [(inner_cell, f'{name}.{inner_name}',
                  {pin: [outer.get(net, f'{name}.{net}') for net in nets] for pin, nets in inner_pins.items()})
                 for inner_cell, inner_name, inner_pins in inner]
    unused = [cell for cell, count in used.items() if not count]
    if unused:
        raise CheckError(f'the netlist has no instance of {", ".join(unused)}')
    return flat, used


# Read the settings and the accepted crossings

REQUIRED = {'listed': ('from', 'to', 'qualifier', 'evidence', 'reason'),
            'qualifier': ('stop', 'bench', 'reason'),
            'idle': ('macros', 'enable', 'stop', 'bench', 'reason')}


def read_config(path):
    with open(path, 'rb') as file:
        config = tomllib.load(file)
    errors = []
    for table, keys in REQUIRED.items():
        for number, entry in enumerate(config.get(table, []), 1):
            for key in keys + (('reset',) if 'reset' in entry else ()):
                value = entry.get(key)
                if not value or (isinstance(value, list) and not all(isinstance(item, str) and item for item in value)):
                    errors.append(f'{table} entry {number} has no {key}')
                elif key in ('from', 'to', 'macros', 'reset') and isinstance(value, str):
                    entry[key] = [value]
            if table == 'listed' and entry.get('evidence') and not re.match(r'(proof|bench):\s*\S', entry['evidence']):
                errors.append(f'listed entry {number} evidence must name a proof or a bench assertion')
    return config, errors


# Connect the netlist in mission mode

class Design:
    def __init__(self, cells, instances, constant):
        self.instances = [(cells[cell], name, pins) for cell, name, pins in instances]
        self.constant = constant
        self.driver, self.loads, self.used, self.cones = {}, {}, {}, {}
        self.sources, self.owner, self.inverted = {}, {}, set()
        for index, (cell, _, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell.outputs:
                        self.driver[net] = (index, pin)
                    elif cell.direction.get(pin) == 'input':
                        self.loads.setdefault(net, []).append((index, pin))

        # Propagate the constants through the cell functions
        pending = [index for index in range(len(self.instances)) if self.is_logic(index)]
        while pending:
            index = pending.pop()
            for pin, logic in self.instances[index][0].outputs.items():
                net = self.pin_net(index, pin)
                if net is not None and net not in constant:
                    value = logic.reduce(self.known_inputs(index))[0]
                    if value is not None:
                        constant[net] = value
                        pending += [load for load, _ in self.loads.get(net, []) if self.is_logic(load)]

    def kind(self, index):
        return self.instances[index][0].kind

    def is_logic(self, index):
        return self.kind(index) == 'logic'

    def pin_net(self, index, pin):
        return (self.instances[index][2].get(pin) or [None])[0]

    def known_inputs(self, index):
        return {pin: self.constant[nets[0]] for pin, nets in self.instances[index][2].items()
                if len(nets) == 1 and nets[0] in self.constant}

    def used_inputs(self, index, pin):
        if (index, pin) not in self.used:
            self.used[index, pin] = self.instances[index][0].outputs[pin].reduce(self.known_inputs(index))[1]
        return self.used[index, pin]

    def data_pins(self, index):
        return self.instances[index][0].data.reduce(self.known_inputs(index))[1]

    def add_source(self, name, net, owner, inverted=False):
        if net not in self.constant:
            self.sources[net] = name
            self.owner[name] = owner
            if inverted:
                self.inverted.add(net)

    # Walk back through buffers and inverters
    def through_wires(self, net):
        while net not in self.constant and net in self.driver and self.is_logic(self.driver[net][0]):
            used = self.used_inputs(*self.driver[net])
            if len(used) != 1:
                break
            net = self.pin_net(self.driver[net][0], used[0])
        return net

    # Find the clock root, opening clock gates on the way
    def clock_root(self, net):
        gates = []
        net = self.through_wires(net)
        while net in self.driver and self.kind(self.driver[net][0]) == 'gate':
            gates.append(self.driver[net][0])
            net = self.through_wires(self.pin_net(gates[-1], self.instances[gates[-1]][0].clock[0]))
        return net, gates

    def gate_enables(self, gates):
        return [self.pin_net(gate, pin) for gate in gates for pin in self.instances[gate][0].enables
                if pin not in self.known_inputs(gate)]

    # Collect the sources behind some nets through the logic
    def cone(self, nets):
        sources = frozenset()
        for net in nets:
            if net not in self.cones:
                self.cones[net] = None
                if net in self.sources:
                    self.cones[net] = frozenset([self.sources[net]])
                elif net not in self.driver and net not in self.constant:
                    raise CheckError(f'net {net} is read but has no driver')
                elif net in self.constant or not self.is_logic(self.driver[net][0]):
                    self.cones[net] = frozenset()
                else:
                    index, pin = self.driver[net]
                    self.cones[net] = self.cone([self.pin_net(index, used) for used in self.used_inputs(index, pin)])
            if self.cones[net] is None:
                raise CheckError(f'combinational loop through net {net}')
            sources |= self.cones[net]
        return sources

    # Evaluate a net from the values of the sources
    def value(self, net, values, memo):
        if net in self.constant:
            return self.constant[net]
        if net in self.sources:
            return values[self.sources[net]] ^ (net in self.inverted)
        if net not in memo:
            index, pin = self.driver[net]
            logic = self.instances[index][0].outputs[pin]
            memo[net] = logic.value({used: self.value(self.pin_net(index, used), values, memo)
                                     for used in logic.pins})
        return memo[net]


# Write terms for the solver and ask it about them in one run

class Solver:
    def __init__(self, design, clock_of):
        self.design, self.clock_of = design, clock_of
        self.lines = [f'(set-option :timeout {SOLVER_TIMEOUT_MS})']
        self.memo, self.questions, self.count = {}, [], 0

    def symbol(self, text=None):
        self.count += 1
        symbol = f'x{self.count}'
        self.lines.append(f'(declare-const {symbol} Bool)' if text is None else f'(define-fun {symbol} () Bool {text})')
        return symbol

    def free(self, key):
        if key not in self.memo:
            self.memo[key] = self.symbol()
        return self.memo[key]

    # Return a net's term, asking the leaf function first, then building its driver's function
    def net(self, net, frame, leaf):
        design = self.design
        if net in design.constant:
            return smt_bool(design.constant[net])
        if (net, frame) not in self.memo:
            term = leaf(net)
            if term is None:
                if net not in design.driver:
                    raise CheckError(f'net {net} is read but has no driver')
                index, pin = design.driver[net]
                if design.is_logic(index):
                    used = design.used_inputs(index, pin)
                    logic = design.instances[index][0].outputs[pin]
                    term = self.symbol(logic.smt(self.pin_terms(index, logic.pins, used, frame, leaf)))
                else:
                    term = self.symbol()
            self.memo[net, frame] = term
        return self.memo[net, frame]

    def pin_terms(self, index, pins, used, frame, leaf):
        known = self.design.known_inputs(index)
        return {pin: smt_bool(known[pin]) if pin in known else
                self.net(self.design.pin_net(index, pin), frame, leaf) if pin in used else 'false' for pin in pins}

    # Write a flop's next state: its data while its clock gates are open, else its own value
    def next_state(self, index, frame, leaf, own):
        design = self.design
        logic = design.instances[index][0].data
        data = logic.smt(self.pin_terms(index, logic.pins, design.data_pins(index), frame, leaf))
        enables = [self.net(net, frame, leaf) for net in design.gate_enables(self.clock_of[index][1])]
        return self.symbol(f'(ite (or false {" ".join(enables)}) {data} {own})' if enables else data)

    def ask(self, text):
        self.questions.append(self.symbol(text))
        self.lines.append(f'(check-sat-assuming ({self.questions[-1]}))')
        return len(self.questions) - 1

    def run(self):
        if not self.questions:
            return []
        say(f'solver: {counted(len(self.questions), "question")} over {counted(self.count, "term")}')
        try:
            result = subprocess.run(['z3', '-in'], input='\n'.join(self.lines) + '\n', capture_output=True, text=True)
        except OSError as error:
            raise CheckError(f'cannot run the solver z3: {error}')
        answers = result.stdout.split()
        if len(answers) != len(self.questions) or not set(answers) <= {'sat', 'unsat', 'unknown'}:
            raise CheckError(f'the solver gave {len(answers)} answers to {len(self.questions)} questions: '
                             f'{(result.stdout + result.stderr)[:200]!r}')
        return answers


# Find the reset sequencers: small groups of flops without a reset, fed by one pin, that drive reset pins

class Sequencer:
    def __init__(self, design, members, pin, names):
        self.members, self.pin, self.names = sorted(members), pin, names
        self.design = design

    # Step every state of the members with the pin at 0 and 1
    def step(self, state, pin_value):
        design = self.design
        values = dict(zip((self.names[member] for member in self.members), state))
        values[self.pin] = pin_value
        following = []
        for member in self.members:
            memo = {}
            cell, _, pins = design.instances[member]
            data = cell.data.value({pin: design.value(pins[pin][0], values, memo) for pin in cell.data.pins})
            enabled = any(design.value(net, values, memo) for net in design.gate_enables(self.gates[member]))
            following.append(data if enabled or not self.gates[member] else values[self.names[member]])
        return tuple(following)

    # Find the least number of edges from each member's fall to each clear's fall in reachable states
    def analyse(self, clears, gates):
        self.gates = gates
        count = len(self.members)
        states = set(itertools.product((0, 1), repeat=count))
        for _ in range(count + 2):
            states = {self.step(state, 0) for state in states}
        reached, pending, moves = set(states), list(states), {}
        while pending:
            state = pending.pop()
            for pin_value in (0, 1):
                moves[state, pin_value] = self.step(state, pin_value)
                if moves[state, pin_value] not in reached:
                    reached.add(moves[state, pin_value])
                    pending.append(moves[state, pin_value])
        self.reached = len(reached)

        def lead(first, second):
            limit = 2 * count + 2
            start = {(state, None if state[first] else limit) for state in reached}
            seen, pending, least = set(start), list(start), None
            while pending:
                state, edges = pending.pop()
                for pin_value in (0, 1):
                    after = moves[state, pin_value]
                    counter = None if after[first] else 0 if state[first] else min(edges + 1, limit)
                    if state[second] and not after[second]:
                        if counter is None:
                            return None
                        least = counter if least is None else min(least, counter)
                    if (after, counter) not in seen:
                        seen.add((after, counter))
                        pending.append((after, counter))
            return least

        # Take as the stop the member that falls earliest and stays low until every clear has fallen
        positions = {member: position for position, member in enumerate(self.members)}
        self.leads = {}
        for member in self.members:
            leads = {clear: lead(positions[member], positions[clear]) for clear in clears}
            if all(value is not None for value in leads.values()):
                self.leads[member] = leads
        if not self.leads:
            raise CheckError(f'sequencer of {self.pin} ({", ".join(self.names[member] for member in self.members)}) '
                             f'has no member that stays low until its clears fall')
        self.stop = max(self.leads, key=lambda member: (min(self.leads[member].values()),
                                                        sum(self.leads[member].values())))
        self.clear_leads = self.leads[self.stop]


def find_sequencers(design, flops, reset_of, clock_of, drivers):
    members_of = {}
    for start in sorted(index for index in drivers if index in flops and index not in reset_of):
        if start in members_of:
            continue
        members, pins, pending = {start}, set(), [start]
        while pending and len(members) <= SEQUENCER_FLOPS:
            index = pending.pop()
            reads = [design.pin_net(index, pin) for pin in design.data_pins(index)]
            for source in design.cone(reads + design.gate_enables(clock_of[index][1])):
                owner = design.owner[source]
                if owner is None:
                    pins.add(source)
                elif owner in flops and owner not in reset_of and clock_of[owner][0] == clock_of[start][0]:
                    if owner not in members:
                        members.add(owner)
                        pending.append(owner)
                else:
                    pins.add(None)
        if len(members) <= SEQUENCER_FLOPS and len(pins) == 1 and None not in pins:
            names = {member: display(design.instances[member][1]) for member in members}
            sequencer = Sequencer(design, members, pins.pop(), names)
            members_of.update(dict.fromkeys(members, sequencer))
    return members_of


# Run the check: a method for each step and each rule, in the order in which run() takes them

class Check:
    def __init__(self, config_path):
        self.config, self.errors = read_config(config_path)
        self.partition_resets = self.config.get('black_boxes', {}).get('partitions', {})
        self.rules = {table: self.config.get(table, []) for table in REQUIRED}
        self.hits = {table: [0] * len(entries) for table, entries in self.rules.items()}
        self.idle_proofs = {}

    # Read the cell views and the netlists, and tie the mission-mode inputs
    def read(self, netlist_path, liberty_paths, partition_paths):
        constants = {port: int(value) for port, value in self.config.get('mission', {}).get('constants', {}).items()}
        for path in liberty_paths + partition_paths + [netlist_path]:
            if not Path(path).is_file():
                raise CheckError(f'{path} is missing')
        cells = {}
        for path in liberty_paths:
            say(f'read {counted(read_liberty(path, cells), "cell")} from {path}')
        module, inputs, outputs, vectors, netlist = read_netlist(netlist_path)
        if not netlist:
            raise CheckError(f'netlist {netlist_path} has no cells')
        say(f'read {len(netlist)} instances of module {module} from {netlist_path}')
        partitions = {}
        for path in partition_paths:
            partition = read_netlist(path)
            partitions[partition[0]] = partition
            say(f'read {len(partition[4])} instances of module {partition[0]} from {path}')
        netlist, placed = flatten(netlist, partitions)
        for name, count in placed.items():
            say(f'{counted(count, "instance")} of {name} read from its netlist, connected through the top\'s nets')
        unknown = sorted({cell for cell, _, _ in netlist if cell not in cells})
        if unknown:
            raise CheckError(f'unknown cells {", ".join(unknown)}')
        missing = [port for port in constants if port not in inputs]
        if missing:
            raise CheckError(f'mission-mode input {missing[0]} is not a port of {module}')
        constant = {bit: value for port, value in constants.items() for bit in vectors.get(port, [port])}
        self.design = Design(cells, netlist, constant)
        self.instances = self.design.instances
        self.port_nets = [net for port in inputs for net in vectors.get(port, [port])]
        self.output_bits = {bit for port in outputs for bit in vectors.get(port, [port])}
        say(f'mission mode: {", ".join(f"{port} = {value}" for port, value in constants.items())}, '
            f'{len(constant)} constant nets')

    # Sort the storage instances, and name the sources: flops, black-box outputs and input ports
    def sort_storage(self):
        design, instances = self.design, self.instances
        storage_patterns = self.config.get('black_boxes', {}).get('storage', [])
        self.flops, self.black_boxes, self.macros = set(), [], []
        for index, (cell, instance, _) in enumerate(instances):
            if cell.kind == 'flop':
                self.flops.add(index)
            elif cell.name in self.partition_resets:
                self.black_boxes.append(index)
            elif cell.kind == 'macro' and matches_any(storage_patterns, cell.name):
                self.macros.append(index)
            elif cell.kind == 'macro':
                raise CheckError(f'{instance} is a {cell.name}, which is neither a partition nor storage')
        for index in sorted(self.flops):
            cell, instance, pins = instances[index]
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    design.add_source(display(instance), net, index, pin in cell.inverted)
        for index in self.black_boxes:
            cell, instance, pins = instances[index]
            for pin in cell.outputs:
                for source, net in pin_bits(instance, pin, pins.get(pin, [])):
                    design.add_source(source, net, index)
        for net in self.port_nets:
            design.add_source(net, net, None)

    # Find the reset domain and the clock root of each flop and black box
    def find_resets(self):
        design, instances, flops = self.design, self.instances, self.flops
        self.reset_of, self.reset_value, stuck = {}, {}, []
        for index in sorted(flops):
            known = design.known_inputs(index)
            reduced = [(function.reduce(known), value) for function, value in instances[index][0].resets]
            stuck += [display(instances[index][1]) for (state, _), _ in reduced if state == 1]
            reset_pins = [pin for (_, used), _ in reduced for pin in used]
            if reset_pins:
                self.reset_of[index] = design.cone([design.pin_net(index, pin) for pin in reset_pins])
                self.reset_value[index] = [value for (_, used), value in reduced if used][0]
        if stuck:
            raise CheckError(f'flops held in reset in mission mode: {", ".join(stuck[:5])}')
        for index in self.black_boxes:
            self.reset_of[index] = design.cone([design.pin_net(index, self.partition_resets[instances[index][0].name])])
        with_reset = sum(index in self.reset_of for index in flops)
        say(f'{len(flops)} flops, {with_reset} with an asynchronous reset')
        for cell_name, reset_pin in self.partition_resets.items():
            names = [instances[index][1] for index in self.black_boxes if instances[index][0].name == cell_name]
            if names:
                say(f'note: {len(names)} {cell_name} partitions ({", ".join(names)}) are black boxes. Their outputs '
                    f'count as flops cleared by the reset on {reset_pin}, their data inputs as read by flops of that '
                    f'reset, and the storage inside them is not judged')
        self.clock_of = {index: design.clock_root(instances[index][2][instances[index][0].clock[0]][0])
                         for index in sorted(flops) + self.black_boxes}

    def macro_clock(self, index, pin):
        return self.design.clock_root(self.design.pin_net(index, self.instances[index][0].timed[pin]))

    # Derive the sequencers and the edges from their stops to their clears
    def derive_sequencers(self):
        design = self.design
        self.drivers = {design.owner[source] for domain in self.reset_of.values() for source in domain}
        self.members_of = find_sequencers(design, self.flops, self.reset_of, self.clock_of, self.drivers)
        sequencers = list({id(sequencer): sequencer for sequencer in self.members_of.values()}.values())
        for sequencer in sequencers:
            sequencer.analyse(sorted(self.drivers & set(sequencer.members)),
                              {member: self.clock_of[member][1] for member in sequencer.members})
            stop = sequencer.names[sequencer.stop]
            stop_nets = sequencer.stop_nets = [net for net, name in design.sources.items() if name == stop]
            named = sorted(net for net in design.driver if not net.startswith('_') and net not in stop_nets
                           and design.through_wires(net) in stop_nets)
            say(f'sequencer of {sequencer.pin}: {counted(len(sequencer.members), "flop")} '
                f'({", ".join(sorted(sequencer.names.values()))}), {sequencer.reached} reachable states after the '
                f'pin has been low, stop {stop} (net {", ".join(stop_nets)}'
                + (f', in mission mode also {", ".join(named[:3])}' if named else '') + ')')
            for clear, edges in sorted(sequencer.clear_leads.items(), key=lambda item: -item[1]):
                cleared = counted(sum(any(design.owner[source] == clear for source in domain)
                                      for domain in self.reset_of.values()), 'reset pin')
                if clear == sequencer.stop:
                    say(f'  the stop itself drives {cleared}, with no edge between the stop and that clear')
                else:
                    say(f'  clear {sequencer.names[clear]} falls at least {counted(edges, "edge")} after the stop '
                        f'falls and drives {cleared}')
        self.stops = {sequencer.names[sequencer.stop]: sequencer for sequencer in sequencers}

    # Trace each reset back to its raw pins, through reset pins and sequencers. A flop that a clock
    # edge drives into a reset pin, other than a sequencer's, is a synchronous assertion, timed as data.
    def raw_resets(self, domain, seen):
        found = {}
        for source in domain:
            owner = self.design.owner[source]
            if owner is None:
                found.setdefault(source, set()).add(None)
            elif owner in self.members_of:
                found.setdefault(self.members_of[owner].pin, set()).add(owner)
            elif owner not in seen and owner in self.reset_of:
                seen.add(owner)
                for pin, through in self.raw_resets(self.reset_of[owner], seen).items():
                    found.setdefault(pin, set()).update(through)
        return found

    def trace_raw_resets(self):
        self.raw_of = {index: self.raw_resets(domain, set()) for index, domain in self.reset_of.items()}
        timed = [display(self.instances[index][1]) for index in self.drivers & self.flops
                 if index not in self.reset_of and index not in self.members_of]
        if timed:
            say(f'note: resets asserted on a clock edge by {counted(len(timed), "flop")} without a reset, none of '
                f'them in a sequencer, are timed as data: {", ".join(sorted(timed)[:4])}'
                f'{", ..." if len(timed) > 4 else ""}')

    # Give each flop without a reset the raw reset pins that most cleared flops of its clock have. Those
    # that read a flop that another domain's clear changes are judged as readers. Those that read cleared
    # flops of their own domain only are counted, since their reload after a reset is not proved (E10).
    def find_unreset_readers(self):
        design, clock_of = self.design, self.clock_of
        counts = {}
        for index in sorted(self.reset_of.keys() & self.flops):
            counts.setdefault(clock_of[index][0], Counter())[frozenset(self.raw_of[index])] += 1
        domains = {clock: min(found.items(), key=lambda item: (-item[1], sorted(item[0])))
                   for clock, found in sorted(counts.items())}
        say('note: flops without a reset take the reset pins that most cleared flops of their clock have: '
            + ', '.join(f'{clock} {" & ".join(sorted(pins)) or "(none)"} ({count} of {sum(counts[clock].values())})'
                        for clock, (pins, count) in domains.items()))
        unjudged = [index for index in self.flops if index not in self.reset_of and index not in self.members_of]
        self.unreset_domain, reading = {}, []
        for index in unjudged:
            own = domains.get(clock_of[index][0], (frozenset(), 0))[0]
            reads = [design.pin_net(index, pin) for pin in design.data_pins(index)]
            owners = {design.owner[source] for source in design.cone(reads + design.gate_enables(clock_of[index][1]))}
            if any(not self.raw_of[owner].keys() <= own for owner in owners & self.reset_of.keys()):
                self.unreset_domain[index] = own
            elif owners & self.reset_of.keys():
                reading.append(display(self.instances[index][1]))
        say(f'note: {len(unjudged)} flops outside the sequencers have a constant inactive reset, so they are not '
            f'sources. {len(self.unreset_domain)} of them read a flop that another domain\'s clear changes and are '
            f'judged as readers. {len(reading)} read cleared flops of their own domain only'
            + (f' ({", ".join(sorted(reading)[:3])}, ...)' if reading else '')
            + '. That their values are rewritten before use after a reset is not proved by this check')

    # The raw reset pins of a reader's own domain
    def own_pins(self, index, pin):
        if pin is not None:
            return set()
        return self.unreset_domain[index] if index in self.unreset_domain else self.raw_of[index].keys()

    # List the readers with the nets they read, clock gate enables included
    def list_readers(self):
        design, instances = self.design, self.instances
        self.readers = []
        for index in sorted(self.reset_of.keys() | self.unreset_domain.keys()):
            if index in self.flops:
                data_pins = design.data_pins(index)
                reads = [design.pin_net(index, pin) for pin in data_pins]
                self.readers.append((display(instances[index][1]), index, None,
                                     reads + design.gate_enables(self.clock_of[index][1]), data_pins))
            else:
                cell, instance, pins = instances[index]
                for pin, nets in pins.items():
                    if cell.direction[pin] == 'input' and pin not in cell.clock \
                            and pin != self.partition_resets[cell.name]:
                        self.readers += [(reader, index, None, [net], None)
                                         for reader, net in pin_bits(instance, pin, nets)]
        macro_pins = 0
        for index in self.macros:
            cell, instance, pins = instances[index]
            for pin, clock_pin in cell.timed.items():
                if cell.direction[pin] == 'input' and clock_pin in cell.clock:
                    gates = design.gate_enables(self.macro_clock(index, pin)[1])
                    bits = [(reader, net) for reader, net in pin_bits(instance, pin, pins.get(pin, []))
                            if net not in design.constant]
                    self.readers += [(reader, index, pin, [net] + gates, None) for reader, net in bits]
                    macro_pins += len(bits)
        say(f'{len(self.readers)} readers ({macro_pins} of them storage macro inputs, which have no reset, and '
            f'{len(self.unreset_domain)} flops without a reset), {len(design.owner)} sources')

    # Synchronizer rule: take a read as a first stage when it comes through wires and feeds one D pin on
    # its own clock
    def first_stage(self, index, data_pins, source):
        design, instances = self.design, self.instances
        if data_pins is None or len(data_pins) != 1 \
                or design.sources.get(design.through_wires(design.pin_net(index, data_pins[0]))) != source:
            return False
        cell, _, pins = instances[index]
        stack, seen, stages = [net for pin in cell.outputs for net in pins.get(pin, [])], set(), set()
        while stack:
            net = stack.pop()
            if net in self.output_bits:
                return False
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                load_cell, _, load_pins = instances[load]
                if load_cell.kind == 'logic':
                    for out_pin in load_cell.outputs:
                        used = design.used_inputs(load, out_pin)
                        if pin in used and len(used) > 1:
                            return False
                        elif pin in used:
                            stack += [item for item in load_pins.get(out_pin, []) if item not in seen]
                elif (load_cell.kind != 'flop' or pin not in design.data_pins(load)
                      or self.clock_of[load][0] != self.clock_of[index][0]):
                    return False
                else:
                    stages.add(load)
        return len(stages) == 1

    # Find the crossings: reads of a source whose raw resets differ from the reader's, or for a flop without
    # a reset, of a source that a pin outside its own domain clears
    def find_crossings(self):
        self.crossings = []
        synchronized = 0
        for reader, index, pin, reads, data_pins in self.readers:
            own = self.own_pins(index, pin)
            for source in self.design.cone(reads):
                owner = self.design.owner[source]
                if owner not in self.reset_of or self.raw_of[owner].keys() == own \
                        or index in self.unreset_domain and self.raw_of[owner].keys() <= own:
                    continue
                if self.first_stage(index, data_pins, source):
                    synchronized += 1
                else:
                    self.crossings.append((reader, index, pin, reads, source, owner))
        say(f'{counted(synchronized, "read")} accepted as synchronizer first stages')

    # The clocks of the flops whose outputs reach a source's reset pins, or None where another driver
    # does. A source that only flops reset, each just after an edge of their clock, changes through its
    # clear-to-output arc, which timing does not cover.
    def asserted_on(self, owner):
        clocks = set()
        for net in self.reset_of[owner]:
            driver = self.design.owner[net]
            if driver is None or driver not in self.clock_of:
                return None
            clocks.add(self.clock_of[driver][0])
        return clocks

    # Check the rules' entries against the sequencers
    def check_stops(self):
        for table in ('qualifier', 'idle'):
            for number, entry in enumerate(self.rules[table], 1):
                if entry.get('stop') and entry['stop'] not in self.stops:
                    self.errors.append(f'{table} entry {number}: {entry["stop"]} is not the stop of a reset sequencer '
                                       f'in this netlist' + (f' (stops: {", ".join(sorted(self.stops))})'
                                                             if self.stops else ''))

    # Find the pins that a source's reset crosses from, and the clear's lead over its stop for each
    def crossing_pins(self, index, pin, owner):
        own = self.own_pins(index, pin)
        found = {}
        for raw_pin, through in self.raw_of[owner].items():
            if raw_pin in own:
                continue
            sequencer = next((self.members_of[member] for member in through if member is not None), None)
            if None in through or sequencer is None or sequencer.pin != raw_pin:
                found[raw_pin] = (None, None)
            else:
                found[raw_pin] = (sequencer, min(sequencer.clear_leads[member] for member in through))
        return found

    # The solver's leaves: each source free, or one source flipped
    def source_leaf(self, net):
        design, solver = self.design, self.solver
        return None if net not in design.sources else \
            (f'(not {solver.free(design.sources[net])})' if net in design.inverted else solver.free(design.sources[net]))

    def flipped_leaf(self, source):
        def leaf(net):
            if source not in self.design.cone([net]):
                return self.solver.net(net, None, self.source_leaf)
            term = self.source_leaf(net)
            return None if term is None else f'(not {term})'
        return leaf

    def next_term(self, reader, index, pin, reads, frame, leaf):
        solver = self.solver
        key = ('next', reader, frame)
        if key not in solver.memo:
            own = solver.free(('own', reader))
            if pin is None and index in self.flops:
                solver.memo[key] = solver.next_state(index, frame, leaf, own)
            else:
                value, *enables = [solver.net(net, frame, leaf) for net in reads]
                solver.memo[key] = f'(ite (or false {" ".join(enables)}) {value} {own})' if enables else value
        return solver.memo[key]

    # Find the flops that a sequencer's members hold in reset, with the least edges from the stop's fall
    def forced_leads(self, sequencer):
        forced, changed = {}, True
        while changed:
            changed = False
            for index in sorted(self.reset_of.keys() & self.flops):
                domain = sorted(self.reset_of[index])
                for source in domain:
                    owner = self.design.owner[source]
                    lead = sequencer.clear_leads.get(owner, forced.get(owner))
                    others = [name for name in domain if name != source]
                    if lead is None or forced.get(index, lead + 1) <= lead or len(others) > 10:
                        continue
                    held = self.reset_value[owner] if owner in forced else 0
                    if all(self.held_in_reset(index, dict(zip(others, values), **{source: held}))
                           for values in itertools.product((0, 1), repeat=len(others))):
                        forced[index] = lead
                        changed = True
        return forced

    def held_in_reset(self, index, values):
        memo, pins = {}, self.instances[index][2]
        return any(logic.value({pin: self.design.value(pins[pin][0], values, memo) for pin in logic.pins})
                   for logic, _ in self.instances[index][0].resets)

    # Unroll a macro enable's cone from the stop's fall, with the stop held low until the clears fall
    # and every other flop free in the first frame. A flop on another clock is free in every frame.
    # A cleared flop may take its reset value in any frame, and holds it from the frame after the
    # clear's fall, because the clear reaches the flops within a clock period.
    def frame_leaf(self, sequencer, frame):
        design, solver, clock_of = self.design, self.solver, self.clock_of
        stop_clock = clock_of[sequencer.stop][0]
        if not hasattr(sequencer, 'forced'):
            sequencer.forced = self.forced_leads(sequencer)

        def state(index):
            key = ('state', index, sequencer.stop, frame)
            if key in solver.memo:
                return solver.memo[key]
            if index == sequencer.stop:
                term = 'false' if frame <= max(sequencer.clear_leads.values()) else solver.free(key)
            elif frame > sequencer.forced.get(index, frame):
                term = smt_bool(self.reset_value[index])
            elif frame == 0 or index in self.members_of or clock_of[index][0] != stop_clock:
                term = solver.free(key)
            else:
                previous = self.frame_leaf(sequencer, frame - 1)
                term = solver.next_state(index, ('frame', sequencer.stop, frame - 1), previous, previous.state(index))
                if index in self.reset_of:
                    term = solver.symbol(f'(ite {solver.free(("cleared",) + key)} '
                                         f'{smt_bool(self.reset_value[index])} {term})')
            solver.memo[key] = term
            return term

        def leaf(net):
            if net in design.sources:
                owner = design.owner[design.sources[net]]
                if owner is None or owner not in self.flops:
                    return solver.free(('port', net, sequencer.stop, frame))
                return f'(not {state(owner)})' if net in design.inverted else state(owner)
            if net in design.driver and not design.is_logic(design.driver[net][0]):
                return solver.free(('output', net, sequencer.stop, frame))
            return None
        leaf.state = state
        return leaf

    # Idle rule: ask whether a macro enable can be high at the clear's edge or the two after it
    def idle_question(self, index, enable, sequencer, clear_edges):
        key = (index, enable, sequencer.stop, clear_edges)
        if key not in self.idle_proofs:
            net = self.design.pin_net(index, enable)
            reason = None
            if clear_edges < 1:
                reason = 'the clear falls with the stop'
            elif self.clock_of[sequencer.stop][0] != self.macro_clock(index, enable)[0]:
                reason = 'the stop is on another clock'
            elif net is None:
                reason = f'{enable} is not connected'
            depth = self.reach_depth(net, sequencer, clear_edges) if net is not None else None
            if reason is None and depth is None:
                reason = f'{enable} does not reach {sequencer.names[sequencer.stop]} within ' \
                         f'{counted(clear_edges, "flop")}'
            question = None
            if reason is None and net not in self.design.constant:
                terms = [self.solver.net(net, ('frame', sequencer.stop, frame), self.frame_leaf(sequencer, frame))
                         for frame in range(clear_edges - 1, clear_edges + 2)]
                question = self.solver.ask(f'(or {" ".join(terms)})')
            elif reason is None and self.design.constant[net]:
                reason = f'{enable} is tied high'
            self.idle_proofs[key] = {'reason': reason, 'question': question, 'depth': depth}
        return self.idle_proofs[key]

    # Find how many flops the enable's sequential fan-in passes before it reaches the stop
    def reach_depth(self, net, sequencer, limit):
        design, flops = self.design, self.flops
        stop = sequencer.names[sequencer.stop]
        level, seen = design.cone([net]), set()
        for depth in range(limit + 1):
            if stop in level:
                return depth
            owners = {design.owner[source] for source in level} - seen - {None}
            seen |= owners
            reads = [design.pin_net(owner, pin) for owner in owners if owner in flops for pin in design.data_pins(owner)]
            reads += [net for owner in owners if owner in flops for net in design.gate_enables(self.clock_of[owner][1])]
            level = design.cone(reads)
        return None

    # Qualifier rule: ask whether the reader's next state can depend on the source with the stop low
    # Masked rule: a source that only flops on the reader's clock reset may change in mid-cycle after
    # such an edge, so the reader's next state must not depend on it while the source's reset is active
    def masked_question(self, reader, index, pin, reads, source, owner):
        solver, cell = self.solver, self.instances[owner][0]
        active = [logic.smt({name: solver.net(self.design.pin_net(owner, name), None, self.source_leaf)
                             for name in logic.pins}) for logic, _ in cell.resets]
        base = self.next_term(reader, index, pin, reads, None, self.source_leaf)
        flipped = self.next_term(reader, index, pin, reads, ('flip', source), self.flipped_leaf(source))
        return {'reason': None, 'question': solver.ask(f'(and (or {" ".join(active)}) (distinct {base} {flipped}))')}

    def qualifier_question(self, reader, index, pin, reads, source, sequencer, clear_edges):
        solver = self.solver
        stop_net = next(net for net in sequencer.stop_nets if net not in self.design.inverted)
        base = self.next_term(reader, index, pin, reads, None, self.source_leaf)
        flipped = self.next_term(reader, index, pin, reads, ('flip', source), self.flipped_leaf(source))
        refused = 'the clear falls with the stop' if clear_edges < 1 else None
        question = None if refused else solver.ask(
            f'(and (not {solver.net(stop_net, None, self.source_leaf)}) (distinct {base} {flipped}))')
        return {'reason': refused, 'question': question}

    # Listed rule: the entries that name the source, the reader and the source's reset
    def listed_entries(self, reader, source, owner):
        return [number for number, entry in enumerate(self.rules['listed'])
                if matches_any(entry.get('from', []), source) and matches_any(entry.get('to', []), reader)
                and (not entry.get('reset') or any(matches_any(entry['reset'], name) for name in self.reset_of[owner]))]

    # Match the crossings with the rules: a listed entry, or for each pin that the source's reset crosses
    # from, an idle entry (macro inputs) or a qualifier entry of that pin's stop
    def judge(self):
        rules, instances = self.rules, self.instances
        self.solver = Solver(self.design, self.clock_of)
        self.judged = []
        for reader, index, pin, reads, source, owner in self.crossings:
            clock = self.clock_of[index][0] if pin is None else self.macro_clock(index, pin)[0]
            if not self.raw_of[owner] and self.asserted_on(owner) == {clock}:
                proof = self.masked_question(reader, index, pin, reads, source, owner)
                self.judged.append((reader, index, pin, source, owner, None, [('masked', 0, None, None, None, proof)]))
                continue
            listed = self.listed_entries(reader, source, owner)
            if listed:
                for number in listed:
                    self.hits['listed'][number] += 1
                self.judged.append((reader, index, pin, source, owner, ('listed', listed[0]), []))
                continue
            plans = []
            for raw_pin, (sequencer, clear_edges) in self.crossing_pins(index, pin, owner).items():
                stop = sequencer and sequencer.names[sequencer.stop]
                idle = [number for number, entry in enumerate(rules['idle'])
                        if pin is not None and entry.get('stop') == stop
                        and matches_any(entry.get('macros', []), instances[index][1])
                        and instances[index][0].timed.get(entry.get('enable')) == instances[index][0].timed[pin]]
                qualifier = [number for number, entry in enumerate(rules['qualifier']) if entry.get('stop') == stop]
                plans.append((raw_pin, sequencer, clear_edges, idle, qualifier))
            questions = []
            for raw_pin, sequencer, clear_edges, idle, qualifier in plans:
                if sequencer is None or not (idle or qualifier):
                    questions = None
                    break
                if idle:
                    proof = self.idle_question(index, rules['idle'][idle[0]]['enable'], sequencer, clear_edges)
                    questions.append(('idle', idle[0], raw_pin, sequencer, clear_edges, proof))
                else:
                    proof = self.qualifier_question(reader, index, pin, reads, source, sequencer, clear_edges)
                    questions.append(('qualifier', qualifier[0], raw_pin, sequencer, clear_edges, proof))
            self.judged.append((reader, index, pin, source, owner, None, questions or []))

    # Ask the solver, then keep the crossings whose every pin a rule holds
    def decide(self):
        answers = self.solver.run()
        self.violations, self.accepted, refusals = [], {}, {}
        for reader, index, pin, source, owner, listed, questions in self.judged:
            if listed:
                self.accepted.setdefault(listed, []).append((reader, index, pin, source, owner))
                continue
            held = bool(questions)
            for table, number, raw_pin, sequencer, clear_edges, proof in questions:
                answer = None if proof['question'] is None else answers[proof['question']]
                if answer == 'unknown':
                    self.errors.append(f'the solver could not decide the {table} rule for {source} -> {reader}')
                if proof['reason'] or answer != 'unsat':
                    held = False
                    why = proof['reason'] or ('the enable can be high at the edges at which the clear lands'
                                              if table == 'idle' else 'the next state depends on the source '
                                              'while its reset is active' if table == 'masked' else
                                              'the next state depends on the source with the stop low')
                    refusals.setdefault((table, number, why), []).append(f'{source} -> {reader}')
            if held:
                for table, number, raw_pin, sequencer, clear_edges, proof in questions:
                    if table == 'masked':
                        self.accepted.setdefault((table, number, None, None), []).append(
                            (reader, index, pin, source, owner))
                        continue
                    self.hits[table][number] += 1
                    self.accepted.setdefault((table, number, sequencer.names[sequencer.stop], clear_edges),
                                             []).append((reader, index, pin, source, owner))
            else:
                self.violations.append((reader, index, pin, source, owner))
        for (table, number, why), paths in sorted(refusals.items()):
            say(f'{table} entry {number + 1} refused for {counted(len(paths), "read")}: {why} '
                f'(for example {sorted(paths)[0]})')
        say(f'{counted(sum(len(paths) for key, paths in self.accepted.items() if key[0] == "listed"), "read")} '
            f'accepted as listed paths')
        for table in ('qualifier', 'idle', 'masked'):
            say(f'{counted(sum(len(paths) for key, paths in self.accepted.items() if key[0] == table), "read")} '
                f'accepted by the {table} rule')

    # Check the entries against this netlist
    def check_entries(self):
        net_names = set(self.design.driver) | set(self.port_nets) | set(self.design.owner)
        for table, entries in self.rules.items():
            for number, entry in enumerate(entries, 1):
                if not self.hits[table][number - 1]:
                    self.errors.append(f'{table} entry {number} ({describe(table, entry)}) matches no crossing')
        for number, entry in enumerate(self.rules['listed'], 1):
            qualifier = entry.get('qualifier')
            if isinstance(qualifier, str) and qualifier and not any(map(wildcard(qualifier).match, net_names)):
                self.errors.append(f'listed entry {number} qualifier {qualifier} names no net or flop')

    def domain_name(self, index, pin):
        if pin is not None:
            return 'none (storage macro)'
        if index in self.unreset_domain:
            own = ' & '.join(sorted(self.unreset_domain[index])) or 'no reset'
            return f'none (clock {self.clock_of[index][0]}, domain of {own})'
        raw = sorted(self.raw_of[index])
        return (' & '.join(sorted(self.reset_of[index])) or '(nothing)') + (f' (from {", ".join(raw)})' if raw else '')

    # Print the accepted crossings and the violations in groups
    def print_groups(self, title, paths, details):
        groups = {}
        for reader, index, pin, source, owner in paths:
            key = (self.domain_name(index, pin), self.domain_name(owner, None), module_prefix(reader),
                   module_prefix(source))
            groups.setdefault(key, []).append((source, reader))
        for key, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
            print(f'\n{title}: {counted(len(members), "path")}')
            for label, text in zip(('reader reset', 'source reset', 'readers in', 'sources in'), key):
                print(f'  {label:<15}{text}')
            for label, text in details:
                print(f'  {label:<15}{" ".join(text.split())}')
            for label, items in ('sources', {path[0] for path in members}), ('readers', {path[1] for path in members}):
                print(f'  {label:<15}{len(items)}: {", ".join(sorted(items)[:4])}{", ..." if len(items) > 4 else ""}')
            for source, reader in sorted(members)[:3]:
                print(f'  example        {source} -> {reader}')
        return len(groups)

    def report(self):
        for key, paths in sorted(self.accepted.items(), key=lambda item: (item[0][0], item[0][1])):
            table, number = key[0], key[1]
            entry = self.rules[table][number] if table in self.rules else {}
            if table == 'masked':
                details = [('accepted by', 'masked rule'),
                           ('proof', 'cone proof: while the source\'s reset is active, the next state does not '
                                     'depend on the source, whose reset only flops on the reader\'s clock assert')]
            elif table == 'listed':
                details = [('accepted by', f'listed entry {number + 1}, qualifier {entry["qualifier"]}'),
                           ('evidence', entry.get('evidence', 'none')), ('reason', entry.get('reason', 'none'))]
            elif table == 'qualifier':
                details = [('accepted by', f'qualifier entry {number + 1}'),
                           ('proof', f'cone proof with {key[2]} = 0: the next state does not depend on the source, '
                                     f'and the clear falls {counted(key[3], "edge")} after the stop'),
                           ('bench', entry['bench']), ('reason', entry['reason'])]
            else:
                depths = sorted({self.idle_proofs[index, entry['enable'], self.stops[key[2]].stop, key[3]]['depth']
                                 for _, index, _, _, _ in paths})
                details = [('accepted by', f'idle entry {number + 1}'),
                           ('proof', f'bounded proof: {entry["enable"]} is 0 at the clear\'s edge and the two after '
                                     f'it ({key[3]} to {key[3] + 2} edges after the stop falls), with {key[2]} = 0 '
                                     f'from its fall to the clear and other state free; {entry["enable"]} reaches '
                                     f'the stop through {" or ".join(map(str, depths))} flops'),
                           ('bench', entry['bench']), ('reason', entry['reason'])]
            self.print_groups('accepted', paths, details)
        count = self.print_groups('group', self.violations, [])
        if self.accepted or count:
            print()
        for error in self.errors:
            say(f'error: {error}')
        say(f'finished in {time.monotonic() - START:.1f} s')


def run(netlist_path, config_path, liberty_paths, partition_paths):
    check = Check(config_path)
    check.read(netlist_path, liberty_paths, partition_paths)
    for step in (check.sort_storage, check.find_resets, check.derive_sequencers, check.trace_raw_resets,
                 check.find_unreset_readers, check.list_readers, check.find_crossings, check.check_stops, check.judge,
                 check.decide, check.check_entries, check.report):
        step()
    return len(check.violations), check.errors


def describe(table, entry):
    if table == 'listed':
        return f'{", ".join(entry.get("from", []))} -> {", ".join(entry.get("to", []))}'
    if table == 'idle':
        return f'{", ".join(entry.get("macros", []))} {entry.get("enable")}, stop {entry.get("stop")}'
    return f'stop {entry.get("stop")}'


def main():
    parser = argparse.ArgumentParser(description='Check reset-domain crossings in a flat netlist.')
    parser.add_argument('netlist')
    parser.add_argument('--config', default=str(ROOT / 'tests' / 'reset_domains.toml'))
    parser.add_argument('--liberty', action='append', help='Liberty file to read in place of the default views')
    parser.add_argument('--partition', action='append', default=[],
                        help='netlist of a module to read in place of its instances')
    arguments = parser.parse_args()
    # Raise the recursion limit, because cones are traced recursively through long carry chains
    sys.setrecursionlimit(100000)
    try:
        count, errors = run(arguments.netlist, arguments.config, arguments.liberty or LIBERTY, arguments.partition)
    except Exception as error:
        say(f'error: {error}' if isinstance(error, CheckError) else f'error: {type(error).__name__}: {error}')
        say('FAIL (check could not run)')
        return 1
    if count or errors:
        detail = counted(count, 'path') + (f', {counted(len(errors), "list error")}' if errors else '')
        say(f'FAIL ({detail})')
        return 1
    say('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
