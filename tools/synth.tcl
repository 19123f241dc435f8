set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries at the slow corner, macros last
set cells {}
foreach vt {RVT LVT SLVT} {
    lappend cells $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cells {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
# DFFHQx4 has no scan twin, and the fractional drives crowd the M1 pins
set barred {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_*}
read_liberty -dont_use $barred $cells
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach lib $::env(SYNTH_BLOCK_LIBS) { read_liberty $lib }

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_64x64.lef

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep their names and polarity until the outline is frozen, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach define $::env(SYNTH_DEFINES) { lappend rtl_options -define $define }
foreach box $::env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/synth.results.txt
report_cell_usage > $out/synth.cells.txt
report_estimate -path_count 10 > $out/synth.estimate.txt
write_netlist $out/synth.v
