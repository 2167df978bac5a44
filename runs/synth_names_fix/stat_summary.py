# Figures of one synthesis from its Yosys synth_stat.txt: cells, standard-cell
# area (chip area less the macros' Liberty area), flops, ICGs, cells per Vt.
# Usage: python3 stat_summary.py synth_stat.txt
import re
import sys

# Liberty area of each macro (um2); the stat prints macro totals rounded (1.1E+04).
MACRO_LIBS = {
    'fakeram_256x128': '/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x128.lib',
    'fakeregfile_64x64': '/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib',
    'fakeram7_64x28': '/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_64x28.lib',
    'flr_pll': '/work/main/views/flr_pll_ss.lib',
}


def lib_area(path):
    # First 'area' attribute: the cell's, as each file holds one cell
    for line in open(path):
        m = re.match(r'\s*area\s*:\s*([0-9.]+)', line)
        if m:
            return float(m.group(1))
    raise SystemExit(f'no area in {path}')


text = open(sys.argv[1]).read()
# The last section is the whole design, submodules (the two clock_mux) included.
top = text.rsplit('Count including submodules.', 1)[1]
chip = float(re.search(r"Chip area for top module '\\okabena_flr': ([0-9.]+)", text).group(1))
counts = {}
for m in re.finditer(r'^\s+(\d+)\s+\S+\s+(\w+)$', top, re.M):
    counts[m.group(2)] = int(m.group(1))
macros = {name: counts.get(name, 0) for name in MACRO_LIBS}
macro_area = sum(n * lib_area(MACRO_LIBS[name]) for name, n in macros.items())
std = {c: n for c, n in counts.items() if c.endswith(('_L', '_R', '_SL'))}
flops = sum(n for c, n in std.items() if re.match(r'(DFF|SDF|ASYNC_DFF)', c))
icg = sum(n for c, n in std.items() if c.startswith('ICG'))
print(f'standard cells {sum(std.values())}')
print(f'macros {sum(macros.values())} ({macro_area:.3f} um2)')
print(f'chip area {chip:.3f} um2, standard-cell area {chip - macro_area:.3f} um2')
print(f'flops {flops}, ICG {icg}')
for vt in ('_L', '_R', '_SL'):
    print(f'cells{vt} {sum(n for c, n in std.items() if c.endswith(vt))}')
for c in sorted(std):
    if re.match(r'(DFF|SDF|ASYNC_DFF|ICG)', c):
        print(f'  {c} {std[c]}')
