build := $(abspath ../../build/model)
threads := 2
seconds := 300
CC := gcc

models := bank_pipeline
faults := bank_reuse_after_clear bank_no_write_through bank_retire_at_issue

all: $(models:%=$(build)/%.pass) $(faults:%=$(build)/%.fail)
	@for name in $(models) $(faults); do \
	  printf '%-28s %s\n' $$name "$$(grep -h 'states, .* rules fired' $(build)/$$name.log | tr -s ' \t' ' ')"; \
	done

$(build):
	mkdir -p $@

$(build)/%.m: %.m | $(build)
	cp $< $@

# fault variants: one switch turned off, and the checker must find the error
define variant
$(build)/$(1).m: $(2).m | $(build)
	sed 's/^  $(3): true;/  $(3): false;/' $$< > $$@.tmp
	grep -q '^  $(3): false;' $$@.tmp
	mv $$@.tmp $$@
$(build)/$(1).fail: expected := $(4)
endef

$(eval $(call variant,bank_reuse_after_clear,bank_pipeline,REUSE_NEEDS_READ,lookup result differs from the table))
$(eval $(call variant,bank_no_write_through,bank_pipeline,WRITE_THROUGH,lookup result differs from the table))
$(eval $(call variant,bank_retire_at_issue,bank_pipeline,RETIRE_AT_WRITE,queue over macros equals table))

$(build)/%.c: $(build)/%.m
	rumur --quiet --threads $(threads) --output $@ $<

$(build)/%.bin: $(build)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or a missing summary line fails
$(build)/%.pass: $(build)/%.bin
	rm -f $@
	timeout $(seconds) $< > $(build)/$*.log 2>&1
	grep -q '^[[:space:]]*No error found' $(build)/$*.log
	grep -q 'states, .* rules fired' $(build)/$*.log
	touch $@

$(build)/%.fail: $(build)/%.bin
	rm -f $@
	test -n '$(expected)'
	status=0; timeout $(seconds) $< > $(build)/$*.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q 'error trace for the error' $(build)/$*.log
	grep -q '$(expected)' $(build)/$*.log
	touch $@

clean:
	rm -rf $(build)

.PHONY: all clean
.SECONDARY:
