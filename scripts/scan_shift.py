#!/usr/bin/env python3
"""Scan shift simulation of a cic netlist through every chain of its chain list."""
import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = os.path.join(ROOT, 'tests/scan/asap7_cells.v')
BENCH = os.path.join(ROOT, 'tests/scan/scan_shift_tb.v')
PORTS = 16

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def read_chains(path):
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith('#'):
                continue
            header = re.match(r'^chain (\d+) (\S+) (\S+) (\S+) (\d+)\s*$', line)
            flop = re.match(r'^\s+(\S+)\s*$', line)
            if header:
                index, scan_in, scan_out, clock, count = header.groups()
                chains.append({'index': int(index), 'scan_in': scan_in, 'scan_out': scan_out,
                               'clock': clock, 'count': int(count), 'flops': []})
            elif flop and chains:
                chains[-1]['flops'].append(re.sub(r'\\(.)', r'\1', flop.group(1)))
            else:
                raise SystemExit(f'{path}:{number}: unparsed line: {line.rstrip()}')
    return chains


def read_models(path):
    """Pin directions of every model, and which models are buffers or inverters."""
    pins, followers = {}, {}
    text = open(path).read()
    for match in re.finditer(r'^module (\w+) \((.*?)\);\n(.*?)^endmodule', text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        directions = {}
        for kind, pin in re.findall(r'^\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+);', body, re.M):
            directions[pin] = kind
        pins[name] = directions
        inputs = [pin for pin, kind in directions.items() if kind == 'input']
        outputs = [pin for pin, kind in directions.items() if kind == 'output']
        single = re.fullmatch(r'\s*(?:(?:input|output) \w+;\s*)+assign (\w+) = (~?)\(?(\w+)\)?;\s*', body)
        if len(inputs) == 1 and len(outputs) == 1 and single and single.group(3) == inputs[0]:
            followers[name] = (inputs[0], outputs[0], single.group(2) == '~')
    return pins, followers


def net_name(tokens):
    """A connection that is a single bit of a net, or None."""
    if len(tokens) == 1 and tokens[0][0] == 'net':
        return tokens[0][1]
    if len(tokens) == 4 and tokens[0][0] == 'net' and [token[1] for token in tokens[1:4:2]] == ['[', ']']:
        return f'{tokens[0][1]}[{tokens[2][1]}]'
    return None


def read_netlist(path, top):
    tokens = []
    for match in TOKEN.finditer(open(path).read()):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            tokens.append(('net', escaped))
        elif word is not None:
            tokens.append(('net', word))
        elif number is not None:
            tokens.append(('number', number))
        else:
            tokens.append(('symbol', other))

    position = 0
    while position < len(tokens) and not (tokens[position][1] == 'module' and tokens[position + 1][1] == top):
        position += 1
    if position == len(tokens):
        raise SystemExit(f'{path}: no module {top}')
    while tokens[position][1] != ';':
        position += 1
    position += 1

    ports, instances, aliases = {}, {}, {}
    while tokens[position][1] != 'endmodule':
        word = tokens[position][1]
        if word in ('input', 'output', 'inout', 'wire'):
            end = position
            while tokens[end][1] != ';':
                end += 1
            names = [token[1] for token in tokens[position + 1:end] if token[0] == 'net']
            if word != 'wire':
                span = tokens[position + 1:end]
                if len(span) > 1 and span[0][1] == '[':
                    high, low = int(span[1][1]), int(span[3][1])
                    for name in names:
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f'{name}[{bit}]'] = word
                else:
                    for name in names:
                        ports[name] = word
            position = end + 1
        elif word == 'assign':
            end = position
            while tokens[end][1] != ';':
                end += 1
            equals = [index for index in range(position, end) if tokens[index][1] == '='][0]
            left = net_name(tokens[position + 1:equals])
            right = net_name(tokens[equals + 1:end])
            if left is None or right is None:
                raise SystemExit(f'{path}: unsupported assign near {left}')
            aliases[left] = right
            position = end + 1
        else:
            cell, name = word, tokens[position + 1][1]
            if tokens[position + 2][1] != '(':
                raise SystemExit(f'{path}: unparsed statement at {cell} {name}')
            position += 3
            connections = {}
            while tokens[position][1] != ')':
                if tokens[position][1] == ',':
                    position += 1
                    continue
                if tokens[position][1] != '.':
                    raise SystemExit(f'{path}: {name}: positional connections are not supported')
                pin = tokens[position + 1][1]
                position += 3
                depth, start = 1, position
                while depth:
                    depth += {'(': 1, ')': -1}.get(tokens[position][1], 0)
                    position += 1
                connections[pin] = net_name(tokens[start:position - 1])
            if tokens[position + 1][1] != ';':
                raise SystemExit(f'{path}: {name}: missing semicolon')
            position += 2
            instances[name] = (cell, connections)
    return ports, instances, aliases


def trace_chains(chains, ports, instances, aliases, pins, followers):
    """Follow every link back through buffers and inverters; count the inverting stages."""
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if net is not None and pins.get(cell, {}).get(pin) == 'output':
                drivers[net] = (name, pin)

    def source(net):
        inverters = 0
        while True:
            net = aliases.get(net, net)
            if ports.get(net) == 'input':
                return net, inverters
            if net not in drivers:
                return f'undriven net {net}', inverters
            name, pin = drivers[net]
            cell = instances[name][0]
            if cell not in followers:
                return f'{name}/{pin}', inverters
            input_pin, _, inverting = followers[cell]
            inverters += inverting
            net = instances[name][1].get(input_pin)

    problems = []
    for chain in chains:
        label = f'chain {chain["index"]}'
        flops = chain['flops']
        if chain['count'] != len(flops):
            problems.append(f'{label}: header gives {chain["count"]} flops, the list {len(flops)}')
        if not 0 <= chain['index'] < PORTS or chain['scan_in'] != f'scan_in[{chain["index"]}]' \
                or chain['scan_out'] != f'scan_out[{chain["index"]}]':
            problems.append(f'{label}: ports {chain["scan_in"]} and {chain["scan_out"]} do not match the bench')
        stages = 0
        expected = chain['scan_in']
        for flop in flops:
            if flop not in instances:
                problems.append(f'{label}: {flop} is not in the netlist')
                expected = None
                continue
            cell, connections = instances[flop]
            if not {'SI', 'SE', 'CLK'} <= set(pins.get(cell, {})):
                problems.append(f'{label}: {flop} is a {cell}, not a scan flop')
            found, inverters = source(connections.get('SI'))
            if expected is not None and found != expected:
                problems.append(f'{label}: SI of {flop} comes from {found}, not {expected}')
            stages += inverters
            output = 'QN' if 'QN' in connections else 'Q'
            stages += output == 'QN'
            expected = f'{flop}/{output}'
        found, inverters = source(chain['scan_out'])
        if expected is not None and found != expected:
            problems.append(f'{label}: {chain["scan_out"]} comes from {found}, not {expected}')
        chain['stages'] = stages + inverters
    return problems


def patterns(chains, seed):
    """Walking one, walking zero and random bits per chain, longer than the longest chain."""
    longest = max(len(chain['flops']) for chain in chains)
    walk = longest + 16
    streams = {}
    for chain in chains:
        index = chain['index']
        generator = random.Random(seed * 1000 + index)
        one = [0] * walk
        one[4 + index] = 1
        zero = [1] * walk
        zero[4 + index] = 0
        noise = [generator.randrange(2) for _ in range(2 * longest + 16)]
        streams[index] = one + zero + noise
    cycles = len(next(iter(streams.values()))) + longest
    for index, stream in streams.items():
        generator = random.Random(seed * 1000 + PORTS + index)
        stream.extend(generator.randrange(2) for _ in range(cycles - len(stream)))
    return streams, cycles


