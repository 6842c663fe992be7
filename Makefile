# Hornbill-OCC build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Configuration
#
# Without GRADE the build is the 1.125 GHz design, signoff/hornbill_occ.toml.
# GRADE=1250 builds the 1.25 GHz speed grade, signoff/hornbill_occ_1250.toml:
# the same RTL, testbench and scripts with its own constraints (in
# constraints/1250), its own flow settings (flow/settings_1250.tcl, read
# after flow/settings.tcl) and its own build folder (build/1250).
GRADE :=
ifeq ($(GRADE),)
CONFIG := hornbill_occ
BUILD := $(ROOT)/build
CONSTRAINTS_DIR := $(ROOT)/constraints
GRADE_SETTINGS :=
else
CONFIG := hornbill_occ_$(GRADE)
BUILD := $(ROOT)/build/$(GRADE)
CONSTRAINTS_DIR := $(ROOT)/constraints/$(GRADE)
GRADE_SETTINGS := $(ROOT)/flow/settings_$(GRADE).tcl
endif
# The constraints of a configuration are named after its layout's own.
MODE_CONFIG := $(CONFIG)

# Derivative
#
# VARIANT=compact builds the compact derivative, signoff/hornbill_occ_compact.toml:
# release 1.2's function laid out anew in a smaller outline. It is a new
# layout, not an ECO: its synthesis reads the patched copy of the sources
# (build/eco1/src, as an ECO's does), every stage runs on its own floorplan in
# build/compact, and its settings (flow/settings_compact.tcl) are read after
# flow/settings.tcl in place of a grade's. The clock, modes and budgets are the
# 1.125 GHz design's, so it reads that design's mode files.
VARIANT :=
ifneq ($(VARIANT),)
ifneq ($(GRADE)$(ECO),)
$(error VARIANT=$(VARIANT) is built at 1.125 GHz as a new layout, without GRADE or ECO)
endif
CONFIG := hornbill_occ_$(VARIANT)
BUILD := $(ROOT)/build/$(VARIANT)
GRADE_SETTINGS := $(ROOT)/flow/settings_$(VARIANT).tcl
endif
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)

# Functional ECO
#
# ECO=eco1 builds functional ECO 1 on the signed-off layout of the
# configuration that GRADE selects, as signoff/CONFIG_eco1.toml in
# BUILD/eco1. The released RTL, testbench, model and vectors stay as they
# are: make copies them to build/eco1/src and applies the patches in eco/
# to the copy. The ECO's synthesis reads the patched RTL, and its layout
# stages start from the base's final database.
ECO :=
ifneq ($(ECO),)
BASE_BUILD := $(BUILD)
CONFIG := $(CONFIG)_$(ECO)
BUILD := $(BASE_BUILD)/$(ECO)
export ECO_BASE_DIR := $(BASE_BUILD)/flow
endif
ECO_SOURCE_DIR := $(ROOT)/build/eco1/src
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ifneq ($(ECO)$(VARIANT),)
RTL_DIR := $(ECO_SOURCE_DIR)/rtl
TB_DIR := $(ECO_SOURCE_DIR)/tb
endif
# Release 1.0's committed abstract, whose pins a speed grade's floorplan
# takes (pin_reference in its settings) and whose pin order the
# derivative's keeps (pin_order_reference)
RELEASE_LEF := $(ROOT)/tools/views/hornbill_occ.lef
PIN_REFERENCE := $(if $(GRADE)$(VARIANT),$(RELEASE_LEF))
export FLOW_ROOT := $(ROOT)
export FLOW_HOME ?= /opt/orfs/flow
# These follow the configuration, not the environment; a command-line value
# still wins.
export FLOW_DIR := $(BUILD)/flow
export NETLIST := $(BUILD)/synth/hornbill_occ.v
export FLOW_SDC := $(CONSTRAINTS_DIR)/$(MODE_CONFIG)_flow.sdc
SYNTH_SDC := $(CONSTRAINTS_DIR)/$(MODE_CONFIG)_func.sdc
# the function-mode period in ps, as the configuration's mode SDC sets it
FUNC_PERIOD_PS := $(shell sed -n 's/^set clock_period \([0-9]*\)$$/\1/p' $(SYNTH_SDC))

-include $(ROOT)/tools/tools.mk

# Place-and-route command that runs one Tcl script; the tool include sets it.
PNR_RUN ?= $(error PNR_RUN is not set, tools/tools.mk gives it)

.PHONY: all ci model_tests eco_model_tests signoff_function signoff_early equiv_placed floorplan power_grid scan_swap global_place place \
  cts global_route route eco final gds clock_reports picture picture_routed picture_eco check_floorplan check_floorplan_cases FORCE
all: place

# Continuous integration
SIGNOFF_CONFIG := $(ROOT)/signoff/$(CONFIG).toml
SIGNOFF_OUT := $(BUILD)/signoff

# The function checks need only the sources. After the patched sources are
# made once, the 1.125 GHz design's function checks and those of the
# grade's ECO configuration run beside the 1.125 GHz design's synthesis,
# flow, equivalence proof, early sign-off and floorplan check. When that
# flow ends, three parts start side by side: the speed grade's (its flow
# through detailed placement, the equivalence of its placed netlist and its
# early sign-off), the function checks of the 1.125 GHz design's ECO
# configuration (with the patched model's tests), and the compact
# derivative's (its flow through detailed placement, the equivalence of its
# placed netlist, its early sign-off and its floorplan check with the
# failing cases). The derivative reads the same patched RTL and bench as the
# ECO configurations, whose function checks therefore serve it too. Two of
# the three function checks, each keeping about six cores busy, run in each
# half, which spreads the load between the halves. Each part's
# output is kept in its own log and shown when it ends; every part runs
# even when another fails, and CI fails if any of them did.
CI_LOGS := $(ROOT)/build/ci_logs
ci_part = ( $(MAKE) -f $(ROOT)/Makefile $(2) > $(CI_LOGS)/$(1).log 2>&1 || { echo "$(1): failed" >> $(CI_LOGS)/$(1).log; exit 1; } )
ci: model_tests
	$(MAKE) -f $(ROOT)/Makefile ECO=eco1 eco_sources
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	status=0; \
	$(call ci_part,function,signoff_function) & function=$$!; \
	$(call ci_part,eco1_1250_function,GRADE=1250 ECO=eco1 signoff_function) & eco1_1250=$$!; \
	$(MAKE) -f $(ROOT)/Makefile place equiv_placed signoff_early check_floorplan check_floorplan_cases || status=1; \
	$(call ci_part,compact,VARIANT=compact place equiv_placed signoff_early check_floorplan check_floorplan_cases) & compact=$$!; \
	$(call ci_part,grade,GRADE=1250 place equiv_placed signoff_early) & grade=$$!; \
	$(MAKE) -f $(ROOT)/Makefile ECO=eco1 eco_model_tests signoff_function || status=1; \
	for part in function:$$function eco1_1250_function:$$eco1_1250 grade:$$grade compact:$$compact; do \
	  wait $${part#*:} || status=1; cat $(CI_LOGS)/$${part%%:*}.log; \
	done; \
	echo "ci: exit $$status"; exit $$status

# the reference model's tests, and those of the script that runs a
# sign-off again after a bench that could not start
model_tests:
	cd $(ROOT) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_run_signoff.py

# the patched model's tests, in the patched copy
eco_model_tests: eco_sources
	cd $(ECO_SOURCE_DIR) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# lock, design, bench, coverage and mutants need only the sources. A run
# whose only failure is a bench that the sign-off command could not start
# ('Text file busy') runs again, up to three runs in all
# (scripts/run_signoff.py; README, open items).
SIGNOFF_AGAIN := python3 $(ROOT)/scripts/run_signoff.py --tries 3
signoff_function: $(if $(ECO)$(VARIANT),eco_sources)
	cd $(ROOT) && $(SIGNOFF_AGAIN) --out $(SIGNOFF_OUT)/function -- \
	  signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed design, in every mode and corner
signoff_early: $(FLOW_DIR)/5_detail_place.stamp
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_detail_place.def --out $(SIGNOFF_OUT)/early

equiv_placed: $(FLOW_DIR)/5_detail_place.stamp
	$(MAKE) -f $(ROOT)/Makefile equiv EQUIV_NETLIST=$(FLOW_DIR)/5_detail_place.v

FLOW_COMMON := $(ROOT)/flow/settings.tcl $(ROOT)/flow/checks.tcl $(ROOT)/flow/libraries.tcl $(GRADE_SETTINGS)
# the flow SDC, the files beside it and the common file that it sources
FLOW_CONSTRAINTS := $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc) $(ROOT)/constraints/hornbill_occ_common.sdc)

