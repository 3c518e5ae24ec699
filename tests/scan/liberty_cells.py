#!/usr/bin/env python3
"""Zero-delay Verilog models of the ASAP7 standard cells and empty macro shells, from Liberty."""
import argparse
import gzip
import os
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    root = Group('root', '')
    stack = [root]
    with opener(path, 'rt') as file:
        for line in file:
            match = GROUP.match(line)
            if match:
                group = Group(match.group(1), match.group(2).strip().strip('"'))
                stack[-1].children.append(group)
                stack.append(group)
            else:
                match = ATTRIBUTE.match(line)
                if match:
                    stack[-1].attributes[match.group(1)] = match.group(2).strip('"').strip()
                if '{' in line:
                    raise SystemExit(f'{path}: unparsed group line: {line.strip()}')
            for _ in range(line.count('}')):
                stack.pop()
    if len(stack) != 1:
        raise SystemExit(f'{path}: unbalanced braces')
    return root.children[0]


# Liberty and Verilog share the precedence of NOT, AND and OR
def expression(text):
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r"(\w+)'", r'~\1', text)
    if re.search(r"[^\w\s~&|^()]", text):
        raise SystemExit(f'unsupported function: {text}')
    text = re.sub(r'\b1\b', "1'b1", text)
    return re.sub(r'\b0\b', "1'b0", text)


def cell_model(cell):
    inputs, outputs, lines = [], [], []
    states = {}
    for pin in cell.find('pin'):
        direction = pin.attributes.get('direction')
        if direction == 'input':
            inputs.append(pin.name)
        elif direction == 'output':
            outputs.append(pin)
        elif direction != 'internal':
            raise SystemExit(f'{cell.name}: pin {pin.name} is {direction}')

    # Flip-flops
    for flop in cell.find('ff'):
        state, inverse = [name.strip() for name in flop.name.split(',')]
        states[state] = inverse
        clock = expression(flop.attributes['clocked_on'])
        data = expression(flop.attributes['next_state'])
        clear = flop.attributes.get('clear')
        preset = flop.attributes.get('preset')
        lines.append(f'  wire {state}_clock = {clock};')
        events = [f'posedge {state}_clock']
        body = []
        if clear:
            lines.append(f'  wire {state}_clear = {expression(clear)};')
            events.append(f'posedge {state}_clear')
        if clear and preset:
            both = {'L': "1'b0", 'H': "1'b1"}.get(flop.attributes.get('clear_preset_var1'))
            if both is None:
                raise SystemExit(f'{cell.name}: clear and preset without clear_preset_var1')
            body.append(f'if ({state}_clear && {state}_preset) {state} <= {both};')
        if clear:
            body.append(f'if ({state}_clear) {state} <= 1\'b0;')
        if preset:
            lines.append(f'  wire {state}_preset = {expression(preset)};')
            events.append(f'posedge {state}_preset')
            body.append(f'if ({state}_preset) {state} <= 1\'b1;')
        body.append(f'{state} <= {data};')
        lines.append(f'  always @({" or ".join(events)})')
        lines.append('    ' + '\n    else '.join(body))
        if clear and preset:
            # Releasing one of the two while the other is held must let the other win
            lines.append(f'  always @(negedge {state}_clear)')
            lines.append(f'    if ({state}_preset) {state} <= 1\'b1;')
            lines.append(f'  always @(negedge {state}_preset)')
            lines.append(f'    if ({state}_clear) {state} <= 1\'b0;')

    # Latches
    for latch in cell.find('latch'):
        state, inverse = [name.strip() for name in latch.name.split(',')]
        states[state] = inverse
        enable = expression(latch.attributes['enable'])
        data = expression(latch.attributes['data_in'])
        if 'clear' in latch.attributes or 'preset' in latch.attributes:
            raise SystemExit(f'{cell.name}: latch with clear or preset')
        lines.append(f'  always @*')
        lines.append(f'    if ({enable}) {state} <= {data};')

    # Clock gates: the statetable is taken as read from the gate's type
    style = cell.attributes.get('clock_gating_integrated_cell')
    if style:
        if style != 'latch_posedge_precontrol':
            raise SystemExit(f'{cell.name}: clock gate {style}')
        pins = {pin.name: pin.attributes for pin in cell.find('pin')}
        clock = [name for name, attributes in pins.items() if attributes.get('clock_gate_clock_pin') == 'true']
        enables = [name for name, attributes in pins.items()
                   if attributes.get('clock_gate_enable_pin') == 'true' or attributes.get('clock_gate_test_pin') == 'true']
        internal = [name for name, attributes in pins.items() if attributes.get('direction') == 'internal']
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise SystemExit(f'{cell.name}: clock gate pins not recognised')
        states[internal[0]] = None
        lines.append(f'  always @*')
        lines.append(f'    if (!{clock[0]}) {internal[0]} <= {" | ".join(enables)};')
    elif cell.find('statetable'):
        raise SystemExit(f'{cell.name}: statetable outside a clock gate')

    for pin in outputs:
        function = pin.attributes.get('function') or pin.attributes.get('state_function')
        if function is None:
            raise SystemExit(f'{cell.name}: output {pin.name} has no function')
        lines.append(f'  assign {pin.name} = {expression(function)};')

    declarations = [f'  output {pin.name};' for pin in outputs] + [f'  input {name};' for name in inputs]
    for state, inverse in states.items():
        declarations.append(f'  reg {state};')
        if inverse:
            declarations.append(f'  wire {inverse} = ~{state};')
    ports = ', '.join([pin.name for pin in outputs] + inputs)
    return '\n'.join([f'module {cell.name} ({ports});'] + declarations + lines + ['endmodule', ''])


