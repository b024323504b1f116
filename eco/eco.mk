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

# The patched cases must be what the patched generator writes. The folder
# also holds cases that the generator does not write (as for cases-current,
# which compares with git), so the generator writes over a copy of it.
eco-cases: $(ECO_SRC)/patched
	@rm -rf $(ECO)/regen && mkdir -p $(ECO)/regen/tests
	@cp -r $(ECO_SRC)/model $(ECO)/regen/
	@cp -r $(ECO_SRC)/tests/cases $(ECO)/regen/tests/
	python3 $(ECO)/regen/model/make_cases.py > $(ECO)/make_cases.log
	diff -r $(ECO_SRC)/tests/cases $(ECO)/regen/tests/cases

# Resynthesis of the patched RTL, as the frozen partition's, for equivalence
#
# The copy holds no constraints, so the frozen SDC is given by its own path.
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_ORFS := $(ECO_SYNTH)/orfs/results/ihp-sg13g2/audio_part/base/1_2_yosys.v

.PHONY: eco-synth eco-late-part eco-late-views

$(ECO_SYNTH)/1_synth.v: $(ECO_SRC)/patched flow/audio_part/config.mk constraints/audio_part.func.sdc
	@rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)/logs
	$(call run,eco-synth,$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/audio_part/config.mk \
	  PROJECT_ROOT=$(CURDIR)/$(ECO_SRC) SDC_FILE=$(CURDIR)/constraints/audio_part.func.sdc \
	  WORK_HOME=$(CURDIR)/$(ECO_SYNTH)/orfs NUM_CORES=$(NUM_CORES) $(CURDIR)/$(ECO_SYNTH_ORFS),$(ECO_SYNTH)/logs/1_synth.log)
	@cp $(ECO_SYNTH_ORFS) $@

eco-synth: $(ECO_SYNTH)/1_synth.v

# The late ECO on the frozen partition's final database
#
# ECO_START may name another start, a copy of an earlier run's final
# database, with ECO_PART a folder of its own.
ECO_START ?= $(PART)/6_final.odb
ECO_PART ?= $(ECO)/audio_part
ECO_ENV = SRAMS=$(SRAM_1P) BUILD_DIR=$(ECO_PART) DESIGN_NAME=audio_part NUM_CORES=$(NUM_CORES)

# The frozen databases are read, never named as prerequisites: make would
# otherwise rebuild the frozen flow's stages whenever their scripts change.
define frozen_stamp
@for file in $(1); do test -f $$file || { echo "no frozen database $$file"; exit 1; }; done
@mkdir -p $(dir $@) $(dir $@)logs
@{ echo "$(TOOLS)"; cat $(1) $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_PART)/late_eco.inputs: eco/late_eco.tcl $(SCRIPTS)/setup.tcl constraints/audio_part.func.sdc FORCE
	$(call frozen_stamp,$(ECO_START))

$(ECO_PART)/6_final.odb: $(ECO_PART)/late_eco.inputs
	$(call run,eco-late,$(ECO_ENV) ECO_START=$(ECO_START) ECO_DIR=$(ECO_PART) $(OPENROAD) -no_init -no_splash -exit \
	  eco/late_eco.tcl,$(ECO_PART)/logs/late_eco.log)
	@cat $(ECO_PART)/reports/late_eco.txt | cut -c1-200

# Parasitics and timing of the start and of the result, each in a session of
# its own, as the frozen flow's repair rounds extract them
$(ECO_PART)/reports/start_timing.txt: $(ECO_PART)/late_eco.inputs $(SCRIPTS)/extract.tcl $(SCRIPTS)/parasitics.tcl
	$(call run,eco-late extract start,$(ECO_ENV) ECO_IN=$(ECO_START) ECO_TAG=start $(OPENROAD) -no_init -no_splash -exit \
	  $(SCRIPTS)/extract.tcl,$(ECO_PART)/logs/extract_start.log)

$(ECO_PART)/6_final_slow.spef $(ECO_PART)/6_final_fast.spef $(ECO_PART)/6_final_typ.spef &: $(ECO_PART)/6_final.odb \
    $(SCRIPTS)/extract.tcl $(SCRIPTS)/parasitics.tcl
	$(call run,eco-late extract,$(ECO_ENV) ECO_IN=$(ECO_PART)/6_final.odb ECO_TAG=6_final $(OPENROAD) -no_init -no_splash -exit \
	  $(SCRIPTS)/extract.tcl,$(ECO_PART)/logs/extract.log)

# GDS as the frozen flow streams it, with a layer file of the ECO's own
# folder since klayout finds the LEFs relative to the DEF
$(ECO_PART)/klayout.lyt: $(ECO_PART)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_VIEWS)/lef/$(SRAM_1P).lef --reference-dir $(CURDIR)/$(ECO_PART) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  > $(ECO_PART)/logs/klayout_tech.log