def simulate(simulator, netlist, out, cycles, threads):
    stimulus = os.path.join(out, 'stimulus.txt')
    trace = os.path.join(out, 'trace.txt')
    plusargs = [f'+cycles={cycles}', f'+stimulus={stimulus}', f'+trace={trace}']
    log = open(os.path.join(out, 'simulation.log'), 'w')
    if os.path.exists(trace):
        os.remove(trace)
    if simulator == 'icarus':
        image = os.path.join(out, 'scan_shift.vvp')
        build = ['iverilog', '-g2005', '-s', 'scan_shift_tb', '-o', image, BENCH, MODELS, netlist]
        run = ['vvp', '-n', image] + plusargs
    else:
        folder = os.path.join(out, 'verilator')
        build = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                 '--x-assign', 'unique', '--x-initial', 'unique', '-O1',
                 '--top-module', 'scan_shift_tb', '--Mdir', folder, '-j', str(threads),
                 '--build-jobs', str(threads), BENCH, MODELS, netlist]
        run = [os.path.join(folder, 'Vscan_shift_tb'), '+verilator+rand+reset+2'] + plusargs
    for step in (build, run):
        log.write('$ ' + ' '.join(step) + '\n')
        log.flush()
        try:
            result = subprocess.run(step, stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise SystemExit(f'{step[0]} is not installed')
        if result.returncode:
            log.close()
            raise SystemExit(f'{step[0]} failed (exit {result.returncode}), log in {log.name}')
    log.close()
    if not os.path.exists(trace):
        raise SystemExit(f'the bench wrote no trace, log in {log.name}')
    return [line.strip() for line in open(trace)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--out', required=True, help='folder for the stimulus, trace and logs')
    parser.add_argument('--simulator', choices=['icarus', 'verilator'], default='icarus')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--top', default='cic')
    options = parser.parse_args()
    for path in (options.netlist, options.chains, MODELS, BENCH):
        if not os.path.isfile(path):
            raise SystemExit(f'{path} not found')
    os.makedirs(options.out, exist_ok=True)
    start = time.time()

    # Structure
    chains = read_chains(options.chains)
    if not chains:
        raise SystemExit(f'{options.chains}: no chains')
    pins, followers = read_models(MODELS)
    ports, instances, aliases = read_netlist(options.netlist, options.top)
    missing = sorted({cell for cell, _ in instances.values() if cell not in pins})
    if missing:
        raise SystemExit(f'no model for {", ".join(missing)}')
    problems = trace_chains(chains, ports, instances, aliases, pins, followers)
    listed = sum(len(chain['flops']) for chain in chains)
    scan_flops = sum(1 for cell, _ in instances.values() if 'SI' in pins[cell])
    if listed != scan_flops or len({flop for chain in chains for flop in chain['flops']}) != listed:
        problems.append(f'{listed} flops listed, {scan_flops} scan flops in the netlist')
    parsed = time.time()

    # Stimulus and simulation
    streams, cycles = patterns(chains, options.seed)
    with open(os.path.join(options.out, 'stimulus.txt'), 'w') as file:
        for cycle in range(cycles):
            file.write(''.join(str(streams[index][cycle]) if index in streams else '0'
                               for index in reversed(range(PORTS))) + '\n')
    trace = simulate(options.simulator, options.netlist, options.out, cycles, options.threads)
    if len(trace) != cycles or any(len(line) != PORTS for line in trace):
        raise SystemExit(f'trace has {len(trace)} lines for {cycles} cycles')
    simulated = time.time()

    # Compare: the bit taken at cycle k leaves the chain at cycle k + length
    failed = bool(problems)
    rows = []
    for chain in chains:
        index, length = chain['index'], len(chain['flops'])
        invert = chain['stages'] % 2
        mismatches, first = 0, None
        for cycle in range(length, cycles):
            expected = str(streams[index][cycle - length] ^ invert)
            seen = trace[cycle][PORTS - 1 - index]
            if seen != expected:
                mismatches += 1
                if first is None:
                    first = f'cycle {cycle} gave {seen} for {expected}'
        failed |= mismatches > 0
        rows.append((index, chain['clock'], length, chain['stages'], 'inverted' if invert else 'true',
                     cycles - length, mismatches, first or ''))

    print(f'scan shift: {options.netlist}, {len(chains)} chains, {listed} flops, {cycles} cycles at 10 ns, '
          f'{options.simulator}')
    print(f'{"chain":>5} {"clock":<9} {"length":>6} {"inverting":>9} {"scan_out":<8} {"checked":>7} {"mismatch":>8}  first')
    for row in rows:
        print(f'{row[0]:>5} {row[1]:<9} {row[2]:>6} {row[3]:>9} {row[4]:<8} {row[5]:>7} {row[6]:>8}  {row[7]}')
    for problem in problems:
        print(f'structure: {problem}')
    print(f'time: {parsed - start:.1f} s netlist, {simulated - parsed:.1f} s simulation')
    print('SCAN SHIFT ' + ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
