# Timing ECO on the routed database, ahead of fill (flow/eco.tcl)

ECO_DIR := $(FLOW_BUILD)/eco
ECO := ECO_DIR=$(ECO_DIR) ECO_REF=$(RESULTS)/5_2_route.odb $(OPENROAD) flow/eco.tcl
ECO_SDC := constraints/updraft_bgs.sdc constraints/updraft_bgs_func.sdc constraints/updraft_bgs_shift.sdc
ECO_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_PASSES := ss_100C_1v60:func ss_100C_1v60:shift ff_n40C_1v95:func ff_n40C_1v95:shift

# Slack of the database $db at every corner in both modes, labelled $label
ECO_TIMING = for corner in $(ECO_CORNERS); do \
	    FLOW_CORNERS=$$corner ECO_STEP=extract ECO_IN=$$db $(ECO) || exit 1; \
	    for mode in func shift; do \
	        FLOW_CORNERS=$$corner ECO_STEP=timing ECO_MODE=$$mode ECO_LABEL=$$label ECO_IN=$$db $(ECO) || exit 1; \
	    done; \
	done

.PHONY: eco eco_only eco_accept eco_patch check_eco_bad

eco: route eco_only

# Relays on the long clock feeds first (clock), then balance buffers off the clones that the
# relays made late (balance), each routed; then the repair passes, each on parasitics extracted
# from the database that the pass before it wrote. Every route step routes only the nets that
# changed, around the rest held as special wires (flow/eco_held.py), and fails on any router
# or antenna violation left.
eco_only:
	$(call stage,eco,$(SETUP) flow/eco.tcl flow/eco_held.py flow/eco_splice.py flow/clock_util.tcl flow/fishbone.tcl $(ECO_SDC) $(RESULTS)/5_2_route.odb,\
	  rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR) && \
	  label=before db=$(RESULTS)/5_2_route.odb && $(ECO_TIMING) && \
	  FLOW_CORNERS=ss_100C_1v60 ECO_STEP=clock ECO_IN=$(RESULTS)/5_2_route.odb ECO_OUT=$(ECO_DIR)/clock.odb $(ECO) && \
	  ECO_STEP=route ECO_IN=$(ECO_DIR)/clock.odb ECO_OUT=$(ECO_DIR)/clock_routed.odb $(ECO) && \
	  cp $(ECO_DIR)/route.txt $(ECO_DIR)/route_clock.txt && \
	  FLOW_CORNERS=ss_100C_1v60 ECO_STEP=extract ECO_IN=$(ECO_DIR)/clock_routed.odb $(ECO) && \
	  FLOW_CORNERS=ss_100C_1v60 ECO_STEP=balance ECO_IN=$(ECO_DIR)/clock_routed.odb ECO_OUT=$(ECO_DIR)/balance.odb $(ECO) && \
	  ECO_STEP=route ECO_IN=$(ECO_DIR)/balance.odb ECO_OUT=$(ECO_DIR)/balance_routed.odb $(ECO) && \
	  cp $(ECO_DIR)/route.txt $(ECO_DIR)/route_balance.txt && \
	  db=$(ECO_DIR)/balance_routed.odb && pass=0 && \
	  for item in $(ECO_PASSES); do \
	      corner=$${item%:*} mode=$${item#*:} pass=$$((pass + 1)); \
	      FLOW_CORNERS=$$corner ECO_STEP=extract ECO_IN=$$db $(ECO) || exit 1; \
	      FLOW_CORNERS=$$corner ECO_STEP=repair ECO_MODE=$$mode ECO_IN=$$db ECO_OUT=$(ECO_DIR)/pass$$pass.odb \
	          $(ECO) || exit 1; \
	      db=$(ECO_DIR)/pass$$pass.odb; \
	  done && \
	  ECO_STEP=route ECO_IN=$$db ECO_OUT=$(RESULTS)/5_3_eco.odb $(ECO) && \
	  label=after db=$(RESULTS)/5_3_eco.odb && $(ECO_TIMING) && \
	  ECO_STEP=report ECO_IN=$(RESULTS)/5_2_route.odb ECO_REPORT=$(FLOW_BUILD)/reports/5_3_eco.txt $(ECO))
	@cat $(FLOW_BUILD)/reports/5_3_eco.txt

# The ECO's database goes on only if no mode and corner has a setup or hold miss that the ECO opened
# or deepened. Until run 016 the detailed router rerouted most of the clock network's double-rule
# nets when run on the routed database, and moved clock arrivals by up to 0.5 ns.
ECO_KEPT := $(RESULTS)/5_4_eco_kept.odb

eco_accept: eco
	$(call stage,eco_accept,flow/eco_accept.py $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_eco.odb,\
	  python3 flow/eco_accept.py $(ECO_DIR) $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_eco.odb $(ECO_KEPT) \
	    $(FLOW_BUILD)/reports/5_4_eco_kept.txt)

