#!/usr/bin/env python3
# Reset-domain check
import argparse
import re
import sys
import time
import tomllib
from pathlib import Path

START = time.monotonic()
ROOT = Path(__file__).resolve().parent.parent
LIBERTY = ['/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib',
           '/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib',
           str(ROOT / 'build' / 'zone_lane' / 'zone_lane_slow.lib')]


class CheckError(Exception):
    pass


def say(text):
    print(f'reset_domains: {text}', flush=True)


def counted(number, word):
    return f'{number} {word}' + ('' if number == 1 else 's')


def display(instance):
    return re.sub(r'\$_[A-Za-z0-9_]*_$', '', instance)


def module_prefix(name):
    return re.sub(r'\[\d+\]', '[*]', name.rsplit('.', 1)[0]) if '.' in name else '(top)'


def wildcard(pattern):
    return re.compile('.*'.join(re.escape(part) for part in pattern.split('*')) + r'\Z')


def pin_bits(instance, pin, nets):
    if len(nets) == 1:
        return [(f'{instance}.{pin}', nets[0])]
    return [(f'{instance}.{pin}[{len(nets) - 1 - bit}]', net) for bit, net in enumerate(nets)]


# Keep a cell function as a truth table over its pins
class Logic:
    def __init__(self, text):
        if not re.fullmatch(r"[\w\s()!'*+^&|]+", text):
            raise CheckError(f'cannot read Liberty function {text!r}')
        expression = re.sub(r"(\w+)'", r'~\1', text).replace('!', '~').replace('*', '&').replace('+', '|')
        self.pins = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
        code = compile(expression, text, 'eval')
        self.table = [eval(code, {pin: row >> index & 1 for index, pin in enumerate(self.pins)}) & 1
                      for row in range(1 << len(self.pins))]

    # Return the constant value (or None) and the pins that still matter
    def reduce(self, known):
        rows = [row for row in range(len(self.table))
                if all(row >> index & 1 == known[pin] for index, pin in enumerate(self.pins) if pin in known)]
        if len({self.table[row] for row in rows}) == 1:
            return self.table[rows[0]], []
        return None, [pin for index, pin in enumerate(self.pins) if pin not in known
                      and any(self.table[row] != self.table[row ^ 1 << index] for row in rows)]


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
        pins = {arguments[0]: body for group, arguments, body, _ in groups
                if group in ('pin', 'bus') and body.get('direction') != 'internal'}
        self.name = name
        self.direction = {pin: body.get('direction') for pin, body in pins.items()}
        self.clock = [pin for pin, body in pins.items()
                      if 'true' in (body.get('clock'), body.get('clock_gate_clock_pin'))]
        self.enables = [pin for pin, body in pins.items()
                        if 'true' in (body.get('clock_gate_enable_pin'), body.get('clock_gate_test_pin'))]
        self.outputs = {pin: None for pin, body in pins.items() if body.get('direction') == 'output'}
        functions = {pin: pins[pin].get('function') or pins[pin].get('state_function') for pin in self.outputs}
        functions = {pin: text for pin, text in functions.items() if text}

        storage = [body for group, _, body, _ in groups if group in ('ff', 'latch')]
        if 'clock_gating_integrated_cell' in attributes:
            self.kind = 'gate'
        elif storage:
            self.kind = 'flop'
            self.outputs = dict.fromkeys(functions)
            self.clock = Logic(storage[0].get('clocked_on') or storage[0]['enable']).pins
            self.data = Logic(storage[0].get('next_state') or storage[0]['data_in'])
            self.resets = [Logic(storage[0][key]) for key in ('clear', 'preset') if key in storage[0]]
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


# Read the flat netlist

NETLIST_TOKEN = re.compile(r'\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*|\d+|[()\[\]{},;.:])|(.)', re.S)


