import pathlib
import sys

rtl = pathlib.Path(__file__).resolve().parents[2] / 'rtl'
out = pathlib.Path(sys.argv[1])


def mutate(source, name, old, new, renames=()):
    text = (rtl / source).read_text()
    if text.count(old) != 1:
        sys.exit(f'{source}: the line of {name} is not found once')
    text = text.replace(old, new)
    for before, after in renames:
        if text.count(before) != 1:
            sys.exit(f'{source}: {before!r} is not found once')
        text = text.replace(before, after)
    (out / f'{name}.sv').write_text(text)


# survivor 93: the pin reset no longer clears cls_valid_q
mutate('nfa_tile.sv', 'nfa_tile_m93', '    cls_valid_q <= cls_valid & core_rst_n;', '    cls_valid_q <= cls_valid;',
       [('module nfa_tile\n', 'module nfa_tile_m93\n')])

# survivor 100: the shadow vector loads whenever the last restore beat was beat 0
mutate('nfa_tile_ctx.sv', 'nfa_tile_ctx_m100', '  assign restore_state = restore_valid & ~restore_beat;',
       '  assign restore_state = ~restore_beat;', [('module nfa_tile_ctx\n', 'module nfa_tile_ctx_m100\n')])
mutate('nfa_tile.sv', 'nfa_tile_m100', '  nfa_tile_ctx u_ctx (', '  nfa_tile_ctx_m100 u_ctx (',
       [('module nfa_tile\n', 'module nfa_tile_m100\n')])

# a change that the bench catches, which the tile proof must refute
mutate('nfa_tile.sv', 'nfa_tile_bad', '    cls_valid_q <= cls_valid & core_rst_n;',
       '    cls_valid_q <= cls_valid & core_rst_n & ~cls_last;', [('module nfa_tile\n', 'module nfa_tile_bad\n')])