$(ECO_PART)/6_final.gds: $(ECO_PART)/6_final.odb $(ECO_PART)/klayout.lyt
	$(call run,eco-late gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=audio_part \
	  -rd in_def=$(ECO_PART)/6_final.def -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM_1P).gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_PART)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py,$(ECO_PART)/logs/6_gds.log)

eco-late-part: $(ECO_PART)/6_final.gds $(ECO_PART)/6_final_slow.spef $(ECO_PART)/reports/start_timing.txt
	@for tag in start 6_final; do \
	  echo "$$tag: $$(grep -E '^(wns_slow|tns_slow|whs_fast|ths_fast)_ns|^electrical' $(ECO_PART)/reports/$${tag}_timing.txt | tr '\n' ' ')"; \
	done

# Timing views of the ECO partition for the top, one session a corner
$(ECO_PART)/audio_part.lef $(ECO_PART)/audio_part_slow.lib $(ECO_PART)/audio_part_fast.lib $(ECO_PART)/audio_part_typ.lib &: $(ECO_PART)/6_final_slow.spef $(ECO_PART)/6_final_fast.spef $(ECO_PART)/6_final_typ.spef \
    $(SCRIPTS)/views.tcl $(SCRIPTS)/lef_outline.tcl constraints/audio_part.func.sdc
	$(call run,eco-late views slow,$(ECO_ENV) CORNER=slow $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(ECO_PART)/logs/views_slow.log)
	$(call run,eco-late views fast,$(ECO_ENV) CORNER=fast $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(ECO_PART)/logs/views_fast.log)
	$(call run,eco-late views typ,$(ECO_ENV) CORNER=typ $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(ECO_PART)/logs/views_typ.log)

eco-late-views: $(ECO_PART)/audio_part.lef

# The top takes the ECO partition as it stands: its own database is the
# frozen one, and only its GDS is streamed again with the partition's new one
ECO_TOP := $(ECO)/audio_shuffle

.PHONY: eco-late-top eco-late-top-views

ECO_TOP_COPY := $(addprefix $(TOP)/,6_final.odb 6_final.def 6_final.v 6_final_slow.spef 6_final_typ.spef 6_final_fast.spef)
$(ECO_TOP)/copy.inputs: FORCE
	$(call frozen_stamp,$(ECO_TOP_COPY))

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/copy.inputs
	cp $(ECO_TOP_COPY) $(ECO_TOP)/

$(ECO_TOP)/klayout.lyt: $(ECO_TOP)/6_final.odb $(ECO_PART)/audio_part.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_VIEWS)/lef/$(SRAM_2P).lef $(CURDIR)/$(ECO_PART)/audio_part.lef --reference-dir $(CURDIR)/$(ECO_TOP) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(ECO_TOP)/logs/klayout_tech.log

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_TOP)/klayout.lyt $(ECO_PART)/6_final.gds
	$(call run,eco-late gds-top,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=audio_shuffle \
	  -rd in_def=$(ECO_TOP)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM_2P).gds $(ECO_PART)/6_final.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py,$(ECO_TOP)/logs/6_gds.log)

eco-late-top: $(ECO_TOP)/6_final.gds

# Timing views of the top with the ECO partition in all four places, one
# session a corner, for the hand-off; the top's abstract is the frozen one
ECO_TOP_ENV = SRAMS=$(SRAM_2P) BUILD_DIR=$(ECO_TOP) BLOCK_DIR=$(ECO_PART) DESIGN_NAME=audio_shuffle NUM_CORES=$(NUM_CORES)
ECO_TOP_LIBS := $(ECO_TOP)/audio_shuffle_slow.lib $(ECO_TOP)/audio_shuffle_fast.lib $(ECO_TOP)/audio_shuffle_typ.lib
$(ECO_TOP_LIBS) &: $(ECO_TOP)/6_final.odb $(ECO_PART)/audio_part_slow.lib $(ECO_PART)/audio_part_fast.lib \
    $(ECO_PART)/audio_part_typ.lib $(SCRIPTS)/views.tcl constraints/audio_shuffle.func.sdc
	$(call run,eco-late views-top slow,$(ECO_TOP_ENV) CORNER=slow $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(ECO_TOP)/logs/views_slow.log)
	$(call run,eco-late views-top fast,$(ECO_TOP_ENV) CORNER=fast $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(ECO_TOP)/logs/views_fast.log)
	$(call run,eco-late views-top typ,$(ECO_TOP_ENV) CORNER=typ $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(ECO_TOP)/logs/views_typ.log)

eco-late-top-views: $(ECO_TOP_LIBS) $(ECO_TOP)/6_final.gds
