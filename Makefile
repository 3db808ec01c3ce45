include tools/tools.mk
-include flow/flow.mk

CONFIG  := signoff/arles_l2t.toml
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: test check-model model bench signoff-function signoff-early

# the landing test, as CI runs it
test: check-model signoff-function

check-model:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

model:
	$(MAKE) -C model/murphi

bench:
	$(MAKE) -C tb

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/function