# Physical flow stages
#
# A stage runs again only when the content of its inputs changes: the stamp
# holds one hash over its scripts and inputs, and the previous stage's stamp
# is among those inputs. The third argument names the stage's script in
# flow/ where it differs from the stage.
define flow_stage
$(FLOW_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@sum=$$$$(sha256sum $(FLOW_COMMON) $(ROOT)/flow/$(or $(3),$(1)).tcl $(2) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_DIR)/$(1).odb ] && [ -f $(FLOW_DIR)/$(1).def ] && [ "$$$$sum" = "$$$$(cat $$@ 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$@ $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def; \
	  start=$$$$(date +%s); \
	  echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"; \
	  if ! /usr/bin/time -o $(FLOW_DIR)/logs/$(1).time -f "%e s, peak %M kB" \
	      $(PNR_RUN) $(ROOT)/flow/$(or $(3),$(1)).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || [ ! -f $(FLOW_DIR)/$(1).odb ]; then \
	    grep -E "FLOW-ERROR|ERROR|Error" $(FLOW_DIR)/logs/$(1).log | tail -5; \
	    echo "$(1): failed"; exit 1; \
	  fi; \
	  echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s ($$$$(cat $(FLOW_DIR)/logs/$(1).time))"; \
	  echo $$$$sum > $$@; \
	fi
endef

ifeq ($(ECO),)
$(eval $(call flow_stage,1_floorplan,$(NETLIST) $(FLOW_CONSTRAINTS) $(PIN_REFERENCE)))
$(eval $(call flow_stage,2_power_grid,$(FLOW_DIR)/1_floorplan.stamp))
$(eval $(call flow_stage,3_scan_swap,$(FLOW_DIR)/2_power_grid.stamp))
$(eval $(call flow_stage,4_global_place,$(FLOW_DIR)/3_scan_swap.stamp $(FLOW_CONSTRAINTS)))
$(eval $(call flow_stage,5_detail_place,$(FLOW_DIR)/4_global_place.stamp $(FLOW_CONSTRAINTS)))
$(eval $(call flow_stage,6_1_cts,$(FLOW_DIR)/5_detail_place.stamp $(FLOW_CONSTRAINTS),cts))
$(eval $(call flow_stage,6_2_route,$(FLOW_DIR)/6_1_cts.stamp $(FLOW_CONSTRAINTS) $(ROOT)/flow/global_route.tcl,route))
# the global route alone, to judge a floorplan before detailed routing
$(eval $(call flow_stage,6_2_global_route,$(FLOW_DIR)/6_1_cts.stamp $(FLOW_CONSTRAINTS) $(ROOT)/flow/global_route.tcl,global_route_trial))
$(eval $(call flow_stage,6_3_eco,$(FLOW_DIR)/6_2_route.stamp $(FLOW_CONSTRAINTS),eco))
FINAL_CLOCK_STAGES := 6_1_cts 6_final
else
# The ECO's stages: the patch from both netlists, its placement and route
# on the base's final database, and the repair by new cells alone, which
# leaves 6_3_eco for the finish stage as the base's timing ECO does.
ECO_PATCH_TCL := $(FLOW_DIR)/eco1_patch.tcl
export ECO_PATCH := $(ECO_PATCH_TCL)
FLOW_COMMON += $(ROOT)/flow/settings_eco1.tcl

$(ECO_BASE_DIR)/6_final.stamp: FORCE
	$(MAKE) -f $(ROOT)/Makefile GRADE=$(GRADE) ECO= final

$(ECO_PATCH_TCL): $(NETLIST) $(ECO_BASE_DIR)/6_final.stamp FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@sum=$$(sha256sum $(NETLIST) $(ECO_BASE_DIR)/6_final.v $(ROOT)/scripts/eco_patch.py | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $@.stamp 2>/dev/null)" ]; then \
	  echo "eco1 patch: inputs unchanged"; \
	else \
	  rm -f $@ $@.stamp; \
	  python3 $(ROOT)/scripts/eco_patch.py --base $(ECO_BASE_DIR)/6_final.v --patched $(NETLIST) \
	    $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	    --word '^u_mlp\.u_sum_two\.output_sum\[(?P<word>\d+)\]\.total_q\[(?P<bit>\d+)\]' \
	    --word '^u_argmax\.(?:quad|arg)_logit\[(?P<flat>\d+)\]' \
	    --word '^u_res_tx\.(?:out|skid)_result\[(?P<flat>\d+)\]' \
	    --hold scan_en=0 --inserted scan_out --out $(FLOW_DIR)/eco1_patch.json --tcl $@ \
	    > $(FLOW_DIR)/logs/eco1_patch.log 2>&1 || { tail -n 5 $(FLOW_DIR)/logs/eco1_patch.log; rm -f $@; exit 1; }; \
	  grep -v '^  [A-Z]' $(FLOW_DIR)/logs/eco1_patch.log; \
	  echo $$sum > $@.stamp; \
	fi

$(eval $(call flow_stage,eco1_routed,$(ECO_PATCH_TCL) $(ECO_BASE_DIR)/6_final.stamp $(FLOW_CONSTRAINTS),eco1))
$(eval $(call flow_stage,6_3_eco,$(FLOW_DIR)/eco1_routed.stamp $(FLOW_CONSTRAINTS),eco1_repair))
FINAL_CLOCK_STAGES := 6_final
endif
$(eval $(call flow_stage,6_final,$(FLOW_DIR)/6_3_eco.stamp $(FLOW_CONSTRAINTS),finish))

global_route: $(FLOW_DIR)/6_2_global_route.stamp
floorplan: $(FLOW_DIR)/1_floorplan.stamp
power_grid: $(FLOW_DIR)/2_power_grid.stamp
scan_swap: $(FLOW_DIR)/3_scan_swap.stamp
global_place: $(FLOW_DIR)/4_global_place.stamp
place: $(FLOW_DIR)/5_detail_place.stamp
cts: $(FLOW_DIR)/6_1_cts.stamp
route: $(FLOW_DIR)/6_2_route.stamp
eco: $(FLOW_DIR)/6_3_eco.stamp
final: $(FLOW_DIR)/6_final.stamp $(FLOW_DIR)/6_final.gds.stamp clock_reports picture_routed
eco_patch: $(if $(ECO),$(ECO_PATCH_TCL))
gds: $(FLOW_DIR)/6_final.gds.stamp

# GDS
#
# KLayout streams the final DEF with the cells' own layout merged in. The
# stamp hashes the DEF itself, so a rerun of the stage that writes the same
# layout streams nothing.
$(FLOW_DIR)/6_final.gds.stamp: $(FLOW_DIR)/6_final.stamp FORCE
	@sum=$$(sha256sum $(FLOW_DIR)/6_final.def $(ROOT)/scripts/merge_gds.py | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_DIR)/6_final.gds ] && [ "$$sum" = "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "6_final.gds: inputs unchanged"; \
	else \
	  rm -f $@ $(FLOW_DIR)/6_final.gds; \
	  echo "6_final.gds: merging, log in $(FLOW_DIR)/logs/6_final_gds.log"; \
	  klayout -zz -r $(ROOT)/scripts/merge_gds.py -rd design=hornbill_occ \
	    -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$(FLOW_DIR)/6_final.gds \
	    > $(FLOW_DIR)/logs/6_final_gds.log 2>&1 && [ -s $(FLOW_DIR)/6_final.gds ] \
	    || { tail -5 $(FLOW_DIR)/logs/6_final_gds.log; rm -f $(FLOW_DIR)/6_final.gds; exit 1; }; \
	  tail -1 $(FLOW_DIR)/logs/6_final_gds.log; \
	  echo $$sum > $@; \
	fi

# Clock reports after the tree and on the final layout
define clock_report
$(FLOW_DIR)/reports/$(1)_clock.stamp: $(FLOW_DIR)/$(1).stamp FORCE
	@mkdir -p $(FLOW_DIR)/reports
	@sum=$$$$(sha256sum $(FLOW_DIR)/$(1).stamp $(ROOT)/scripts/clock_report.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_DIR)/reports/$(1)_clock.rpt ] && [ "$$$$sum" = "$$$$(cat $$@ 2>/dev/null)" ]; then \
	  echo "$(1) clock report: inputs unchanged"; \
	else \
	  rm -f $$@ $(FLOW_DIR)/reports/$(1)_clock.rpt; \
	  STAGE=$(1) $(PNR_RUN) $(ROOT)/scripts/clock_report.tcl > $(FLOW_DIR)/logs/$(1)_clock.log 2>&1 \
	    && [ -s $(FLOW_DIR)/reports/$(1)_clock.rpt ] \
	    || { grep -E "FLOW-ERROR|ERROR" $(FLOW_DIR)/logs/$(1)_clock.log | tail -5; exit 1; }; \
	  grep FIGURE $(FLOW_DIR)/reports/$(1)_clock.rpt; \
	  echo $$$$sum > $$@; \
	fi
endef

$(if $(ECO),,$(eval $(call clock_report,6_1_cts)))
$(eval $(call clock_report,6_final))
clock_reports: $(foreach stage,$(FINAL_CLOCK_STAGES),$(FLOW_DIR)/reports/$(stage)_clock.stamp)

# Layout pictures, drawn by OpenROAD from the DEF. The rails and strap
# wiring are left out of the copy it reads, because the display controls
# that would hide them work only in the GUI, whose save_image fails offscreen.
define layout_picture
$(2): $(FLOW_DIR)/$(1).stamp
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FLOW_DIR)/$(1).def > $(FLOW_DIR)/$(1)_picture.def
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/$(1)_picture.def LAYOUT_PNG=$(2) \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/layout_picture.tcl > $(FLOW_DIR)/logs/$(1)_picture.log 2>&1
	@test -s $(2)
endef

$(if $(ECO),,$(eval $(call layout_picture,5_detail_place,$(FLOW_DIR)/layout.png)))
$(eval $(call layout_picture,6_final,$(FLOW_DIR)/layout_routed.png))
picture: $(FLOW_DIR)/layout.png
picture_routed: $(FLOW_DIR)/layout_routed.png

