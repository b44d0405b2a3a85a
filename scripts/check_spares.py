#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Spare cells of the layout against their record
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys

SPARE = re.compile(r'^spare_(\d+)_([a-z0-9]+)$')
CLOCK_PORTS = ('core_clk', 'hclk')
RECORD_LINE = re.compile(r'^(spare_\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+(\d+)$')
SUMMARY_LINE = re.compile(r'^summary\s+clusters\s+(\d+)\s+cells\s+(\d+)\b')
KIT_LEFS = ('asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
            'asap7sc7p5t_28_SL_1x_220121a.lef')
SAMPLE_STEP = 0.5
# A strip narrower than this between an SRAM's halo and the core edge holds
# only taps and end caps, and is counted with the SRAM (um)
EDGE_STRIP = 2.0


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lefs(files):
    """Size, class and pins (direction, use) of every macro."""
    macros = {}
    for path in files:
        macro = None
        macro_name = None
        pin = None
        try:
            stream = open(path)
        except OSError as error:
            raise CheckError(str(error))
        with stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == 'MACRO' and len(fields) > 1:
                    macro = {'size': None, 'class': '', 'pins': {}}
                    macro_name = fields[1]
                    macros[macro_name] = macro
                elif macro is None:
                    continue
                elif key == 'CLASS' and pin is None and len(fields) > 1:
                    macro['class'] = fields[1]
                elif key == 'SIZE' and len(fields) >= 4:
                    macro['size'] = (float(fields[1]), float(fields[3]))
                elif key == 'PIN' and len(fields) > 1:
                    pin = {'direction': 'INPUT', 'use': 'SIGNAL'}
                    macro['pins'][fields[1]] = pin
                elif key == 'DIRECTION' and pin is not None:
                    pin['direction'] = fields[1]
                elif key == 'USE' and pin is not None:
                    pin['use'] = fields[1]
                elif key == 'END' and len(fields) > 1:
                    if fields[1] == macro_name:
                        macro = None
                    pin = None
    return macros


def def_statements(path, sections):
    """Statements of the named DEF sections, each joined onto one line."""
    result = {name: [] for name in sections}
    units = None
    rows = []
    die = None
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(str(error))
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in sections:
                    section = fields[0]
                elif fields[0] == 'UNITS' and len(fields) >= 4:
                    units = int(fields[3])
                elif fields[0] == 'ROW':
                    rows.append(fields)
                elif fields[0] == 'DIEAREA':
                    die = fields
                continue
            if fields[0] == 'END' and len(fields) > 1 and fields[1] == section and not statement:
                section = None
                continue
            statement.extend(fields)
            if fields[-1] == ';':
                result[section].append(statement)
                statement = []
    if units is None:
        raise CheckError(f'{path} has no UNITS line')
    for name in sections:
        if not result[name]:
            raise CheckError(f'{path} has no {name} section')
    return units, rows, die, result


def read_def(path):
    units, rows, die, sections = def_statements(path, ('COMPONENTS', 'PINS', 'NETS'))

    components = {}
    for fields in sections['COMPONENTS']:
        if fields[0] != '-':
            raise CheckError(f'{path}: component not understood: {" ".join(fields[:8])}')
        entry = {'master': fields[2], 'status': None, 'x': None, 'y': None, 'orient': None, 'halo': None}
        index = 3
        while index < len(fields):
            if fields[index] in ('PLACED', 'FIXED', 'COVER') and fields[index + 1] == '(':
                entry['status'] = fields[index]
                entry['x'] = int(fields[index + 2])
                entry['y'] = int(fields[index + 3])
                entry['orient'] = fields[index + 5]
                index += 6
            elif fields[index] == 'HALO':
                entry['halo'] = tuple(int(value) for value in fields[index + 1:index + 5])
                index += 5
            else:
                index += 1
        components[fields[1]] = entry

    ports = {}
    for fields in sections['PINS']:
        direction = fields[fields.index('DIRECTION') + 1] if 'DIRECTION' in fields else 'INPUT'
        ports[fields[1]] = direction

    # Connections only: the part of each net before its first option
    nets = {}
    pin_net = {}
    net_use = {}
    for fields in sections['NETS']:
        name = fields[1]
        pins = []
        index = 2
        while index < len(fields) and fields[index] == '(':
            pins.append((fields[index + 1], fields[index + 2]))
            index += 4
        nets[name] = pins
        if 'USE' in fields[index:]:
            net_use[name] = fields[index + fields[index:].index('USE') + 1]
        for pin in pins:
            pin_net[pin] = name

    if not rows:
        raise CheckError(f'{path} has no ROW lines')
    return {'units': units, 'rows': rows, 'die': die, 'components': components, 'ports': ports,
            'nets': nets, 'pin_net': pin_net, 'net_use': net_use}


