#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  Verilog cell models from Liberty functions
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys


class ModelError(Exception):
    pass


# ============================================================================
# Liberty reading
# ============================================================================

ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def read_liberty(path):
    """Cells of one Liberty file, keeping only what a model needs.

    The kit's files hold one statement per line, so the nesting is followed
    by counting braces; table values and timing groups are skipped.
    """
    cells = {}
    stack = []
    cell = None
    group = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            code = line
            opened = code.count('{')
            closed = code.count('}')
            depth = len(stack)
            match = GROUP.match(code) if opened else None
            if match:
                kind = match.group(1)
                arguments = [unquote(part) for part in match.group(2).split(',')]
                if depth == 1 and kind == 'cell':
                    cell = {'name': arguments[0], 'pins': {}, 'sequential': [], 'attributes': {}}
                    cells[cell['name']] = cell
                    group = cell
                elif depth == 2 and cell is not None and kind in ('pin', 'ff', 'latch', 'statetable'):
                    group = {'kind': kind, 'arguments': arguments, 'attributes': {}}
                    if kind == 'pin':
                        cell['pins'][arguments[0]] = group
                    else:
                        cell['sequential'].append(group)
                elif depth == 2 and cell is not None and kind in ('bus', 'bundle'):
                    raise ModelError(f'{path}:{number}: {kind} pins are not modelled')
                else:
                    group = None
                stack.append(kind)
                stack.extend(['{'] * (opened - 1))
            else:
                stack.extend(['{'] * opened)
                if not opened and group is not None and len(stack) in (2, 3):
                    attribute = ATTRIBUTE.match(code)
                    if attribute and (group is cell) == (len(stack) == 2):
                        group['attributes'][attribute.group(1)] = unquote(attribute.group(2))
            for _ in range(closed):
                if not stack:
                    raise ModelError(f'{path}:{number}: unbalanced braces')
                stack.pop()
            if len(stack) == 2 and closed:
                group = cell
            if len(stack) <= 1:
                cell = None
                group = None
    if stack:
        raise ModelError(f'{path}: file ends inside a group')
    if not cells:
        raise ModelError(f'{path}: no cells found')
    return cells


# A netlist written from a layout still lists taps, fill and decap, so those
# LEF macros become empty modules
def read_lef_physical(path):
    names = []
    current = None
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                current = words[1]
            elif current and len(words) >= 2 and words[0] == 'CLASS':
                kind = ' '.join(words[1:]).rstrip(' ;')
                if kind in ('CORE SPACER', 'CORE WELLTAP', 'CORE ANTENNACELL') or kind.startswith('ENDCAP'):
                    names.append(current)
                current = None
    return names


# ============================================================================
# Boolean functions
# ============================================================================

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def tokens_of(text):
    position = 0
    result = []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f'cannot read function "{text}" at "{text[position:]}"')
        result.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return result


def verilog_expression(text, names):
    """Liberty function to a Verilog expression.

    Precedence from high to low: ! and postfix ', then ^, then AND (* & or
    two operands side by side), then OR (+ |).
    """
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise ModelError(f'function "{text}" ends early')
        if token == '!':
            take()
            result = f'(~{primary()})'
        elif token == '(':
            take()
            result = disjunction()
            if take() != ')':
                raise ModelError(f'unbalanced parentheses in "{text}"')
        elif token in ('0', '1'):
            take()
            result = f"1'b{token}"
        elif re.match(r'[A-Za-z_]', token):
            take()
            if token not in names:
                raise ModelError(f'function "{text}" names {token}, which is no pin of the cell')
            result = token
        else:
            raise ModelError(f'unexpected "{token}" in "{text}"')
        while peek() == "'":
            take()
            result = f'(~{result})'
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result} ^ {primary()})'
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {conjunction()})'
        return result

    result = disjunction()
    if position != len(tokens):
        raise ModelError(f'trailing text in function "{text}"')
    return result


def edge_event(text, names, what):
    """Event control for a clock or an asynchronous control: X or !X only."""
    match = re.fullmatch(r'\s*(!?)\s*\(?\s*([A-Za-z_]\w*)\s*\)?\s*', text)
    if not match or match.group(2) not in names:
        raise ModelError(f'{what} "{text}" is not a single pin or its complement')
    return ('negedge ' if match.group(1) else 'posedge ') + match.group(2)


# ============================================================================
# Models
# ============================================================================

