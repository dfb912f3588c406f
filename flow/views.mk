# Hand-off views of the routed block for chip integration, into build/handoff
HANDOFF_OUT ?= build/handoff
HANDOFF_DB ?= build/flow/results/final.odb
HANDOFF_GDS ?= build/flow/results/final.gds
HANDOFF_NETLIST ?= build/flow/results/final.v
HANDOFF_SPEF ?= build/signoff/extract/parasitics
HANDOFF_TOML ?= signoff/updraft_bgs.toml
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_SESSION := openroad -no_init -threads 1 -exit
HANDOFF_SDC := constraints/updraft_bgs.sdc constraints/updraft_bgs_func.sdc constraints/updraft_bgs_shift.sdc

# The work folder's SDCs and clock reports are read again by later targets
.SECONDARY: $(foreach m,func shift,$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/resolved_$(m)_$(c).sdc)) \
            $(foreach c,ss_100C_1v60 ff_n40C_1v95,$(HANDOFF_WORK)/clock_report_$(c)/crossings.txt)

.PHONY: handoff handoff_gds handoff_lef handoff_netlist handoff_spef handoff_sdc handoff_lib handoff_crossings \
        handoff_check handoff_check_bad

handoff: handoff_gds handoff_lef handoff_netlist handoff_spef handoff_sdc handoff_lib handoff_crossings handoff_check
	@echo "hand-off views in $(HANDOFF_OUT)"

# $(call handoff_run,NAME,COMMAND): COMMAND with its output in the work folder's log, shown on failure
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "$(1): log in $(HANDOFF_WORK)/logs/$(1).log"
	@( $(2) ) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

# GDS and netlist as sign-off read them, and the netlist with supply pins
handoff_gds: $(HANDOFF_OUT)/updraft_bgs.gds

$(HANDOFF_OUT)/updraft_bgs.gds: $(HANDOFF_GDS)
	@mkdir -p $(dir $@)
	cp $< $@
	cd $(dir $@) && sha256sum updraft_bgs.gds > updraft_bgs.gds.sha256

handoff_netlist: $(HANDOFF_OUT)/updraft_bgs.v $(HANDOFF_OUT)/updraft_bgs_pg.v

$(HANDOFF_OUT)/updraft_bgs.v: $(HANDOFF_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_OUT)/updraft_bgs_pg.v: $(HANDOFF_DB) flow/views_netlist.tcl
	$(call handoff_run,netlist_pg,VIEWS_DB=$(HANDOFF_DB) VIEWS_NETLIST=$@ $(HANDOFF_SESSION) flow/views_netlist.tcl)

handoff_spef: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/updraft_bgs_$(c).spef)

$(HANDOFF_OUT)/updraft_bgs_%.spef: $(HANDOFF_SPEF)/%.spef
	@mkdir -p $(dir $@)
	cp $< $@

# LEF abstract, read back against the routed database
handoff_lef: $(HANDOFF_OUT)/updraft_bgs.lef

$(HANDOFF_OUT)/updraft_bgs.lef: $(HANDOFF_DB) flow/views_lef.py scripts/check_abstract_lef.py scripts/check_abstract_notch.tcl \
                                $(HANDOFF_TOML) design.json
	$(call handoff_run,lef,openroad -python -exit flow/views_lef.py $(HANDOFF_DB) $(HANDOFF_TOML) design.json $(HANDOFF_WORK))
	$(call handoff_run,lef_check,openroad -python -exit scripts/check_abstract_lef.py $(HANDOFF_DB) \
	    $(HANDOFF_WORK)/updraft_bgs.lef $(HANDOFF_TOML))
	@grep -E "^(FAIL|check_abstract_lef)" $(HANDOFF_WORK)/logs/lef_check.log
	$(call handoff_run,lef_notch,NOTCH_LEF=$(HANDOFF_WORK)/updraft_bgs.lef NOTCH_OUT=$(HANDOFF_WORK)/notch \
	    $(HANDOFF_SESSION) scripts/check_abstract_notch.tcl)
	@grep -E "^(FAIL|u_|check_abstract_notch)" $(HANDOFF_WORK)/logs/lef_notch.log
	cp $(HANDOFF_WORK)/updraft_bgs.lef $(HANDOFF_WORK)/pins.csv $(HANDOFF_OUT)/

# Sign-off's constraints with the mean-arrival offsets resolved, each mode and corner in a session
# of its own, then read back against sign-off's port timing
handoff_sdc: $(foreach m,func shift,$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/updraft_bgs_$(m)_$(c).sdc)) \
             $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/updraft_bgs_abstract_$(c).sdc)

$(HANDOFF_WORK)/resolved_func_%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF)/%.spef $(HANDOFF_SDC) flow/views.tcl
	$(call handoff_run,resolve_func_$*,VIEWS_DB=$(HANDOFF_DB) VIEWS_SPEF=$(HANDOFF_SPEF)/$*.spef VIEWS_CORNER=$* \
	    VIEWS_MODE=func VIEWS_TASK=resolve VIEWS_OUT=$(HANDOFF_WORK) $(HANDOFF_SESSION) flow/views.tcl)

$(HANDOFF_WORK)/resolved_shift_%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF)/%.spef $(HANDOFF_SDC) flow/views.tcl
	$(call handoff_run,resolve_shift_$*,VIEWS_DB=$(HANDOFF_DB) VIEWS_SPEF=$(HANDOFF_SPEF)/$*.spef VIEWS_CORNER=$* \
	    VIEWS_MODE=shift VIEWS_TASK=resolve VIEWS_OUT=$(HANDOFF_WORK) $(HANDOFF_SESSION) flow/views.tcl)

$(HANDOFF_OUT)/updraft_bgs_func_%.sdc: $(HANDOFF_WORK)/resolved_func_%.sdc
	$(call handoff_run,replay_func_$*,VIEWS_DB=$(HANDOFF_DB) VIEWS_SPEF=$(HANDOFF_SPEF)/$*.spef VIEWS_CORNER=$* \
	    VIEWS_MODE=func VIEWS_TASK=replay VIEWS_OUT=$(HANDOFF_WORK) $(HANDOFF_SESSION) flow/views.tcl)
	@grep -E "^(FAIL|resolved SDC)" $(HANDOFF_WORK)/logs/replay_func_$*.log
	cp $(HANDOFF_WORK)/updraft_bgs_func_$*.sdc $@

$(HANDOFF_OUT)/updraft_bgs_shift_%.sdc: $(HANDOFF_WORK)/resolved_shift_%.sdc
	$(call handoff_run,replay_shift_$*,VIEWS_DB=$(HANDOFF_DB) VIEWS_SPEF=$(HANDOFF_SPEF)/$*.spef VIEWS_CORNER=$* \
	    VIEWS_MODE=shift VIEWS_TASK=replay VIEWS_OUT=$(HANDOFF_WORK) $(HANDOFF_SESSION) flow/views.tcl)
	@grep -E "^(FAIL|resolved SDC)" $(HANDOFF_WORK)/logs/replay_shift_$*.log
	cp $(HANDOFF_WORK)/updraft_bgs_shift_$*.sdc $@

$(HANDOFF_OUT)/updraft_bgs_abstract_%.sdc: $(HANDOFF_OUT)/updraft_bgs_func_%.sdc
	cp $(HANDOFF_WORK)/updraft_bgs_abstract_$*.sdc $@

# Liberty abstracts, one corner a session
handoff_lib: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/updraft_bgs_$(c).lib)

$(HANDOFF_OUT)/updraft_bgs_%.lib: $(HANDOFF_OUT)/updraft_bgs_func_%.sdc flow/views_liberty.py
	$(call handoff_run,liberty_$*,VIEWS_DB=$(HANDOFF_DB) VIEWS_SPEF=$(HANDOFF_SPEF)/$*.spef VIEWS_CORNER=$* \
	    VIEWS_MODE=func VIEWS_TASK=liberty VIEWS_OUT=$(HANDOFF_WORK) $(HANDOFF_SESSION) flow/views.tcl && \
	  python3 flow/views_liberty.py $(HANDOFF_WORK)/model_$*.lib $(HANDOFF_WORK)/insertion_$*.tsv \
	    $(HANDOFF_WORK)/checks_$*.tsv $@)

# The Liberty abstract in a one-instance top against the routed block's own port timing
ABSTRACT_MARGIN ?= 0.200
HANDOFF_CHECKS := $(HANDOFF_OUT)/checks

handoff_check: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/abstract_$(c).log)

$(HANDOFF_CHECKS)/abstract_%.log: $(HANDOFF_OUT)/updraft_bgs_%.lib $(HANDOFF_OUT)/updraft_bgs_abstract_%.sdc \
                                  $(HANDOFF_OUT)/updraft_bgs_func_%.sdc scripts/check_abstract.tcl
	@mkdir -p $(dir $@)
	@ABSTRACT_CORNER=$* ABSTRACT_LIB=$< ABSTRACT_SDC=$(HANDOFF_OUT)/updraft_bgs_abstract_$*.sdc \
	    ABSTRACT_PORTS=$(HANDOFF_WORK)/ports_func_$*_no_crpr.tsv ABSTRACT_LATENCY=$(HANDOFF_WORK)/latency_$*.tsv \
	    ABSTRACT_OUT=$(HANDOFF_CHECKS)/abstract_$* ABSTRACT_MARGIN=$(ABSTRACT_MARGIN) \
	    sta -no_init -no_splash -exit scripts/check_abstract.tcl > $@.tmp 2>&1; status=$$?; \
	grep -E "^(FAIL|clk_root|pclk|[0-9]+ port checks|check_abstract)" $@.tmp; \
	[ $$status -eq 0 ] && mv $@.tmp $@

# Each check of the hand-off views on a bad input: the ff abstract relabelled as ss, the LEF with
# a pin moved and one left out, the LEF without its notch, and the ss SDC with gap_ack's budget changed
handoff_check_bad: $(HANDOFF_WORK)/resolved_func_ss_100C_1v60.sdc $(HANDOFF_OUT)/updraft_bgs_ff_n40C_1v95.lib $(HANDOFF_OUT)/updraft_bgs_abstract_ss_100C_1v60.sdc \
                   $(HANDOFF_OUT)/updraft_bgs_func_ss_100C_1v60.sdc $(HANDOFF_OUT)/updraft_bgs.lef
	@mkdir -p $(HANDOFF_CHECKS)/abstract_bad
	@sed -f tests/cases/abstract_bad/ff_as_ss.sed $(HANDOFF_OUT)/updraft_bgs_ff_n40C_1v95.lib \
	    > $(HANDOFF_CHECKS)/abstract_bad/updraft_bgs_ss_100C_1v60.lib
	@if ABSTRACT_CORNER=ss_100C_1v60 ABSTRACT_LIB=$(HANDOFF_CHECKS)/abstract_bad/updraft_bgs_ss_100C_1v60.lib \
	    ABSTRACT_SDC=$(HANDOFF_OUT)/updraft_bgs_abstract_ss_100C_1v60.sdc \
	    ABSTRACT_PORTS=$(HANDOFF_WORK)/ports_func_ss_100C_1v60_no_crpr.tsv ABSTRACT_LATENCY=$(HANDOFF_WORK)/latency_ss_100C_1v60.tsv \
	    ABSTRACT_OUT=$(HANDOFF_CHECKS)/abstract_bad ABSTRACT_MARGIN=$(ABSTRACT_MARGIN) \
	    sta -no_init -no_splash -exit scripts/check_abstract.tcl > $(HANDOFF_CHECKS)/abstract_bad/check.log 2>&1; then \
	    echo "check_abstract accepted the ff abstract at ss"; exit 1; fi
	@grep -q "^FAIL clk_root: the insertion through the abstract differs" $(HANDOFF_CHECKS)/abstract_bad/check.log && \
	grep -q "^FAIL .* setup: " $(HANDOFF_CHECKS)/abstract_bad/check.log || { \
	    tail -n 20 $(HANDOFF_CHECKS)/abstract_bad/check.log; echo "check_abstract failed the bad case for another reason"; exit 1; }
	@grep -E "^check_abstract|^[0-9]+ port checks" $(HANDOFF_CHECKS)/abstract_bad/check.log
	@echo "check_abstract rejected the ff abstract at ss for its insertion and its port slacks"
	@mkdir -p $(HANDOFF_CHECKS)/lef_bad
	@sed -f tests/cases/abstract_lef_bad/pins.sed $(HANDOFF_OUT)/updraft_bgs.lef > $(HANDOFF_CHECKS)/lef_bad/updraft_bgs.lef
	@if openroad -python -exit scripts/check_abstract_lef.py $(HANDOFF_DB) $(HANDOFF_CHECKS)/lef_bad/updraft_bgs.lef \
	    $(HANDOFF_TOML) > $(HANDOFF_CHECKS)/lef_bad/check.log 2>&1; then \
	    echo "check_abstract_lef accepted the bad abstract"; exit 1; fi
	@grep -q "^FAIL pin gap_ack \[('met3'" $(HANDOFF_CHECKS)/lef_bad/check.log && \
	grep -q "^FAIL pin res_valid missing" $(HANDOFF_CHECKS)/lef_bad/check.log || { \
	    tail -n 20 $(HANDOFF_CHECKS)/lef_bad/check.log; echo "check_abstract_lef failed the bad case for another reason"; exit 1; }
	@echo "check_abstract_lef rejected the abstract with gap_ack on met3 and without res_valid"
	@sed -f tests/cases/abstract_lef_bad/no_notch.sed $(HANDOFF_OUT)/updraft_bgs.lef > $(HANDOFF_CHECKS)/lef_bad/no_notch.lef
	@if NOTCH_LEF=$(HANDOFF_CHECKS)/lef_bad/no_notch.lef NOTCH_OUT=$(HANDOFF_CHECKS)/lef_bad/notch \
	    $(HANDOFF_SESSION) scripts/check_abstract_notch.tcl > $(HANDOFF_CHECKS)/lef_bad/notch.log 2>&1; then \
	    echo "check_abstract_notch accepted the abstract without its notch"; exit 1; fi
	@grep -q "^FAIL the OVERLAP shapes of .* leave no notch" $(HANDOFF_CHECKS)/lef_bad/notch.log || { \
	    tail -n 20 $(HANDOFF_CHECKS)/lef_bad/notch.log; echo "check_abstract_notch failed the bad case for another reason"; exit 1; }
	@echo "check_abstract_notch rejected the abstract whose OVERLAP covers the notch"
	@mkdir -p $(HANDOFF_CHECKS)/sdc_bad
	@cp $(HANDOFF_WORK)/ports_func_ss_100C_1v60.tsv $(HANDOFF_CHECKS)/sdc_bad/
	@sed -f tests/cases/handoff_sdc_bad/gap_ack.sed $(HANDOFF_WORK)/resolved_func_ss_100C_1v60.sdc \
	    > $(HANDOFF_CHECKS)/sdc_bad/resolved_func_ss_100C_1v60.sdc
	@! cmp -s $(HANDOFF_WORK)/resolved_func_ss_100C_1v60.sdc $(HANDOFF_CHECKS)/sdc_bad/resolved_func_ss_100C_1v60.sdc
	@if VIEWS_DB=$(HANDOFF_DB) VIEWS_SPEF=$(HANDOFF_SPEF)/ss_100C_1v60.spef VIEWS_CORNER=ss_100C_1v60 VIEWS_MODE=func \
	    VIEWS_TASK=replay VIEWS_OUT=$(HANDOFF_CHECKS)/sdc_bad $(HANDOFF_SESSION) flow/views.tcl \
	    > $(HANDOFF_CHECKS)/sdc_bad/check.log 2>&1; then \
	    echo "the SDC read-back accepted the changed gap_ack budget"; exit 1; fi
	@grep -q "^FAIL func_ss_100C_1v60: gap_ack setup" $(HANDOFF_CHECKS)/sdc_bad/check.log || { \
	    tail -n 20 $(HANDOFF_CHECKS)/sdc_bad/check.log; echo "the SDC read-back failed the bad case for another reason"; exit 1; }
	@echo "the SDC read-back rejected the changed gap_ack budget"

