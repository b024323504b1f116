# Checks run by continuous integration; each step is one command. The model
# and the cases come first, since the second rewrites tests/cases. Then the
# bench lane (the four-state reset runs of both levels in Icarus, then the
# bench) and the flow lane run side by side, each in order, with every step's
# output kept in build/ci and printed at the end. The last line is the count
# of steps that passed and failed.

CI_FIRST := model-test cases-current
CI_BENCH := four-state-part four-state-top bench-part bench-top
CI_FLOW := flow-part check-part early-part early-top
CI_STEPS := $(CI_FIRST) $(CI_BENCH) $(CI_FLOW)

.PHONY: ci model-test cases-current bench-part bench-top flow-part early-top $(addprefix ci-step-,$(CI_STEPS))

model-test:
	python3 -m pytest -q model

# The committed cases must be what the generator writes now
cases-current:
	python3 model/make_cases.py > build/make_cases.log
	git diff --exit-code --stat -- tests/cases

bench-part:
	$(SIGNOFF) run signoff/audio_part.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_part

bench-top:
	$(SIGNOFF) run signoff/audio_shuffle.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

flow-part: $(PART)/4_place.odb

early-top: $(TOP)/1_synth.v $(PART)/audio_part_typ.lib
	$(SIGNOFF) run signoff/audio_shuffle.toml --early $(TOP)/1_synth.v --out build/signoff/early_top

ci:
	@mkdir -p build/ci && rm -f build/ci/*.log build/ci/*.verdict
	@lane() { \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory PART_VIEWS=early $$step > build/ci/$$step.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	    echo "$$verdict $$(( $$(date +%s) - start ))" > build/ci/$$step.verdict; \
	  done; \
	}; \
	lane $(CI_FIRST); \
	lane $(CI_BENCH) & bench=$$!; \
	lane $(CI_FLOW); \
	wait $$bench; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  cat build/ci/$$step.log 2>/dev/null; \
	  read -r verdict seconds < build/ci/$$step.verdict 2>/dev/null || verdict=FAILED; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); echo "== $$step passed in $$seconds s"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