def read_netlist(path):
    text = Path(path).read_text()
    statements, starts, words = [], [], []
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, other = match.groups()
        if other:
            line = text.count('\n', 0, match.start()) + 1
            raise CheckError(f'cannot parse netlist line {line}: {text[match.start():].splitlines()[0][:60]!r}')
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
            raise CheckError(f'cannot parse netlist line {line}: {statement[:60]!r}')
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


# Read the settings and the accepted paths

def read_config(path):
    with open(path, 'rb') as file:
        config = tomllib.load(file)
    errors = []
    for number, entry in enumerate(config.get('path', []), 1):
        for key in ('from', 'to', 'qualifier', 'evidence', 'reason'):
            value = entry.get(key)
            if not value or (isinstance(value, list) and not all(isinstance(item, str) and item for item in value)):
                errors.append(f'listed path {number} has no {key}')
            elif key in ('from', 'to') and isinstance(value, str):
                entry[key] = [value]
        if entry.get('evidence') and not re.match(r'(proof|bench):\s*\S', entry['evidence']):
            errors.append(f'listed path {number} evidence must name a proof or a bench assertion')
    return config, errors


# Connect the netlist in mission mode

class Design:
    def __init__(self, cells, instances, constant):
        self.instances = [(cells[cell], name, pins) for cell, name, pins in instances]
        self.constant = constant
        self.driver, self.loads, self.used, self.cones, self.sources = {}, {}, {}, {}, {}
        for index, (cell, _, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell.outputs:
                        self.driver[net] = (index, pin)
                    elif cell.direction[pin] == 'input':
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

    def is_logic(self, index):
        return self.instances[index][0].kind == 'logic'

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
        while net in self.driver and self.instances[self.driver[net][0]][0].kind == 'gate':
            gates.append(self.driver[net][0])
            net = self.through_wires(self.pin_net(gates[-1], self.instances[gates[-1]][0].clock[0]))
        return net, gates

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


# Run the check

def run(netlist_path, config_path, liberty_paths):
    config, errors = read_config(config_path)
    entries = config.get('path', [])
    partition_resets = config.get('black_boxes', {}).get('partitions', {})
    storage_patterns = [wildcard(pattern) for pattern in config.get('black_boxes', {}).get('storage', [])]
    constants = {port: int(value) for port, value in config.get('mission', {}).get('constants', {}).items()}

    # Read the cell views and the netlist
    for path in liberty_paths + [netlist_path]:
        if not Path(path).is_file():
            raise CheckError(f'{path} is missing')
    cells = {}
    for path in liberty_paths:
        say(f'read {counted(read_liberty(path, cells), "cell")} from {path}')
    module, inputs, outputs, vectors, netlist = read_netlist(netlist_path)
    if not netlist:
        raise CheckError(f'netlist {netlist_path} has no cells')
    say(f'read {len(netlist)} instances of module {module} from {netlist_path}')
    unknown = sorted({cell for cell, _, _ in netlist if cell not in cells})
    if unknown:
        raise CheckError(f'unknown cells {", ".join(unknown)}')

    # Tie the mission-mode inputs
    missing = [port for port in constants if port not in inputs]
    if missing:
        raise CheckError(f'mission-mode input {missing[0]} is not a port of {module}')
    constant = {bit: value for port, value in constants.items() for bit in vectors.get(port, [port])}
    design = Design(cells, netlist, constant)
    instances = design.instances
    say(f'mission mode: {", ".join(f"{port} = {value}" for port, value in constants.items())}, '
        f'{len(constant)} constant nets')

    # Sort the storage instances
    flops, partitions, storage = [], [], []
    for index, (cell, instance, _) in enumerate(instances):
        if cell.name in partition_resets:
            partitions.append(index)
        elif any(pattern.match(cell.name) for pattern in storage_patterns):
            storage.append(index)
        elif cell.kind == 'flop':
            flops.append(index)
        elif cell.kind == 'macro':
            raise CheckError(f'{instance} is a {cell.name}, which is neither a partition nor storage')

    # Name the sources: flops, partition outputs and input ports
    found = [(display(instances[index][1]), net, index) for index in flops
             for pin in instances[index][0].outputs for net in instances[index][2].get(pin, [])]
    found += [(source, net, index) for index in partitions for pin in instances[index][0].outputs
              for source, net in pin_bits(instances[index][1], pin, instances[index][2].get(pin, []))]
    port_nets = [net for port in inputs for net in vectors.get(port, [port])]
    found += [(net, net, None) for net in port_nets]
    source_owner = {}
    for source, net, owner in found:
        if net not in constant:
            design.sources[net] = source
            source_owner[source] = owner

    # Find the reset domain of each flop and partition
    reset_of, stuck = {}, []
    for index in flops:
        known = design.known_inputs(index)
        reduced = [function.reduce(known) for function in instances[index][0].resets]
        stuck += [display(instances[index][1]) for value, _ in reduced if value == 1]
        reset_pins = [pin for _, used in reduced for pin in used]
        if reset_pins:
            reset_of[index] = design.cone([design.pin_net(index, pin) for pin in reset_pins])
    if stuck:
        raise CheckError(f'flops held in reset in mission mode: {", ".join(stuck[:5])}')
    for index in partitions:
        reset_of[index] = design.cone([design.pin_net(index, partition_resets[instances[index][0].name])])
    with_reset = sum(index in reset_of for index in flops)
    say(f'{len(flops)} flops, {with_reset} with an asynchronous reset')
    say(f'note: {len(flops) - with_reset} flops have a constant inactive reset, so they are neither sources '
        f'nor judged readers')
    for cell_name, reset_pin in partition_resets.items():
        names = [instances[index][1] for index in partitions if instances[index][0].name == cell_name]
        if names:
            say(f'note: {len(names)} {cell_name} partitions ({", ".join(names)}) are black boxes. Their outputs count '
                f'as flops cleared by the reset on {reset_pin}, and their data inputs as read by flops of that reset')
    if storage:
        names = ', '.join(display(instances[index][1]) for index in storage)
        say(f'note: {len(storage)} storage macros ({names}) have no reset. They are neither sources '
            f'that a reset clears nor judged readers')

    # Find the clock root of each flop and partition
    clock_of = {}
    for index in flops + partitions:
        cell, _, pins = instances[index]
        clock_of[index] = design.clock_root(pins[cell.clock[0]][0])

    # List the readers with the nets they read, clock gate enables included
    readers = []
    for index in flops:
        if index in reset_of:
            data_pins = design.data_pins(index)
            reads = [design.pin_net(index, pin) for pin in data_pins]
            for gate in clock_of[index][1]:
                known = design.known_inputs(gate)
                reads += [design.pin_net(gate, pin) for pin in instances[gate][0].enables if pin not in known]
            readers.append((display(instances[index][1]), index, reads, data_pins))
    for index in partitions:
        cell, instance, pins = instances[index]
        for pin, nets in pins.items():
            if cell.direction[pin] == 'input' and pin not in cell.clock and pin != partition_resets[cell.name]:
                readers += [(reader, index, [net], None) for reader, net in pin_bits(instance, pin, nets)]
    say(f'{len(readers)} readers, {len(source_owner)} sources')

    # Take a read as a first stage when it comes through wires and feeds only D pins on its own clock
    output_bits = {bit for port in outputs for bit in vectors.get(port, [port])}

    def first_stage(index, data_pins, source):
        if data_pins is None or len(data_pins) != 1 \
                or design.sources.get(design.through_wires(design.pin_net(index, data_pins[0]))) != source:
            return False
        cell, _, pins = instances[index]
        stack, seen = [net for pin in cell.outputs for net in pins.get(pin, [])], set()
        while stack:
            net = stack.pop()
            if net in output_bits:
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
                elif (load_cell.kind != 'flop' or load not in clock_of or pin not in design.data_pins(load)
                      or clock_of[load][0] != clock_of[index][0]):
                    return False
        return True

    # Find the raw resets that clear each domain without a clock edge, through reset pins alone. A
    # source that a clock edge drives into a reset pin is a synchronous assertion, timed as data.
    def raw_resets(domain, seen):
        names = set()
        for source in domain:
            owner = source_owner[source]
            if owner is None:
                names.add(source)
            elif owner not in seen and owner in reset_of:
                seen.add(owner)
                names |= raw_resets(reset_of[owner], seen)
        return frozenset(names)

    raw_of = {index: raw_resets(domain, set()) for index, domain in reset_of.items()}

    # Judge every read
    patterns = [([wildcard(item) for item in entry.get('from', [])], [wildcard(item) for item in entry.get('to', [])])
                for entry in entries]
    hits = [0] * len(entries)
    synchronized = listed = 0
    violations = []
    for reader, index, reads, data_pins in readers:
        for source in design.cone(reads):
            owner = source_owner[source]
            if owner not in reset_of or raw_of[owner] == raw_of[index]:
                continue
            if first_stage(index, data_pins, source):
                synchronized += 1
                continue
            matches = [number for number, (sources, targets) in enumerate(patterns)
                       if any(item.match(source) for item in sources) and any(item.match(reader) for item in targets)]
            for number in matches:
                hits[number] += 1
            if matches:
                listed += 1
            else:
                violations.append((reset_of[index], reset_of[owner], reader, source))
    say(f'{counted(synchronized, "read")} accepted as synchronizer first stages')
    say(f'{counted(listed, "read")} accepted as listed paths')

    # Check the list against this netlist
    net_names = set(design.driver) | set(port_nets) | set(source_owner)
    for number, entry in enumerate(entries, 1):
        if not hits[number - 1]:
            errors.append(f'listed path {number} ({", ".join(entry.get("from", []))} -> '
                          f'{", ".join(entry.get("to", []))}) matches no crossing')
        qualifier = entry.get('qualifier')
        if isinstance(qualifier, str) and qualifier and not any(map(wildcard(qualifier).match, net_names)):
            errors.append(f'listed path {number} qualifier {qualifier} names no net or flop')

    def domain_name(domain):
        raw = sorted(raw_resets(domain, set()) - domain)
        return (' & '.join(sorted(domain)) or '(nothing)') + (f' (from {", ".join(raw)})' if raw else '')

    # Print the violations in groups
    domains = {domain: domain_name(domain) for violation in violations for domain in violation[:2]}
    groups = {}
    for own, other, reader, source in violations:
        key = (domains[own], domains[other], module_prefix(reader), module_prefix(source))
        groups.setdefault(key, []).append((source, reader))
    for number, (key, paths) in enumerate(sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])), 1):
        print(f'\ngroup {number}: {counted(len(paths), "path")}')
        for label, text in zip(('reader reset', 'source reset', 'readers in', 'sources in'), key):
            print(f'  {label:<15}{text}')
        for label, items in ('sources', {path[0] for path in paths}), ('readers', {path[1] for path in paths}):
            print(f'  {label:<15}{len(items)}: {", ".join(sorted(items)[:4])}{", ..." if len(items) > 4 else ""}')
        for source, reader in sorted(paths)[:3]:
            print(f'  example        {source} -> {reader}')
    if groups:
        print()
    for error in errors:
        say(f'error: {error}')
    say(f'finished in {time.monotonic() - START:.1f} s')
    return len(violations), errors


def main():
    parser = argparse.ArgumentParser(description='Check reset-domain crossings in a flat netlist.')
    parser.add_argument('netlist')
    parser.add_argument('--config', default=str(ROOT / 'tests' / 'reset_domains.toml'))
    parser.add_argument('--liberty', action='append', help='Liberty file to read in place of the default views')
    arguments = parser.parse_args()
    # Raise the recursion limit, because cones are traced recursively through long carry chains
    sys.setrecursionlimit(100000)
    try:
        count, errors = run(arguments.netlist, arguments.config, arguments.liberty or LIBERTY)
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
