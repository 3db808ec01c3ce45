CONFIG  := signoff/arles_l2t.toml
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: ci check-model model bench signoff-function four-pipe-release status-mutants release

# the landing test, as CI runs it
ci: check-model signoff-function four-pipe-release status-mutants flow-ci

check-model:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'
	$(PYTHON) tests/cases/gen_hash_vectors.py --check

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

model:
	$(MAKE) -C model/murphi

bench:
	$(MAKE) -C tb runs

# the release: the layout and its whole sign-off under the release bars, then the hand-off views,
# their check, and their outline and pins against Release 1.2's
RELEASE_FLAGS ?=
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(RELEASE_FLAGS)"
	$(MAKE) handoff-check
	$(MAKE) handoff-compare

# four instances, with core reset released one cycle late in each in turn
four-pipe-release:
	$(MAKE) -C tb four-pipe-release

# every term of the STATUS error flags changed in turn, and the survivor that an unchanged design must give
status-mutants:
	$(MAKE) -C tb status-mutants status-mutants-bad

include flow/flow.mk
-include scripts/own_checks.mk
-include tests/review/review.mk
-include flow/views.mk
-include tests/port_trace/port_trace.mk