def flop_lines(group, names):
    attributes = group['attributes']
    state, inverse = (group['arguments'] + [''])[:2]
    clear = attributes.get('clear')
    preset = attributes.get('preset')
    events = [edge_event(attributes['clocked_on'], names, 'clock')]
    if clear:
        events.append(edge_event(clear, names, 'clear'))
    if preset:
        events.append(edge_event(preset, names, 'preset'))
    lines = [f'  reg {state};', f'  always @({" or ".join(events)}) begin']
    keyword = 'if'
    if clear and preset:
        both = attributes.get('clear_preset_var1', 'L')
        value = {'L': "1'b0", 'H': "1'b1"}.get(both, "1'bx")
        lines.append(f'    if ({verilog_expression(clear, names)} & {verilog_expression(preset, names)})')
        lines.append(f'      {state} <= {value};')
        keyword = 'else if'
    if clear:
        lines.append(f'    {keyword} ({verilog_expression(clear, names)})')
        lines.append(f"      {state} <= 1'b0;")
        keyword = 'else if'
    if preset:
        lines.append(f'    {keyword} ({verilog_expression(preset, names)})')
        lines.append(f"      {state} <= 1'b1;")
        keyword = 'else if'
    next_state = verilog_expression(attributes['next_state'], names)
    if keyword == 'if':
        lines.append(f'    {state} <= {next_state};')
    else:
        lines.append('    else')
        lines.append(f'      {state} <= {next_state};')
    lines.append('  end')
    if inverse:
        lines.append(f'  wire {inverse} = ~{state};')
    return lines, [state, inverse]


def latch_lines(group, names):
    attributes = group['attributes']
    state, inverse = (group['arguments'] + [''])[:2]
    if 'clear' in attributes or 'preset' in attributes:
        raise ModelError('latches with clear or preset are not modelled')
    enable = verilog_expression(attributes['enable'], names)
    data = verilog_expression(attributes['data_in'], names)
    lines = [f'  reg {state};', '  always @(*)', f'    if ({enable})', f'      {state} = {data};']
    if inverse:
        lines.append(f'  wire {inverse} = ~{state};')
    return lines, [state, inverse]


def clock_gate_lines(cell):
    """Latch-based gate: the enable passes while the clock is low."""
    kind = cell['attributes']['clock_gating_integrated_cell']
    if kind != 'latch_posedge_precontrol':
        raise ModelError(f'clock gate kind {kind} is not modelled')
    roles = {}
    for name, pin in cell['pins'].items():
        for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
            if pin['attributes'].get(role) == 'true':
                roles[role] = name
    if len(roles) != 4:
        raise ModelError('clock gate pins not all marked')
    clock = roles['clock_gate_clock_pin']
    return [
        '  reg enable_latch;',
        '  always @(*)',
        f'    if (!{clock})',
        f'      enable_latch = {roles["clock_gate_enable_pin"]} | {roles["clock_gate_test_pin"]};',
        f'  assign {roles["clock_gate_out_pin"]} = {clock} & enable_latch;',
    ]


def cell_model(cell):
    pins = cell['pins']
    inputs = sorted(name for name, pin in pins.items() if pin['attributes'].get('direction') == 'input')
    outputs = sorted(name for name, pin in pins.items() if pin['attributes'].get('direction') == 'output')
    names = set(inputs)
    body = []
    if 'clock_gating_integrated_cell' in cell['attributes']:
        body = clock_gate_lines(cell)
    else:
        for group in cell['sequential']:
            if group['kind'] == 'ff':
                lines, states = flop_lines(group, names)
            elif group['kind'] == 'latch':
                lines, states = latch_lines(group, names)
            else:
                raise ModelError('statetable outside a clock gate is not modelled')
            body.extend(lines)
            names.update(state for state in states if state)
        for name in outputs:
            function = pins[name]['attributes'].get('function')
            if function is None:
                raise ModelError(f'output {name} has no function')
            body.append(f'  assign {name} = {verilog_expression(function, names)};')
    ports = outputs + inputs
    lines = [f'module {cell["name"]} ({", ".join(ports)});']
    lines += [f'  output {name};' for name in outputs]
    lines += [f'  input  {name};' for name in inputs]
    return lines + body + ['endmodule', '']


def main():
    parser = argparse.ArgumentParser(description='Zero-delay Verilog models of the cells of Liberty files')
    parser.add_argument('output')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--lef', action='append', default=[])
    arguments = parser.parse_args()

    models = {}
    try:
        for path in arguments.liberty:
            for name, cell in read_liberty(path).items():
                if name in models:
                    continue
                if not any(pin['attributes'].get('direction') == 'output' for pin in cell['pins'].values()):
                    continue
                try:
                    models[name] = cell_model(cell)
                except ModelError as error:
                    raise ModelError(f'{path}: cell {name}: {error}') from None
        for path in arguments.lef:
            for name in read_lef_physical(path):
                models.setdefault(name, [f'module {name} ();', 'endmodule', ''])
    except (OSError, KeyError, ModelError) as error:
        print(f'cell_models: {error}', file=sys.stderr)
        return 1

    with open(arguments.output, 'w') as stream:
        stream.write('// Generated by scripts/cell_models.py from the Liberty functions\n\n')
        for name in sorted(models):
            stream.write('\n'.join(models[name]) + '\n')
    print(f'cell_models: {len(models)} models written to {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