def read_record(path):
    spares = {}
    summary = None
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(str(error))
    with stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            spare = RECORD_LINE.match(line)
            total = SUMMARY_LINE.match(line)
            if spare:
                name, master, x, y, orient, cluster = spare.groups()
                if name in spares:
                    raise CheckError(f'{path}:{number}: {name} listed twice')
                spares[name] = {'master': master, 'x': int(x), 'y': int(y), 'orient': orient,
                                'cluster': int(cluster)}
            elif total:
                summary = (int(total.group(1)), int(total.group(2)))
            else:
                raise CheckError(f'{path}:{number}: line not understood: {line}')
    if not spares:
        raise CheckError(f'{path} lists no spare cell')
    if summary is None:
        raise CheckError(f'{path} has no summary line')
    if summary[1] != len(spares):
        raise CheckError(f'{path} lists {len(spares)} spares, its summary {summary[1]}')
    return spares


def read_netlist(path):
    """Master of each instance of a flat netlist."""
    instance = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
    masters = {}
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(str(error))
    with stream:
        for line in stream:
            match = instance.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'inout'):
                masters[match.group(2)] = match.group(1)
    if not masters:
        raise CheckError(f'{path} holds no cell instance')
    return masters


def read_used(path):
    """Spare lines of an ECO patch file, in file order."""
    used = []
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(str(error))
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0] != 'spare':
                continue
            if len(fields) != 3:
                raise CheckError(f'{path}:{number}: spare line not understood: {line.strip()}')
            used.append((fields[1], fields[2], number))
    if not used:
        raise CheckError(f'{path} has no spare line')
    return used


def read_tied(path):
    """Tie lines of an ECO patch file, and the pins that its break lines name."""
    tied = []
    broken = set()
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(str(error))
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) > 1 and fields[0] == 'break' and '/' in fields[1]:
                broken.add(tuple(fields[1].rsplit('/', 1)))
            if not fields or fields[0] != 'tie':
                continue
            if len(fields) != 4 or fields[2] != 'net' or '/' not in fields[1]:
                raise CheckError(f'{path}:{number}: tie line not understood: {line.strip()}')
            inst, pin = fields[1].rsplit('/', 1)
            tied.append((inst, pin, fields[3], number))
    return tied, broken


def read_free_running(path):
    """Spare flops that must sit on an ungated leaf, with their clock port."""
    flops = []
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(str(error))
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split('#', 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2:
                raise CheckError(f'{path}:{number}: line not understood: {line.strip()}')
            if fields[1] not in CLOCK_PORTS:
                raise CheckError(f'{path}:{number}: {fields[1]} is no clock domain ({", ".join(CLOCK_PORTS)})')
            flops.append((fields[0], fields[1], number))
    if not flops:
        raise CheckError(f'{path} lists no spare flop')
    return flops


def read_dont_touch(path):
    """dont_touch state by (kind, name), and the keys listed more than once."""
    state = {}
    twice = []
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(str(error))
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) != 3 or fields[0] not in ('inst', 'net') or fields[2] not in ('0', '1'):
                raise CheckError(f'{path}:{number}: line not understood: {line.strip()}')
            key = (fields[0], fields[1])
            if key in state:
                twice.append(key)
            state[key] = fields[2] == '1'
    if not state:
        raise CheckError(f'{path} lists no cell or net')
    return state, twice


# ============================================================================
# Geometry
# ============================================================================

def placed_box(entry, macro, units):
    width, height = macro['size']
    if entry['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    x, y = entry['x'], entry['y']
    return (x, y, x + round(width * units), y + round(height * units))


def core_box(rows):
    """Core as the box of the rows; each row's height is the row pitch."""
    ys = sorted({int(row[4]) for row in rows})
    pitch = min((b - a for a, b in zip(ys, ys[1:])), default=0)
    if pitch <= 0:
        raise CheckError('rows give no row pitch')
    llx = min(int(row[3]) for row in rows)
    urx = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows)
    return (llx, ys[0], urx, ys[-1] + pitch)


