# Classify the RTL registers that have no same-name flop in a synthesized
# netlist (compare.py's <prefix>_rtl_unmatched.txt), using the RTL after flop
# optimisation (classify.tcl's rtl_opt.json):
#   constant: the register's Q net is a constant after opt_dff -sat
#   merged:   its Q net is driven by another register's flop (listed)
#   unused:   its flop was removed and its Q net left undriven
#   logic:    its Q net is driven by a gate or input (the flop was replaced)
#   kept:     still a flop of its own here; synthesis removes or recodes it later
#             (constant without reset, equal flops of different structure, FSM)
# Usage: python3 classify.py rtl_opt.json unmatched.txt synth_regs.tsv
import collections
import json
import re
import sys

design = json.load(open(sys.argv[1]))['modules']['okabena_flr']
unmatched = [line.rstrip('\n').split('|') for line in open(sys.argv[2]) if line.strip()]
synth_names = {line.split('\t')[1] for line in open(sys.argv[3])}

# net name (with bit index, as rtl_regs.py writes it) -> bit id or constant
bit_of = {}
names_of = collections.defaultdict(list)
for net, v in design['netnames'].items():
    if v.get('hide_name', 0):
        continue
    bits, off = v['bits'], v.get('offset', 0)
    for i, b in enumerate(bits):
        idx = (off + len(bits) - 1 - i) if v.get('upto', 0) else (off + i)
        name = net if len(bits) == 1 and off == 0 else f'{net}[{idx}]'
        bit_of[name] = b
        if not isinstance(b, str):
            names_of[b].append(name)

# bit id -> driving cell type, for every cell output
driver = {}
for cell in design['cells'].values():
    for port, bits in cell['connections'].items():
        if cell.get('port_directions', {}).get(port) == 'output':
            for b in bits:
                driver[b] = cell['type']
# top-level input ports drive their bits too
for port in design['ports'].values():
    if port['direction'] == 'input':
        for b in port['bits']:
            driver[b] = 'input'


def base(name):
    return re.sub(r'\[\d+\]', '', name)


rows = collections.Counter()
detail = collections.defaultdict(list)
for names in unmatched:
    bit = next((bit_of[n] for n in names if n in bit_of), None)
    if bit is None:
        kind, note = 'unused', ''
    elif isinstance(bit, str):
        kind, note = 'constant', bit
    elif bit not in driver:
        kind, note = 'unused', ''
    elif 'DFF' in driver[bit]:
        # The survivor is the alias that the synthesized netlist uses as flop name
        partners = [n for n in names_of[bit] if n in synth_names]
        if partners:
            kind, note = 'merged', partners[0]
        else:
            kind, note = 'kept', ''
    else:
        # Driven by logic or an input: the flop was replaced by what it equals
        kind, note = 'logic', driver[bit]
    rows[(kind, base(names[0]))] += 1
    detail[(kind, base(names[0]))].append(f'{names[0]} {note}'.strip())

for kind in ('constant', 'merged', 'unused', 'logic', 'kept'):
    total = sum(n for (k, _), n in rows.items() if k == kind)
    print(f'{kind} {total}')
    for (k, b), n in sorted(rows.items(), key=lambda kv: -kv[1]):
        if k == kind:
            print(f'  {n:5d} {b}: {", ".join(detail[(k, b)][:3])}')
