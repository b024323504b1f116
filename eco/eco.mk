# Late change: a packet that fails its checks writes no history
#
# The frozen sources stay as they are, so the frozen database can still be
# rebuilt. The ECO's sources are a copy in build/eco/src with the patches of
# eco/ applied in name order.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := $(sort $(shell find rtl model tb tests/cases designs -type f ! -name '*.pyc' ! -path '*/__pycache__/*')) \
              doc/interface.rst
ECO_NEW_CASE := failed_hold

.PHONY: eco-src eco-bench eco-bench-frozen eco-model eco-cases

# Patched copy
$(ECO)/src.inputs: $(ECO_FROZEN) $(ECO_PATCHES) eco/eco.mk FORCE
	$(stamp)

$(ECO_SRC)/patched: $(ECO)/src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/doc
	@cp -r rtl model tb tests designs $(ECO_SRC)/
	@cp doc/interface.rst $(ECO_SRC)/doc/
	@find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -N --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/patched

# Patched bench on the patched RTL, every case, as tb/bench.mk runs the frozen one
eco-bench: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk sim BENCH_DIR=$(CURDIR)/$(ECO)/bench

# The new case must fail on the frozen RTL, so the bench is seen to catch the change
ECO_FROZEN_RTL := $(addprefix $(CURDIR)/,$(wildcard rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv))

eco-bench-frozen: $(ECO_SRC)/patched
	@rm -f $(ECO)/bench_frozen/$(ECO_NEW_CASE).log
	-$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk sim BENCH_DIR=$(CURDIR)/$(ECO)/bench_frozen \
	  BENCH_RTL="$(ECO_FROZEN_RTL)" BENCH_CASES=$(ECO_NEW_CASE)
	@if grep -q '^BENCH FAIL.* mismatch output=' $(ECO)/bench_frozen/$(ECO_NEW_CASE).log; then \
	  echo "PASS the frozen RTL fails $(ECO_NEW_CASE): $$(grep -m1 '^BENCH FAIL' $(ECO)/bench_frozen/$(ECO_NEW_CASE).log)"; \
	else echo "FAIL the frozen RTL gave no output mismatch in $(ECO_NEW_CASE)"; exit 1; fi

# Model tests on the patched model
eco-model: $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model

# The patched cases must be what the patched generator writes
eco-cases: $(ECO_SRC)/patched
	@rm -rf $(ECO)/regen && mkdir -p $(ECO)/regen
	@cp -r $(ECO_SRC)/model $(ECO)/regen/
	python3 $(ECO)/regen/model/make_cases.py > $(ECO)/make_cases.log
	diff -r $(ECO_SRC)/tests/cases $(ECO)/regen/tests/cases
