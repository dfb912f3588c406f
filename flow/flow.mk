# Physical flow, ORFS synthesis and then the project's own OpenROAD stages.
# Every stage keeps a hash of its inputs' contents in build/flow/NAME.hash and reruns only when that hash changes.

FLOW_BUILD := build/flow
NUM_CORES := 8
ACS_UNITS ?=
RTL_DIR ?= rtl
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
VIEWS := $(foreach m,$(SRAMS),$(FLOW_BUILD)/views/$(m).lib $(FLOW_BUILD)/views/$(m).lef)
SDC := constraints/updraft_bgs.sdc
SC_TT_LIB := $(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SETUP := flow/setup.tcl flow/settings.tcl
RESULTS := $(FLOW_BUILD)/results
NETLIST := $(RESULTS)/1_synth.v
PLACE_NETLIST := $(RESULTS)/1_netlist.v
ORFS_RESULTS := $(abspath $(FLOW_BUILD))/orfs/results/sky130hd/updraft_bgs/base
ORFS_REPORTS := $(abspath $(FLOW_BUILD))/orfs/reports/sky130hd/updraft_bgs/base

export FLOW_BUILD NUM_CORES

# $(call stage,NAME,INPUT FILES,COMMAND): run COMMAND unless the inputs and settings hash as last time
define stage
	@mkdir -p $(FLOW_BUILD)/logs
	@sum=$$( (sha256sum $(2); echo '$(subst ',,$(3))') | sha256sum | cut -c1-64); \
	if [ "$$(cat $(FLOW_BUILD)/$(1).hash 2>/dev/null)" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(FLOW_BUILD)/$(1).hash; \
	    echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	    ( $(3) ) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	    echo $$sum > $(FLOW_BUILD)/$(1).hash; \
	fi
endef

.PHONY: sram_views synth netlist floorplan pdn global_place place place_report flow images scan cts grt route finish gds gds_only layout sdc_check early check_floorplan check_floorplan_bad

# SRAM views for the flow
# Liberty without the 0.04 ns input slew limit, which no sky130hd driver meets. The SDC's limit applies instead.
$(FLOW_BUILD)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# LEF with a gate area on every input pin, so antenna repair sees the SRAM inputs
$(FLOW_BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	sed -e '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

sram_views: $(VIEWS)

# Synthesis, then one flat netlist
synth: sram_views
	$(call stage,synth,flow/config.mk $(VIEWS) $(sort $(wildcard $(RTL_DIR)/*.sv)),\
	  make -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
	    RTL_DIR=$(abspath $(RTL_DIR)) VIEWS_DIR=$(abspath $(FLOW_BUILD))/views ACS_UNITS=$(ACS_UNITS) NUM_CORES=$(NUM_CORES) \
	    do-yosys-canonicalize do-yosys)

netlist: synth
	$(call stage,netlist,$(SETUP) flow/flatten.tcl flow/constants.tcl flow/constants.py flow/synth_report.tcl $(ORFS_RESULTS)/1_2_yosys.v,\
	  mkdir -p $(RESULTS) $(FLOW_BUILD)/reports && \
	  ORFS_NETLIST=$(ORFS_RESULTS)/1_2_yosys.v FLAT_NETLIST=$(NETLIST) \
	    LIBERTY_FILES="$(SC_TT_LIB) $(filter %.lib,$(VIEWS))" yosys -q -c flow/flatten.tcl && \
	  FLAT_NETLIST=$(NETLIST) CONST_NETLIST=$(PLACE_NETLIST) CONST_REPORT=$(FLOW_BUILD)/reports/constants.txt \
	    LIBERTY_FILES="$(SC_TT_LIB) $(filter %.lib,$(VIEWS))" yosys -q -c flow/constants.tcl && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt && \
	  $(OPENROAD) flow/synth_report.tcl)

# Floorplan, power grid and placement. The flow in CI ends at global placement.
floorplan: netlist
	$(call stage,floorplan,$(SETUP) flow/floorplan.tcl $(SDC) $(PLACE_NETLIST) $(VIEWS),$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(SETUP) flow/pdn.tcl $(RESULTS)/2_floorplan.odb,$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	$(call stage,global_place,$(SETUP) flow/global_place.tcl $(SDC) $(RESULTS)/2_pdn.odb,$(OPENROAD) flow/global_place.tcl)

place: global_place
	$(call stage,place,$(SETUP) flow/place.tcl $(SDC) $(RESULTS)/3_1_global_place.odb,$(OPENROAD) flow/place.tcl)

# Scan chains, clock trees, routing, fill and GDS
scan: place
	$(call stage,scan,$(SETUP) flow/scan.tcl flow/sram_buffers.tcl $(SDC) $(RESULTS)/3_place.odb,$(OPENROAD) flow/scan.tcl)

cts: scan
	$(call stage,cts,$(SETUP) flow/cts.tcl flow/cts_repair.tcl flow/clock_util.tcl flow/fishbone.tcl flow/sram_buffers.tcl flow/hold.tcl $(SDC) $(RESULTS)/3_scan.odb,\
	  $(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/cts_repair.tcl && FLOW_CORNERS=ff_n40C_1v95 $(OPENROAD) flow/hold.tcl)

grt: cts
	$(call stage,grt,$(SETUP) flow/grt_balance.tcl flow/global_route.tcl flow/clock_util.tcl $(SDC) $(RESULTS)/4_cts.odb,\
	  FLOW_CORNERS=ss_100C_1v60 $(OPENROAD) flow/grt_balance.tcl && FLOW_CORNERS=ss_100C_1v60 $(OPENROAD) flow/global_route.tcl)

route: grt
	$(call stage,route,$(SETUP) flow/detail_route.tcl $(RESULTS)/5_1_grt.odb,$(OPENROAD) flow/detail_route.tcl)

finish: eco_patch
	$(call stage,finish,$(SETUP) flow/finish.tcl $(RESULTS)/5_5_eco_patched.odb,$(OPENROAD) flow/finish.tcl)

# GDS by KLayout from the final DEF, with the kit's cell and SRAM layouts. The technology file
# finds its LEFs relative to the DEF's folder, so it is generated for the results folder.
KLAYOUT_LYT := $(FLOW_BUILD)/klayout/updraft_bgs.lyt
GDS_IN := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
          $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

gds: finish gds_only

# The GDS stage alone, on whatever final DEF is there
gds_only:
	$(call stage,gds,$(RESULTS)/final.def $(VIEWS),\
	  mkdir -p $(dir $(KLAYOUT_LYT)) && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    --output $(KLAYOUT_LYT) --lef-files $(KIT_LEFS) $(filter %.lef,$(VIEWS)) --reference-dir $(abspath $(RESULTS)) && \
	  klayout -zz -rd design_name=updraft_bgs -rd in_def=$(RESULTS)/final.def -rd in_files="$(GDS_IN)" \
	    -rd seal_file="" -rd out_file=$(RESULTS)/final.gds -rd tech_file=$(KLAYOUT_LYT) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)

layout: gds

place_report: place
	$(call stage,place_report,$(SETUP) flow/report.tcl $(SDC) $(RESULTS)/3_place.odb,STAGE=3_place $(OPENROAD) flow/report.tcl)
	@cat $(FLOW_BUILD)/reports/3_place_summary.txt

flow: place_report

# Layout pictures for run records
images:
	@for stage in 2_floorplan 3_place 4_cts final; do \
	    [ -f $(RESULTS)/$$stage.odb ] || continue; \
	    openroad -python -exit flow/layout_image.py $(RESULTS)/$$stage.odb $(FLOW_BUILD)/reports/$$stage.svg \
	        > $(FLOW_BUILD)/logs/image_$$stage.log 2>&1 && \
	    convert $(FLOW_BUILD)/reports/$$stage.svg $(FLOW_BUILD)/reports/$$stage.png && \
	    echo "$(FLOW_BUILD)/reports/$$stage.png"; \
	done

# Constraints in each mode on the placed database, in our own session
sdc_check: place
	@for mode in func shift flow; do \
	    SDC_MODE=$$mode $(OPENROAD) flow/check_sdc.tcl > $(FLOW_BUILD)/logs/sdc_$$mode.log 2>&1 \
	        || { tail -5 $(FLOW_BUILD)/logs/sdc_$$mode.log; exit 1; }; \
	    grep -E "^(check_setup|ss_|ff_)" $(FLOW_BUILD)/logs/sdc_$$mode.log; \
	done

# Constraints and taps against the sign-off limits, on the placed database
early: global_place
	signoff run signoff/updraft_bgs.toml --early $(RESULTS)/3_1_global_place.odb --out $(FLOW_BUILD)/early

# Floorplan check on the placed design, and on a bad case that it must reject
CHECK_FLOORPLAN := openroad -python -exit scripts/check_floorplan.py
KIT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
BAD_CASE := tests/cases/floorplan_bad

check_floorplan: place
	$(CHECK_FLOORPLAN) $(RESULTS)/3_place.odb flow/settings.tcl

# The bad case has sym_bank2 turned R90, gap_ack on the south edge and its ten macros alone in the
# L core (35.7%), and all three must be caught
check_floorplan_bad: sram_views
	@mkdir -p $(FLOW_BUILD)/logs
	@LEFS="$(KIT_LEFS) $(filter %.lef,$(VIEWS))" $(CHECK_FLOORPLAN) $(BAD_CASE)/floorplan.def flow/settings.tcl \
	    > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|NOTE)" $(FLOW_BUILD)/logs/check_floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan accepted the bad case"; exit 1; fi; \
	grep -q "^FAIL macro orientation: .*sym_bank2.u_macro R90" $(FLOW_BUILD)/logs/check_floorplan_bad.log && \
	grep -q "^FAIL pin sides: .*gap_ack on south" $(FLOW_BUILD)/logs/check_floorplan_bad.log && \
	grep -q "^FAIL utilization: 35.7% of the L core" $(FLOW_BUILD)/logs/check_floorplan_bad.log && \
	echo "check_floorplan rejected the bad case for its planted faults and its low L-core utilization"

# Timing ECO on the routed database
include flow/eco.mk
