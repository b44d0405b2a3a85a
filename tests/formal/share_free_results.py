#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# share_free_results.py  Arithmetic cells as free values equal on equal inputs
# ----------------------------------------------------------------------------

# Each arithmetic cell of the named source files is removed from both copies
# of a miter, except cells at a FILE:LINE given with -keep (counters). The
# gold copy takes a free value, and the gate copy takes the same value when
# the inputs of the two cells are equal, or a free value of its own when
# they differ. Any function behaves like that, so every run of the real
# cells is still a run of the miter.

import json
import sys

ARITHMETIC = {'$mul', '$add', '$sub', '$neg', '$shl', '$shr', '$sshl', '$sshr', '$shift', '$shiftx'}
GOLD = '$flatten\\gold.'
GATE = '$flatten\\gate.'


def fail(message):
    print(f'share-free-results: {message}', file=sys.stderr)
    sys.exit(1)


def binary(value):
    return format(value, '032b')


if len(sys.argv) < 4:
    fail('usage: share_free_results.py MITER_IN.json MITER_OUT.json [-keep FILE:LINE]... SOURCE...')
sources = []
kept_lines = []
arguments = sys.argv[3:]
while arguments:
    argument = arguments.pop(0)
    if argument == '-keep' and arguments:
        kept_lines.append(arguments.pop(0))
    else:
        sources.append(argument)

with open(sys.argv[1]) as source:
    design = json.load(source)

module = design['modules'].get('miter')
if module is None:
    fail('no module named miter')

cells = module['cells']
netnames = module['netnames']

next_bit = 1 + max(bit for net in netnames.values() for bit in net['bits'] if isinstance(bit, int))


def new_bits(name, count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    netnames[name + '$y'] = {'hide_name': 1, 'bits': bits, 'attributes': {}}
    return bits


def add_cell(name, kind, parameters, directions, connections):
    cells[name] = {
        'hide_name': 1,
        'type': kind,
        'parameters': parameters,
        'attributes': {},
        'port_directions': directions,
        'connections': connections,
    }


def at(location, place):
    return location.startswith(place) or ('/' + place) in location


def in_sources(cell):
    location = cell['attributes'].get('src', '')
    if any(at(location, place + '.') for place in kept_lines):
        return False
    return any(at(location, name + ':') for name in sources)


shared = 0
for name, cell in list(cells.items()):
    if not name.startswith(GOLD) or cell['type'] not in ARITHMETIC or not in_sources(cell):
        continue
    partner_name = GATE + name[len(GOLD):]
    partner = cells.get(partner_name)
    if partner is None or partner['type'] != cell['type']:
        fail(f'{name} has no partner in the gate copy')

    inputs = [port for port, direction in cell['port_directions'].items() if direction == 'input']
    gold_in = [bit for port in sorted(inputs) for bit in cell['connections'][port]]
    gate_in = [bit for port in sorted(inputs) for bit in partner['connections'][port]]
    gold_out = cell['connections']['Y']
    gate_out = partner['connections']['Y']
    width = len(gold_out)
    del cells[name]
    del cells[partner_name]

    # Free value of the gold copy, also the gate value on equal inputs
    label = f'$share_free${shared}'
    add_cell(f'{label}$gold', '$anyseq', {'WIDTH': binary(width)}, {'Y': 'output'}, {'Y': gold_out})
    own = new_bits(f'{label}$gate', width)
    add_cell(f'{label}$gate', '$anyseq', {'WIDTH': binary(width)}, {'Y': 'output'}, {'Y': own})
    same = new_bits(f'{label}$same', 1)
    add_cell(f'{label}$same', '$eq',
             {'A_SIGNED': binary(0), 'B_SIGNED': binary(0), 'A_WIDTH': binary(len(gold_in)),
              'B_WIDTH': binary(len(gate_in)), 'Y_WIDTH': binary(1)},
             {'A': 'input', 'B': 'input', 'Y': 'output'}, {'A': gold_in, 'B': gate_in, 'Y': same})
    add_cell(f'{label}$select', '$mux', {'WIDTH': binary(width)},
             {'A': 'input', 'B': 'input', 'S': 'input', 'Y': 'output'},
             {'A': own, 'B': gold_out, 'S': same, 'Y': gate_out})
    shared += 1

if shared == 0:
    fail('no arithmetic cell found in ' + ', '.join(sources))

with open(sys.argv[2], 'w') as target:
    json.dump(design, target)

print(f'share-free-results: {shared} arithmetic cells shared in {", ".join(sources)}')
