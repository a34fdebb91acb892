# Scan shift simulation of a level's netlist
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

STITCH = re.compile(r'^chain scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops')
INSTANCE = re.compile(r'^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)')
CONSTANT = re.compile(r"^\d*'[bh][01]$")
ASSIGN = re.compile(r'^assign\s+(\\\S+|\S+)\s*=\s*(\S+)$')
SCAN_FLOP = re.compile(r'^sg13g2_sdf')
SCAN_FLOP_LINE = re.compile(r'^\s*sg13g2_sdf\w+\s', re.M)
BUFFER = re.compile(r'^sg13g2_(buf|dlygate)')
INVERTER = re.compile(r'^sg13g2_inv')
TIE_OUTPUTS = {'sg13g2_tielo': 'L_LO', 'sg13g2_tiehi': 'L_HI'}


def fail(text):
    print(f'scan_shift: FAIL {text}')
    sys.exit(1)


# Read the chains that the stitch recorded in a placement log, by input bit
def stitched_chains(log):
    if not os.path.exists(log):
        fail(f'no stitch record {log}')
    chains = {}
    for line in open(log):
        match = STITCH.match(line)
        if match:
            if match.group(1) != match.group(2):
                fail(f'chain scan_in[{match.group(1)}] ends at scan_out[{match.group(2)}]')
            chains[int(match.group(1))] = int(match.group(3))
    if not chains:
        fail(f'no chain lines in {log}')
    return chains


# Drop the escapes of names with brackets and dots
def plain(name):
    return name.replace('\\', '').strip()


# Read each cell's pins, a bus of a partition pin as a list with its highest bit first, and the
# nets that assignments tie to constants
def read_netlist(path):
    if not os.path.exists(path):
        fail(f'no netlist {path}')
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
    cells = {}
    constants = set()
    for statement in text.split(';'):
        statement = statement.strip()
        match = ASSIGN.match(statement)
        if match:
            if CONSTANT.match(match.group(2)):
                constants.add(plain(match.group(1)))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire'):
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith('{'):
                pins[pin] = [plain(bit) for bit in net[1:-1].split(',')]
            elif net.strip():
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    if flops != len(SCAN_FLOP_LINE.findall(text)):
        fail(f'{path}: {flops} scan flops read, where {len(SCAN_FLOP_LINE.findall(text))} lines name one')
    return cells, constants


# Find every scan flop that a shift reaches from the scan inputs, through buffers, inverters, the scan
# data pins and the lanes' chains
def flops_on_chains(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            bits = net if isinstance(net, list) else [net]
            for bit, bit_net in enumerate(reversed(bits)):
                loads.setdefault(bit_net, []).append((name, pin, bit))
    reached = set()
    nets = [net for net in loads if net.startswith('scan_in[')]
    seen = set(nets)
    while nets:
        net = nets.pop()
        following = []
        for name, pin, bit in loads.get(net, []):
            master, pins = cells[name]
            if pin == 'SCD' and SCAN_FLOP.match(master):
                reached.add(name)
                following += [pins.get('Q'), pins.get('Q_N')]
            elif pin == 'A' and BUFFER.match(master):
                following.append(pins.get('X'))
            elif pin == 'A' and INVERTER.match(master):
                following.append(pins.get('Y'))
            elif pin == 'scan_in' and isinstance(pins.get('scan_out'), list):
                following.append(pins['scan_out'][len(pins['scan_out']) - 1 - bit])
        for next_net in following:
            if isinstance(next_net, str) and next_net not in seen:
                seen.add(next_net)
                nets.append(next_net)
    return reached


# Count a netlist's scan flops, leaving out spare flops whose clock pin is tied. A spare flop with
# any other clock is in use and must be on a chain.
def count_scan_flops(path, prefix):
    cells, constants = read_netlist(path)
    for master, pins in cells.values():
        if master in TIE_OUTPUTS and isinstance(pins.get(TIE_OUTPUTS[master]), str):
            constants.add(pins[TIE_OUTPUTS[master]])
    flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)]
    spares = [name for name in flops if name.startswith(prefix)]
    tied = [name for name in spares
            if cells[name][1].get('CLK') in constants or CONSTANT.match(cells[name][1].get('CLK') or '')]
    clocked = [name for name in spares if name not in tied]
    off_chain = []
    if clocked:
        reached = flops_on_chains(cells)
        off_chain = [name for name in clocked if name not in reached]
    print(f'scan_shift: {path}: {len(flops)} scan flops, {len(tied)} spare flops with a tied clock pin '
          f'left out, {len(clocked)} spare flops clocked')
    for name in off_chain:
        clock = cells[name][1].get('CLK') or 'an open pin'
        print(f'scan_shift: FAIL spare flop {name} is clocked by {clock} but on no chain')
    return len(flops) - len(tied), off_chain