def macro_shell(library, cell):
    widths = {}
    for kind in library.find('type'):
        widths[kind.name] = (int(kind.attributes['bit_from']), int(kind.attributes['bit_to']))
    ports = []
    for pin in cell.find('pin'):
        ports.append(f'  {pin.attributes["direction"]} {pin.name};')
    for bus in cell.find('bus'):
        high, low = widths[bus.attributes['bus_type']]
        ports.append(f'  {bus.attributes["direction"]} [{high}:{low}] {bus.name};')
    names = [pin.name for pin in cell.find('pin')] + [bus.name for bus in cell.find('bus')]
    return '\n'.join([f'module {cell.name} ({", ".join(names)});'] + ports + ['endmodule', ''])


def physical_cells(path):
    """Names of LEF macros whose pins are all supplies."""
    names, macro, signal = [], None, False
    pin, use = None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            macro, signal = words[1], False
        elif words[0] == 'PIN' and macro:
            pin, use = words[1], 'SIGNAL'
        elif words[0] == 'USE' and pin:
            use = words[1].rstrip(';')
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            signal |= use not in ('POWER', 'GROUND')
            pin = None
        elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
            if not signal:
                names.append(macro)
            macro = None
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cells', nargs='+', required=True, help='standard-cell Liberty files')
    parser.add_argument('--macros', nargs='*', default=[], help='macro Liberty files, written as empty shells')
    parser.add_argument('--lefs', nargs='*', default=[], help='cell LEFs, whose supply-only cells get empty modules')
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    modules = {}
    for path in options.cells:
        library = read_liberty(path)
        for cell in library.find('cell'):
            if cell.name not in modules and cell.find('pin'):
                modules[cell.name] = cell_model(cell)
            elif cell.name not in modules:
                modules[cell.name] = f'module {cell.name} ();\nendmodule\n'
    for path in options.macros:
        library = read_liberty(path)
        for cell in library.find('cell'):
            modules[cell.name] = macro_shell(library, cell)

    for path in options.lefs:
        for name in physical_cells(path):
            modules.setdefault(name, f'module {name} ();\nendmodule\n')

    with open(options.output, 'w') as file:
        file.write('// Generated by tests/scan/liberty_cells.py (make scan-models) from the kit files below\n')
        for path in options.cells + options.macros + options.lefs:
            file.write(f'//   {os.path.basename(path)}\n')
        file.write('`timescale 1ns/1ps\n\n')
        for name in sorted(modules):
            file.write(modules[name] + '\n')
    print(f'{len(modules)} models written to {options.output}', file=sys.stderr)


if __name__ == '__main__':
    main()
