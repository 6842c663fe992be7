# Tool commands for the Makefile, which includes this file.
#
# Variables:
#   SLOW_LIBS, FAST_LIBS   ASAP7 Liberty at SS and FF, LVT, RVT and SLVT
#   MACRO_LIBS             Liberty of the two SRAM macros (typical view only)
#   RTL_DIR, TB_DIR        the RTL and testbench folders (default rtl/ and tb/)
#   RTL_SOURCES            the package first, then every other RTL file
#   BUILD                  the configuration's build folder (default build/)
#   SYNTH_SDC              the configuration's function-mode SDC
#   SYNTH_NETLIST          $(BUILD)/synth/hornbill_occ.v
#   PNR, PNR_RUN           the router with OpenROAD's command line; append a script
#   SIM                    four-state simulation: $(SIM) -f FILES.f --top tb --seed N
#   SIM_VERILATE           the simulator's Verilator front end
#   SIM_TIMED, SIM_UNTIMED a netlist run with the delays of TIMED_SDF, and without any
#   EQUIV_NETLIST          netlist that equiv proves; set it to the flow's last one
#
# Targets:
#   $(SYNTH_NETLIST), synth   synthesis with reports in $(BUILD)/synth/reports
#   equiv                     proves EQUIV_NETLIST against the RTL, in $(BUILD)/equiv

TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOOLS_BUILD := $(or $(BUILD),$(TOOLS_ROOT)/build)
tools_default_goal := $(.DEFAULT_GOAL)
TOOL_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty
asap7_corner = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_LIBS := $(call asap7_corner,SS)
FAST_LIBS := $(call asap7_corner,FF)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# A patched copy has the released file names, so the list follows rtl/.
RTL_DIR ?= $(TOOLS_ROOT)/rtl
TB_DIR ?= $(TOOLS_ROOT)/tb
RTL_SOURCES := $(RTL_DIR)/hb_pkg.sv \
  $(addprefix $(RTL_DIR)/,$(filter-out hb_pkg.sv,$(sort $(notdir $(wildcard $(TOOLS_ROOT)/rtl/*.sv)))))

# place and route, simulation
PNR := laypnr -threads $(TOOL_THREADS) -no_init -no_splash -exit
PNR_RUN := $(PNR)
SIM := poppy sim --threads $(TOOL_THREADS)
SIM_VERILATE := poppy verilate
# timed netlist runs: the testbench's files follow; TIMED_SDF names the delays
SIM_TIMED = poppy sim --threads $(TOOL_THREADS) --timescale 1ps/1ps -sdf max:hornbill_occ_timed_tb.dut=$(TIMED_SDF)
SIM_UNTIMED := poppy sim --threads $(TOOL_THREADS) --timescale 1ps/1ps -nospecify

# synthesis
SYNTH_DIR := $(TOOLS_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/hornbill_occ.v
SYNTH_SDC ?= $(TOOLS_ROOT)/constraints/hornbill_occ_func.sdc
# The flow settings hold the synthesis margin and leakage price; a speed
# grade's file follows them. Both count among the inputs.
SYNTH_SETTINGS := $(TOOLS_ROOT)/flow/settings.tcl $(FLOW_GRADE_SETTINGS)

.PHONY: synth equiv
synth: $(SYNTH_NETLIST)

# Synthesis reruns only when the content of its inputs changes: the stamp
# beside the synthesis folder is rewritten only when their hashes differ.
SYNTH_INPUTS := $(RTL_SOURCES) $(sort $(wildcard $(TOOLS_ROOT)/constraints/*.sdc $(dir $(SYNTH_SDC))*.sdc)) \
  $(TOOLS_ROOT)/tools/synth.tcl $(TOOLS_ROOT)/tools/tools.mk $(TOOLS_ROOT)/scripts/cell_count.py \
  $(TOOLS_ROOT)/scripts/vt_share.py $(SYNTH_SETTINGS)
SYNTH_STAMP := $(TOOLS_BUILD)/synth.inputs.sha

.PHONY: synth_inputs_changed
$(SYNTH_STAMP): synth_inputs_changed
	@mkdir -p $(dir $@)
	@cd $(TOOLS_ROOT) && sha256sum $(patsubst $(TOOLS_ROOT)/%,%,$(SYNTH_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The netlist is removed when a check on it fails, so a later make cannot
# take a netlist over the SLVT cap as up to date.
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	LIB_FILES='$(SLOW_LIBS) $(MACRO_LIBS)' SDC_FILE=$(SYNTH_SDC) SDC_SOURCE_DIR=/opt/signoff \
	  DESIGN_DIR=$(TOOLS_ROOT)/constraints FLOW_ROOT=$(TOOLS_ROOT) FLOW_GRADE_SETTINGS='$(FLOW_GRADE_SETTINGS)' \
	  gatesyn --run-record $(SYNTH_DIR)/synth.run.json $(TOOLS_ROOT)/tools/synth.tcl $(SYNTH_DIR) $(RTL_SOURCES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log
	python3 $(TOOLS_ROOT)/scripts/cell_count.py $@ $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  > $(SYNTH_DIR)/reports/units.txt || { rm -f $@; exit 1; }
	python3 $(TOOLS_ROOT)/scripts/vt_share.py $@ > $(SYNTH_DIR)/reports/vt_share.txt \
	  || { cat $(SYNTH_DIR)/reports/vt_share.txt; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/reports/units.txt $(SYNTH_DIR)/reports/vt_share.txt

# equivalence
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(TOOLS_BUILD)/equiv
EQUIV_BUDGET_S := 1800

# The checker refuses paths through symbolic links, and build/ is one, so
# it runs in the real folder with its inputs one folder below.
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top hornbill_occ $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --threads $(TOOL_THREADS) \
	  --findings $(EQUIV_DIR)/in/reference.v.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_SOURCES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { cat $(EQUIV_DIR)/reference.log; exit 1; }
	tclsh $(TOOLS_ROOT)/tools/eqcheck_job.tcl $(EQUIV_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages $(EQUIV_BUDGET_S) \
	  $(SLOW_LIBS) $(MACRO_LIBS)
	cd $$(realpath $(EQUIV_DIR)) && timeout $$(( $(EQUIV_BUDGET_S) + 300 )) \
	  eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -n 8 run.log; \
	  echo "equivalence check exit $$status"; exit $$status

# four-state reset check: the controls are known from the edge at which a
# one-cycle reset has acted, starting from unknown registers and memories
RESET_CHECK_SOURCES := $(RTL_SOURCES) $(addprefix $(TB_DIR)/,models/kit_cells.sv \
  models/fakeram_256x128.sv models/fakeram7_64x256.sv hb_tb_model_pkg.sv hornbill_occ_reset_tb.sv)

# The same check on the final netlist, with the cell models that the scan
# shift check writes from Liberty
RESET_NETLIST ?= $(TOOLS_BUILD)/flow/6_final.v
RESET_CELL_MODELS ?= $(addprefix $(TOOLS_BUILD)/scan_check/run/,cells.v extra_cells.v)
RESET_NETLIST_SOURCES = $(RTL_DIR)/hb_pkg.sv $(addprefix $(TB_DIR)/,models/kit_cells.sv models/fakeram_256x128.sv \
  models/fakeram7_64x256.sv hb_tb_model_pkg.sv hornbill_occ_reset_tb.sv) $(RESET_NETLIST) $(RESET_CELL_MODELS)

.PHONY: reset_check reset_check_netlist
reset_check_netlist:
	mkdir -p $(TOOLS_BUILD)/reset_check
	cd $(TOOLS_ROOT) && poppy sim $(RESET_NETLIST_SOURCES) --top hornbill_occ_reset_tb --threads 1 -nospecify \
	  > $(TOOLS_BUILD)/reset_check/netlist.log 2>&1; status=$$?; tail -n 3 $(TOOLS_BUILD)/reset_check/netlist.log; \
	  grep -q 'RESET CHECK PASS' $(TOOLS_BUILD)/reset_check/netlist.log || status=1; exit $$status

reset_check:
	mkdir -p $(TOOLS_BUILD)/reset_check
	cd $(TOOLS_ROOT) && poppy sim $(RESET_CHECK_SOURCES) --top hornbill_occ_reset_tb --threads 1 \
	  > $(TOOLS_BUILD)/reset_check/run.log 2>&1; status=$$?; tail -n 3 $(TOOLS_BUILD)/reset_check/run.log; \
	  grep -q 'RESET CHECK PASS' $(TOOLS_BUILD)/reset_check/run.log || status=1; exit $$status

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(tools_default_goal)
