# ECO 4: ECO 3's patched copy with the patches of eco/eco4 applied, in
# build/eco4/src. The ECO changes no vector, so its bench reads ECO 2's cases.
.PHONY: eco4 eco4-model-test eco4-function

ECO4_DIR = $(BUILD)/eco4
ECO4_SRC = $(ECO4_DIR)/src
ECO4_PATCHES = eco/eco4/rtl.patch eco/eco4/tb.patch
ECO4_INPUTS = eco/eco4.mk $(ECO4_PATCHES) $(ECO3_SRC)/.applied
ECO4_STAMP = $(ECO4_DIR)/inputs.sha256

# content stamp, rewritten only when an input's content changes
$(ECO4_STAMP): $(ECO3_SRC)/.applied FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO4_INPUTS); echo "cases $(abspath tests/cases/eco2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# As for ECO 3, the copy is patched beside the old one and swapped in only
# after every patch applied cleanly.
$(ECO4_SRC)/.applied: $(ECO4_STAMP)
	rm -rf $(ECO4_SRC).new
	mkdir -p $(ECO4_SRC).new/tests
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO4_SRC).new/
	set -e; for file in $(ECO4_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO4_SRC).new < $$file; \
	done
	ln -s $(abspath tests/cases/eco2) $(ECO4_SRC).new/tests/cases
	cp $< $(ECO4_SRC).new/.applied
	rm -rf $(ECO4_SRC)
	mv $(ECO4_SRC).new $(ECO4_SRC)

eco4: $(ECO4_SRC)/.applied

eco4-model-test: eco4
	$(PYTHON) -m unittest discover -s $(ECO4_SRC)/model -p 'test_*.py'

eco4-function: eco4
	signoff run signoff/nfa_cluster_eco4.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/nfa_cluster_eco4.function
