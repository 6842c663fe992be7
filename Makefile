# Hornbill-OCC build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
export FLOW_ROOT := $(ROOT)
export FLOW_DIR ?= $(BUILD)/flow
export FLOW_HOME ?= /opt/orfs/flow
export NETLIST ?= $(BUILD)/synth/hornbill_occ.v
export FLOW_SDC ?= $(ROOT)/constraints/hornbill_occ_flow.sdc

-include $(ROOT)/tools/tools.mk

# Place-and-route command that runs one Tcl script; the tool include sets it.
PNR_RUN ?= $(error PNR_RUN is not set, tools/tools.mk gives it)

.PHONY: all ci model_tests signoff_function signoff_early equiv_placed floorplan power_grid scan_swap global_place place picture check_floorplan check_floorplan_cases FORCE
all: place

# Continuous integration
SIGNOFF_CONFIG := $(ROOT)/signoff/hornbill_occ.toml
SIGNOFF_OUT := $(BUILD)/signoff

ci: model_tests signoff_function place equiv_placed signoff_early check_floorplan check_floorplan_cases

model_tests:
	cd $(ROOT) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# lock, design, bench and mutants need only the sources
signoff_function:
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed design, in every mode and corner
signoff_early: $(FLOW_DIR)/5_detail_place.stamp
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_detail_place.def --out $(SIGNOFF_OUT)/early

equiv_placed: $(FLOW_DIR)/5_detail_place.stamp
	$(MAKE) -f $(ROOT)/Makefile equiv EQUIV_NETLIST=$(FLOW_DIR)/5_detail_place.v

FLOW_COMMON := $(ROOT)/flow/settings.tcl $(ROOT)/flow/checks.tcl $(ROOT)/flow/libraries.tcl
# the flow SDC and the files it sources beside it
FLOW_CONSTRAINTS := $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))

# Physical flow stages
#
# A stage runs again only when the content of its inputs changes: the stamp
# holds one hash over its scripts and inputs, and the previous stage's stamp
# is among those inputs.
define flow_stage
$(FLOW_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@sum=$$$$(sha256sum $(FLOW_COMMON) $(ROOT)/flow/$(1).tcl $(2) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_DIR)/$(1).odb ] && [ -f $(FLOW_DIR)/$(1).def ] && [ "$$$$sum" = "$$$$(cat $$@ 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$@ $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def; \
	  start=$$$$(date +%s); \
	  echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"; \
	  if ! $(PNR_RUN) $(ROOT)/flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || [ ! -f $(FLOW_DIR)/$(1).odb ]; then \
	    grep -E "FLOW-ERROR|ERROR|Error" $(FLOW_DIR)/logs/$(1).log | tail -5; \
	    echo "$(1): failed"; exit 1; \
	  fi; \
	  echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"; \
	  echo $$$$sum > $$@; \
	fi
endef

$(eval $(call flow_stage,1_floorplan,$(NETLIST) $(FLOW_CONSTRAINTS)))
$(eval $(call flow_stage,2_power_grid,$(FLOW_DIR)/1_floorplan.stamp))
$(eval $(call flow_stage,3_scan_swap,$(FLOW_DIR)/2_power_grid.stamp))
$(eval $(call flow_stage,4_global_place,$(FLOW_DIR)/3_scan_swap.stamp $(FLOW_CONSTRAINTS)))
$(eval $(call flow_stage,5_detail_place,$(FLOW_DIR)/4_global_place.stamp $(FLOW_CONSTRAINTS)))

floorplan: $(FLOW_DIR)/1_floorplan.stamp
power_grid: $(FLOW_DIR)/2_power_grid.stamp
scan_swap: $(FLOW_DIR)/3_scan_swap.stamp
global_place: $(FLOW_DIR)/4_global_place.stamp
place: $(FLOW_DIR)/5_detail_place.stamp

# Placed layout picture, drawn by OpenROAD from the DEF. The rails and strap
# wiring are left out of the copy it reads, because the display controls
# that would hide them work only in the GUI, whose save_image fails offscreen.
picture: $(FLOW_DIR)/5_detail_place.stamp
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FLOW_DIR)/5_detail_place.def > $(FLOW_DIR)/picture.def
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/picture.def LAYOUT_PNG=$(FLOW_DIR)/layout.png \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/layout_picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	@test -s $(FLOW_DIR)/layout.png

check_floorplan: $(FLOW_DIR)/5_detail_place.stamp
	python3 $(ROOT)/scripts/check_floorplan.py --settings $(ROOT)/flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(FLOW_DIR)/5_detail_place.def \
	  --chains $(FLOW_DIR)/scan_chains.txt

check_floorplan_cases: $(FLOW_DIR)/5_detail_place.stamp
	cd $(ROOT) && FLOW_DIR=$(FLOW_DIR) bash tests/cases/weight_macro_mirrored.sh

FORCE:
