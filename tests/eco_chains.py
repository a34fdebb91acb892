# Scan chains of an edited top
import argparse
import re
import sys

RECORD = re.compile(r'^chain scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops')
STITCHED = re.compile(r'^eco: (\S+) stitched after (\S+), before (\S+)$')
CREATED = re.compile(r'^eco: .*?\b(\d+) registers\b.*\bcreated\b')
INSTANCE = re.compile(r'^(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
BUFFER = re.compile(r'^sg13g2_(buf|dlygate)')
INVERTER = re.compile(r'^sg13g2_inv')
SCAN_FLOP = re.compile(r'^sg13g2_sdf')


def fail(text):
    print(f'eco_chains: FAIL {text}')
    sys.exit(1)


# Drop the escapes, which differ between the netlist and the database's names
def plain(name):
    return name.replace('\\', '').strip()


# Read each cell's connections, and the loads of every net
def read_netlist(path):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
    cells = {}
    loads = {}
    for statement in text.split(';'):
        match = INSTANCE.match(statement.strip())
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin not in ('X', 'Y', 'Q'):
                loads.setdefault(net, []).append((plain(name), pin))
    return cells, loads


# Follow a net through buffers and inverter pairs to the scan input of the next flop, or to the chain's
# output port. Repair puts inverter pairs on some chain nets.
def next_flop(net, cells, loads, port):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        if net == port:
            found.append(None if not inverted else f'{port} inverted')
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == 'SCD' and SCAN_FLOP.match(master):
                found.append(name if not inverted else f'{name} inverted')
            elif pin == 'A' and BUFFER.match(master) and 'X' in pins:
                stack.append((pins['X'], inverted))
            elif pin == 'A' and INVERTER.match(master) and 'Y' in pins:
                stack.append((pins['Y'], 1 - inverted))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='the released top netlist that the edit started from')
    parser.add_argument('--record', required=True, help='the placement log with the released stitch')
    parser.add_argument('--edit-log', required=True, help='the log of the edit, with the new registers stitched')
    parser.add_argument('--out', required=True, help='the stitch record to write for the edited top')
    options = parser.parse_args()

    # Read the released chains' lengths
    released = {}
    for line in open(options.record):
        match = RECORD.match(line)
        if match:
            released[int(match.group(1))] = int(match.group(3))
    if not released:
        fail(f'no chain lines in {options.record}')

    # Walk each released chain, so that every flop is known by its chain
    cells, loads = read_netlist(options.netlist)
    print(f'eco_chains: {len(cells)} cells in {options.netlist}')
    chain_of = {}
    for chain, length in sorted(released.items()):
        net = f'scan_in[{chain}]'
        port = f'scan_out[{chain}]'
        count = 0
        while True:
            found = next_flop(net, cells, loads, port)
            if len(found) != 1 or (found[0] or '').endswith(' inverted'):
                fail(f'chain {chain} branches, breaks or inverts after {count} flops ({", ".join(map(str, found))})')
            if found[0] is None:
                break
            flop = found[0]
            if flop in chain_of:
                fail(f'chain {chain} meets flop {flop} twice')
            chain_of[flop] = chain
            count += 1
            net = cells[flop][1].get('Q', '')
        if count != length:
            fail(f'chain {chain} walks through {count} flops where the stitch recorded {length}')
        print(f'eco_chains: released chain {chain}: {count} flops')

    # Put each new register on the chain of the flop that it follows
    created = None
    added = {chain: [] for chain in released}
    for line in open(options.edit_log):
        match = CREATED.match(line)
        if match:
            created = int(match.group(1))
        match = STITCHED.match(line.strip())
        if not match:
            continue
        register, before, _ = (plain(name) for name in match.groups())
        if before not in chain_of:
            fail(f'{register} follows {before}, which is on no chain')
        if register in chain_of:
            fail(f'{register} is stitched twice')
        chain_of[register] = chain_of[before]
        added[chain_of[before]].append(register)
        print(f'eco_chains: {register} joins chain {chain_of[before]} after {before}')
    stitched = sum(len(names) for names in added.values())
    if created is None:
        fail(f'no count of new registers in {options.edit_log}')
    if stitched != created:
        fail(f'{stitched} new registers stitched of the {created} that the edit created')

    # Write the record in the stitch's own form
    with open(options.out, 'w') as file:
        for chain, length in sorted(released.items()):
            total = length + len(added[chain])
            file.write(f'chain scan_in[{chain}] -> scan_out[{chain}]: {total} flops, {length} released and '
                       f'{len(added[chain])} new\n')
            print(f'eco_chains: chain {chain}: {total} flops, {len(added[chain])} new')
    print(f'eco_chains: wrote {options.out}, {stitched} new registers on {len(released)} chains')


main()
