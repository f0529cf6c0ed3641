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

ECO_WARM_REVIEW_RUNS ?= lock phase equalizer moved saturate failed-save gains gains-return \
  release-cases ring-reset edge chain

.PHONY: eco-warm-review

# Warm start review runs on the patched copy
eco-warm-review: eco-warm-model
	@test -n "$(strip $(ECO_WARM_REVIEW_RUNS))" || { echo "eco-warm-review: no run named"; exit 1; }
	@echo "eco-warm-review: copying review.py to $(ECO_WARM_DIR)/src/model"
	@cp eco/warm_start/review.py $(ECO_WARM_DIR)/src/model/review.py

# Run every review run, even after one fails, and keep its log. A run counts
# as failed when it exits non-zero or prints no FIGURE line of its own.
	@failed=""; for run in $(ECO_WARM_REVIEW_RUNS); do \
	  log=$(ECO_WARM_DIR)/logs/review_$$run.log; \
	  echo "eco-warm-review: $$run, log in $$log"; \
	  start=$$SECONDS; \
	  (cd $(ECO_WARM_DIR)/src && $(PYTHON) model/review.py $$run) 2>&1 | tee $$log; \
	  status=$${PIPESTATUS[0]}; \
	  echo "eco-warm-review: $$run ended with status $$status after $$((SECONDS - start)) s"; \
	  if [ $$status -ne 0 ]; then failed="$$failed $$run"; \
	  elif ! grep -q -E "^FIGURE review_$${run//-/_}(_[a-z0-9_]+)?: " $$log; then \
	    echo "eco-warm-review: $$run printed no FIGURE line"; failed="$$failed $$run"; fi; \
	done; \
	echo "eco-warm-review: figures"; \
	for run in $(ECO_WARM_REVIEW_RUNS); do grep -h '^FIGURE review_' $(ECO_WARM_DIR)/logs/review_$$run.log; done; \
	if [ -n "$$failed" ]; then echo "eco-warm-review: failed:$$failed"; exit 1; fi; \
	echo "eco-warm-review: every run passed"
