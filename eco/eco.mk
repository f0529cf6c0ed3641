# ECO proposals, each run on its own copy of the sources

ECO_DIR := build/eco
ECO_WARM_PATCH ?= eco/warm_start/model.patch
ECO_WARM_DIR := $(ECO_DIR)/warm_start

.PHONY: eco-warm-model

# Warm start model on a patched copy
eco-warm-model: $(ECO_WARM_PATCH)
	@rm -rf $(ECO_WARM_DIR)
	@mkdir -p $(ECO_WARM_DIR)/src $(ECO_WARM_DIR)/logs

# Copy the tracked files as they stand in the working tree. git stash create
# gives that tree as a commit without touching the index or the stash list,
# and prints nothing for a clean tree, where HEAD is the same.
	@echo "eco-warm-model: copying the tracked files to $(ECO_WARM_DIR)/src"
	@set -o pipefail; tree=$$(git stash create) || exit 1; \
	  git archive --format=tar $${tree:-HEAD} | tar -xf - -C $(ECO_WARM_DIR)/src

	@echo "eco-warm-model: applying $(ECO_WARM_PATCH)"
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_WARM_DIR)/src -i $(abspath $(ECO_WARM_PATCH))

	@echo "eco-warm-model: generating the cases, log in $(ECO_WARM_DIR)/logs/gen_cases.log"
	@set -o pipefail; cd $(ECO_WARM_DIR)/src && \
	  $(PYTHON) model/gen_cases.py 2>&1 | tee ../logs/gen_cases.log

# The release cases are generated with the warm start off, so the patch must
# leave every file of theirs as the repository holds it
	@echo "eco-warm-model: comparing the release cases with tests/cases"
	@status=0; for folder in tests/cases/*/; do \
	  if diff -r -q $$folder $(ECO_WARM_DIR)/src/$$folder; then \
	    echo "  $$folder: same"; else status=1; fi; \
	done; exit $$status

	@echo "eco-warm-model: model test"
	@set -o pipefail; cd $(ECO_WARM_DIR)/src && \
	  $(PYTHON) -m pytest -q model/test_model.py 2>&1 | tee ../logs/test_model.log

	@echo "eco-warm-model: window figures"
	@set -o pipefail; cd $(ECO_WARM_DIR)/src && \
	  $(PYTHON) model/warm_start.py window 2>&1 | tee ../logs/window.log

	@echo "eco-warm-model: lock figures"
	@set -o pipefail; cd $(ECO_WARM_DIR)/src && \
	  $(PYTHON) model/warm_start.py lock 2>&1 | tee ../logs/lock.log

# Repeat the figures, and fail if a report line is missing
	@echo "eco-warm-model: figures"
	@grep -E ' passed' $(ECO_WARM_DIR)/logs/test_model.log
	@grep -E '^(tone estimate|saved frequency) .*: (largest|rms)' $(ECO_WARM_DIR)/logs/window.log
	@grep '^FIGURE warm_start_lock_symbols' $(ECO_WARM_DIR)/logs/lock.log
	@grep -E '^tone estimate [0-9]+ or more' $(ECO_WARM_DIR)/logs/lock.log
