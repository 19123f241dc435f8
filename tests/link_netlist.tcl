# a synthesized netlist as a DEF without layout, for the sign-off checks that read only its structure
source flow/settings.tcl
source flow/read.tcl

read_verilog $build_dir/synth.v
link_design $level
write_def $build_dir/linked.def
