# ECO 3: ECO 2's patched copy with the patches of eco/eco3 applied, in
# build/eco3/src. The ECO changes no vector, so its bench reads ECO 2's cases.
.PHONY: eco3 eco3-model-test eco3-function

ECO3_DIR = $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES = eco/eco3/rtl.patch eco/eco3/tb.patch
ECO3_INPUTS = eco/eco3.mk $(ECO3_PATCHES) $(ECO2_SRC)/.applied
ECO3_STAMP = $(ECO3_DIR)/inputs.sha256

# content stamp, rewritten only when an input's content changes
$(ECO3_STAMP): $(ECO2_SRC)/.applied FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO3_INPUTS); echo "cases $(abspath tests/cases/eco2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# As for ECO 2, the copy is patched beside the old one and swapped in only
# after every patch applied cleanly.
$(ECO3_SRC)/.applied: $(ECO3_STAMP)
	rm -rf $(ECO3_SRC).new
	mkdir -p $(ECO3_SRC).new/tests
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO3_SRC).new/
	set -e; for file in $(ECO3_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO3_SRC).new < $$file; \
	done
	ln -s $(abspath tests/cases/eco2) $(ECO3_SRC).new/tests/cases
	cp $< $(ECO3_SRC).new/.applied
	rm -rf $(ECO3_SRC)
	mv $(ECO3_SRC).new $(ECO3_SRC)

eco3: $(ECO3_SRC)/.applied

eco3-model-test: eco3
	$(PYTHON) -m unittest discover -s $(ECO3_SRC)/model -p 'test_*.py'

eco3-function: eco3
	signoff run signoff/nfa_cluster_eco3.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/nfa_cluster_eco3.function