# An ECO's new cells, marked on its routed layout, whose copy in doc/ the ECO
# record shows. It reads the finished DEFs of the ECO and of its start and
# builds neither. Highlights are drawn only in the GUI, where an image can be
# saved offscreen only for a given area, which the script gives.
ifneq ($(ECO),)
ECO_PICTURE := $(ROOT)/doc/$(ECO)$(if $(GRADE),_$(GRADE))_layout.png
$(FLOW_DIR)/layout_eco.png: $(FLOW_DIR)/6_final.def $(ECO_BASE_DIR)/6_final.def $(ROOT)/scripts/eco_picture.tcl
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $@
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FLOW_DIR)/6_final.def > $(FLOW_DIR)/6_final_eco_picture.def
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/6_final_eco_picture.def \
	  START_DEF=$(ECO_BASE_DIR)/6_final.def LAYOUT_PNG=$@ \
	  openroad -gui -no_init -no_splash -exit $(ROOT)/scripts/eco_picture.tcl > $(FLOW_DIR)/logs/eco_picture.log 2>&1
	@test -s $@
	@grep '^new cells' $(FLOW_DIR)/logs/eco_picture.log

picture_eco: $(FLOW_DIR)/layout_eco.png
	cp $< $(ECO_PICTURE)
endif

# Congestion map after the trial global route, from OpenROAD's own global
# route of the same placement, with the map's figures per gcell in a CSV
.PHONY: picture_congestion
picture_congestion: $(FLOW_DIR)/6_2_global_route.stamp
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FLOW_DIR)/6_2_global_route.def > $(FLOW_DIR)/congestion_picture.def
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/congestion_picture.def \
	  LAYOUT_PNG=$(FLOW_DIR)/congestion.png CONGESTION_CSV=$(FLOW_DIR)/reports/congestion.csv \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/congestion_picture.tcl > $(FLOW_DIR)/logs/congestion_picture.log 2>&1
	@test -s $(FLOW_DIR)/congestion.png
	@awk -F, 'NR > 1 { cells++; if ($$5 > 90) hot++; if ($$5 > max) max = $$5 } \
	  END { printf "congestion map: %d gcells, largest %.1f%%, %d above 90%%\n", cells, max, hot }' $(FLOW_DIR)/reports/congestion.csv

# An ECO keeps its base's floorplan and is held to it with its final layout.
# The derivative's check also reads its own settings and holds its pins to
# release 1.0's order along each edge.
ifeq ($(ECO),)
check_floorplan: $(FLOW_DIR)/5_detail_place.stamp
	python3 $(ROOT)/scripts/check_floorplan.py --settings $(ROOT)/flow/settings.tcl \
	  $(if $(VARIANT),--settings $(GRADE_SETTINGS) --pin-order $(RELEASE_LEF)) \
	  --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(FLOW_DIR)/5_detail_place.def \
	  --chains $(FLOW_DIR)/scan_chains.txt
else
# Its new flops join the nearest chains, so the lengths may spread by as
# many flops as the patch adds (7) beyond the base's one.
check_floorplan: $(FLOW_DIR)/6_final.stamp
	python3 $(ROOT)/scripts/check_floorplan.py --settings $(ROOT)/flow/settings.tcl \
	  --floorplan $(ECO_BASE_DIR)/1_floorplan.def --placed $(FLOW_DIR)/6_final.def \
	  --chains $(FLOW_DIR)/scan_chains.txt --start $(ECO_BASE_DIR)/6_final.def --chain-spread 8
endif

ifneq ($(ECO)$(VARIANT),)
synth_inputs_changed: eco_sources
endif

# Patched sources of the ECO: copies of the released RTL, testbench, model
# and test inputs with the patches in eco/ applied
.PHONY: eco_sources eco_patch
# Each call patches a copy of its own, so that calls from parts of CI that run
# side by side do not write into one folder.
eco_sources:
	@mkdir -p $(dir $(ECO_SOURCE_DIR))
	@copy=$$(mktemp -d $(ECO_SOURCE_DIR).new.XXXXXX); \
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/tests $$copy/; \
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $$copy < $$patch || { echo "$$patch does not apply"; rm -rf $$copy; exit 1; }; \
	done; \
	: an unchanged copy stays, so that a run reading it is not disturbed; \
	if diff -r -q $$copy $(ECO_SOURCE_DIR) > /dev/null 2>&1; then \
	  rm -rf $$copy; \
	else \
	  rm -rf $(ECO_SOURCE_DIR) && mv $$copy $(ECO_SOURCE_DIR); \
	fi
	@echo "patched sources: $(ECO_SOURCE_DIR) ($(notdir $(ECO_PATCHES)))"

check_floorplan_cases: $(FLOW_DIR)/5_detail_place.stamp
	cd $(ROOT) && FLOW_DIR=$(FLOW_DIR) bash tests/cases/weight_macro_mirrored.sh
	$(if $(VARIANT),cd $(ROOT) && FLOW_DIR=$(FLOW_DIR) VARIANT_SETTINGS=$(GRADE_SETTINGS) REFERENCE_LEF=$(RELEASE_LEF) \
	  bash tests/cases/pin_order_swapped.sh)

FORCE:

# Scan shift through every chain
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

.PHONY: scan_check
scan_check:
	python3 $(ROOT)/scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(BUILD)/scan_check/run

# Full sign-off
#
# make signoff rebuilds all five configurations one after the other: the
# 1.125 GHz design, the 1.25 GHz grade, functional ECO 1 on each, and the
# compact derivative. The
# two released layouts must come out as released, byte for byte (their
# final DEFs' checksums in runs/release_defs.sha256), since each ECO
# starts from one of them, and so must the ECO layouts of release 1.2
# (runs/release_eco_defs.sha256), and the compact derivative's layout of
# release 1.3 (runs/release_compact_defs.sha256). For each, signoff_config rebuilds
# what changed up to the GDS and the views, runs the whole sign-off, the
# project's own checks, the power split and the release bars, and packs
# the hand-off. Every part runs even when an earlier one fails, and the
# target fails if any of them did. The verdict lines and the checks' output
# are kept beside the sign-off folder. Only one whole sign-off runs at a
# time.
.PHONY: signoff signoff_config project_checks release_bars handoff
signoff:
	@status=0; \
	$(MAKE) -f $(ROOT)/Makefile GRADE= ECO= signoff_config || status=1; \
	$(MAKE) -f $(ROOT)/Makefile GRADE=1250 ECO= signoff_config || status=1; \
	(cd $(ROOT) && sha256sum -c runs/release_defs.sha256) || status=1; \
	$(MAKE) -f $(ROOT)/Makefile GRADE= ECO=eco1 signoff_config || status=1; \
	$(MAKE) -f $(ROOT)/Makefile GRADE=1250 ECO=eco1 signoff_config || status=1; \
	(cd $(ROOT) && sha256sum -c runs/release_eco_defs.sha256) || status=1; \
	$(MAKE) -f $(ROOT)/Makefile VARIANT=compact signoff_config || status=1; \
	(cd $(ROOT) && sha256sum -c runs/release_compact_defs.sha256) || status=1; \
	echo "all five configurations: exit $$status"; exit $$status

