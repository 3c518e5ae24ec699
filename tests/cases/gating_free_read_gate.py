#!/usr/bin/env python3
"""Copy of the RTL whose gradient store read gate has its enable tied high."""
import argparse
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--rtl', default='rtl')
parser.add_argument('--out', required=True, help='folder that receives the changed copy of the RTL')
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
shutil.copytree(args.rtl, out)

wrapper = out / 'cic_sram_2p_64x64.sv'
text = wrapper.read_text()
gate = re.compile(r'(cic_clock_gate\s+u_read_gate\s*\(.*?\.enable\s*\()read_enable(\))', re.S)
text, count = gate.subn(r"\g<1>1'b1\g<2>", text)
if count != 1:
    sys.exit(f'{wrapper}: expected one u_read_gate enable, found {count}')
wrapper.write_text(text)
print(f"{wrapper}: u_read_gate enable tied to 1'b1")
