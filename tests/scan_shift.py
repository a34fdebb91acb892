# Scan shift simulation of a level's netlist
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

STITCH = re.compile(r'^chain scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops')
SCAN_FLOP = re.compile(r'^\s*sg13g2_sdf\w+\s', re.M)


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

    # Count the scan flops of the netlists
    lane_flops = len(SCAN_FLOP.findall(open(options.lane_netlist).read()))
    netlists = [options.lane_netlist]
    flops = lane_flops
    if options.top:
        netlists.append(options.top_netlist)
        flops = 4 * lane_flops + len(SCAN_FLOP.findall(open(options.top_netlist).read()))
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
