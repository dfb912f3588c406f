[tasks]
mutant_24
bad

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top apb_bridge_miter sync_bits.sv reset_sync.sv rst_gen.sv apb_bridge_gold.sv apb_bridge_mutant.sv apb_bridge_miter.sv
select -assert-count 11 w:step %co:+[CLK] t:$dff %i
formalff -clk2ff w:step %co:+[CLK] t:$dff %i
prep -top apb_bridge_miter

[files]
rtl/sync_bits.sv
rtl/reset_sync.sv
rtl/rst_gen.sv
tests/formal/apb_bridge_miter.sv
mutant_24: $FORMAL_MUTANTS/apb_24/apb_bridge_gold.sv
mutant_24: $FORMAL_MUTANTS/apb_24/apb_bridge_mutant.sv
bad: $FORMAL_MUTANTS/apb_bad/apb_bridge_gold.sv
bad: $FORMAL_MUTANTS/apb_bad/apb_bridge_mutant.sv