signoff_config: final views
	@mkdir -p $(SIGNOFF_OUT)
	@cd $(ROOT) && status=0; \
	$(SIGNOFF_AGAIN) --out $(SIGNOFF_OUT)/$(CONFIG) -- \
	  signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/$(CONFIG) > $(SIGNOFF_OUT)/$(CONFIG).txt 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/$(CONFIG).txt; \
	$(MAKE) -f $(ROOT)/Makefile project_checks > $(SIGNOFF_OUT)/project_checks.txt 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/project_checks.txt; \
	$(MAKE) -s -f $(ROOT)/Makefile power_by_unit > $(SIGNOFF_OUT)/power_by_unit.txt 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/power_by_unit.txt; \
	$(MAKE) -s -f $(ROOT)/Makefile sram_paths > $(SIGNOFF_OUT)/sram_paths.txt 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/sram_paths.txt; \
	$(MAKE) -f $(ROOT)/Makefile handoff || status=1; \
	echo "$(CONFIG): project checks and sign-off: exit $$status"; exit $$status

# The release bars alone: nothing may be open. make signoff runs the whole
# sign-off with these bars once, since such a run is the whole sign-off with
# no open item allowed.
release_bars:
	@mkdir -p $(SIGNOFF_OUT)
	@cd $(ROOT) && status=0; \
	$(SIGNOFF_AGAIN) --out $(SIGNOFF_OUT)/$(CONFIG)_release -- \
	  signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/$(CONFIG)_release \
	  > $(SIGNOFF_OUT)/$(CONFIG)_release.txt 2>&1 || status=1; \
	tail -n 3 $(SIGNOFF_OUT)/$(CONFIG)_release.txt; exit $$status

# Scan shift through every chain, the four-state reset check on the RTL and
# on the final netlist (with the scan check's cell models), the SLVT
# share of the final netlist, the floorplan, the shift-mode coverage of the
# signed-off constraints, and the clock skew and insertion delay of the final
# layout
project_checks:
	@status=0; \
	$(MAKE) -f $(ROOT)/Makefile scan_check || status=1; \
	$(MAKE) -f $(ROOT)/Makefile reset_check || status=1; \
	$(MAKE) -f $(ROOT)/Makefile reset_check_netlist || status=1; \
	python3 $(ROOT)/scripts/vt_share.py $(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) -f $(ROOT)/Makefile check_floorplan || status=1; \
	$(MAKE) -f $(ROOT)/Makefile check_views_cases || status=1; \
	$(MAKE) -f $(ROOT)/Makefile shift_coverage_signoff || status=1; \
	$(MAKE) -f $(ROOT)/Makefile shift_coverage_cases || status=1; \
	$(MAKE) -f $(ROOT)/Makefile clock_reports || status=1; \
	grep -h FIGURE $(FLOW_DIR)/reports/6_final_clock.rpt || status=1; \
	echo "$(CONFIG): project checks: exit $$status"; exit $$status

# Worst setup and hold paths into the SRAM inputs at SS and FF, from the
# views' netlist and SPEF with the function-mode SDC (design review DR-11)
SRAM_PATHS_DIR := $(BUILD)/sram_paths
.PHONY: sram_paths
sram_paths:
	rm -rf $(SRAM_PATHS_DIR)
	mkdir -p $(SRAM_PATHS_DIR)
	@for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(CONSTRAINTS_DIR)/$(MODE_CONFIG)_func.sdc \
	    SRAM_REPORT=$(SRAM_PATHS_DIR)/$$corner.rpt $(STA) $(ROOT)/scripts/sram_paths.tcl \
	    > $(SRAM_PATHS_DIR)/$$corner.log 2>&1 || { grep -E "^Error" $(SRAM_PATHS_DIR)/$$corner.log; exit 1; }; \
	  grep '^SRAM inputs' $(SRAM_PATHS_DIR)/$$corner.log; \
	done

# Shift-mode coverage of the hand-off SDC at SS and FF: OpenSTA, as a top
# timing the block flat reads it, must time every register (flops, memories
# and clock gates) and every scan port. The reports go with the views.
SHIFT_CASES_DIR := $(BUILD)/shift_coverage_cases
# $(call shift_coverage,SDC,CORNER,REPORT,LOG)
shift_coverage = VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(1) COVERAGE_REPORT=$(3) \
  $(STA) $(ROOT)/scripts/shift_coverage.tcl > $(4) 2>&1
.PHONY: shift_coverage shift_coverage_signoff shift_coverage_cases scan_en_settle
shift_coverage:
	rm -f $(VIEWS_DIR)/shift_coverage_*.txt
	mkdir -p $(VIEWS_DIR)/logs
	@pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  tag=$$( [ $$corner = slow ] && echo ss || echo ff ); \
	  ( $(call shift_coverage,$(VIEWS_DIR)/$(CONFIG)_shift_$$tag.sdc,$$corner,$(VIEWS_DIR)/shift_coverage_$$tag.txt,$(VIEWS_DIR)/logs/shift_coverage_$$tag.log) ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for tag in ss ff; do \
	  grep -h '^SHIFT COVERAGE' $(VIEWS_DIR)/shift_coverage_$$tag.txt 2>/dev/null \
	    || { grep -h '^Error' $(VIEWS_DIR)/logs/shift_coverage_$$tag.log; echo "shift coverage, $$tag: no report"; status=1; }; \
	done; exit $$status

# The same count on the signed-off shift-mode SDC, which the sign-off reads,
# at SS and FF. It fails on one untimed register or scan port.
SHIFT_SIGNOFF_DIR := $(BUILD)/shift_coverage_signoff
shift_coverage_signoff:
	rm -rf $(SHIFT_SIGNOFF_DIR)
	mkdir -p $(SHIFT_SIGNOFF_DIR)
	@pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  tag=$$( [ $$corner = slow ] && echo ss || echo ff ); \
	  ( $(call shift_coverage,$(CONSTRAINTS_DIR)/$(MODE_CONFIG)_shift.sdc,$$corner,$(SHIFT_SIGNOFF_DIR)/$$tag.txt,$(SHIFT_SIGNOFF_DIR)/$$tag.log) ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for tag in ss ff; do \
	  grep -h '^SHIFT COVERAGE' $(SHIFT_SIGNOFF_DIR)/$$tag.txt 2>/dev/null \
	    || { grep -h '^Error' $(SHIFT_SIGNOFF_DIR)/$$tag.log; echo "shift coverage, signed-off SDC, $$tag: no report"; status=1; }; \
	done; exit $$status

# The coverage check must fail on the shift-mode SDC of release 1.2, which
# held scan_en at 1, and name scan_en and the registers behind the clock
# gates. Read as a hand-off file, the same SDC leaves scan_en untimed, which
# the signed-off constraints time, and the hand-off SDC check must fail.
shift_coverage_cases:
	rm -rf $(SHIFT_CASES_DIR)
	mkdir -p $(SHIFT_CASES_DIR)
	! $(call shift_coverage,$(ROOT)/tests/cases/shift_scan_en_held.sdc,slow,$(SHIFT_CASES_DIR)/scan_en_held.txt,$(SHIFT_CASES_DIR)/scan_en_held.log)
	grep '^SHIFT COVERAGE FAIL' $(SHIFT_CASES_DIR)/scan_en_held.txt
	grep '^untimed port scan_en: held at 1 by case analysis' $(SHIFT_CASES_DIR)/scan_en_held.txt
	grep -c ': no rising clock edge at' $(SHIFT_CASES_DIR)/scan_en_held.txt
	$(call port_timing,$(ROOT)/tests/cases/shift_scan_en_held.sdc,slow,$(SHIFT_CASES_DIR)/scan_en_held_ports.txt,0)
	! python3 $(ROOT)/scripts/check_handoff_sdc.py --sdc $(ROOT)/tests/cases/shift_scan_en_held.sdc \
	  --signoff $(PORTS_DIR)/signoff_shift_slow.txt --handoff $(SHIFT_CASES_DIR)/scan_en_held_ports.txt \
	  > $(SHIFT_CASES_DIR)/scan_en_held_check.txt
	cat $(SHIFT_CASES_DIR)/scan_en_held_check.txt
	grep -q '^FAIL max scan_en: timed in one set of constraints only' $(SHIFT_CASES_DIR)/scan_en_held_check.txt

# Settle and hold time of scan_en at its SE loads under the hand-off
# shift-mode SDC at SS and FF, and the window that they leave a tester in the
# shift and the function period
scan_en_settle:
	rm -f $(VIEWS_DIR)/scan_en_settle*.txt
	mkdir -p $(VIEWS_DIR)/logs
	@pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  tag=$$( [ $$corner = slow ] && echo ss || echo ff ); \
	  ( VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/$(CONFIG)_shift_$$tag.sdc \
	    SETTLE_REPORT=$(VIEWS_DIR)/scan_en_settle_$$tag.txt $(STA) $(ROOT)/scripts/scan_en_settle.tcl \
	    > $(VIEWS_DIR)/logs/scan_en_settle_$$tag.log 2>&1 \
	    || { grep -h '^Error' $(VIEWS_DIR)/logs/scan_en_settle_$$tag.log; exit 1; } ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	awk -v config=$(CONFIG) -v function_period=$(FUNC_PERIOD_PS) ' \
	  /^corner / { corner = ($$2 == "slow") ? "SS" : "FF" } \
	  /^period / { period = $$2 } \
	  /^settle / { settles++; if (settles == 1 || $$2 > settle) { settle = $$2; settle_corner = corner } } \
	  /^hold / { holds++; if (holds == 1 || $$2 > hold) { hold = $$2; hold_corner = corner } } \
	  END { \
	    if (settles != 2 || holds != 2 || period == "" || function_period == "") { \
	      print "scan_en settle: a figure is missing" > "/dev/stderr"; exit 1 } \
	    printf "SCAN_EN SETTLE %s: settle %.1f ps before a clock edge (%s), hold %.1f ps after one (%s), " \
	      "window %.1f ps of the %d ps shift period and %.1f ps of the %d ps function period\n", \
	      config, settle, settle_corner, hold, hold_corner, period - settle - hold, period, \
	      function_period - settle - hold, function_period }' \
	  $(VIEWS_DIR)/scan_en_settle_ss.txt $(VIEWS_DIR)/scan_en_settle_ff.txt > $(VIEWS_DIR)/scan_en_settle.txt \
	  || { rm -f $(VIEWS_DIR)/scan_en_settle.txt; exit 1; }
	cat $(VIEWS_DIR)/scan_en_settle_ss.txt $(VIEWS_DIR)/scan_en_settle_ff.txt >> $(VIEWS_DIR)/scan_en_settle.txt
	@grep -h '^scan_en at\|^SCAN_EN SETTLE' $(VIEWS_DIR)/scan_en_settle.txt

# Power by unit from the sign-off run's per-instance power, and the clock
# gates' enable duty from its activity
.PHONY: power_by_unit glitch
power_by_unit:
	python3 $(ROOT)/scripts/power_by_unit.py --run $(SIGNOFF_OUT)/$(CONFIG) --config $(SIGNOFF_CONFIG) \
	  --netlist $(FLOW_DIR)/6_final.v

# Lane glitch activity: the routed netlist on the reference vectors with
# its TT delays and without, and the toggles of the lanes and accumulators
GLITCH_DIR := $(BUILD)/power_record/glitch
TIMED_SDF := $(GLITCH_DIR)/hornbill_occ_tt.sdf
GLITCH_SOURCES = $(ROOT)/tb/hornbill_occ_timed_tb.sv $(FLOW_DIR)/6_final.v -f $(GLITCH_DIR)/cells.f \
  $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram7_64x256.sv

glitch: $(FLOW_DIR)/6_final.stamp
	rm -rf $(GLITCH_DIR)
	mkdir -p $(GLITCH_DIR)
	TIMED_DIR=$(GLITCH_DIR) $(STA) $(ROOT)/scripts/timed_sdf.tcl > $(GLITCH_DIR)/sdf.log 2>&1
	python3 $(ROOT)/scripts/timed_prepare.py --netlist $(FLOW_DIR)/6_final.v --out $(GLITCH_DIR)
	cd $(ROOT) && $(SIM_TIMED) --top hornbill_occ_timed_tb -I $(GLITCH_DIR) $(GLITCH_SOURCES) \
	  +dump=$(GLITCH_DIR)/timed.vcd > $(GLITCH_DIR)/timed.log 2>&1 || { tail -n 5 $(GLITCH_DIR)/timed.log; exit 1; }
	cd $(ROOT) && $(SIM_UNTIMED) --top hornbill_occ_timed_tb -I $(GLITCH_DIR) $(GLITCH_SOURCES) \
	  +dump=$(GLITCH_DIR)/untimed.vcd > $(GLITCH_DIR)/untimed.log 2>&1 || { tail -n 5 $(GLITCH_DIR)/untimed.log; exit 1; }
	grep -h 'TIMED RUN' $(GLITCH_DIR)/timed.log $(GLITCH_DIR)/untimed.log
	python3 $(ROOT)/scripts/timed_toggles.py $(GLITCH_DIR)/timed.vcd --nets $(GLITCH_DIR)/timed_nets.tsv
	python3 $(ROOT)/scripts/timed_toggles.py $(GLITCH_DIR)/untimed.vcd --nets $(GLITCH_DIR)/timed_nets.tsv

# Hand-off package: views, constraints by mode and corner, integration notes,
# the summary and reports of the run that built it, and a checksum list. The
# committed run records describe earlier runs, so only the ones that explain
# a configuration (power, grade, ECO) go in, under records/.
RELEASE := 1.3.1
HANDOFF_REPORTS := model_correlation.txt shift_coverage_ss.txt shift_coverage_ff.txt scan_en_settle.txt
HANDOFF_DIR := $(BUILD)/handoff/$(CONFIG)_$(RELEASE)
handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/views $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/signoff $(HANDOFF_DIR)/records
	cp $(addprefix $(VIEWS_DIR)/,hornbill_occ.gds hornbill_occ.lef hornbill_occ_ss.lib hornbill_occ_ff.lib \
	  hornbill_occ.v hornbill_occ.spef) $(HANDOFF_DIR)/views/
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_SDCS)) $(HANDOFF_DIR)/constraints/
	cp $(ROOT)/doc/integration.rst $(ROOT)/doc/interface.rst $(HANDOFF_DIR)/
	cp $(SIGNOFF_OUT)/$(CONFIG)/report.json $(SIGNOFF_OUT)/$(CONFIG).txt \
	  $(SIGNOFF_OUT)/project_checks.txt $(SIGNOFF_OUT)/power_by_unit.txt $(SIGNOFF_OUT)/sram_paths.txt \
	  $(addprefix $(VIEWS_DIR)/,$(HANDOFF_REPORTS)) $(HANDOFF_DIR)/signoff/
	cp $(addprefix $(ROOT)/runs/,power.rst $(if $(GRADE),grade_$(GRADE).rst) $(if $(ECO),$(ECO).rst) \
	  $(if $(VARIANT),$(VARIANT).rst)) \
	  $(HANDOFF_DIR)/records/
	git -C $(ROOT) describe --always --dirty --abbrev=12 > $(HANDOFF_DIR)/COMMIT
	python3 $(ROOT)/scripts/package_summary.py --config $(CONFIG) --commit "$$(cat $(HANDOFF_DIR)/COMMIT)" \
	  --report $(SIGNOFF_OUT)/$(CONFIG)/report.json --log $(SIGNOFF_OUT)/$(CONFIG).txt \
	  --checks-log $(SIGNOFF_OUT)/project_checks.txt \
	  --settings $(ROOT)/flow/settings.tcl $(FLOW_GRADE_SETTINGS) \
	  --out $(HANDOFF_DIR)/SUMMARY.rst
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off package: $(HANDOFF_DIR) ($$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files)"

# Hand-off views
#
# Each corner's timing model is written in a session of its own, and the
# slow session also writes the abstract. The hand-off SDC of each mode and
# corner writes out the clock arrival that the signed-off port budgets count
# from, and must give every port the signed-off slack in a timer session that
# reads only the views and the kit's libraries. Each timing model, read by a
# top in place of the netlist, must then give every port the flat netlist's
# slack under the same SDC, within the tolerance of
# scripts/check_model_correlation.py.
VIEWS_DIR := $(BUILD)/views
PORTS_DIR := $(VIEWS_DIR)/ports
STA ?= sta -no_splash -exit
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
view_tag = $(if $(filter slow,$(1)),ss,ff)
CHECK_VIEWS := python3 $(ROOT)/scripts/check_views.py --netlist $(FLOW_DIR)/6_final.v --def $(FLOW_DIR)/6_final.def \
  --config $(SIGNOFF_CONFIG) --slow $(VIEWS_DIR)/hornbill_occ_ss.lib --fast $(VIEWS_DIR)/hornbill_occ_ff.lib

# Port slacks of the views under one SDC: $(call port_timing,SDC,CORNER,REPORT,TREE_BUILT)
port_timing = TREE_BUILT=$(4) VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(1) PORT_REPORT=$(3) \
  $(STA) $(ROOT)/scripts/port_timing.tcl > $(basename $(3)).log 2>&1 \
  || { grep -E "^Error" $(basename $(3)).log | tail -3; exit 1; }

# Port slacks of a timing model in a top: $(call model_timing,LIB,SDC,CORNER,REPORT)
MODELS_DIR := $(VIEWS_DIR)/models
model_timing = VIEW_CORNER=$(3) MODEL_LIB=$(1) VIEW_SDC=$(2) PORT_REPORT=$(4) \
  $(STA) $(ROOT)/scripts/model_timing.tcl > $(basename $(4)).log 2>&1 \
  || { grep -E "^Error" $(basename $(4)).log | tail -3; exit 1; }
model_cases = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--case \
  "$(mode) $(if $(filter slow,$(corner)),SS,FF)" $(PORTS_DIR)/handoff_$(mode)_$(corner).txt $(MODELS_DIR)/$(mode)_$(corner).txt))

