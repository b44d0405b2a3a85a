#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_lengths.py  Chain lengths for the scan shift testbench
# ----------------------------------------------------------------------------

# The flow's chain report gives the lengths. It is held against the
# netlist's own count of scan flops and lockup latches before the testbench
# gets them as plusargs. Spare flops (instances named spare_*) stay off the
# chains and are left out of that count.

import re
import sys

CHAINS = 8
CHAIN_LINE = re.compile(r'^chain\s+(\d+)\s+(\d+)\s+flops\b')
LOCKUP_LINE = re.compile(r'^lockup latches\s+(\d+)\s*$')
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s*\(')
SPARE_PREFIX = 'spare_'


def fail(message):
    print(f'scan-lengths: {message}', file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail('usage: scan_lengths.py CHAIN_REPORT NETLIST PLUSARGS_FILE')
    report_file, netlist_file, plusargs_file = sys.argv[1:]

    # Chain report
    lengths = {}
    lockups = None
    try:
        with open(report_file) as stream:
            for number, line in enumerate(stream, 1):
                line = line.strip()
                if not line:
                    continue
                chain = CHAIN_LINE.match(line)
                lockup = LOCKUP_LINE.match(line)
                if chain:
                    index = int(chain.group(1))
                    if index in lengths:
                        fail(f'{report_file}:{number}: chain {index} listed twice')
                    lengths[index] = int(chain.group(2))
                elif lockup:
                    lockups = int(lockup.group(1))
                else:
                    fail(f'{report_file}:{number}: line not understood: {line}')
    except OSError as error:
        fail(str(error))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f'{report_file} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}')
    if lockups is None:
        fail(f'{report_file} gives no lockup latch count')

    # Scan flops and latches of the netlist
    scan_flops = 0
    spare_flops = 0
    latches = 0
    try:
        with open(netlist_file) as stream:
            for line in stream:
                instance = INSTANCE.match(line)
                if not instance:
                    continue
                if instance.group(1).startswith('SDFH') and instance.group(2).startswith(SPARE_PREFIX):
                    spare_flops += 1
                elif instance.group(1).startswith('SDFH'):
                    scan_flops += 1
                elif instance.group(1).startswith('DLL'):
                    latches += 1
    except OSError as error:
        fail(str(error))
    if scan_flops != sum(lengths.values()):
        fail(f'{netlist_file} has {scan_flops} scan flops, the chains {sum(lengths.values())}')
    if latches != lockups:
        fail(f'{netlist_file} has {latches} DLL latches, the report {lockups} lockup latches')

    with open(plusargs_file, 'w') as stream:
        for index in range(CHAINS):
            stream.write(f'+chain_length_{index}={lengths[index]}\n')
    spares = f', {spare_flops} spare flop(s) left out' if spare_flops else ''
    print(f'scan-lengths: {CHAINS} chains, {scan_flops} scan flops, {lockups} lockup latch(es){spares}')


if __name__ == '__main__':
    main()
