include = "signoff/nfa_cluster.limits.toml"
design = "design.json"
