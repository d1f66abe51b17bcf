set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set libdir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Slow corner only. The standard cells come first because the first library sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $env(SYNTH_MACROS) {
  read_liberty $libdir/$macro.lib
}

# CELL CHOICE
# Every inferred flop must have a scan twin: DFFHQN swaps for SDFH after the floorplan.
# DFFHQx4, the falling-edge flops and the latches have none. Scan flops and clock gates
# come only from the scan step and from the wrappers that instantiate them.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  SDFH* SDFL* ICG*
}

# SLVT may make up at most a quarter of the cells. A higher price on the leakiest
# twin of each cell keeps it to the paths that need it.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers keep their names and their stored polarity, and constant or equal ones stay,
# so the layout pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set boxes [concat {*}[lmap box $env(SYNTH_BLACKBOXES) { list -blackbox $box }]]
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# CLOCK GATES
# The wrappers' gates stay even where their enable is constant after reset.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/1_synth.v
