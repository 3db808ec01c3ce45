build := $(abspath ../../build/model)
threads := 2
seconds := 300
CC := gcc
summary := ^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in

models := bank_pipeline owner_mirror owner_mirror_merge
faults := bank_reuse_after_clear bank_no_write_through bank_retire_at_issue \
  owner_merge_all_pairs owner_routing_keeps_words owner_receivers_unchecked

all: $(models:%=$(build)/%.pass) $(faults:%=$(build)/%.fail)
	@for name in $(models) $(faults); do \
	  printf '%-28s %s\n' $$name "$$(grep -h -E '$(summary)' $(build)/$$name.log | tr -s ' \t' ' ')"; \
	done

$(build):
	mkdir -p $@

$(build)/%.m: %.m Makefile | $(build)
	cp $< $@

# merge sizes: three streams into one mirror, timestamps modulo 8, LEARN and AGE only
merge_sizes := -e 's/^  STREAMS: 2;/  STREAMS: 3;/' -e 's/^  MIRRORS: 2;/  MIRRORS: 1;/' \
  -e 's/^  PORTS: 2;/  PORTS: 1;/' -e 's/^  TIME_MODULUS: 1;/  TIME_MODULUS: 8;/' \
  -e 's/^  RESETS: 1;/  RESETS: 0;/' -e 's/^  ALL_CHANGES: true;/  ALL_CHANGES: false;/' \
  -e 's/^  BAD_WORDS: true;/  BAD_WORDS: false;/'

$(build)/owner_mirror_merge.m: owner_mirror.m Makefile | $(build)
	sed $(merge_sizes) $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 7
	mv $@.tmp $@

# fault variants: one switch turned off, and the checker must find the error
define variant
$(build)/$(1).m: $(2) Makefile | $(build)
	sed 's/^  $(3): true;/  $(3): false;/' $$< > $$@.tmp
	grep -q '^  $(3): false;' $$@.tmp
	mv $$@.tmp $$@
$(build)/$(1).fail: expected := $(4)
endef

$(eval $(call variant,bank_reuse_after_clear,bank_pipeline.m,REUSE_NEEDS_READ,lookup result differs from the table))
$(eval $(call variant,bank_no_write_through,bank_pipeline.m,WRITE_THROUGH,lookup result differs from the table))
$(eval $(call variant,bank_retire_at_issue,bank_pipeline.m,RETIRE_AT_WRITE,queue over macros equals table|lookup result differs))
$(eval $(call variant,owner_merge_all_pairs,$(build)/owner_mirror_merge.m,TOURNAMENT,liveness property "streams drain" violated))
$(eval $(call variant,owner_routing_keeps_words,owner_mirror.m,ROUTING_DISCARDS,quiet mirrors equal their owners|does not expect))
$(eval $(call variant,owner_receivers_unchecked,owner_mirror.m,RECEIVER_CHECKS,written into another stream|unknown operation applied))

$(build)/%.c: $(build)/%.m Makefile
	rumur --quiet --threads $(threads) --output $@ $<

$(build)/%.bin: $(build)/%.c Makefile
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or a missing summary line fails
$(build)/%.pass: $(build)/%.bin
	rm -f $@
	timeout $(seconds) $< > $(build)/$*.log 2>&1
	grep -q '^[[:space:]]*No error found' $(build)/$*.log
	grep -q -E '$(summary)' $(build)/$*.log
	touch $@

$(build)/%.fail: $(build)/%.bin
	rm -f $@
	test -n '$(expected)'
	status=0; timeout $(seconds) $< > $(build)/$*.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q 'error(s) found' $(build)/$*.log
	grep -q -E '$(expected)' $(build)/$*.log
	touch $@

clean:
	rm -rf $(build)

.PHONY: all clean
.SECONDARY:
