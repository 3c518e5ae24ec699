#!/usr/bin/env python3
"""Compare the generated cell models with the kit's own Verilog models (RVT only) in Icarus."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODELS = os.path.join(ROOT, 'tests/scan/asap7_cells.v')
KIT = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/verilog/stdcell')

# Combinational cells take every input vector. Sequential cells take random
# single-input toggles, 5 ns apart so that no timing check fires, and are
# compared wherever the kit's model is not X.
STEPS = 4000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    kit_files = sorted(os.path.join(KIT, name) for name in os.listdir(KIT) if '_RVT_' in name)
    kit_cells = set()
    for path in kit_files:
        kit_cells |= set(re.findall(r'^\s*module (\w+)', open(path).read(), re.M))
    text = open(MODELS).read()
    cells = re.findall(r'^module (\w+_ASAP7_75t_(?:L|R|SL)) \((.*?)\);\n(.*?)^endmodule', text, re.M | re.S)

    models = ['`timescale 1ns/1ps']
    bench = ['`timescale 1ns/1ps', 'module compare_models;', '  integer errors = 0;', '  integer cells = 0;']
    for name, ports, body in cells:
        inputs = re.findall(r'input (\w+);', body)
        outputs = re.findall(r'output (\w+);', body)
        # The flavours share their functions, so L and SL are held against RVT
        kit_name = re.sub(r'_(L|SL)$', '_R', name)
        if kit_name not in kit_cells or not inputs:
            continue
        models.append(f'module generated_{name} ({ports});\n{body}endmodule')
        width = len(inputs)
        connect = lambda side: ', '.join([f'.{pin}(in_{name}[{bit}])' for bit, pin in enumerate(inputs)]
                                         + [f'.{pin}({side}_{name}[{bit}])' for bit, pin in enumerate(outputs)])
        bench.append(f'  reg [{width - 1}:0] in_{name} = 0;')
        bench.append(f'  wire [{len(outputs) - 1}:0] kit_{name}, ours_{name};')
        bench.append(f'  integer step_{name}, pick_{name};')
        bench.append(f'  {kit_name} kit_cell_{name} ({connect("kit")});')
        bench.append(f'  generated_{name} our_cell_{name} ({connect("ours")});')
        compare = (f'if (^kit_{name} !== 1\'bx && kit_{name} !== ours_{name}) begin errors = errors + 1; if (errors <= 20) '
                   f'$display("MISMATCH {name} inputs %b kit %b generated %b", in_{name}, kit_{name}, ours_{name}); end')
        if 'reg ' in body:
            bench.append(f'  initial begin cells = cells + 1; for (step_{name} = 0; step_{name} < {STEPS}; '
                         f'step_{name} = step_{name} + 1) begin #5; pick_{name} = $unsigned($random) % {width}; '
                         f'in_{name}[pick_{name}] = ~in_{name}[pick_{name}]; #5; if (step_{name} > 20) {compare} end end')
        else:
            bench.append(f'  initial begin cells = cells + 1; for (step_{name} = 0; step_{name} < {2 ** width}; '
                         f'step_{name} = step_{name} + 1) begin in_{name} = step_{name}; #1; {compare} end end')
    bench.append(f'  initial begin #{10 * STEPS + 100}; $display("COMPARED %0d cells, %0d mismatches", cells, errors); '
                 '$finish; end')
    bench.append('endmodule')

    generated = os.path.join(options.out, 'generated_models.v')
    testbench = os.path.join(options.out, 'compare_models_tb.v')
    image = os.path.join(options.out, 'compare_models.vvp')
    open(generated, 'w').write('\n'.join(models) + '\n')
    open(testbench, 'w').write('\n'.join(bench) + '\n')

    # -gspecify makes the kit's delayed timing-check nets copies of the pins
    build = subprocess.run(['iverilog', '-g2012', '-gspecify', '-s', 'compare_models', '-o', image,
                            testbench, generated] + kit_files, capture_output=True, text=True)
    if build.returncode:
        print(build.stdout + build.stderr)
        raise SystemExit('iverilog failed')
    run = subprocess.run(['vvp', '-n', image], capture_output=True, text=True)
    print('\n'.join(line for line in run.stdout.splitlines() if line.startswith(('MISMATCH', 'COMPARED'))))
    summary = re.search(r'^COMPARED (\d+) cells, (\d+) mismatches', run.stdout, re.M)
    passed = run.returncode == 0 and summary and int(summary.group(1)) > 0 and summary.group(2) == '0'
    print('MODEL COMPARE ' + ('PASS' if passed else 'FAIL'))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
