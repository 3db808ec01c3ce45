CONFIG  := signoff/arles_l2t.toml
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: ci check-model model bench signoff-function four-pipe-release release

# the landing test, as CI runs it
ci: check-model signoff-function four-pipe-release eco-signoff-function eco-four-pipe-release flow-ci

check-model:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'
	$(PYTHON) tests/cases/gen_hash_vectors.py --check

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

model:
	$(MAKE) -C model/murphi

bench:
	$(MAKE) -C tb runs

# The release: the frozen Release 1.4 layout rebuilt and held to its SHA-256, the metal-only ECO of it
# and the ECO's whole sign-off under the release bars, then the hand-off views, their check, and their
# outline and pins against Release 1.2's. make signoff signs off the frozen base layout alone.
RELEASE_FLAGS ?=
release:
	$(MAKE) signoff-metal-eco SIGNOFF_FLAGS="--release $(RELEASE_FLAGS)"
	$(MAKE) handoff-check
	$(MAKE) handoff-compare

# four instances, with core reset released one cycle late in each in turn
four-pipe-release:
	$(MAKE) -C tb four-pipe-release

include flow/flow.mk
-include scripts/own_checks.mk
-include tests/review/review.mk
-include eco/tests/review.mk
-include flow/views.mk
-include tests/port_trace/port_trace.mk
-include scripts/correlation.mk
