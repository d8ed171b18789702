# Lashings-NFA build, from a clean checkout with the installed tools
SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3

.PHONY: all test lock bench model vectors model-test signoff-function ci clean

all: test

# tool-specific steps (synthesis, layout, equivalence)
-include tools/*.mk

lock:
	signoff lock

vectors:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

signoff-function:
	signoff run signoff/nfa_tile.toml --only lock,design,bench --out $(BUILD)/signoff/nfa_tile.function
	signoff run signoff/nfa_cluster.toml --only lock,design,bench --out $(BUILD)/signoff/nfa_cluster.function

test:
	bash scripts/ci_test.sh

clean:
	rm -rf $(BUILD)/*