# Committed copies, compared with each build by sign-off
COMMITTED_VIEWS := $(ROOT)/tools/views$(if $(GRADE),/$(GRADE))$(if $(ECO),/$(ECO))$(if $(VARIANT),/$(VARIANT))
HANDOFF_SDC_DIR := $(ROOT)/constraints/handoff$(if $(GRADE),/$(GRADE))$(if $(ECO),/$(ECO))$(if $(VARIANT),/$(VARIANT))
HANDOFF_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(CONFIG)_$(mode)_$(call view_tag,$(corner)).sdc))

.PHONY: views handoff_sdc check_views check_handoff_sdc check_model_timing check_views_cases update_views
views: $(FLOW_DIR)/6_final.stamp $(FLOW_DIR)/6_final.gds.stamp
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	@for corner in $(VIEW_CORNERS); do \
	  echo "views, $$corner: log in $(VIEWS_DIR)/logs/views_$$corner.log"; \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_CLOCK_PERIOD=$(FUNC_PERIOD_PS) $(PNR_RUN) $(ROOT)/flow/views.tcl \
	    > $(VIEWS_DIR)/logs/views_$$corner.log 2>&1 \
	    || { grep -E "FLOW-ERROR|ERROR|Error" $(VIEWS_DIR)/logs/views_$$corner.log | tail -5; exit 1; }; \
	  grep '^Views' $(VIEWS_DIR)/logs/views_$$corner.log; \
	done
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/hornbill_occ.gds
	cp $(FLOW_DIR)/6_final.v $(VIEWS_DIR)/hornbill_occ.v
	cp $(FLOW_DIR)/6_final.spef $(VIEWS_DIR)/hornbill_occ.spef
	$(MAKE) -f $(ROOT)/Makefile handoff_sdc
	$(MAKE) -f $(ROOT)/Makefile check_views
	$(MAKE) -f $(ROOT)/Makefile shift_coverage scan_en_settle

