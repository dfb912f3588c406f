[tasks]
mutant_13
bad

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top fic_top -G ACS_UNITS=32 --blackboxed-module fic_soft_fifo --blackboxed-module fic_depuncture --blackboxed-module fic_branch_metric --blackboxed-module fic_acs_ctrl --blackboxed-module fic_acs_array --blackboxed-module fic_survivor_writer --blackboxed-module fic_fib_check --blackboxed-module fic_ring_writer --blackboxed-module fic_perf fic_pkg.sv fic_soft_fifo.sv fic_depuncture.sv fic_branch_metric.sv fic_acs_ctrl.sv fic_acs_array.sv fic_survivor_writer.sv fic_fib_check.sv fic_ring_writer.sv fic_perf.sv fic_perf_counter.sv fic_fig_parser.sv fic_top.sv traceback_pair.sv fic_traceback_gold.sv fic_traceback_mutant.sv
select -assert-count 2 t:$check a:src=fic_traceback_gold.sv:* a:src=fic_traceback_mutant.sv:* %u %i
chformal -remove t:$check a:src=fic_traceback_gold.sv:* a:src=fic_traceback_mutant.sv:* %u %i
cutpoint -blackbox
prep -top fic_top

[files]
rtl/fic_pkg.sv
rtl/fic_soft_fifo.sv
rtl/fic_depuncture.sv
rtl/fic_branch_metric.sv
rtl/fic_acs_ctrl.sv
rtl/fic_acs_array.sv
rtl/fic_survivor_writer.sv
rtl/fic_fib_check.sv
rtl/fic_ring_writer.sv
rtl/fic_perf.sv
rtl/fic_perf_counter.sv
rtl/fic_fig_parser.sv
rtl/fic_top.sv
tests/formal/traceback_pair.sv
mutant_13: $FORMAL_MUTANTS/traceback_13/fic_traceback_gold.sv
mutant_13: $FORMAL_MUTANTS/traceback_13/fic_traceback_mutant.sv
bad: $FORMAL_MUTANTS/traceback_bad/fic_traceback_gold.sv
bad: $FORMAL_MUTANTS/traceback_bad/fic_traceback_mutant.sv
