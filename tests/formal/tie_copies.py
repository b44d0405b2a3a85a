#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_copies.py  One start state, common free values for both miter copies
# ----------------------------------------------------------------------------

# A miter built by 'miter -equiv -flatten' gives each copy its own free start
# state, so the two copies could start apart. Each register of the gate copy
# therefore reads the gold register of the same name in the first step, and
# each free value of a model in the gate copy is replaced by the gold one of
# the same name. A gate register without a gold partner keeps a start value
# of its own.

import json
import sys

REGISTERS = {'$dff', '$dffe', '$ff', '$anyinit'}
OTHER_STATE = {'$adff', '$adffe', '$sdff', '$sdffe', '$sdffce', '$aldff', '$aldffe',
               '$dffsr', '$dffsre', '$dlatch', '$adlatch', '$dlatchsr', '$sr', '$mem_v2'}
GOLD = 'gold.'
GATE = 'gate.'


def fail(message):
    print(f'tie-copies: {message}', file=sys.stderr)
    sys.exit(1)


def binary(value):
    return format(value, '032b')


if len(sys.argv) != 3:
    fail('usage: tie_copies.py MITER_IN.json MITER_OUT.json')

with open(sys.argv[1]) as source:
    design = json.load(source)

module = design['modules'].get('miter')
if module is None:
    fail('no module named miter')

cells = module['cells']
netnames = module['netnames']

# Public names of every bit
names = {}
for name, net in sorted(netnames.items()):
    if net.get('hide_name'):
        continue
    for offset, bit in enumerate(net['bits']):
        if isinstance(bit, int):
            names.setdefault(bit, []).append((name, offset))


def gold_bit(bit):
    for name, offset in names.get(bit, []):
        if not name.startswith(GATE):
            continue
        partner = netnames.get(GOLD + name[len(GATE):])
        if partner is not None and offset < len(partner['bits']):
            return partner['bits'][offset]
    return None


def copy_of(cell):
    return 'gate' if cell.startswith('$flatten\\gate.') or cell.startswith('gate.') else 'gold'


next_bit = 1 + max(bit for net in netnames.values() for bit in net['bits'] if isinstance(bit, int))


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


# Free values of the models
replace = {}
for name, cell in list(cells.items()):
    if cell['type'] != '$anyseq' or copy_of(name) != 'gate':
        continue
    target = [gold_bit(bit) for bit in cell['connections']['Y']]
    if None in target:
        fail(f'free value {name} has no partner in the gold copy')
    replace.update(zip(cell['connections']['Y'], target))
    del cells[name]

for cell in cells.values():
    for port, bits in cell['connections'].items():
        cell['connections'][port] = [replace.get(bit, bit) for bit in bits]
for net in netnames.values():
    net['bits'] = [replace.get(bit, bit) for bit in net['bits']]

# Start state
first_step = new_bits(1)
cells['$tie_copies$initstate'] = {
    'hide_name': 1,
    'type': '$initstate',
    'parameters': {},
    'attributes': {},
    'port_directions': {'Y': 'output'},
    'connections': {'Y': first_step},
}


def add_mux(name, low, high, select, output):
    cells[name] = {
        'hide_name': 1,
        'type': '$mux',
        'parameters': {'WIDTH': binary(len(output))},
        'attributes': {},
        'port_directions': {'A': 'input', 'B': 'input', 'S': 'input', 'Y': 'output'},
        'connections': {'A': low, 'B': high, 'S': [select], 'Y': output},
    }


tied = 0
untied = []
for name, cell in list(cells.items()):
    if copy_of(name) != 'gate' or not (cell['type'] in REGISTERS or cell['type'] in OTHER_STATE):
        continue
    if cell['type'] in OTHER_STATE:
        fail(f'{name} is a {cell["type"]}, which this script does not tie')
    output = cell['connections']['Q']
    partner = [gold_bit(bit) for bit in output]
    if None in partner:
        untied.append(name)
        continue
    width = len(output)
    stored = new_bits(width)
    cell['connections']['Q'] = stored
    add_mux(f'$tie_copies$start${tied}', stored, partner, first_step[0], output)

    # A register with an enable holds through the tied output, so that a
    # register not loaded in the first step keeps the gold value
    if cell['type'] == '$dffe':
        enable = cell['connections'].pop('EN')[0]
        data = cell['connections']['D']
        loaded = new_bits(width)
        if int(cell['parameters']['EN_POLARITY'], 2):
            add_mux(f'$tie_copies$hold${tied}', output, data, enable, loaded)
        else:
            add_mux(f'$tie_copies$hold${tied}', data, output, enable, loaded)
        cell['type'] = '$dff'
        cell['connections']['D'] = loaded
        del cell['parameters']['EN_POLARITY']
        del cell['port_directions']['EN']
    tied += 1

with open(sys.argv[2], 'w') as target:
    json.dump(design, target)

print(f'tie-copies: {tied} registers start from the gold state, '
      f'{len(untied)} without a partner, {len(replace)} free bits in common')
for name in untied:
    print(f'tie-copies: no partner for {name}')
