# ----------------------------------------------------------------------
# model.tcl    Bit-level AIGER model of a paired miter
# ----------------------------------------------------------------------

# Arguments: paired miter (RTLIL), AIGER output
lassign $argv input output

yosys read_rtlil $input
yosys hierarchy -top tile_miter

# Out-of-range part selects give undefined bits, which become free
# inputs so that neither tile relies on their value
yosys techmap t:\$shiftx
yosys setundef -anyseq

yosys formalff -clk2ff -ff2anyinit
yosys flatten
yosys setundef -undriven -anyseq
yosys opt -fast
yosys techmap
yosys opt -fast
yosys formalff -clk2ff -ff2anyinit
yosys simplemap
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit -map $output.map $output