def area_points(core, blocked, step):
    """Points of the core outside the blocked boxes, on a grid with its edges."""
    llx, lly, urx, ury = core
    columns = math.ceil((urx - llx) / step)
    rows = math.ceil((ury - lly) / step)
    points = []
    for column in range(columns + 1):
        x = llx + (urx - llx) * column / columns
        for row in range(rows + 1):
            y = lly + (ury - lly) * row / rows
            if not any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in blocked):
                points.append((x, y))
    return points


def worst_distance(points, centres):
    worst = (-1.0, None)
    for x, y in points:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if nearest > worst[0]:
            worst = (nearest, (x, y))
    return worst


# ============================================================================
# Checks
# ============================================================================

def lef_files(given):
    if given:
        return given
    kit = os.environ.get('FLOW_HOME')
    if not kit:
        raise CheckError('FLOW_HOME is not set and no --lef given')
    lef_dir = os.path.join(kit, 'platforms', 'asap7', 'lef')
    lefs = [os.path.join(lef_dir, name) for name in KIT_LEFS]
    return lefs + sorted(glob.glob(os.path.join(lef_dir, 'fakeram_*.lef')))


def check(args):
    macros = read_lefs(lef_files(args.lef))
    layout = read_def(args.def_file)
    record = read_record(args.record)
    units = layout['units']
    components = layout['components']
    nets = layout['nets']
    pin_net = layout['pin_net']

    faults = []
    lines = [f'Spare cells of {args.def_file}', f'record  {args.record}']
    if args.used:
        lines.append(f'used    {args.used}')
    if args.dont_touch:
        lines.append(f'dont_touch  {args.dont_touch}')
    if args.free_running:
        lines.append(f'free-running  {args.free_running}')
    lines.append('')

    # Spares that the ECO names
    used = {}
    tied = {}
    if args.used:
        listed = set()
        for name, master, number in read_used(args.used):
            if name in listed:
                faults.append(f'{name} is listed twice in {args.used} (line {number})')
                continue
            listed.add(name)
            if name not in record:
                faults.append(f'{name} of {args.used} (line {number}) is not in the record')
                continue
            used[name] = master

        # A used spare may keep on its tie net only the inputs that a tie line names
        tie_lines, broken = read_tied(args.used)
        for name, pin, net, number in tie_lines:
            if (name, pin) in tied:
                faults.append(f'{name}/{pin} is tied twice in {args.used} (line {number})')
            elif name not in used:
                faults.append(f'{name}/{pin} is tied in {args.used} (line {number}), but {name} is no used spare')
            elif (name, pin) in broken:
                faults.append(f'{name}/{pin} is both tied and broken in {args.used} (line {number})')
            else:
                tied[(name, pin)] = net

    def master_of(name):
        entry = components.get(name)
        if entry is None or entry['master'] not in macros:
            return None
        return macros[entry['master']]

    def drivers(net):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == 'PIN':
                if layout['ports'].get(pin) == 'INPUT':
                    found.append((inst, pin))
                continue
            macro = master_of(inst)
            if macro and macro['pins'].get(pin, {}).get('direction') == 'OUTPUT':
                found.append((inst, pin))
        return found

    def loads(net, source):
        found = []
        for inst, pin in nets.get(net, []):
            if (inst, pin) == source:
                continue
            if inst == 'PIN':
                if layout['ports'].get(pin) == 'OUTPUT':
                    found.append((inst, pin))
                continue
            macro = master_of(inst)
            if macro and macro['pins'].get(pin, {}).get('direction') in ('INPUT', 'INOUT'):
                found.append((inst, pin))
        return found

    def is_register_clock(inst, pin):
        macro = master_of(inst)
        return (macro is not None and not SPARE.match(inst) and
                macro['pins'].get(pin, {}).get('use') == 'CLOCK')

    # Tie nets of the clusters
    tie_nets = {}
    cluster_tie = {}
    for name, want in record.items():
        macro = master_of(name)
        if macro is None or not components[name]['master'].startswith('TIE'):
            continue
        for pin, info in macro['pins'].items():
            net = pin_net.get((name, pin))
            if info['direction'] == 'OUTPUT' and net is not None:
                tie_nets[net] = want['cluster']
                cluster_tie[want['cluster']] = net

    # Presence, master and place
    in_layout = {name for name in components if name.startswith('spare_')}
    for name in sorted(in_layout - set(record)):
        faults.append(f'{name} is in the layout but not in the record')
    for name, want in sorted(record.items()):
        entry = components.get(name)
        if entry is None:
            faults.append(f'{name} is missing from the layout')
            continue
        if entry['master'] != want['master']:
            faults.append(f'{name} is resized: {entry["master"]}, recorded {want["master"]}')
        if (entry['x'], entry['y'], entry['orient']) != (want['x'], want['y'], want['orient']):
            faults.append(f'{name} is moved: ({entry["x"]}, {entry["y"]}) {entry["orient"]}, '
                          f'recorded ({want["x"]}, {want["y"]}) {want["orient"]}')
        if entry['status'] != 'FIXED':
            faults.append(f'{name} is {entry["status"]}, not FIXED')

    # Pins
    flops = 0
    for name in sorted(record):
        macro = master_of(name)
        if macro is None or name in used:
            continue
        tie = components[name]['master'].startswith('TIE')
        for pin, info in sorted(macro['pins'].items()):
            if info['use'] in ('POWER', 'GROUND'):
                continue
            net = pin_net.get((name, pin))
            if info['direction'] == 'OUTPUT':
                if net is None:
                    continue
                users = loads(net, (name, pin))
                if tie:
                    foreign = [user for user in users if not user[0].startswith(
                        f'spare_{SPARE.match(name).group(1)}_')]
                    if foreign:
                        faults.append(f'{name}/{pin} ties {len(foreign)} pin(s) outside its cluster, '
                                      f'such as {foreign[0][0]}/{foreign[0][1]}')
                elif users:
                    faults.append(f'{name}/{pin} is loaded: net {net} drives {users[0][0]}/{users[0][1]}'
                                  f'{" and more" if len(users) > 1 else ""}')
                continue
            if net is None:
                faults.append(f'{name}/{pin} is a floating input: no net')
                continue
            sources = drivers(net)
            if not sources:
                faults.append(f'{name}/{pin} is a floating input: net {net} has no driver')
                continue

            # An ECO must leave the spares that it does not name on their own tie net
            own_tie = cluster_tie.get(record[name]['cluster'])
            if used and info['use'] != 'CLOCK' and net != own_tie:
                faults.append(f'{name}/{pin} is on net {net}, not on the tie net of cluster '
                              f'{record[name]["cluster"]} ({own_tie or "none"})')
            if info['use'] == 'CLOCK':
                flops += 1
                source = sources[0]
                source_master = components.get(source[0], {}).get('master', '')
                clocked = (layout['net_use'].get(net) == 'CLOCK' or
                           any(is_register_clock(inst, other) for inst, other in nets[net]))
                if source_master.startswith('TIE') or not clocked:
                    faults.append(f'{name}/{pin} is on net {net}, which is no driven clock net')

    # Used spares
    used_rows = []
    for name, listed in used.items():
        entry = components.get(name)
        macro = master_of(name)
        if entry is None or macro is None:
            used_rows.append((name, listed, '', '', 'missing'))
            continue
        before = len(faults)
        if listed != entry['master']:
            faults.append(f'{name} is {listed} in {args.used}, {entry["master"]} in the layout')
        registered = any(info['use'] == 'CLOCK' for info in macro['pins'].values())
        inputs = []
        outputs = []
        loaded = 0
        for pin, info in sorted(macro['pins'].items()):
            if info['use'] in ('POWER', 'GROUND'):
                continue
            net = pin_net.get((name, pin))
            if info['direction'] == 'OUTPUT':
                users = loads(net, (name, pin)) if net is not None else []
                outputs.append(f'{pin} {net or "open"} ({len(users)} load{"" if len(users) == 1 else "s"})')
                loaded += bool(users)
                continue
            inputs.append(f'{pin} {net or "open"}')
            if net is None:
                faults.append(f'{name}/{pin} is a floating input: no net')
                continue
            sources = drivers(net)
            if not sources:
                faults.append(f'{name}/{pin} is a floating input: net {net} has no driver')
                continue
            if (name, pin) in tied:
                own_tie = cluster_tie.get(record[name]['cluster'])
                if info['use'] == 'CLOCK':
                    faults.append(f'{name}/{pin} is a clock pin, tied in {args.used}')
                elif tied[(name, pin)] != own_tie:
                    faults.append(f'{name}/{pin} is tied to {tied[(name, pin)]} in {args.used}, not to the tie net '
                                  f'of cluster {record[name]["cluster"]} ({own_tie or "none"})')
                elif net != own_tie:
                    faults.append(f'{name}/{pin} is tied in {args.used}, but on net {net}')
                continue
            if net in tie_nets:
                faults.append(f'{name}/{pin} is used but on tie net {net} of cluster {tie_nets[net]}')
                continue
            if info['use'] == 'CLOCK':
                flops += 1
                source_master = components.get(sources[0][0], {}).get('master', '')
                clocked = (layout['net_use'].get(net) == 'CLOCK' or
                           any(is_register_clock(inst, other) for inst, other in nets[net]))
                if source_master.startswith('TIE') or not clocked:
                    faults.append(f'{name}/{pin} is on net {net}, which is no driven clock net')
            elif registered and pin == 'SE':
                if not any(other == 'SE' and not SPARE.match(inst) for inst, other in nets[net]):
                    faults.append(f'{name}/SE is on net {net}, which reaches no register scan enable')
        if not loaded:
            faults.append(f'{name} is used but drives nothing: '
                          f'{", ".join(outputs) or "no output"}')
        for inst, pin in sorted(tied):
            if inst == name and macro['pins'].get(pin, {}).get('direction') != 'INPUT':
                faults.append(f'{name}/{pin} is tied in {args.used}, but {entry["master"]} has no input {pin}')
        count = len(faults) - before
        used_rows.append((name, listed, ', '.join(inputs), ', '.join(outputs),
                          'pass' if not count else f'{count} fault(s)'))

    # Free-running spare flops
    free_rows = []
    if args.free_running:
        from layout_nets import LayoutError
        from spare_flops import TraceError, trace_clock

        class ClockView:
            def master(self, inst):
                return components[inst]['master']

            def net_of(self, inst, pin):
                return pin_net.get((inst, pin))

            def driver(self, net):
                found = drivers(net)
                if len(found) != 1:
                    raise LayoutError(f'net {net} has {len(found)} drivers')
                return found[0]

        view = ClockView()
        memo = {}
        seen = set()
        for name, domain, number in read_free_running(args.free_running):
            if name in seen:
                faults.append(f'{name} is listed twice in {args.free_running} (line {number})')
                continue
            seen.add(name)
            macro = master_of(name)
            clock_pins = sorted(pin for pin, info in macro['pins'].items() if info['use'] == 'CLOCK') if macro else []
            if name not in record:
                faults.append(f'{name} of {args.free_running} (line {number}) is not in the record')
                free_rows.append((name, domain, '', '', 'not in the record'))
                continue
            if name not in components:
                faults.append(f'{name} of {args.free_running} is missing from the layout')
                free_rows.append((name, domain, '', '', 'missing'))
                continue
            if len(clock_pins) != 1:
                faults.append(f'{name} of {args.free_running} is {components[name]["master"]}, no flop')
                free_rows.append((name, domain, '', '', 'no flop'))
                continue
            pin = clock_pins[0]
            net = pin_net.get((name, pin))
            before = len(faults)
            port, gates, cells = None, [], 0
            if net is None:
                faults.append(f'{name}/{pin} is a floating clock pin: no net')
            else:
                try:
                    port, gates, cells = trace_clock(view, None, net, memo)
                except TraceError as error:
                    faults.append(f'{name}/{pin} on net {net} is traced to no clock port: {error}')
            if port is not None and port != domain:
                faults.append(f'{name}/{pin} on net {net} is clocked from port {port}, '
                              f'listed on {domain} in {args.free_running}')
            if gates:
                more = f', and {len(gates) - 1} more gate(s)' if len(gates) > 1 else ''
                faults.append(f'{name}/{pin} on net {net} is behind clock gate {gates[0]} '
                              f'({components[gates[0]]["master"]}), listed as free-running on {domain}{more}')
            count = len(faults) - before
            free_rows.append((name, domain, f'{pin} {net or "open"}',
                              f'{port or "none"}, {cells} tree cell(s), {len(gates)} gate(s)',
                              'pass' if not count else f'{count} fault(s)'))

    # Netlist
    if args.netlist:
        masters = read_netlist(args.netlist)
        for name, want in sorted(record.items()):
            if masters.get(name) is None:
                faults.append(f'{name} is missing from {args.netlist}')
            elif masters[name] != components.get(name, {}).get('master', want['master']):
                faults.append(f'{name} is {masters[name]} in {args.netlist}, '
                              f'{components.get(name, {}).get("master")} in the layout')

    # Clusters
    clusters = {}
    for name in sorted(in_layout & set(record)):
        number, kind = SPARE.match(name).groups()
        clusters.setdefault(int(number), []).append((kind, name))
    for name, want in record.items():
        match = SPARE.match(name)
        if match is None or int(match.group(1)) != want['cluster']:
            faults.append(f'{name} is recorded in cluster {want["cluster"]}, which its name does not give')
    if not clusters:
        raise CheckError('no spare cell of the record is in the layout')
    kind_sets = {}
    for number, members in clusters.items():
        kind_sets.setdefault(' '.join(sorted(kind for kind, name in members)), []).append(number)
    recorded_kinds = {}
    for name in record:
        number, kind = SPARE.match(name).groups() if SPARE.match(name) else (None, None)
        if number is not None:
            recorded_kinds.setdefault(int(number), set()).add(kind)
    for number, kinds in sorted(recorded_kinds.items()):
        have = {kind for kind, name in clusters.get(number, [])}
        if have != kinds:
            faults.append(f'cluster {number} holds {" ".join(sorted(have)) or "nothing"}, '
                          f'recorded {" ".join(sorted(kinds))}')

    # Distance from the standard-cell area
    core = core_box(layout['rows'])
    blocked = []
    for name, entry in components.items():
        macro = macros.get(entry['master'])
        if macro is None:
            raise CheckError(f'{entry["master"]} of {name} is in no LEF read')
        if macro['class'] == 'BLOCK':
            if entry['x'] is None:
                faults.append(f'macro {name} is not placed')
                continue
            llx, lly, urx, ury = placed_box(entry, macro, units)
            left, bottom, right, top = entry['halo'] or (0, 0, 0, 0)
            llx, lly, urx, ury = llx - left, lly - bottom, urx + right, ury + top
            strip = EDGE_STRIP * units
            llx = core[0] if llx - core[0] < strip else llx
            lly = core[1] if lly - core[1] < strip else lly
            urx = core[2] if core[2] - urx < strip else urx
            ury = core[3] if core[3] - ury < strip else ury
            blocked.append((llx, lly, urx, ury))
    def centre_of(names):
        xs = []
        ys = []
        for name in names:
            llx, lly, urx, ury = placed_box(components[name], macros[components[name]['master']], units)
            xs.append((llx + urx) / 2)
            ys.append((lly + ury) / 2)
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    centres = [centre_of([name for kind, name in members]) for number, members in sorted(clusters.items())]
    points = area_points(core, blocked, SAMPLE_STEP * units)
    worst, where = worst_distance(points, centres)
    worst /= units
    if worst > args.max_distance:
        faults.append(f'the point ({where[0] / units:.2f}, {where[1] / units:.2f}) um of the standard-cell area '
                      f'is {worst:.2f} um from the nearest cluster, above {args.max_distance} um')

    # The same over the spares still free, for information only
    if used:
        free_centres = []
        for number, members in sorted(clusters.items()):
            free = [name for kind, name in members if name not in used]
            if free:
                free_centres.append(centre_of(free))
        worst_free, where_free = worst_distance(points, free_centres)
        worst_free /= units

    # dont_touch
    if args.dont_touch:
        state, twice = read_dont_touch(args.dont_touch)
        wanted = [('inst', name) for name in sorted(record)] + [('net', net) for net in sorted(tie_nets)]
        for kind, name in twice:
            faults.append(f'{kind} {name} is listed more than once in {args.dont_touch}')
        for kind, name in wanted:
            role = ', used by the ECO' if name in used else ''
            if (kind, name) not in state:
                faults.append(f'{kind} {name} has no dont_touch entry in {args.dont_touch}{role}')
            elif not state[(kind, name)]:
                faults.append(f'{kind} {name} is not dont_touch (0 in {args.dont_touch}){role}')
        for kind, name in sorted(set(state) - set(wanted)):
            faults.append(f'{kind} {name} of {args.dont_touch} is no spare cell or spare tie net of the layout')
        kept = sum(1 for key in wanted if state.get(key))

    # Report
    lines.append(f'{len(clusters)} clusters, {len(in_layout)} spare cells, {flops} spare flops')
    for kinds, numbers in sorted(kind_sets.items()):
        lines.append(f'  {len(numbers):3d} cluster(s) of {len(kinds.split())} cells: {kinds}')
    lines.append(f'core ({core[0] / units:.3f}, {core[1] / units:.3f}) to ({core[2] / units:.3f}, {core[3] / units:.3f}) um, '
                 f'{len(blocked)} SRAMs with their halos (and strips under {EDGE_STRIP} um to the core edge) left out')
    lines.append(f'worst distance {worst:.2f} um to the nearest cluster centre at '
                 f'({where[0] / units:.2f}, {where[1] / units:.2f}) um, bound {args.max_distance} um, '
                 f'{len(points)} points on a {SAMPLE_STEP} um grid')
    if used:
        lines.append(f'worst distance {worst_free:.2f} um over the unused spares ({len(free_centres)} clusters) at '
                     f'({where_free[0] / units:.2f}, {where_free[1] / units:.2f}) um, '
                     f'{"above" if worst_free > args.max_distance else "within"} the bound, for information')
        lines.append('')
        lines.append(f'The ECO uses {len(used_rows)} of the {len(record)} spares:')
        table = [('instance', 'master', 'inputs', 'output', 'result')] + used_rows
        widths = [max(len(row[column]) for row in table) for column in range(4)]
        for row in table:
            lines.append('  ' + '  '.join(f'{row[column]:<{widths[column]}}' for column in range(4)) + f'  {row[4]}')
    if args.dont_touch:
        lines.append(f'dont_touch set on {kept} of {len(wanted)}: {len(record)} spare cells and {len(tie_nets)} tie nets')
    if args.free_running:
        lines.append('')
        lines.append(f'{len(free_rows)} spare flop(s) listed as free-running, each traced from its clock pin '
                     f'through buffers and inverters to the clock port:')
        table = [('instance', 'domain', 'clock', 'trace', 'result')] + free_rows
        widths = [max(len(row[column]) for row in table) for column in range(4)]
        for row in table:
            lines.append('  ' + '  '.join(f'{row[column]:<{widths[column]}}' for column in range(4)) + f'  {row[4]}')
    lines.append('')
    for fault in faults:
        lines.append(f'FAIL {fault}')
    free_note = f', {len(free_rows)} listed flop(s) on ungated leaves of their own clock' if args.free_running else ''
    if faults:
        lines.append(f'spare-check: FAIL, {len(faults)} fault(s)')
    elif used:
        tied_note = f' ({len(tied)} input(s) tied as listed)' if tied else ''
        lines.append(f'spare-check: PASS, {len(record)} spares as recorded, {len(used)} used and connected{tied_note}, '
                     f'{len(record) - len(used)} unused with inputs tied and outputs unloaded'
                     f'{", dont_touch set" if args.dont_touch else ""}{free_note}')
    else:
        lines.append(f'spare-check: PASS, {len(record)} spares as recorded, inputs driven, outputs unloaded'
                     f'{", dont_touch set" if args.dont_touch else ""}{free_note}')
    return lines, not faults


def main():
    parser = argparse.ArgumentParser(description='Spare cells of a layout against their record')
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('record', metavar='RECORD')
    parser.add_argument('--netlist')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--max-distance', type=float, default=15.0)
    parser.add_argument('--used', metavar='PATCH')
    parser.add_argument('--dont-touch', metavar='REPORT')
    parser.add_argument('--free-running', metavar='LIST')
    parser.add_argument('--report')
    args = parser.parse_args()
    try:
        lines, passed = check(args)
    except CheckError as error:
        lines, passed = [f'spare-check: FAIL, {error}'], False
    text = '\n'.join(lines) + '\n'
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, 'w') as stream:
            stream.write(text)
    sys.stdout.write(text)
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
