# Checks run by continuous integration, in order; each step is one command.
# The last line is the count of steps that passed and failed.

CI_STEPS := model-test cases-current bench-part bench-top flow-part check-part early-part early-top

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
	@mkdir -p build
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory PART_VIEWS=early $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