# the four timer sessions with the signed-off constraints run side by side
handoff_sdc:
	rm -rf $(PORTS_DIR)
	mkdir -p $(PORTS_DIR)
	@pids=""; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  ( $(call port_timing,$(CONSTRAINTS_DIR)/$(MODE_CONFIG)_$$mode.sdc,$$corner,$(PORTS_DIR)/signoff_$${mode}_$$corner.txt,1) ) & \
	  pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  tag=$$( [ $$corner = slow ] && echo ss || echo ff ); \
	  python3 $(ROOT)/scripts/write_handoff_sdc.py --mode $$mode --report $(PORTS_DIR)/signoff_$${mode}_$$corner.txt \
	    $$( [ $$mode = func ] && echo --period $(FUNC_PERIOD_PS) ) \
	    --out $(VIEWS_DIR)/$(CONFIG)_$${mode}_$$tag.sdc || exit 1; \
	  echo "hand-off SDC: $(VIEWS_DIR)/$(CONFIG)_$${mode}_$$tag.sdc"; \
	done; done

# A speed grade and an ECO keep the slot of release 1.0: the abstract must
# have the committed 1.125 GHz abstract's size and every pin's layer and
# shapes.
check_views: check_handoff_sdc check_model_timing
	$(CHECK_VIEWS) --lef $(VIEWS_DIR)/hornbill_occ.lef
	$(if $(GRADE)$(ECO),python3 $(ROOT)/scripts/compare_lef_pins.py --reference $(RELEASE_LEF) --lef $(VIEWS_DIR)/hornbill_occ.lef)

check_handoff_sdc:
	@pids=""; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  tag=$$( [ $$corner = slow ] && echo ss || echo ff ); \
	  ( $(call port_timing,$(VIEWS_DIR)/$(CONFIG)_$${mode}_$$tag.sdc,$$corner,$(PORTS_DIR)/handoff_$${mode}_$$corner.txt,0) ) & \
	  pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  tag=$$( [ $$corner = slow ] && echo ss || echo ff ); \
	  python3 $(ROOT)/scripts/check_handoff_sdc.py --sdc $(VIEWS_DIR)/$(CONFIG)_$${mode}_$$tag.sdc \
	    --signoff $(PORTS_DIR)/signoff_$${mode}_$$corner.txt --handoff $(PORTS_DIR)/handoff_$${mode}_$$corner.txt \
	    || status=1; \
	done; done; exit $$status

# The wrapper that each session writes beside its report stands for the top.
# The comparison reads the flat reports of check_handoff_sdc.
check_model_timing:
	rm -rf $(MODELS_DIR)
	mkdir -p $(MODELS_DIR)
	@pids=""; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  tag=$$( [ $$corner = slow ] && echo ss || echo ff ); \
	  ( $(call model_timing,$(VIEWS_DIR)/hornbill_occ_$$tag.lib,$(VIEWS_DIR)/$(CONFIG)_$${mode}_$$tag.sdc,$$corner,$(MODELS_DIR)/$${mode}_$$corner.txt) ) & \
	  pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	python3 $(ROOT)/scripts/check_model_correlation.py $(model_cases) --out $(VIEWS_DIR)/model_correlation.txt \
	  || status=1; \
	exit $$status

# The checks must fail on a broken copy: an abstract that lacks one port's
# pin, a hand-off SDC that lacks the budget of one port, an SS timing model
# with one arc 2 ps faster, and for a speed grade an abstract with one pin
# moved.
check_views_cases:
	rm -rf $(BUILD)/views_scratch
	mkdir -p $(BUILD)/views_scratch
	awk '/^  PIN res_valid$$/,/^  END res_valid$$/ {next} {print}' $(VIEWS_DIR)/hornbill_occ.lef \
	  > $(BUILD)/views_scratch/pin_removed.lef
	! grep -q 'PIN res_valid$$' $(BUILD)/views_scratch/pin_removed.lef
	! $(CHECK_VIEWS) --lef $(BUILD)/views_scratch/pin_removed.lef
	grep -v 'tex_ready' $(VIEWS_DIR)/$(CONFIG)_func_ss.sdc > $(BUILD)/views_scratch/budget_removed.sdc
	$(call port_timing,$(BUILD)/views_scratch/budget_removed.sdc,slow,$(BUILD)/views_scratch/budget_removed.txt,0)
	! python3 $(ROOT)/scripts/check_handoff_sdc.py --sdc $(BUILD)/views_scratch/budget_removed.sdc \
	  --signoff $(PORTS_DIR)/signoff_func_slow.txt --handoff $(BUILD)/views_scratch/budget_removed.txt
	cd $(ROOT) && VIEWS_DIR=$(VIEWS_DIR) SDC=$(VIEWS_DIR)/$(CONFIG)_func_ss.sdc FLAT_REPORT=$(PORTS_DIR)/handoff_func_slow.txt \
	  CASE_DIR=$(BUILD)/views_scratch STA="$(STA)" bash tests/cases/model_arc_changed.sh
	$(if $(GRADE)$(ECO),cd $(ROOT) && GRADE_LEF=$(VIEWS_DIR)/hornbill_occ.lef REFERENCE_LEF=$(RELEASE_LEF) \
	  CASE_DIR=$(BUILD)/views_scratch bash tests/cases/lef_pin_moved.sh)

# Takes the views of this build as the committed ones.
update_views:
	cp $(addprefix $(VIEWS_DIR)/,hornbill_occ.lef hornbill_occ_ss.lib hornbill_occ_ff.lib) $(COMMITTED_VIEWS)/
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_SDCS)) $(HANDOFF_SDC_DIR)/
