import pathlib
import re
import sys

# Rewrites the tile's units for a proof on one clock. Each gated register takes the plain clock
# and the enables of every gate above it, and the root gate's enable reaches the units through
# a new port.
GATE = re.compile(r'nfa_clock_gate\s+(\w+)\s*\(\s*\.clk\s*\((\w+)\),\s*\.enable\s*\((.*?)\),\s*'
                  r'\.test_enable\s*\(.*?\),\s*\.gated_clk\s*\((\w+)\)\s*\);', re.S)
UNITS = ['nfa_state_array', 'nfa_counter_bank', 'nfa_accept_reduce', 'nfa_tile_ctx', 'nfa_tile_cfg']


def enables(gates, name, clock, position):
    # the last gate before the register that drives its clock, then the gates above that one
    found = [gate for gate in gates if gate[3] == name and gate[0] < position]
    if not found:
        sys.exit(f'no gate drives {name}')
    start, source, enable, gated = found[-1]
    terms = [f'({enable})']
    if source != clock:
        terms = enables(gates, source, clock, start) + terms
    return terms


def ungate(text, clock, root):
    gates = [(m.start(), m.group(2), m.group(3), m.group(4)) for m in GATE.finditer(text)]
    pieces = []
    last = 0
    for m in re.finditer(r'always_ff @\(posedge (\w+)\)', text):
        terms = [root] if root else []
        if m.group(1) != clock:
            terms += enables(gates, m.group(1), clock, m.start())
        pieces.append(text[last:m.start()])
        pieces.append(f'always_ff @(posedge {clock}) if ({" && ".join(terms)})' if terms else m.group(0))
        last = m.end()
    pieces.append(text[last:])
    return ''.join(pieces)


folder = pathlib.Path(sys.argv[1])
sources = {path: path.read_text() for path in folder.glob('*.sv')}

# the root gate's enable, which must be the same in every tile
roots = set()
for text in sources.values():
    for m in GATE.finditer(text):
        if m.group(1) == 'u_root_gate' and m.group(4) == 'work_clk':
            roots.add(' '.join(m.group(3).split()))
if len(roots) != 1:
    sys.exit(f'root gate enables found: {sorted(roots)}')
root_enable = roots.pop()

units = 0
tiles = 0
for path, text in sources.items():
    module = re.search(r'^module (\w+)', text, re.M)
    if not module:
        continue
    name = module.group(1)
    if any(name == unit or name.startswith(unit + '_m') for unit in UNITS):
        text = ungate(text, 'clk', 'root_enable')
        text, count = re.subn(r'^(\s*input\s+logic\s+clk,\n)', r'\1  input  logic root_enable,\n', text, count=1,
                              flags=re.M)
        if count != 1:
            sys.exit(f'{path.name}: no clk port')
        units += 1
    elif name.startswith('nfa_tile'):
        text = ungate(text, 'core_clk', '')

        def connect(match):
            head = text.rfind('\n  nfa_', 0, match.start())
            if text.startswith('\n  nfa_clock_gate', head):
                return match.group(0)
            enable = root_enable if match.group(1) == 'work_clk' else "1'b1"
            return f'.clk (core_clk), .root_enable ({enable}),'

        text, count = re.subn(r'\.clk\s*\((work_clk|core_clk)\),', connect, text)
        if 'posedge work_clk' in text or re.search(r'nfa_\w+\s+u_\w+\s*\(\s*\.clk\s*\(work_clk\)', text):
            sys.exit(f'{path.name}: work_clk still in use')
        tiles += 1
    else:
        continue
    path.write_text(text)

if units == 0 or tiles == 0:
    sys.exit(f'{units} units and {tiles} tiles rewritten')
