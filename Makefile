# Znojmo-AudioShuffle: synthesis, floorplan, power grid and placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
SIGNOFF ?= signoff

PART := build/audio_part
TOP := build/audio_shuffle
SCRIPTS := flow/scripts
SRAM_1P := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_512x32_c2_bm_bist

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_PART := $(sort $(wildcard rtl/part/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
TOOLS := $(shell $(OPENROAD) -version 2>/dev/null; yosys -V 2>/dev/null)

.PHONY: impl-part all synth-part floorplan-part pdn-part place-part check-part early-part ci-flow \
        cts-part grt-part route-part eco-part final-part gds-part views-part \
        abstract-part synth-top floorplan-top place-top check-top clean-part clean-top FORCE \
        cts-top grt-top route-top eco-top final-top gds-top views-top handoff signoff top-abstract-same
all: place-part

# A target whose recipe fails is removed, so the next make runs it again
.DELETE_ON_ERROR:

# Content stamps
#
# A stage's .inputs file holds a hash of every file it reads and of the tool
# versions. It is rewritten only when that hash changes, so a stage is redone
# when the content of its inputs changes and never for a date alone.
define stamp
@mkdir -p $(dir $@) $(dir $@)logs
@{ echo "$(TOOLS)"; cat $(filter-out FORCE top-abstract-same,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Time and log one tool run; the log's tail is shown when it fails
define run
@echo "$(1) started"
@start=$$(date +%s); \
  if $(2) > $(3) 2>&1; then echo "$(1) done in $$(( $$(date +%s) - start )) s"; \
  else tail -30 $(3); echo "$(1) failed, see $(3)"; exit 1; fi
endef

PART_ENV = SRAMS=$(SRAM_1P) BUILD_DIR=$(PART) DESIGN_NAME=audio_part NUM_CORES=$(NUM_CORES)
PART_ORFS = $(PART)/orfs/results/ihp-sg13g2/audio_part/base/1_2_yosys.v

# Partition synthesis (ORFS)
$(PART)/1_synth.inputs: $(RTL_COMMON) $(RTL_PART) flow/audio_part/config.mk constraints/audio_part.func.sdc FORCE
	$(stamp)

$(PART)/1_synth.v: $(PART)/1_synth.inputs
	@rm -rf $(PART)/orfs
	$(call run,synth-part,$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/audio_part/config.mk \
	  PROJECT_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(PART)/orfs NUM_CORES=$(NUM_CORES) $(CURDIR)/$(PART_ORFS),$(PART)/logs/1_synth.log)
	@cp $(PART_ORFS) $@

synth-part: $(PART)/1_synth.v

# Partition floorplan, scan swap included
$(PART)/2_floorplan.inputs: $(PART)/1_synth.v $(SCRIPTS)/setup.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan.tcl \
                            constraints/audio_part.func.sdc FORCE
	$(stamp)

$(PART)/2_floorplan.odb: $(PART)/2_floorplan.inputs
	$(call run,floorplan-part,$(PART_ENV) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/floorplan.tcl,$(PART)/logs/2_floorplan.log)

floorplan-part: $(PART)/2_floorplan.odb

# Partition power grid
$(PART)/3_pdn.inputs: $(PART)/2_floorplan.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/pdn.tcl FORCE
	$(stamp)

$(PART)/3_pdn.odb: $(PART)/3_pdn.inputs
	$(call run,pdn-part,$(PART_ENV) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/pdn.tcl,$(PART)/logs/3_pdn.log)

pdn-part: $(PART)/3_pdn.odb

# Partition placement, scan chains stitched
$(PART)/4_place.inputs: $(PART)/3_pdn.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/scan.tcl \
                        constraints/audio_part.func.sdc FORCE
	$(stamp)

$(PART)/4_place.odb: $(PART)/4_place.inputs
	$(call run,place-part,$(PART_ENV) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/place.tcl,$(PART)/logs/4_place.log)

place-part: $(PART)/4_place.odb

# Checks of the placed partition
check-part: $(PART)/4_place.odb
	$(call run,check-part,$(PART_ENV) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/check_floorplan.tcl,$(PART)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL)' $(PART)/logs/check_floorplan.log

early-part: $(PART)/4_place.odb
	$(call run,early-part,$(SIGNOFF) run signoff/audio_part.toml --early $(PART)/4_place.odb,$(PART)/logs/early.log)
	@tail -3 $(PART)/logs/early.log

ci-flow: check-part early-part

# Views of the partition for the top, one session a corner
#
# The top is placed, clocked and routed against implementation views in
# $(PART)/impl: from the partition after its clock tree, or with
# PART_VIEWS = early from the placed partition with a trial tree, so CI can
# start the top without routing. The top's ECO, its hand-off and sign-off
# read the views of the routed partition in $(PART), which with
# PART_VIEWS = early are copies of the implementation views.
PART_VIEWS ?= final
IMPL := $(PART)/impl
IMPL_FILES := $(IMPL)/audio_part.lef $(IMPL)/audio_part_slow.lib $(IMPL)/audio_part_fast.lib \
              $(IMPL)/audio_part_typ.lib $(IMPL)/reports/final_clock_mean.txt
PART_VIEW_FILES := $(PART)/audio_part.lef $(PART)/audio_part_slow.lib $(PART)/audio_part_fast.lib $(PART)/audio_part_typ.lib

ifeq ($(PART_VIEWS),early)
IMPL_SOURCE := place
IMPL_ODB := $(PART)/4_place.odb
else
IMPL_SOURCE := cts
IMPL_ODB := $(PART)/5_cts.odb
endif

IMPL_ENV = $(PART_ENV) VIEW_DIR=$(IMPL) VIEW_SOURCE=$(IMPL_SOURCE)
$(IMPL_FILES) &: $(IMPL_ODB) $(SCRIPTS)/abstract.tcl $(SCRIPTS)/lef_outline.tcl $(SCRIPTS)/clock.tcl constraints/audio_part.func.sdc
	$(call run,impl-views slow,$(IMPL_ENV) CORNER=slow $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/abstract.tcl,$(PART)/logs/impl_slow.log)
	$(call run,impl-views fast,$(IMPL_ENV) CORNER=fast $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/abstract.tcl,$(PART)/logs/impl_fast.log)
	$(call run,impl-views typ,$(IMPL_ENV) CORNER=typ $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/abstract.tcl,$(PART)/logs/impl_typ.log)
	@mkdir -p $(IMPL)/reports
	@cat $(IMPL)/clock_mean_slow.txt $(IMPL)/clock_mean_fast.txt > $(IMPL)/reports/final_clock_mean.txt

impl-part: $(IMPL_FILES)

ifeq ($(PART_VIEWS),early)
$(PART_VIEW_FILES) &: $(IMPL_FILES)
	cp $(IMPL)/audio_part.lef $(IMPL)/audio_part_slow.lib $(IMPL)/audio_part_fast.lib $(IMPL)/audio_part_typ.lib $(PART)/
else
$(PART_VIEW_FILES) &: $(PART)/6_final.odb $(SCRIPTS)/views.tcl $(SCRIPTS)/lef_outline.tcl constraints/audio_part.func.sdc
	$(call run,views-part slow,$(PART_ENV) CORNER=slow $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(PART)/logs/views_slow.log)
	$(call run,views-part fast,$(PART_ENV) CORNER=fast $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(PART)/logs/views_fast.log)
	$(call run,views-part typ,$(PART_ENV) CORNER=typ $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(PART)/logs/views_typ.log)
endif

abstract-part: $(PART_VIEW_FILES)


# Clock tree, routing and final database of a level
#
# $(1) level folder, $(2) environment up to detailed routing, $(3) name used
# in the log lines, $(4) LEF and $(5) GDS of the macros, $(6) environment of
# the ECO and final stages, $(7) a script of the level's own run on the
# clock-tree database before global routing, $(8) the clock-tree script and
# $(9) the global-routing script, $(10) the script of the extra repair round
# after the drive repair
define back_end
$(1)/5_cts.inputs: $(1)/4_place.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/clock.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/$(8).tcl constraints/$(notdir $(1)).func.sdc FORCE
	$$(stamp)

$(1)/5_cts.odb: $(1)/5_cts.inputs
	$$(call run,cts-$(3),$(2) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/$(8).tcl,$(1)/logs/5_cts.log)
	$$(if $(7),$$(call run,$(7)-$(3),$(2) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/$(7).tcl,$(1)/logs/5_$(7).log))

$(1)/6_1_grt.inputs: $(1)/5_cts.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/clock.tcl $(SCRIPTS)/$(9).tcl FORCE
	$$(stamp)

$(1)/6_1_grt.odb: $(1)/6_1_grt.inputs
	$$(call run,grt-$(3),$(2) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/$(9).tcl,$(1)/logs/6_1_grt.log)

$(1)/6_2_route.inputs: $(1)/6_1_grt.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/route.tcl FORCE
	$$(stamp)

$(1)/6_2_route.odb: $(1)/6_2_route.inputs
	$$(call run,route-$(3),$(2) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/route.tcl,$(1)/logs/6_2_route.log)

$(1)/6_3_eco.inputs: $(1)/6_2_route.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/clock.tcl $(SCRIPTS)/parasitics.tcl \
                     $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_loop.sh $(SCRIPTS)/eco_fanout.tcl $(SCRIPTS)/eco_drive.tcl \
                     $(SCRIPTS)/$(10) FORCE
	$$(stamp)

# Repair rounds, then copies of the drivers that antenna diodes took over
# the fanout limit, then buffers on the pins still over their slew or
# capacitance limit on the extracted wires, and one more repair round if
# any endpoint then fails (the top of run T4: 13 endpoints before the drive
# repair, 4 after it)
$(1)/6_3_eco.odb: $(1)/6_3_eco.inputs
	@$(6) OPENROAD=$(OPENROAD) $(SCRIPTS)/eco_loop.sh $(1) $(3)
	$$(call run,eco-fanout-$(3),$(6) ECO_IN=$(1)/6_3_eco.odb ECO_OUT=$(1)/6_3_eco.odb $(OPENROAD) -no_init -no_splash -exit \
	  $(SCRIPTS)/eco_fanout.tcl,$(1)/logs/6_3_eco_fanout.log)
	$$(call run,extract-$(3) drive,$(6) ECO_IN=$(1)/6_3_eco.odb ECO_TAG=eco_drive_in $(OPENROAD) -no_init -no_splash -exit \
	  $(SCRIPTS)/extract.tcl,$(1)/logs/6_3_extract_drive.log)
	$$(call run,eco-drive-$(3),$(6) ECO_IN=$(1)/6_3_eco.odb ECO_TAG=eco_drive_in ECO_OUT=$(1)/6_3_eco.odb $(OPENROAD) \
	  -no_init -no_splash -exit $(SCRIPTS)/eco_drive.tcl,$(1)/logs/6_3_eco_drive.log)
	$$(call run,extract-$(3) after,$(6) ECO_IN=$(1)/6_3_eco.odb ECO_TAG=eco_after_in $(OPENROAD) -no_init -no_splash -exit \
	  $(SCRIPTS)/extract.tcl,$(1)/logs/6_3_extract_after.log)
	@if [ "$$$$(awk '$$$$1 == "setup_violations" || $$$$1 == "hold_violations" {n += $$$$2} END {print n + 0}' \
	      $(1)/reports/eco_after_in_timing.txt)" -gt 0 ]; then \
	  $(6) ECO_IN=$(1)/6_3_eco.odb ECO_TAG=eco_after_in ECO_OUT=$(1)/6_3_eco.odb $(OPENROAD) -no_init -no_splash -exit \
	    $(SCRIPTS)/$(10) > $(1)/logs/6_3_eco_after.log 2>&1 || { tail -30 $(1)/logs/6_3_eco_after.log; exit 1; }; \
	  echo "eco-after-$(3): one more repair round for the endpoints failing after the drive repair"; \
	fi

$(1)/6_final.inputs: $(1)/6_3_eco.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/clock.tcl $(SCRIPTS)/parasitics.tcl $(SCRIPTS)/final.tcl \
                       $(SCRIPTS)/reroute_nets.tcl $(wildcard flow/$(notdir $(1))/reroute_nets.txt) FORCE
	$$(stamp)

$(1)/6_final.odb: $(1)/6_final.inputs
	$$(call run,final-$(3),$(6) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/final.tcl,$(1)/logs/6_final.log)

$(1)/klayout.lyt: $(1)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $$@ --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(4) \
	  --reference-dir $(CURDIR)/$(1) --map-files $(PLATFORM_DIR)/sg13g2.map > $(1)/logs/klayout_tech.log

$(1)/6_final.gds: $(1)/6_final.odb $(1)/klayout.lyt
	$$(call run,gds-$(3),GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(notdir $(1)) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(5)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py,$(1)/logs/6_gds.log)
endef

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# The SRAM LEFs also describe the memories' internal bit-cell tiles, which no
# design places and their GDS does not hold as cells of their own; the
# platform lets the GDS writer leave exactly these empty
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PYTHON_EXE ?= python3
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

$(eval $(call back_end,$(PART),$(PART_ENV),part,$(SRAM_VIEWS)/lef/$(SRAM_1P).lef,$(SRAM_VIEWS)/gds/$(SRAM_1P).gds,$(PART_ENV),,cts,grt,eco.tcl))

cts-part: $(PART)/5_cts.odb
grt-part: $(PART)/6_1_grt.odb
route-part: $(PART)/6_2_route.odb
eco-part: $(PART)/6_3_eco.odb
final-part: $(PART)/6_final.odb
gds-part: $(PART)/6_final.gds

views-part: $(PART_VIEW_FILES) $(PART)/6_final.gds

clean-part:
	rm -rf $(PART)

# The top is built against the partition's implementation views up to
# detailed routing, and repaired, finished and viewed against the routed
# partition's views
TOP_ENV = SRAMS=$(SRAM_2P) BUILD_DIR=$(TOP) BLOCK_DIR=$(IMPL) DESIGN_NAME=audio_shuffle NUM_CORES=$(NUM_CORES)
TOP_LATE_ENV = SRAMS=$(SRAM_2P) BUILD_DIR=$(TOP) BLOCK_DIR=$(PART) DESIGN_NAME=audio_shuffle NUM_CORES=$(NUM_CORES)
TOP_ORFS = $(TOP)/orfs/results/ihp-sg13g2/audio_shuffle/base/1_2_yosys.v

# Top synthesis (ORFS), the partition a macro from its implementation views
$(TOP)/1_synth.inputs: $(RTL_COMMON) $(RTL_TOP) flow/audio_shuffle/config.mk constraints/audio_shuffle.func.sdc \
                       $(IMPL)/audio_part_slow.lib FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	@rm -rf $(TOP)/orfs
	$(call run,synth-top,$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/audio_shuffle/config.mk \
	  PROJECT_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(TOP)/orfs BLOCK_DIR=$(CURDIR)/$(IMPL) NUM_CORES=$(NUM_CORES) \
	  $(CURDIR)/$(TOP_ORFS),$(TOP)/logs/1_synth.log)
	@cp $(TOP_ORFS) $@

synth-top: $(TOP)/1_synth.v

# Top floorplan: partitions, banks, pins, scan swap, power grid
$(TOP)/2_floorplan.inputs: $(TOP)/1_synth.v $(IMPL)/audio_part.lef $(SCRIPTS)/setup.tcl $(SCRIPTS)/top_floorplan.tcl \
                           $(SCRIPTS)/scan.tcl constraints/audio_shuffle.func.sdc FORCE
	$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	$(call run,floorplan-top,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/top_floorplan.tcl,$(TOP)/logs/2_floorplan.log)

floorplan-top: $(TOP)/2_floorplan.odb

# Top global placement
$(TOP)/4_place.inputs: $(TOP)/2_floorplan.odb $(IMPL)/audio_part_slow.lib $(IMPL)/audio_part_fast.lib \
                       $(SCRIPTS)/setup.tcl $(SCRIPTS)/top_place.tcl $(SCRIPTS)/top_repeaters.tcl \
                       $(SCRIPTS)/scan.tcl constraints/audio_shuffle.func.sdc FORCE
	$(stamp)

$(TOP)/4_place.odb: $(TOP)/4_place.inputs
	$(call run,place-top,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/top_place.tcl,$(TOP)/logs/4_place.log)

place-top: $(TOP)/4_place.odb

$(eval $(call back_end,$(TOP),$(TOP_ENV),top,$(SRAM_VIEWS)/lef/$(SRAM_2P).lef $(CURDIR)/$(PART)/audio_part.lef,$(SRAM_VIEWS)/gds/$(SRAM_2P).gds $(PART)/6_final.gds,$(TOP_LATE_ENV),edge_diodes,top_cts,top_grt,eco_after.tcl))

# The top's tree has a trunk of its own (top_tree.tcl), balanced again on
# the global routes, and lines the partitions up by their mean register
# arrival; its
# ECO repairs against the routed partition's views, whose abstract must be
# the one the top was routed with
$(TOP)/5_cts.inputs: $(IMPL)/reports/final_clock_mean.txt $(SCRIPTS)/top_tree.tcl $(SCRIPTS)/edge_diodes.tcl
$(TOP)/6_1_grt.inputs: $(SCRIPTS)/top_tree.tcl
$(PART)/6_2_route.inputs $(PART)/6_final.inputs $(TOP)/6_2_route.inputs $(TOP)/6_final.inputs: $(SCRIPTS)/car_diodes.tcl
$(TOP)/6_3_eco.inputs: $(PART_VIEW_FILES) top-abstract-same
top-abstract-same: $(IMPL)/audio_part.lef $(PART)/audio_part.lef
	@if diff -q <(grep -v '^ *#' $(IMPL)/audio_part.lef) <(grep -v '^ *#' $(PART)/audio_part.lef) >/dev/null; then \
	  echo "abstract of audio_part unchanged since the top was routed"; \
	else echo "abstract of audio_part differs from the one the top was routed with"; \
	  diff <(grep -v '^ *#' $(IMPL)/audio_part.lef) <(grep -v '^ *#' $(PART)/audio_part.lef) | head -20; exit 1; fi
$(TOP)/6_final.gds: $(PART)/6_final.gds

cts-top: $(TOP)/5_cts.odb
grt-top: $(TOP)/6_1_grt.odb
route-top: $(TOP)/6_2_route.odb
eco-top: $(TOP)/6_3_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

# Hand-off views of the top, one session a corner
TOP_VIEW_FILES := $(TOP)/audio_shuffle.lef $(TOP)/audio_shuffle_slow.lib $(TOP)/audio_shuffle_fast.lib $(TOP)/audio_shuffle_typ.lib
$(TOP_VIEW_FILES) &: $(TOP)/6_final.odb $(SCRIPTS)/views.tcl constraints/audio_shuffle.func.sdc
	$(call run,views-top slow,$(TOP_LATE_ENV) CORNER=slow $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(TOP)/logs/views_slow.log)
	$(call run,views-top fast,$(TOP_LATE_ENV) CORNER=fast $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(TOP)/logs/views_fast.log)
	$(call run,views-top typ,$(TOP_LATE_ENV) CORNER=typ $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl,$(TOP)/logs/views_typ.log)

views-top: $(TOP_VIEW_FILES) $(TOP)/6_final.gds

# Hand-off set of each level: GDS, LEF, Liberty by corner, netlist, SPEF, SDC,
# for the frozen design in build/handoff and for the late ECO in
# build/handoff/eco (the ECO partition, and the top with it in all four
# places: the top's own netlist, SPEF and abstract are the frozen ones)
HANDOFF := build/handoff
define handoff_set
mkdir -p $(1); \
cp $(2)/6_final.gds $(1)/$(3).gds; \
cp $(4)/$(3).lef $(2)/$(3)_slow.lib $(2)/$(3)_typ.lib $(2)/$(3)_fast.lib $(1)/; \
cp $(4)/6_final.v $(1)/$(3).v; \
for corner in slow typ fast; do cp $(4)/6_final_$$corner.spef $(1)/$(3)_$$corner.spef; done; \
cp constraints/$(3).func.sdc constraints/$(3).shift.sdc $(1)/
endef

# The ECO reads the frozen final databases without naming them as
# prerequisites (eco/eco.mk), so its stages start only once the frozen views
# are built
handoff: views-part views-top
	@$(MAKE) --no-print-directory eco-late-part eco-late-views eco-late-top-views
	@rm -rf $(HANDOFF)
	@$(call handoff_set,$(HANDOFF)/audio_part,$(PART),audio_part,$(PART))
	@$(call handoff_set,$(HANDOFF)/audio_shuffle,$(TOP),audio_shuffle,$(TOP))
	@$(call handoff_set,$(HANDOFF)/eco/audio_part,$(ECO_PART),audio_part,$(ECO_PART))
	@$(call handoff_set,$(HANDOFF)/eco/audio_shuffle,$(ECO_TOP),audio_shuffle,$(TOP))
	@ls -l $(HANDOFF)/* $(HANDOFF)/eco/*

clean-top:
	rm -rf $(TOP)

# Pictures of both levels' standard cells by unit for the README (grid and
# routing not drawn; the top shows each partition's cells at its origin);
# PICTURE_BUILD names the build in the title
PICTURES := build/pictures
PICTURE_BUILD ?= this build
.PHONY: pictures
pictures: $(PART)/6_final.odb $(TOP)/6_final.odb
	@mkdir -p $(PICTURES)
	UNIT_DB=$(PART)/6_final.odb UNIT_OUT=$(PICTURES)/audio_part.cells $(OPENROAD) -no_init -no_splash -exit \
	  $(SCRIPTS)/unit_cells.tcl > $(PICTURES)/audio_part_cells.log
	UNIT_DB=$(TOP)/6_final.odb UNIT_OUT=$(PICTURES)/audio_shuffle.cells $(OPENROAD) -no_init -no_splash -exit \
	  $(SCRIPTS)/unit_cells.tcl > $(PICTURES)/audio_shuffle_cells.log
	klayout -zz -rd cells=$(PICTURES)/audio_part.cells -rd png=$(PICTURES)/audio_part_units.png -rd width=1400 \
	  -rd "title=audio_part, $(PICTURE_BUILD): standard cells by unit" -rd macros=memories -r $(SCRIPTS)/unit_png.py
	klayout -zz -rd cells=$(PICTURES)/audio_shuffle.cells -rd png=$(PICTURES)/audio_shuffle_units.png -rd width=2400 \
	  -rd "title=audio_shuffle, $(PICTURE_BUILD): standard cells by unit, the partitions' own included" \
	  -rd "macros=memories, partitions" -rd "inner=$(PICTURES)/audio_part.cells@audio_part" -r $(SCRIPTS)/unit_png.py

# Top side of the partition port budgets on the final top, slow corner with
# the extracted SPEF, the worst of the four partitions for each port
.PHONY: report-part-ports
report-part-ports: $(TOP)/6_final.odb
	DB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final CORNER=slow $(TOP_LATE_ENV) $(OPENROAD) -no_init -no_splash -exit \
	  $(SCRIPTS)/report_part_ports.tcl > $(TOP)/reports/part_ports.log 2>&1
	@grep -E '^(wires|PORT)' $(TOP)/reports/part_ports.log

check-top: $(TOP)/4_place.odb
	$(call run,check-top,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/check_top_floorplan.tcl,$(TOP)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL)' $(TOP)/logs/check_floorplan.log

# Full build and sign-off
#
# Every level to GDS and its views, frozen and ECO, the sign-off command in
# full on each (partition before top, frozen before ECO), then the project's
# own checks. With make -j2 the partition's sign-off runs beside the top's
# flow, which needs only the partition's views and GDS; the four sign-off
# runs follow one another (partition, top, ECO partition, ECO top), so no
# two DRC runs share the machine, and the own checks run beside them once
# the hand-off sets are built. Every step
# runs; its verdict and wall time go to build/signoff/NAME.status, and
# signoff fails at the end unless every run says SIGNOFF PASS and the own
# checks pass. SIGNOFF_JOBS is the thread
# count of each sign-off run.
SIGNOFF_JOBS ?= $(NUM_CORES)
define signoff_step
@mkdir -p build/signoff
@echo "signoff-$(1) started $$(date +%T)"; start=$$(date +%s); \
$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) > build/signoff/$(1).log 2>&1; \
verdict=$$(grep -E '^SIGNOFF ' build/signoff/$(1).log | tail -1); \
case "$$verdict" in "SIGNOFF PASS"*) result=0 ;; *) result=1 ;; esac; \
echo "$$result $$(( $$(date +%s) - start )) $${verdict:-no verdict}" > build/signoff/$(1).status; \
echo "signoff-$(1) done in $$(( $$(date +%s) - start )) s: $${verdict:-no verdict (see build/signoff/$(1).log)}"
endef

.PHONY: signoff signoff-part signoff-top signoff-part-eco signoff-top-eco signoff-checks
signoff-part: $(PART_VIEW_FILES) $(PART)/6_final.gds
	$(call signoff_step,audio_part)

signoff-top: signoff-part $(TOP_VIEW_FILES) $(TOP)/6_final.gds
	$(call signoff_step,audio_shuffle)

signoff-part-eco: signoff-top handoff
	@$(MAKE) --no-print-directory eco-synth
	$(call signoff_step,audio_part_eco)

signoff-top-eco: signoff-part-eco
	$(call signoff_step,audio_shuffle_eco)

# The own checks need the final databases and views alone, so they run
# beside the sign-off runs once the hand-off sets are built
signoff-checks: handoff
	@start=$$(date +%s); failed=0; \
	for step in checks checks-bad; do \
	  if ! $(MAKE) --no-print-directory $$step; then failed=1; echo "== $$step FAILED"; fi; \
	done; \
	echo "$$failed $$(( $$(date +%s) - start )) own checks" > build/signoff/checks.status

signoff: handoff signoff-top-eco signoff-checks
	@echo "step                 failed  wall_s  verdict"; \
	failed=0; \
	for step in audio_part audio_part_eco audio_shuffle audio_shuffle_eco checks; do \
	  if [ -f build/signoff/$$step.status ]; then read result wall verdict < build/signoff/$$step.status; \
	  else result=1; wall=-; verdict="did not run"; fi; \
	  printf '%-20s %6s  %6s  %s\n' $$step $$result $$wall "$$verdict"; \
	  failed=$$((failed + result)); \
	done; \
	test $$failed -eq 0

# Continuous integration
include ci.mk

# The project's own sign-off scripts
include checks.mk
include eco/eco.mk
