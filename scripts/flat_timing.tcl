set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set_thread_count 1
file mkdir $out

set report [open $out/report.txt w]
proc record {args} {
  puts $::report [join $args " "]
  flush $::report
}

proc finish {status} {
  record end $status
  close $::report
  exit [expr {$status eq "complete" ? 0 : 1}]
}

record run $mode $corner [expr {$development ? "development" : "release"}]
record "# slacks in ps, late (setup) and early (hold) paths, worst of all path groups unless named"
record "# inside: paths that start or end at a cell of the instance"
record "# boundary: paths through any pin of the instance; link: through the pins of one port group"
record "# within: paths that start and end at cells of the instance"
record "# budget: latest data arrival at the instance's input pins minus the mean late clock arrival over"
record "#   the instance's own edge-triggered registers of that clock (early arrival and mean early"
record "#   clock arrival for the lower limit), as a port delay with -reference_pin counts; the register"
record "#   files are left out of the mean"
record "# earliest: the earliest path to that pin, as launch clock arrival against the same mean, launch cell"
record "#   delay, delay from the launch cell's output to the pin, and hold cells on the way"
record "# clock: late arrival at the instance's clock pin and the mean late and early arrival at its registers"
if {$development} {
  record "# development run: the top has no extracted parasitics, so its nets carry pin loads only"
}

# inputs
set instances {u_ch0 dmc_channel u_ch1 dmc_channel u_ch2 dmc_channel u_ch3 dmc_channel u_port dmc_port}
set usable 1
proc require {role path} {
  if {$path eq "" || ![file isfile $path]} {
    record input $role missing [expr {$path eq "" ? "(none given)" : $path}]
    set ::usable 0
    return 0
  }
  record input $role found $path
  return 1
}

foreach level {dmc_channel dmc_port dmc_top} {
  set netlist($level) $::env(FLAT_NETLIST_$level)
  require netlist_$level $netlist($level)
}
foreach {instance level} $instances {
  set parasitics($instance) $::env(FLAT_SPEF_$instance)
  if {[require spef_$instance $parasitics($instance)] && [file isfile $netlist($level)]
      && [file mtime $parasitics($instance)] < [file mtime $netlist($level)]} {
    record input spef_$instance stale "$parasitics($instance) is older than $netlist($level)"
    set usable 0
  }
}
if {$development} {
  record input spef_dmc_top skipped development
} else {
  set top_parasitics $::env(FLAT_SPEF_dmc_top)
  if {[require spef_dmc_top $top_parasitics] && [file isfile $netlist(dmc_top)]
      && [file mtime $top_parasitics] < [file mtime $netlist(dmc_top)]} {
    record input spef_dmc_top stale "$top_parasitics is older than $netlist(dmc_top)"
    set usable 0
  }
}
require sdc $::env(FLAT_SDC)

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# the register files have a typical view only
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  lappend libraries $library_dir/$macro.lib
}
foreach library $libraries {
  require liberty $library
}

if {!$usable} {
  finish abandoned
}

# design
foreach library $libraries {
  read_liberty $library
}
foreach level {dmc_channel dmc_port dmc_top} {
  read_verilog $netlist($level)
}
link_design -hier dmc_top

# parasitics
puts "flat-timing stage parasitics"
foreach {instance level} $instances {
  read_spef -path $instance $parasitics($instance)
}
if {!$development} {
  read_spef $top_parasitics
}
puts "flat-timing stage constraints"

# constraints
# Sign-off times the top against the partitions' views, where the mean clock
# arrival that the top's port delays count from is that of the top's own
# registers. Flat, the same helper would take the mean over every register
# of the strip, most of them inside the partitions, so the constraints are
# read once to build the clocks and again with the top's own reference.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set ::port_reference_pins {}
foreach clock {core_clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^(u_ch\d|u_port)/} [get_full_name $pin]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
    lappend arrivals [list [expr {($early + $late) / 2}] $pin]
  }
  if {![llength $arrivals]} {
    record reference $clock none
    finish abandoned
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap item $arrivals {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0 1]
  dict set ::port_reference_pins $clock [get_full_name $nearest]
  record reference $clock [get_full_name $nearest] mean [format %.1f $mean] registers [llength $arrivals] "(the top's own)"
}
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# partition exceptions
# The top's constraints know nothing of what lies inside the partitions, so
# the two items of the partitions' own constraints that reach beyond their
# ports are restated here for each copy. The register files carry twice the
# cell derate. The ring to core crossings, which pass the commit synchronizer
# of each partition, get the partitions' bound of one core_clk period and no
# hold check, at the copy's own core_clk endpoints only.
set register_file_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $register_file_cells
set_timing_derate -late -cell_delay 1.10 $register_file_cells
set crossing_bound 1000
set core_ends [all_registers -clock core_clk -data_pins]
foreach {instance level} $instances {
  set ends {}
  foreach pin $core_ends {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  record crossing_ends $instance [llength $ends]
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to $ends $crossing_bound
  set_false_path -hold -from [get_clocks ring_clk] -to $ends
}
puts "flat-timing stage analysis"


# checks by corner
set sides [dict get {SS {setup max hold min} FF {hold min}} $corner]

proc worst {delay args} {
  set slack ""
  foreach end [find_timing_paths -path_delay $delay {*}$args] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.1f $slack]
}

proc lesser {a b} {
  if {$a eq "none"} { return $b }
  if {$b eq "none"} { return $a }
  return [expr {$a < $b ? $a : $b}]
}

set link_groups {
  xb {xb_*}
  phy {phy_*}
  ring {ring_*}
  reset {core_rst cold_rst ring_hold}
  scan {scan_in* scan_out*}
}

foreach {side delay} $sides {
  record slack $side overall [worst $delay]
  foreach clock {core_clk ring_clk} {
    record slack $side clock $clock [worst $delay -path_group $clock]
  }
  record slack $side group asynchronous [worst $delay -path_group asynchronous]

  foreach {instance level} $instances {
    set cells [get_cells $instance/*]
    set from [worst $delay -from $cells]
    set to [worst $delay -to $cells]
    record slack $side inside $instance [lesser $from $to]
    record slack $side within $instance [worst $delay -from $cells -to $cells]
    record slack $side boundary $instance [worst $delay -through [get_pins $instance/*]]
    if {$level eq "dmc_channel"} {
      foreach {group patterns} $link_groups {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance/ $pattern}]]
        record slack $side link $instance $group [worst $delay -through $pins]
      }
    }
    report_checks -path_delay $delay -through [get_pins $instance/*] -fields {slew cap fanout} -digits 1 \
      > $out/${side}_boundary_$instance.rpt
  }

  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $out/$side.rpt
}

# clock arrival at each partition's registers
set register_files {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  dict set register_files [get_full_name $cell] 1
}
foreach clock {core_clk ring_clk} {
  foreach {instance level} $instances {
    set late_sum($instance,$clock) 0.0
    set early_sum($instance,$clock) 0.0
    set count($instance,$clock) 0
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(u_ch\d|u_port)/(.*)/[^/]+$} $name -> instance cell]} continue
    if {[dict exists $register_files $instance/$cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
    set late_sum($instance,$clock) [expr {$late_sum($instance,$clock) + $late}]
    set early_sum($instance,$clock) [expr {$early_sum($instance,$clock) + $early}]
    incr count($instance,$clock)
  }
  foreach {instance level} $instances {
    if {$count($instance,$clock) == 0} {
      record clock $instance $clock pin none late none early none registers 0
      continue
    }
    set late_mean($instance,$clock) [expr {$late_sum($instance,$clock) / $count($instance,$clock)}]
    set early_mean($instance,$clock) [expr {$early_sum($instance,$clock) / $count($instance,$clock)}]
    set clock_pin [get_pins $instance/$clock]
    record clock $instance $clock pin [format %.1f [get_property $clock_pin arrival_max_rise]] \
      late [format %.1f $late_mean($instance,$clock)] early [format %.1f $early_mean($instance,$clock)] \
      registers $count($instance,$clock)
  }
}

# input budgets of the partitions
# Each pair of limits is the partition's own port budget for its clock, the
# least external delay first. node_id is tied at the top, so its pins carry
# no arrival and are only listed.
set budgets {
  dmc_channel xb core_clk 595 15 {xb_*}
  dmc_channel phy core_clk 550 0 {phy_*}
  dmc_channel reset core_clk 595 15 {core_rst cold_rst ring_hold}
  dmc_channel ring ring_clk 5000 15 {ring_in_* ring_rst}
  dmc_port host core_clk 690 0 {host*}
  dmc_port xb core_clk 595 15 {xb*}
  dmc_port reset core_clk 595 15 {core_rst ring_hold}
  dmc_port ring ring_clk 5000 15 {ring_in_* ring_rst}
}

# latest or earliest of a pin's rise and fall arrivals, empty where neither is timed
proc timed_arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$times]
}

# earliest path to a partition pin, split where the minimum external delay
# is derived: launch clock against the partition's mean, launch cell, and the
# rest up to the pin with the hold cells on it
proc earliest_path {pin mean} {
  set instance [lindex [split [get_full_name $pin] /] 0]
  set at [timed_arrival $pin min]
  set best ""
  foreach end [find_timing_paths -through $pin -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set launch [get_property [lindex $points 0] arrival]
    set cell [get_cells -of_objects $first]
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    set clock_arrival $launch
    if {[llength $clock_pins]} {
      set clock_arrival [get_property [lindex $clock_pins 0] arrival_min_rise]
    }
    set hold_cells 0
    foreach point $points {
      set point_pin [get_property $point pin]
      if {[string match $instance/* [get_full_name $point_pin]]} break
      if {[get_property $point_pin direction] eq "output" && [string match HB* [get_property [get_cells -of_objects $point_pin] ref_name]]} {
        incr hold_cells
      }
    }
    if {$best eq "" || $launch < [lindex $best 2]} {
      set best [list [get_full_name $first] $clock_arrival $launch $hold_cells]
    }
  }
  if {$best eq ""} {
    return "none"
  }
  lassign $best start clock_arrival launch hold_cells
  return [format "from %s clock %.1f launch %.1f to_pin %.1f hold_cells %d" $start [expr {$clock_arrival - $mean}] \
    [expr {$launch - $clock_arrival}] [expr {$at - $launch}] $hold_cells]
}

foreach {instance level} $instances {
  foreach {budget_level group clock limit least patterns} $budgets {
    if {$budget_level ne $level} continue
    set pins [get_pins -quiet -filter "direction == input" [lmap pattern $patterns {string cat $instance/ $pattern}]]
    if {![info exists late_mean($instance,$clock)] || ![llength $pins]} {
      record budget $instance $group late none limit $limit
      record budget $instance $group early none limit $least
      continue
    }
    set latest ""
    set earliest ""
    set timed 0
    foreach pin $pins {
      set late [timed_arrival $pin max]
      set early [timed_arrival $pin min]
      if {$late eq "" || $early eq ""} {
        # reserved request bits reach no register and carry no arrival
        if {![llength [get_fanout -from $pin -endpoints_only]]} {
          record unread [get_full_name $pin]
          continue
        }
        record untimed $instance [get_full_name $pin]
        continue
      }
      incr timed
      if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
      if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin] $pin] }
    }
    if {!$timed} {
      record budget $instance $group late none limit $limit
      record budget $instance $group early none limit $least
      continue
    }
    if {$corner eq "SS"} {
      set used [expr {[lindex $latest 0] - $late_mean($instance,$clock)}]
      record budget $instance $group late [format %.1f $used] limit $limit pins $timed at [lindex $latest 1]
    }
    set used [expr {[lindex $earliest 0] - $early_mean($instance,$clock)}]
    record budget $instance $group early [format %.1f $used] limit $least \
      pins $timed at [lindex $earliest 1]
    record earliest $instance $group [earliest_path [lindex $earliest 2] $early_mean($instance,$clock)]
  }
  foreach pin [get_pins -quiet $instance/node_id*] {
    record constant [get_full_name $pin]
  }
}

# unconstrained endpoints
# A top input port that drives nothing is no endpoint. In func the chain heads
# fed only from the scan inputs lie behind the false path of the top's scan
# ports and are listed as such.
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set unconstrained 0
set listed [open $out/unconstrained.txt]
foreach line [split [read $listed] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} {
      record unused_input $name
      continue
    }
  }
  set pin [get_pins -quiet $name]
  if {$mode eq "func" && [llength $pin]} {
    set starts [lmap start [get_fanin -to $pin -startpoints_only] { get_full_name $start }]
    set outside [lsearch -all -inline -not -glob $starts {scan_in\[*\]}]
    if {[llength $starts] && ![llength $outside]} {
      record false_path $name from [join $starts ,]
      continue
    }
  }
  record unconstrained $name
  incr unconstrained
}
close $listed
record unconstrained_count $unconstrained

# parasitic annotation
# A driver whose net has no load needs no parasitics and is counted apart.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set listed [open $out/annotation.txt]
foreach owner {u_ch0 u_ch1 u_ch2 u_ch3 u_port top} {
  foreach kind {missing partial unloaded} {
    set annotation($owner,$kind) 0
  }
}
set kind ""
foreach line [split [read $listed] "\n"] {
  if {[string match "Found*partially*" $line]} {
    set kind partial
    continue
  } elseif {[string match "Found*" $line]} {
    set kind missing
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} continue
  set owner top
  regexp {^(u_ch\d|u_port)/} $name -> owner
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set loads {}
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $name} {
          lappend loads $other
        }
      }
    }
  }
  if {[llength $pin] && ![llength $loads]} {
    incr annotation($owner,unloaded)
  } else {
    incr annotation($owner,$kind)
  }
}
close $listed
foreach owner {u_ch0 u_ch1 u_ch2 u_ch3 u_port top} {
  record annotation $owner missing $annotation($owner,missing) partial $annotation($owner,partial) \
    unloaded $annotation($owner,unloaded)
}

finish complete
