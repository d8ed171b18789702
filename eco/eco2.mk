# ECO 2: ECO 1's patched copy with the patches of eco/eco2 applied, in build/eco2/src
.PHONY: eco2 eco2-vectors eco2-vectors-check eco2-model-test eco2-function

ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch
ECO2_INPUTS = eco/eco2.mk $(ECO2_PATCHES) $(ECO1_SRC)/.applied
ECO2_STAMP = $(ECO2_DIR)/inputs.sha256

# content stamp, rewritten only when an input's content changes
$(ECO2_STAMP): $(ECO1_SRC)/.applied FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_INPUTS); echo "cases $(abspath tests/cases/eco2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# As for ECO 1, the copy is patched beside the old one and swapped in only
# after every patch applied cleanly.
$(ECO2_SRC)/.applied: $(ECO2_STAMP)
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new/tests
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO2_SRC).new/
	set -e; for file in $(ECO2_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO2_SRC).new < $$file; \
	done
	ln -s $(abspath tests/cases/eco2) $(ECO2_SRC).new/tests/cases
	cp $< $(ECO2_SRC).new/.applied
	rm -rf $(ECO2_SRC)
	mv $(ECO2_SRC).new $(ECO2_SRC)

eco2: $(ECO2_SRC)/.applied

eco2-vectors: eco2
	$(PYTHON) $(ECO2_SRC)/model/gen_cases.py --out tests/cases/eco2

eco2-vectors-check: eco2
	$(PYTHON) $(ECO2_SRC)/model/gen_cases.py --check --out tests/cases/eco2

eco2-model-test: eco2
	$(PYTHON) -m unittest discover -s $(ECO2_SRC)/model -p 'test_*.py'

eco2-function: eco2
	signoff run signoff/nfa_cluster_eco2.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/nfa_cluster_eco2.function
