# ECO 1: the frozen release's rtl/, model/ and tb/ with the patches of eco/eco1 applied, in build/eco1/src
.PHONY: eco1 eco1-vectors eco1-vectors-check eco1-model-test eco1-function

ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_INPUTS = eco/eco1.mk $(ECO1_PATCHES) $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv tb/proofs/*))
ECO1_STAMP = $(ECO1_DIR)/inputs.sha256

# content stamp, rewritten only when an input's content changes
$(ECO1_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO1_INPUTS); echo "cases $(abspath tests/cases/eco1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy is built beside the old one and swapped in only after every
# patch applied cleanly, so a reject leaves no half-patched tree behind.
$(ECO1_SRC)/.applied: $(ECO1_STAMP)
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new/model $(ECO1_SRC).new/tests
	cp -r rtl tb $(ECO1_SRC).new/
	cp model/*.py $(ECO1_SRC).new/model/
	set -e; for file in $(ECO1_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO1_SRC).new < $$file; \
	done
	ln -s $(abspath tests/cases/eco1) $(ECO1_SRC).new/tests/cases
	cp $< $(ECO1_SRC).new/.applied
	rm -rf $(ECO1_SRC)
	mv $(ECO1_SRC).new $(ECO1_SRC)

eco1: $(ECO1_SRC)/.applied

# the patched generator writes through the copy's tests/cases link
eco1-vectors: eco1
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --out tests/cases/eco1

eco1-vectors-check: eco1
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --check --out tests/cases/eco1

eco1-model-test: eco1
	$(PYTHON) -m unittest discover -s $(ECO1_SRC)/model -p 'test_*.py'

eco1-function: eco1
	signoff run signoff/nfa_tile_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/nfa_tile_eco1.function
	signoff run signoff/nfa_cluster_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/nfa_cluster_eco1.function

FORCE:
