set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# libraries
# Kit cells come first because the first library sets the time unit (ps),
# and the register files' views (ns) come last.
set cell_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $cell_libs
read_liberty [list $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
foreach view $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $view
}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef]

# DFFHQx4 has no scan twin, and scan comes with the layout. The cells of
# fractional drive stay barred because freeing them gave more cells after
# layout (run inverters-1).
set_dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# layout estimate
# SLVT cells count as larger by leak_price, which keeps them to the late
# paths. The extra late derate leaves room for what placement loses.
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE) derate $::env(SYNTH_MARGIN)]

set_reset_inputs $::env(SYNTH_RESETS)

# registers keep their names and polarity for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set read_options [list -top $top -ignore_assertions]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend read_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

# constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also where an enable turns out constant
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages

write_netlist $out/netlist.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# cell counts by kind
set counts [dict create logic 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 slvt 0 all 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match fakeregfile* $name] || [get_property $cell is_macro]} {
    set kind macros
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    set kind flops
  } elseif {[string match ICG* $name]} {
    set kind clock_gates
  } elseif {[string match TIE* $name]} {
    set kind ties
  } elseif {[get_property $cell is_buffer]} {
    set kind buffers
  } elseif {[get_property $cell is_inverter]} {
    set kind inverters
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict incr counts all
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set file [open $out/counts.tsv w]
dict for {kind number} $counts {
  puts $file "$kind\t$number"
}
close $file
