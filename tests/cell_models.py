# Cell models from Liberty
import re
import sys

TOKEN = re.compile(r'\s*(?:(?P<string>"(?:[^"\\]|\\.)*")|(?P<word>[^\s(){};:,"]+)|(?P<mark>[(){};:,]))', re.S)


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise SystemExit(f'cell models: cannot read Liberty near {text[position:position + 40]!r}')
            return
        position = match.end()
        yield match.group('string') or match.group('word') or match.group('mark')


# Read a group body into attributes and subgroups
def parse_group(stream):
    attributes = {}
    groups = []
    for token in stream:
        if token == '}':
            return attributes, groups
        following = next(stream)
        if following == ':':
            value = next(stream)
            attributes[token] = value.strip('"')
            if next(stream) != ';':
                raise SystemExit(f'cell models: no semicolon after {token}')
        elif following == '(':
            arguments = []
            for item in stream:
                if item == ')':
                    break
                if item != ',':
                    arguments.append(item.strip('"'))
            after = next(stream)
            if after == '{':
                body_attributes, body_groups = parse_group(stream)
                groups.append((token, arguments, body_attributes, body_groups))
            elif after != ';':
                raise SystemExit(f'cell models: unexpected {after!r} after {token}')
        else:
            raise SystemExit(f'cell models: unexpected {following!r} after {token}')
    return attributes, groups


# Turn a Liberty function into a Verilog expression
def expression(text):
    out = []
    previous_operand = False
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S", text):
        operand = re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*|[01]', token) or token in '(!'
        if operand and previous_operand:
            out.append('&')
        if token == "'":
            raise SystemExit(f'cell models: postfix negation in {text!r} is not handled')
        out.append({'!': '~', '*': '&', '+': '|', '0': "1'b0", '1': "1'b1"}.get(token, token))
        previous_operand = bool(re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*|[01]', token)) or token == ')'
    return ' '.join(out)


def cell_model(name, attributes, groups):
    pins = [(arguments[0], body) for kind, arguments, body, _ in groups if kind == 'pin']
    for kind, arguments, body, _ in groups:
        if kind == 'bus':
            raise SystemExit(f'cell models: {name} has a bus, which is not handled')
    ports = [(pin, body) for pin, body in pins if body.get('direction') in ('input', 'output', 'inout')]
    lines = [f'module {name} ({", ".join(pin for pin, _ in ports)});']
    for pin, body in ports:
        lines.append(f'  {body["direction"]} {pin};')

    # Registers and latches
    for kind, arguments, body, _ in groups:
        if kind not in ('ff', 'latch'):
            continue
        state, inverse = arguments
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        clear = expression(body['clear']) if 'clear' in body else "1'b0"
        preset = expression(body['preset']) if 'preset' in body else "1'b0"
        lines.append(f'  wire {state}_clear = {clear};')
        lines.append(f'  wire {state}_preset = {preset};')
        if kind == 'ff':
            lines.append(f'  always @(posedge {expression(body["clocked_on"])} or posedge {state}_clear '
                         f'or posedge {state}_preset)')
            lines.append(f'    if ({state}_clear) {state} <= 1\'b0;')
            lines.append(f'    else if ({state}_preset) {state} <= 1\'b1;')
            lines.append(f'    else {state} <= {expression(body["next_state"])};')
        else:
            lines.append('  always @(*)')
            lines.append(f'    if ({state}_clear) {state} <= 1\'b0;')
            lines.append(f'    else if ({state}_preset) {state} <= 1\'b1;')
            lines.append(f'    else if ({expression(body["enable"])}) {state} <= {expression(body["data_in"])};')

    # Write the clock gate's latch by hand, since Liberty gives it only as a state table
    if 'clock_gating_integrated_cell' in attributes:
        enables = [pin for pin, body in ports if body.get('clock_gate_enable_pin') == 'true'
                   or body.get('clock_gate_test_pin') == 'true']
        clock = [pin for pin, body in ports if body.get('clock_gate_clock_pin') == 'true'][0]
        if not attributes['clock_gating_integrated_cell'].startswith('latch_posedge'):
            raise SystemExit(f'cell models: {name} is not a rising-edge gate')
        lines.append('  reg int_GATE;')
        lines.append(f'  always @(*) if (!{clock}) int_GATE <= {" | ".join(enables)};')
    elif any(kind == 'statetable' for kind, *_ in groups):
        raise SystemExit(f'cell models: {name} has a state table, which is not handled')

    # Outputs
    for pin, body in ports:
        function = body.get('function') or body.get('state_function')
        if body['direction'] == 'input' or (body['direction'] == 'inout' and not function):
            continue
        if not function:
            raise SystemExit(f'cell models: output {name}/{pin} has no function')
        value = expression(function)
        if 'three_state' in body:
            value = f"({expression(body['three_state'])}) ? 1'bz : ({value})"
        lines.append(f'  assign {pin} = {value};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    output = sys.argv[1]
    models = ['// Cell models written from Liberty', '`timescale 1ns/1ps', '']
    for path in sys.argv[2:]:
        stream = tokens(open(path).read())
        if next(stream) != 'library':
            raise SystemExit(f'cell models: {path} is no Liberty library')
        while next(stream) != '{':
            pass
        _, groups = parse_group(stream)
        cells = [(arguments[0], body, subgroups) for kind, arguments, body, subgroups in groups if kind == 'cell']
        for name, body, subgroups in cells:
            models.append(cell_model(name, body, subgroups))
            models.append('')
        print(f'cell models: {len(cells)} cells from {path}')
    with open(output, 'w') as file:
        file.write('\n'.join(models))


main()
