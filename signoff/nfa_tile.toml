include = "signoff/nfa_tile.limits.toml"
design = "designs/nfa_tile.json"
