# Project checks beside sign-off, each with a bad case that it must reject
CHECKS_BUILD := build/checks
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CHECK_NETLIST ?=

.PHONY: check_four_state check_four_state_bad check_clock_report check_clock_report_bad check_scan_shift check_scan_shift_bad \
        check_rtl_equiv check_rtl_equiv_bad

check_four_state:
	scripts/four_state.sh

# A copy of the RTL without the reset of gap_retune
check_four_state_bad:
	@rm -rf $(CHECKS_BUILD)/four_state_bad && mkdir -p $(CHECKS_BUILD)/four_state_bad/rtl
	@cp rtl/*.sv $(CHECKS_BUILD)/four_state_bad/rtl/
	@sed -i -f tests/cases/four_state_bad/scn_sequencer.sed $(CHECKS_BUILD)/four_state_bad/rtl/scn_sequencer.sv
	@! cmp -s rtl/scn_sequencer.sv $(CHECKS_BUILD)/four_state_bad/rtl/scn_sequencer.sv
	@if scripts/four_state.sh $(CHECKS_BUILD)/four_state_bad/rtl > $(CHECKS_BUILD)/four_state_bad/check.log 2>&1; then \
	    echo "four_state accepted the bad case"; exit 1; fi
	@grep -q "^FAIL .*: gap_retune is x" $(CHECKS_BUILD)/four_state_bad/check.log || { \
	    tail -n 20 $(CHECKS_BUILD)/four_state_bad/check.log; echo "four_state failed the bad case for another reason"; exit 1; }
	@echo "four_state rejected the bad case for gap_retune"

check_clock_report:
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=ss_100C_1v60 openroad -no_init -exit scripts/clock_report.tcl
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=ff_n40C_1v95 openroad -no_init -exit scripts/clock_report.tcl

# Small placed blocks, one whose clk_half gate drives six extra buffers and one whose SRAM clock passes six
check_clock_report_bad:
	@rm -rf $(CHECKS_BUILD)/clock_report_bad && mkdir -p $(CHECKS_BUILD)/clock_report_bad
	@CLOCK_DB=$(CHECKS_BUILD)/clock_report_bad/clock_skewed.odb openroad -no_init -exit tests/cases/clock_report_bad/place.tcl \
	    > $(CHECKS_BUILD)/clock_report_bad/place.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/clock_report_bad/place.log; exit 1; }
	@if CLOCK_DB=$(CHECKS_BUILD)/clock_report_bad/clock_skewed.odb CLOCK_SDC=tests/cases/clock_report_bad/clock_skewed.sdc \
	    CLOCK_OUT=$(CHECKS_BUILD)/clock_report_bad openroad -no_init -exit scripts/clock_report.tcl \
	    > $(CHECKS_BUILD)/clock_report_bad/check.log 2>&1; then \
	    echo "clock_report accepted the bad case"; exit 1; fi
	@grep -q "^FAIL 2 crossings differ by more than 0.500 ns" $(CHECKS_BUILD)/clock_report_bad/check.log || { \
	    tail -n 20 $(CHECKS_BUILD)/clock_report_bad/check.log; echo "clock_report failed the bad case for another reason"; exit 1; }
	@echo "clock_report rejected the bad case for both crossings"
	@CLOCK_CASE=clock_sram_late CLOCK_DB=$(CHECKS_BUILD)/clock_report_bad/clock_sram_late.odb \
	    openroad -no_init -exit tests/cases/clock_report_bad/place.tcl \
	    > $(CHECKS_BUILD)/clock_report_bad/place_sram.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/clock_report_bad/place_sram.log; exit 1; }
	@if CLOCK_DB=$(CHECKS_BUILD)/clock_report_bad/clock_sram_late.odb CLOCK_SDC=tests/cases/clock_report_bad/clock_skewed.sdc \
	    CLOCK_OUT=$(CHECKS_BUILD)/clock_report_bad/sram openroad -no_init -exit scripts/clock_report.tcl \
	    > $(CHECKS_BUILD)/clock_report_bad/check_sram.log 2>&1; then \
	    echo "clock_report accepted the late SRAM clock"; exit 1; fi
	@grep -q "^FAIL skew [0-9.]* ns in clk_root" $(CHECKS_BUILD)/clock_report_bad/check_sram.log && \
	    ! grep "^FAIL" $(CHECKS_BUILD)/clock_report_bad/check_sram.log | grep -qv "^FAIL skew [0-9.]* ns in clk_root" || { \
	    tail -n 20 $(CHECKS_BUILD)/clock_report_bad/check_sram.log; echo "clock_report failed the late SRAM clock for another reason"; exit 1; }
	@echo "clock_report rejected the late SRAM clock for the clk_root skew"

check_scan_shift:
	scripts/scan_shift.sh $(CHECK_NETLIST)

# Eight intact chains must pass, and the same netlist with chain 5 cut must fail on that chain
check_scan_shift_bad:
	@rm -rf $(CHECKS_BUILD)/scan_shift_bad && mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	@scripts/scan_shift.sh tests/cases/scan_shift_bad/updraft_bgs_chains.v > $(CHECKS_BUILD)/scan_shift_bad/intact.log 2>&1 || { \
	    cat $(CHECKS_BUILD)/scan_shift_bad/intact.log; echo "scan_shift rejected the intact chains"; exit 1; }
	@sed -f tests/cases/scan_shift_bad/cut_chain5.sed tests/cases/scan_shift_bad/updraft_bgs_chains.v \
	    > $(CHECKS_BUILD)/scan_shift_bad/updraft_bgs_cut.v
	@if scripts/scan_shift.sh $(CHECKS_BUILD)/scan_shift_bad/updraft_bgs_cut.v > $(CHECKS_BUILD)/scan_shift_bad/check.log 2>&1; then \
	    echo "scan_shift accepted the cut chain"; exit 1; fi
	@grep -q "^FAIL chain 5: no bit came through" $(CHECKS_BUILD)/scan_shift_bad/check.log || { \
	    cat $(CHECKS_BUILD)/scan_shift_bad/check.log; echo "scan_shift failed the cut netlist for another reason"; exit 1; }
	@echo "scan_shift passed the intact chains and rejected the cut chain 5"

# Equivalence proofs of mutants 13 and 24 of the mutant draw, each with a mutant it must catch
FORMAL_BUILD ?= $(CHECKS_BUILD)/formal_mutants
FORMAL_TIMEOUT ?= 1200
FORMAL_RUNS := traceback:mutant_13:PASS traceback:bad:FAIL apb_bridge:mutant_24:PASS apb_bridge:bad:FAIL

.PHONY: formal_mutants

formal_mutants:
	@rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_BUILD)
	@for mutation in traceback_13 traceback_bad apb_24 apb_bad; do \
	    python3 tests/formal/mutate.py $$mutation rtl $(FORMAL_BUILD)/mutants/$$mutation || exit 1; done
	@status=0; \
	for run in $(FORMAL_RUNS); do \
	    sby_file=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; expected=$${rest#*:}; \
	    out=$(FORMAL_BUILD)/$${sby_file}_$$task; \
	    FORMAL_MUTANTS=$(abspath $(FORMAL_BUILD))/mutants timeout $(FORMAL_TIMEOUT) \
	        sby -f -d $$out tests/formal/$$sby_file.sby $$task > $$out.log 2>&1; \
	    result=$$(cut -d' ' -f1 $$out/status 2>/dev/null || echo "no result"); \
	    grep -h "summary: engine_0\|summary:   failed\|summary: Elapsed clock\|DONE" $$out.log | sed 's/^SBY [0-9:]* \[[^]]*\] /    /'; \
	    if [ "$$result" = "$$expected" ]; then echo "PASS $$sby_file $$task: $$result as required"; \
	    else echo "FAIL $$sby_file $$task: $$result where $$expected is required (log in $$out.log)"; status=1; fi; \
	done; \
	exit $$status

# RTL against the synthesized netlist, per module of the hierarchical netlist and then against the flat one
RTL_EQUIV_NETLIST ?= $(FLOW_BUILD)/orfs/results/sky130hd/updraft_bgs/base/1_2_yosys.v
RTL_EQUIV_FLAT ?= $(NETLIST)
RTL_EQUIV_JOBS ?= 3
RTL_EQUIV_BAD_MODULE := fic_perf_counter$$updraft_bgs.u_fic.u_perf.u_bits
RTL_EQUIV_USE_MODULE := dem_sweep$$updraft_bgs.u_dem.u_sweep

check_rtl_equiv:
	ACS_UNITS=$(ACS_UNITS) scripts/rtl_equiv.py --netlist $(RTL_EQUIV_NETLIST) --flat $(RTL_EQUIV_FLAT) --jobs $(RTL_EQUIV_JOBS) \
	    --out $(CHECKS_BUILD)/rtl_equiv

# The intact counter must pass, and the same netlist with one nand2 of it turned into a nor2 must fail.
# The sweep's addresses must be ignored while their own enables are low, and rd_addr must not be while wr_en is.
check_rtl_equiv_bad:
	@rm -rf $(CHECKS_BUILD)/rtl_equiv_bad && mkdir -p $(CHECKS_BUILD)/rtl_equiv_bad
	@ACS_UNITS=$(ACS_UNITS) scripts/rtl_equiv.py --netlist $(RTL_EQUIV_NETLIST) --module '$(RTL_EQUIV_BAD_MODULE)' \
	    --out $(CHECKS_BUILD)/rtl_equiv_bad/intact > $(CHECKS_BUILD)/rtl_equiv_bad/intact.log 2>&1 || { \
	    cat $(CHECKS_BUILD)/rtl_equiv_bad/intact.log; echo "rtl_equiv rejected the intact counter"; exit 1; }
	@sed -f tests/cases/rtl_equiv_bad/perf_counter_nor.sed $(RTL_EQUIV_NETLIST) > $(CHECKS_BUILD)/rtl_equiv_bad/1_2_yosys.v
	@! cmp -s $(RTL_EQUIV_NETLIST) $(CHECKS_BUILD)/rtl_equiv_bad/1_2_yosys.v
	@if ACS_UNITS=$(ACS_UNITS) scripts/rtl_equiv.py --netlist $(CHECKS_BUILD)/rtl_equiv_bad/1_2_yosys.v --module '$(RTL_EQUIV_BAD_MODULE)' \
	    --out $(CHECKS_BUILD)/rtl_equiv_bad/changed > $(CHECKS_BUILD)/rtl_equiv_bad/check.log 2>&1; then \
	    echo "rtl_equiv accepted the bad case"; exit 1; fi
	@grep -qF 'FAIL $(RTL_EQUIV_BAD_MODULE): cut, any start: not equivalent' $(CHECKS_BUILD)/rtl_equiv_bad/check.log || { \
	    cat $(CHECKS_BUILD)/rtl_equiv_bad/check.log; echo "rtl_equiv failed the bad case for another reason"; exit 1; }
	@echo "rtl_equiv passed the intact counter and rejected the one with a nor2 for a nand2"
	@ACS_UNITS=$(ACS_UNITS) scripts/rtl_equiv.py --netlist $(RTL_EQUIV_NETLIST) --module '$(RTL_EQUIV_USE_MODULE)' --use-only \
	    --out $(CHECKS_BUILD)/rtl_equiv_bad/use_intact > $(CHECKS_BUILD)/rtl_equiv_bad/use_intact.log 2>&1 || { \
	    cat $(CHECKS_BUILD)/rtl_equiv_bad/use_intact.log; echo "rtl_equiv found the sweep addresses used while disabled"; exit 1; }
	@if ACS_UNITS=$(ACS_UNITS) scripts/rtl_equiv.py --netlist $(RTL_EQUIV_NETLIST) --module '$(RTL_EQUIV_USE_MODULE)' --use-only \
	    --qualify 'dem_sweep:rd_addr=wr_en' --out $(CHECKS_BUILD)/rtl_equiv_bad/use_swapped \
	    > $(CHECKS_BUILD)/rtl_equiv_bad/use_swapped.log 2>&1; then \
	    echo "rtl_equiv accepted rd_addr qualified by wr_en"; exit 1; fi
	@grep -qF 'FAIL $(RTL_EQUIV_USE_MODULE): the design uses rd_addr lane 0 while wr_en is low' \
	    $(CHECKS_BUILD)/rtl_equiv_bad/use_swapped.log || { \
	    cat $(CHECKS_BUILD)/rtl_equiv_bad/use_swapped.log; echo "rtl_equiv failed the swapped enable for another reason"; exit 1; }
	@echo "rtl_equiv found the sweep addresses ignored while disabled, and rd_addr used while wr_en is low"
