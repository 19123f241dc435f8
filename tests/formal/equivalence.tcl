yosys read_verilog -formal tests/formal/step_clock.v
yosys read_slang --top $::env(PROOF_TOP) --ignore-assertions -Irtl {*}$::env(PROOF_FILES)
yosys hierarchy -top $::env(PROOF_TOP)
yosys proc
yosys flatten
yosys memory_map

# a read past the six window entries is x in the RTL and never happens from a reset, so both copies read 0 there
yosys setundef -zero
yosys opt -fast

# the flops become logic on the solver's steps, so the clock gates act as written
yosys clk2fflogic
yosys opt_clean
yosys techmap
yosys opt -fast

# both copies start from zeros and are compared from their first reset on
yosys setundef -zero -init
yosys aigmap
yosys write_aiger -map $::env(PROOF_AIGER).map $::env(PROOF_AIGER)
