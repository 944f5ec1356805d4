CORPUS_DIR := $(BUILD)/corpus
CORPUS_CI_DIR := $(CORPUS_DIR)/ci
CORPUS_PYTHON ?= python3
CORPUS_GEN_JOBS ?= 2
CORPUS_WORDS := tests/cases/wordlist.txt
CORPUS_TRANSFORMS := tests/cases/transforms.txt
CORPUS_HOLDOUT_SUMS := tests/cases/holdout.sha256
CORPUS_IMAGE := $(CORPUS_DIR)/test_image.bin
CORPUS_STATS := $(BUILD)/model/bin/mbr-stats
CORPUS_IMAGE_TOOL := $(BUILD)/model/bin/mbr-image

.PHONY: corpus-gen corpus-wordlist corpus-wordlist-update corpus-holdout corpus-holdout-update corpus-literal corpus-image corpus-runs \
	corpus-ci corpus-clean

corpus-gen: $(CORPUS_DIR)/manifest.tsv

$(CORPUS_DIR)/manifest.tsv: tests/cases/gen_corpus.py $(CORPUS_WORDS) $(CORPUS_TRANSFORMS)
	rm -rf $(CORPUS_DIR)/train $(CORPUS_DIR)/eval $(CORPUS_DIR)/holdout $(CORPUS_DIR)/incompressible \
		$(CORPUS_DIR)/adversarial $@
	$(CORPUS_PYTHON) tests/cases/gen_corpus.py $(CORPUS_DIR) --jobs $(CORPUS_GEN_JOBS) \
		--wordlist $(CORPUS_WORDS) --transforms $(CORPUS_TRANSFORMS)

# the word list and table are regenerated beside the committed ones and must match them byte for byte
corpus-wordlist: $(CORPUS_DIR)/manifest.tsv
	$(CORPUS_PYTHON) tests/cases/build_wordlist.py $(CORPUS_DIR) --words $(CORPUS_DIR)/wordlist.txt --transforms $(CORPUS_DIR)/transforms.txt
	cmp $(CORPUS_DIR)/wordlist.txt $(CORPUS_WORDS)
	cmp $(CORPUS_DIR)/transforms.txt $(CORPUS_TRANSFORMS)
	@echo "corpus-wordlist: committed word list and transform table are current"

corpus-wordlist-update: $(CORPUS_DIR)/manifest.tsv
	$(CORPUS_PYTHON) tests/cases/build_wordlist.py $(CORPUS_DIR) --words $(CORPUS_WORDS) --transforms $(CORPUS_TRANSFORMS)

# the holdout part is frozen, so a change of the generator must leave every holdout byte alone
corpus-holdout: $(CORPUS_DIR)/manifest.tsv
	$(CORPUS_PYTHON) tests/cases/check_holdout.py --corpus $(CORPUS_DIR) --sums $(CORPUS_HOLDOUT_SUMS)

corpus-holdout-update: $(CORPUS_DIR)/manifest.tsv
	$(CORPUS_PYTHON) tests/cases/check_holdout.py --corpus $(CORPUS_DIR) --sums $(CORPUS_HOLDOUT_SUMS) --update

# shares of the literal bytes of the small responses by kind of token, and what copies of the shared tokens could save
corpus-literal: $(CORPUS_DIR)/manifest.tsv
	$(CORPUS_PYTHON) tests/cases/literal_shares.py $(CORPUS_DIR) --words $(CORPUS_WORDS) >$(CORPUS_DIR)/literal_shares.txt
	cat $(CORPUS_DIR)/literal_shares.txt

corpus-image: $(CORPUS_IMAGE)

$(CORPUS_IMAGE): $(CORPUS_WORDS) $(CORPUS_TRANSFORMS) model-lib
	@mkdir -p $(dir $@)
	$(CORPUS_IMAGE_TOOL) build --words $(CORPUS_WORDS) --transforms $(CORPUS_TRANSFORMS) -o $@.new
	$(CORPUS_IMAGE_TOOL) check $@.new
	mv $@.new $@