# Crossings between clk_root and the divided clocks at ss and ff, and every pclk crossing
handoff_crossings: $(HANDOFF_OUT)/crossings.csv

$(HANDOFF_WORK)/clock_report_%/crossings.txt: $(HANDOFF_DB) $(HANDOFF_SPEF)/%.spef scripts/clock_report.tcl
	$(call handoff_run,clock_report_$*,CLOCK_DB=$(HANDOFF_DB) CLOCK_SPEF=$(HANDOFF_SPEF)/$*.spef CLOCK_CORNER=$* \
	    CLOCK_OUT=$(HANDOFF_WORK)/clock_report_$* CLOCK_MAX_INSERTION=1000 CLOCK_MAX_SKEW=1000 CLOCK_MAX_DIFFERENCE=1000 \
	    $(HANDOFF_SESSION) scripts/clock_report.tcl)

$(HANDOFF_OUT)/crossings.csv: $(foreach c,ss_100C_1v60 ff_n40C_1v95,$(HANDOFF_WORK)/clock_report_$(c)/crossings.txt \
                              $(HANDOFF_WORK)/resolved_func_$(c).sdc) flow/views_crossings.py $(HANDOFF_TOML)
	python3 flow/views_crossings.py $(HANDOFF_TOML) $(HANDOFF_WORK) $@