# Find the lag at which a chain's output repeats its input
def measure(sent, seen):
    cycles = len(sent)
    expected = [str(bit) for bit in sent]
    for lag in range(cycles - 64):
        if seen[lag:] == expected[:cycles - lag]:
            return lag, None
    wrong = [(sum(a != b for a, b in zip(seen[lag:], expected)), lag) for lag in range(cycles - 64)]
    return None, min(wrong)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', action='store_true', help='the top level, with the lane linked in')
    parser.add_argument('--work', required=True)
    parser.add_argument('--lane-netlist', required=True)
    parser.add_argument('--top-netlist')
    parser.add_argument('--lane-log', required=True)
    parser.add_argument('--top-log')
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--spare-prefix', default='spare_', help='the instance name prefix of spare cells')
    parser.add_argument('--timeout', type=int, default=1800, help='seconds that the simulation may take')
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    level = 'zone_trigger' if options.top else 'zone_lane'

    # Expect each chain's length from the stitch, the lane chains passing through the top unchanged
    lane_chains = stitched_chains(options.lane_log)
    if options.top:
        expected = stitched_chains(options.top_log)
        for lane in range(4):
            for bit, length in lane_chains.items():
                expected[2 * lane + bit] = length
    else:
        expected = lane_chains
    chains = max(expected) + 1
    if sorted(expected) != list(range(chains)):
        fail(f'chains {sorted(expected)} are not numbered 0 to {chains - 1}')

    # Count the scan flops of the netlists, and stop on a spare flop in use that no chain reaches
    lane_flops, off_chain = count_scan_flops(options.lane_netlist, options.spare_prefix)
    netlists = [options.lane_netlist]
    flops = lane_flops
    if options.top:
        netlists.append(options.top_netlist)
        top_flops, top_off_chain = count_scan_flops(options.top_netlist, options.spare_prefix)
        flops = 4 * lane_flops + top_flops
        off_chain += top_off_chain
    if off_chain:
        fail(f'{len(off_chain)} spare flops in use are on no chain, so no shift was simulated')
    print(f'scan_shift: {level}, {chains} chains, {flops} scan flops in the netlists')

    # Write a random pattern long enough to fill the longest chain and compare 256 bits past it
    cycles = max(expected.values()) + 256
    generator = random.Random(options.seed)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    pattern = os.path.join(options.work, 'pattern.txt')
    with open(pattern, 'w') as file:
        for t in range(cycles):
            file.write(''.join(str(sent[chain][t]) for chain in reversed(range(chains))) + '\n')

    # Run the simulator
    command = shlex.split(os.environ['SCAN_SIMULATE']) + options.models + netlists + [
        os.path.join(os.path.dirname(__file__), 'scan_shift_tb.sv'), '--top', 'scan_shift_tb',
        '-G', f'TOP={int(options.top)}', '-G', f'CYCLES={cycles}', f'+pattern={pattern}']
    print(f'scan_shift: simulating {cycles} shift cycles')
    log = os.path.join(options.work, 'simulation.log')
    with open(log, 'w') as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f'simulation did not end within {options.timeout} s (log {log})')
    seen = {}
    for line in open(log):
        fields = line.split()
        if len(fields) == 3 and fields[0] == 'out':
            seen[int(fields[1])] = fields[2].lower()
    if status != 0 or len(seen) != cycles or any(len(bits) != chains for bits in seen.values()):
        print(open(log).read()[-2000:])
        fail(f'simulation ended with status {status} after {len(seen)} of {cycles} cycles (log {log})')

    # Compare each chain's output with its input
    passed = 0
    total = 0
    for chain in range(chains):
        outputs = [seen[t][chains - 1 - chain] for t in range(cycles)]
        lag, best = measure(sent[chain], outputs)
        if lag is None:
            verdict = f'FAIL, the input never appears at the output ({best[0]} bits wrong at best, at length {best[1]})'
        elif lag != expected[chain]:
            verdict = f'FAIL, length {lag} where {expected[chain]} flops were stitched'
        else:
            verdict = f'pass, length {lag}'
            passed += 1
        total += lag or 0
        print(f'scan_shift: chain {chain}: {verdict}')
    good = passed == chains and total == flops
    print(f'scan_shift: {level}: {passed} of {chains} chains shift, through {total} of {flops} scan flops')
    print(f'scan_shift: {"PASS" if good else "FAIL"}')
    sys.exit(0 if good else 1)


main()