corpus-runs: $(CORPUS_IMAGE) $(CORPUS_DIR)/manifest.tsv model-lib
	$(CORPUS_PYTHON) tests/cases/check_holdout.py --corpus $(CORPUS_DIR) --sums $(CORPUS_HOLDOUT_SUMS)
	$(CORPUS_PYTHON) tests/cases/corpus_runs.py --corpus $(CORPUS_DIR) --image $(CORPUS_IMAGE) \
		--stats $(CORPUS_STATS) --summary $(CORPUS_DIR)/summary.txt

# every fifth evaluation and holdout response and all other inputs, then an image of 40 words
# that must miss the 10% bar on both parts, so the bar check is seen to fail on every run.
# The holdout part misses the bar with the committed list too, so its miss is printed here
# and fails only corpus-runs.
corpus-ci: $(CORPUS_IMAGE) model-lib
	rm -rf $(CORPUS_CI_DIR)
	$(CORPUS_PYTHON) tests/cases/gen_corpus.py $(CORPUS_CI_DIR) --parts eval,holdout,incompressible,adversarial --every 5 \
		--jobs $(CORPUS_GEN_JOBS) --wordlist $(CORPUS_WORDS) --transforms $(CORPUS_TRANSFORMS)
	$(CORPUS_PYTHON) tests/cases/check_holdout.py --corpus $(CORPUS_CI_DIR) --sums $(CORPUS_HOLDOUT_SUMS) --partial
	mkdir -p $(CORPUS_CI_DIR)/altered
	cp -r $(CORPUS_CI_DIR)/manifest.tsv $(CORPUS_CI_DIR)/holdout $(CORPUS_CI_DIR)/altered/
	printf 'x' | dd of=$(CORPUS_CI_DIR)/altered/holdout/0005.html bs=1 seek=20 conv=notrunc status=none
	@if $(CORPUS_PYTHON) tests/cases/check_holdout.py --corpus $(CORPUS_CI_DIR)/altered --sums $(CORPUS_HOLDOUT_SUMS) \
		--partial >$(CORPUS_CI_DIR)/altered/check.txt; then \
		echo "corpus-ci: FAIL, the holdout check passed an altered holdout file"; exit 1; fi
	@grep -q "^check_holdout: holdout/0005.html differs" $(CORPUS_CI_DIR)/altered/check.txt || \
		{ echo "corpus-ci: FAIL, the holdout check did not name the altered file"; \
		cat $(CORPUS_CI_DIR)/altered/check.txt; exit 1; }
	@echo "corpus-ci: the holdout check failed on an altered holdout file as it must"
	$(CORPUS_PYTHON) tests/cases/corpus_runs.py --corpus $(CORPUS_CI_DIR) --image $(CORPUS_IMAGE) \
		--stats $(CORPUS_STATS) --summary $(CORPUS_CI_DIR)/summary.txt --allow-miss holdout
	head -41 $(CORPUS_WORDS) >$(CORPUS_CI_DIR)/weak_words.txt
	$(CORPUS_IMAGE_TOOL) build --words $(CORPUS_CI_DIR)/weak_words.txt --transforms $(CORPUS_TRANSFORMS) \
		-o $(CORPUS_CI_DIR)/weak_image.bin
	@if $(CORPUS_PYTHON) tests/cases/corpus_runs.py --corpus $(CORPUS_CI_DIR) --image $(CORPUS_CI_DIR)/weak_image.bin \
		--stats $(CORPUS_STATS) --summary $(CORPUS_CI_DIR)/weak_summary.txt --gain-only >/dev/null; then \
		echo "corpus-ci: FAIL, the 10% check passed a 40-word image"; exit 1; fi
	@for part in eval holdout; do \
		grep -q "^  $$part: saving at lazy 2 on responses under 4 KB is .* below" $(CORPUS_CI_DIR)/weak_summary.txt || \
		{ echo "corpus-ci: FAIL, the 40-word image did not miss the bar on the $$part part"; \
		cat $(CORPUS_CI_DIR)/weak_summary.txt; exit 1; }; done
	@echo "corpus-ci: PASS (the 40-word image missed the bar on both parts as it must)"

corpus-clean:
	rm -rf $(CORPUS_DIR)
