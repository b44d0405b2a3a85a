#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# free_reset_loads.py  Free values for register bits that reset leaves open
# ----------------------------------------------------------------------------

# The script reads a miter whose copies were simulated for one reset cycle
# from an unknown state ('sim -w'), so every register bit that the reset sets
# carries a defined init value. Every other register bit takes a free value of
# its own copy in each reset cycle, and the two copies never share it. A bit
# that loads a free value already (a cut store word) is left as it is. The
# init values are then removed, so the start state is free again.

import json
import sys

REGISTERS = {'$dff', '$dffe'}
OTHER_STATE = {'$ff', '$adff', '$adffe', '$sdff', '$sdffe', '$sdffce', '$aldff', '$aldffe',
               '$dffsr', '$dffsre', '$dlatch', '$adlatch', '$dlatchsr', '$sr', '$mem_v2'}
RESET = 'in_rst'


def fail(message):
    print(f'free-reset-loads: {message}', file=sys.stderr)
    sys.exit(1)


def binary(value):
    return format(value, '032b')


if len(sys.argv) != 3:
    fail('usage: free_reset_loads.py MITER_IN.json MITER_OUT.json')

with open(sys.argv[1]) as source:
    design = json.load(source)

module = design['modules'].get('miter')
if module is None:
    fail('no module named miter')

cells = module['cells']
netnames = module['netnames']

reset_net = netnames.get(RESET)
if reset_net is None or len(reset_net['bits']) != 1:
    fail(f'no one-bit input {RESET}')
reset_bit = reset_net['bits'][0]

# Init value of every bit, from any wire that carries it
init_of = {}
for name, net in netnames.items():
    init = net.get('attributes', {}).pop('init', None)
    if init is None:
        continue
    for offset, bit in enumerate(net['bits']):
        if isinstance(bit, int) and offset < len(init):
            init_of.setdefault(bit, init[-1 - offset])

# Bits driven by a free value
free_driven = set()
for cell in cells.values():
    if cell['type'] == '$anyseq':
        free_driven.update(bit for bit in cell['connections']['Y'] if isinstance(bit, int))

next_bit = 1 + max(bit for net in netnames.values() for bit in net['bits'] if isinstance(bit, int))


# New nets are listed, so that a later script numbers its own after them
def new_bits(name, count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    netnames[name + '$y'] = {'hide_name': 1, 'bits': bits, 'attributes': {}}
    return bits


def copy_of(cell):
    return 'gate' if cell.startswith('$flatten\\gate.') or cell.startswith('gate.') else 'gold'


def add_cell(name, kind, parameters, directions, connections):
    cells[name] = {
        'hide_name': 1,
        'type': kind,
        'parameters': parameters,
        'attributes': {},
        'port_directions': directions,
        'connections': connections,
    }


freed = {'gold': 0, 'gate': 0}
kept = {'gold': 0, 'gate': 0}
count = 0
for name, cell in list(cells.items()):
    if cell['type'] in OTHER_STATE:
        fail(f'{name} is a {cell["type"]}, which this script does not free')
    if cell['type'] not in REGISTERS:
        continue
    copy = copy_of(name)
    output = cell['connections']['Q']
    data = cell['connections']['D']
    open_bits = [init_of.get(bit, 'x') not in '01' and data[offset] not in free_driven
                 for offset, bit in enumerate(output)]
    kept[copy] += open_bits.count(False)
    if not any(open_bits):
        continue
    freed[copy] += open_bits.count(True)
    width = len(output)

    # Own free value, named so that tie_copies.py leaves it apart
    free = new_bits(f'$free_reset${copy}${count}$value', width)
    add_cell(f'$free_reset${copy}${count}$value', '$anyseq', {'WIDTH': binary(width)},
             {'Y': 'output'}, {'Y': free})

    # Loaded value in a reset cycle, free where the reset leaves the bit open
    loaded = [free[offset] if open_bits[offset] else data[offset] for offset in range(width)]
    selected = new_bits(f'$free_reset${copy}${count}$load', width)
    add_cell(f'$free_reset${copy}${count}$load', '$mux', {'WIDTH': binary(width)},
             {'A': 'input', 'B': 'input', 'S': 'input', 'Y': 'output'},
             {'A': data, 'B': loaded, 'S': [reset_bit], 'Y': selected})
    cell['connections']['D'] = selected

    # Every reset cycle loads, whatever the clock gate enable
    if cell['type'] == '$dffe':
        active = '1' if int(cell['parameters']['EN_POLARITY'], 2) else '0'
        enable = new_bits(f'$free_reset${copy}${count}$enable', 1)
        add_cell(f'$free_reset${copy}${count}$enable', '$mux', {'WIDTH': binary(1)},
                 {'A': 'input', 'B': 'input', 'S': 'input', 'Y': 'output'},
                 {'A': cell['connections']['EN'], 'B': [active], 'S': [reset_bit], 'Y': enable})
        cell['connections']['EN'] = enable
    count += 1

if freed['gold'] != freed['gate'] or kept['gold'] != kept['gate']:
    fail(f'the copies differ: {freed} bits free, {kept} bits set by reset')
if kept['gold'] == 0:
    fail('no register bit is set by reset, so the design was not simulated')

with open(sys.argv[2], 'w') as target:
    json.dump(design, target)

print(f'free-reset-loads: {freed["gold"]} bits free in each reset cycle, '
      f'{kept["gold"]} bits set by reset or loading a free value, in each copy')