# The held route does not hold the RECT patches of held nets, so a net that it routed can reach
# one (run 019: a short that LVS found). Such nets are routed again with the patches held.
eco_patch: eco_accept
	$(call stage,eco_patch,$(SETUP) flow/eco_patch.tcl flow/eco_patch.py flow/eco_patch_rects.py flow/eco_held.py \
	  flow/eco_splice.py flow/eco.tcl $(RESULTS)/5_2_route.odb $(ECO_KEPT),$(OPENROAD) flow/eco_patch.tcl)

# Bad case for the route step's guard, on the small gcd design routed by ORFS on our routing layers.
# ORFS applies layers.tcl at its floorplan, so gcd is built again from the start when it changes.
# Both copies have wires destroyed on the same nets. In the bad one, a pin of one of those nets is
# covered by a supply shape, which the route step holds, so it ends with a short or an open net.
ECO_BAD := tests/cases/eco_route_bad
ECO_BAD_BUILD ?= $(CHECKS_BUILD)/eco_route_bad
ECO_BAD_THREADS := 2
ECO_BAD_ROUTE := NUM_CORES=$(ECO_BAD_THREADS) ECO_STEP=route openroad -no_init -threads $(ECO_BAD_THREADS) -exit flow/eco.tcl

check_eco_bad: sram_views
	@mkdir -p $(ECO_BAD_BUILD)
	@if [ $(ECO_BAD)/layers.tcl -nt $(ECO_BAD_BUILD)/gcd/results/sky130hd/gcd/base/5_route.odb ]; then rm -rf $(ECO_BAD_BUILD)/gcd; fi
	@make -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/sky130hd/gcd/config.mk WORK_HOME=$(abspath $(ECO_BAD_BUILD))/gcd \
	    NUM_CORES=$(ECO_BAD_THREADS) FASTROUTE_TCL=$(abspath $(ECO_BAD))/layers.tcl route > $(ECO_BAD_BUILD)/gcd.log 2>&1 || { \
	    tail -n 20 $(ECO_BAD_BUILD)/gcd.log; echo "gcd did not build"; exit 1; }
	@rm -rf $(ECO_BAD_BUILD)/good $(ECO_BAD_BUILD)/bad && mkdir -p $(ECO_BAD_BUILD)/good $(ECO_BAD_BUILD)/bad
	@ECO_CASE_IN=$(ECO_BAD_BUILD)/gcd/results/sky130hd/gcd/base/5_route.odb ECO_CASE_DIR=$(ECO_BAD_BUILD) \
	    openroad -no_init -threads $(ECO_BAD_THREADS) -exit $(ECO_BAD)/damage.tcl > $(ECO_BAD_BUILD)/damage.log 2>&1 || { \
	    tail -n 20 $(ECO_BAD_BUILD)/damage.log; echo "the copies of gcd were not written"; exit 1; }
	@cleared=$$(awk '$$1 == "cleared" {print $$2}' $(ECO_BAD_BUILD)/planted.txt); \
	ECO_DIR=$(ECO_BAD_BUILD)/good ECO_IN=$(ECO_BAD_BUILD)/good.odb ECO_OUT=$(ECO_BAD_BUILD)/good/routed.odb $(ECO_BAD_ROUTE) \
	    > $(ECO_BAD_BUILD)/good.log 2>&1 || { tail -n 20 $(ECO_BAD_BUILD)/good.log; echo "the route step failed the good copy"; exit 1; }; \
	grep -qx "nets_routed $$cleared" $(ECO_BAD_BUILD)/good/route.txt || { \
	    cat $(ECO_BAD_BUILD)/good/route.txt; echo "the route step did not route the $$cleared cleared nets of the good copy"; exit 1; }; \
	if ECO_DIR=$(ECO_BAD_BUILD)/bad ECO_IN=$(ECO_BAD_BUILD)/bad.odb ECO_OUT=$(ECO_BAD_BUILD)/bad/routed.odb $(ECO_BAD_ROUTE) \
	    > $(ECO_BAD_BUILD)/bad.log 2>&1; then echo "the route step accepted the bad copy"; exit 1; fi; \
	grep -Eq "ERROR FLW-0001\] ECO route: ([1-9][0-9]* router violations|[0-9]+ router violations, [1-9][0-9]* nets without wires)" \
	    $(ECO_BAD_BUILD)/bad.log || { \
	    tail -n 20 $(ECO_BAD_BUILD)/bad.log; echo "the route step failed the bad copy for another reason"; exit 1; }; \
	grep "FLW-0001" $(ECO_BAD_BUILD)/bad.log; \
	echo "the route step passed the good copy and failed the bad one on $$(awk '$$1 == "planted" {print $$2}' $(ECO_BAD_BUILD)/planted.txt)"
