#!/usr/bin/env python3
"""Self-test of scripts/scan_shift.py: one broken chain must fail in simulation, and only that chain."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, 'scripts/scan_shift.py')


def chain_flops(path, index):
    flops, inside = [], False
    for line in open(path):
        if line.startswith('chain '):
            inside = line.split()[1] == str(index)
        elif inside and line.strip():
            flops.append(line.strip())
    return flops


def instance_span(text, name):
    """Start and end of one instance statement, found by its odb name."""
    plain = re.sub(r'\\(.)', r'\1', name)
    for pattern in (re.escape('\\' + plain) + r'\s+\(', r'(?<=\s)' + re.escape(plain) + r'\s+\('):
        match = re.search(pattern, text)
        if match:
            return match.start(), text.index(';', match.end())
    raise SystemExit(f'{plain} not found in the netlist')


# Two flops of one chain trade their SI nets, which cuts the chain short
# and closes the flops between them into a loop.
def swap_scan_inputs(netlist, chains, chain, out):
    flops = chain_flops(chains, chain)
    first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
    text = open(netlist).read()
    spans = sorted([instance_span(text, first), instance_span(text, second)])
    nets = []
    for start, end in spans:
        match = re.search(r'\.SI\(([^()]*)\)', text[start:end])
        if not match:
            raise SystemExit('no SI pin in a listed flop')
        nets.append((start + match.start(1), start + match.end(1), match.group(1)))
    (start0, end0, net0), (start1, end1, net1) = nets
    text = text[:start0] + net1 + text[end0:start1] + net0 + text[end1:]
    path = os.path.join(out, 'swapped.v')
    open(path, 'w').write(text)
    print(f'swap: SI of {first} and {second} in chain {chain} ({net0} and {net1})')
    return path, chains


# The list leaves out the chain's last flop, so it is one short of the netlist
def short_list(netlist, chains, chain, out):
    lines = open(chains).readlines()
    header = [index for index, line in enumerate(lines) if line.startswith(f'chain {chain} ')][0]
    last = header + 1
    while last + 1 < len(lines) and not lines[last + 1].startswith('chain '):
        last += 1
    fields = lines[header].split()
    fields[5] = str(int(fields[5]) - 1)
    lines[header] = ' '.join(fields) + '\n'
    print(f'short list: chain {chain} without {lines[last].strip()}')
    del lines[last]
    path = os.path.join(out, 'short_chains.txt')
    open(path, 'w').writelines(lines)
    return netlist, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--simulator', default='icarus')
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    cases = [('swap', swap_scan_inputs, 3), ('short', short_list, 5)]
    runs = []
    for name, make, chain in cases:
        folder = os.path.join(options.out, name)
        os.makedirs(folder, exist_ok=True)
        netlist, chains = make(options.netlist, options.chains, chain, folder)
        log = open(os.path.join(folder, 'scan_shift.log'), 'w')
        command = [sys.executable, SCRIPT, '--netlist', netlist, '--chains', chains, '--out', folder,
                   '--simulator', options.simulator]
        runs.append((name, chain, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))

    failures = 0
    for name, chain, log, process in runs:
        code = process.wait()
        log.close()
        text = open(log.name).read()
        rows = {int(row[0]): int(row[1]) for row in re.findall(r'^\s*(\d+) \S+\s+\d+\s+\d+ \S+\s+\d+\s+(\d+)', text, re.M)}
        broken = rows.get(chain, 0)
        others = sum(count for index, count in rows.items() if index != chain)
        expected = code == 1 and 'SCAN SHIFT FAIL' in text and len(rows) == 16 and broken > 0 and others == 0
        print(f'{name}: exit {code}, {broken} mismatches in chain {chain}, {others} in the other chains: '
              + ('failed as it must' if expected else f'NOT AS EXPECTED, log in {log.name}'))
        failures += not expected
    print('SCAN SHIFT SELFTEST ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
