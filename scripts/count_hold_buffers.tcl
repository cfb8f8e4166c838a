# ============================================================================
# count_hold_buffers.tcl
# Hold buffers by stage and by class of path
# ============================================================================

source $::env(SETTINGS)
set level     $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set out_dir   [expr {[info exists ::env(HOLD_COUNT_DIR)] ? $::env(HOLD_COUNT_DIR) : "$build_dir/reports/hold_count"}]
set input_db  $::env(INPUT_DB)
set stage     [file rootname [file tail $input_db]]

set stages {2_floorplan 3_place 4_cts 5_route 5_eco 6_final}
if {$stage ni $stages} {
  error "INPUT_DB must be one of the stage databases $stages, not $input_db"
}
set final [expr {$stage eq [lindex $stages end]}]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Hold repair names its buffers hold<n>, and the ECO its cells at short ends
# eco_hold<n>
set hold_name {^(eco_)?hold[0-9]+$}

# Buffers of design repair and setup repair, for the stage table
set repair_name {^(load_slew|max_length|wire|split|rebuffer|remap|clone)[0-9]+$}

set filler_master {^(FILLER|TAPCELL|DECAP)}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Hold is timed at both corners that the flow repairs, on the stage's own
# extraction
set corners {slow fast}
if {$final} {
  define_corners {*}$corners
  foreach file [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $file
  }
  foreach file [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $file
  }
  if {[info exists ::env(PARTITION_LIB_FILES)]} {
    foreach file $::env(PARTITION_LIB_FILES) {
      read_liberty -corner slow $file
      read_liberty -corner fast [string map {_ss.lib _ff.lib} $file]
    }
  }
}
read_db $input_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell list of this stage
# ----------------------------------------------------------------------------

# The first line names the database and its time, so that a list from an
# older or newer build of the stage is seen
set out [open $out_dir/$stage.cells w]
puts $out "# [file normalize $input_db] [file mtime $input_db]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $filler_master $master]} continue
  puts $out "[$inst getName] $master"
}
close $out
puts "cell list: $out_dir/$stage.cells"

if {!$final} {
  exit
}

# ----------------------------------------------------------------------------
# Stage of each hold buffer
# ----------------------------------------------------------------------------

proc read_cells {file} {
  set input [open $file]
  gets $input header
  set cells [dict create]
  while {[gets $input line] >= 0} {
    dict set cells [lindex $line 0] [lindex $line 1]
  }
  close $input
  return [list [lindex $header 2] $cells]
}

# Stages are followed back from the final one. A database that is missing,
# or newer than the stage after it, belongs to another build and is left
# out, so its successor counts from the stage before it.
set kept_stages {}
set later_time ""
set skipped {}
foreach name [lreverse $stages] {
  set file $out_dir/$name.cells
  if {![file exists $file]} {
    lappend skipped "$name (no cell list)"
    continue
  }
  lassign [read_cells $file] time cells
  if {$later_time ne "" && $time > $later_time} {
    lappend skipped "$name (database newer than the stage after it)"
    continue
  }
  set kept_stages [linsert $kept_stages 0 $name]
  dict set stage_cells $name $cells
  set later_time $time
}

proc hold_names {cells} {
  set names {}
  dict for {name master} $cells {
    if {[regexp $::hold_name $name]} {
      lappend names $name
    }
  }
  return $names
}

# A buffer belongs to the first stage from which it stays in every later one
set buffer_stage [dict create]
foreach name [hold_names [dict get $stage_cells $stage]] {
  set first $stage
  foreach earlier [lreverse [lrange $kept_stages 0 end-1]] {
    if {![dict exists [dict get $stage_cells $earlier] $name]} break
    set first $earlier
  }
  dict set buffer_stage $name $first
}

# Hold buffers that each stage's log reports
proc logged_hold_buffers {log} {
  if {![file exists $log]} {
    return "n/a"
  }
  set count 0
  set input [open $log]
  foreach line [split [read $input] "\n"] {
    if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> inserted]} {
      incr count $inserted
    }
  }
  close $input
  return $count
}

set partition_masters [expr {[info exists ::env(PARTITION_MASTERS)] ? $::env(PARTITION_MASTERS) : ""}]

set summary [open $out_dir/hold_summary.txt w]
puts $summary [format "%-20s %s" level $level]
puts $summary [format "%-20s %s" database [file normalize $input_db]]
puts $summary [format "%-20s %s" stages $kept_stages]
foreach entry $skipped {
  puts $summary [format "%-20s %s" left_out $entry]
}

puts $summary ""
puts $summary [format "%-12s %8s %8s %8s %8s %8s %8s %8s" \
  stage cells hold added removed logged repair added]
set previous {}
set previous_repair 0
foreach name $kept_stages {
  set cells [dict get $stage_cells $name]
  set hold [hold_names $cells]
  set repair 0
  dict for {cell master} $cells {
    if {[regexp $repair_name $cell]} {
      incr repair
    }
  }
  set added 0
  foreach cell $hold {
    if {![dict exists $previous $cell]} {
      incr added
    }
  }
  set removed 0
  foreach cell [hold_names $previous] {
    if {![dict exists $cells $cell]} {
      incr removed
    }
  }
  set logic 0
  dict for {cell master} $cells {
    if {![string match TAPCELL* $master] && ![string match *fakeram* $master] && $master ni $partition_masters} {
      incr logic
    }
  }
  puts $summary [format "%-12s %8d %8d %8d %8d %8s %8d %8d" $name $logic [llength $hold] $added $removed \
    [logged_hold_buffers $build_dir/logs/$name.log] $repair [expr {$repair - $previous_repair}]]
  set previous $cells
  set previous_repair $repair
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The SDC follows the parasitics, so that the port budgets refer to the
# routed clock arrivals. The parasitics are read again for the port loads.
set spef [file rootname $input_db].spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $spef
}

set hold_margin $::env(HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Class of a path
# ----------------------------------------------------------------------------

# Kind of a path's first or last pin
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {$master in $::partition_masters} {
    return partition
  }
  if {[string match fakeram_* $master]} {
    return sram
  }
  if {[get_property $cell is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  return logic
}

proc pin_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_property $pin lib_pin_name]
}

# Classes in order of precedence
set classes {scan sram top_port partition_port partition_pins reg_clk output_port reg_to_reg untimed}

proc path_class {start_kind start_pin end_kind end_pin clocks} {
  if {($end_kind eq "register" && $end_pin eq "SI")
      || [string match scan_in* $start_pin] || [string match scan_out* $end_pin]} {
    return scan
  }
  if {$end_kind eq "sram"} {
    return sram
  }
  if {$start_kind eq "port"} {
    return [expr {$::level eq "wgu_top" ? "top_port" : "partition_port"}]
  }
  if {$start_kind eq "partition" || $end_kind eq "partition"} {
    return partition_pins
  }
  if {"reg_clk" in $clocks} {
    return reg_clk
  }
  if {$end_kind eq "port"} {
    return output_port
  }
  return reg_to_reg
}

# Class and figures of one path, in ps and um
proc describe_path {path_end corner} {
  set points [$path_end points]
  set first [[lindex $points 0] pin]
  set start_kind [pin_kind $first]

  # A macro starts the path at its clock pin, so its data pin is the next
  # point
  set start_pin [pin_name $first]
  if {$start_kind in {partition sram} && $start_pin eq "clk" && [llength $points] > 1} {
    set start_pin [pin_name [[lindex $points 1] pin]]
  }
  set end [$path_end pin]
  set end_kind [pin_kind $end]
  set end_pin [pin_name $end]

  set clocks {}
  foreach clock [list [$path_end source_clk] [$path_end target_clk]] {
    if {$clock ne "NULL" && $clock ne ""} {
      lappend clocks [get_name $clock]
    }
  }
  set class [path_class $start_kind $start_pin $end_kind $end_pin $clocks]

  set distance ""
  if {![$first is_top_level_port] && ![$end is_top_level_port]} {
    lassign [[sta::sta_to_db_inst [$first instance]] getLocation] x0 y0
    lassign [[sta::sta_to_db_inst [$end instance]] getLocation] x1 y1
    set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]]
  }
  # Skew means nothing where an input delay starts the path
  set skew ""
  if {$start_kind ne "port"} {
    set skew [expr {[$path_end clk_skew] * 1e12}]
  }
  return [dict create class $class start "$start_kind:$start_pin" end "$end_kind:$end_pin" \
    start_name [get_full_name $first] end_name [get_full_name $end] \
    clocks [lsort -unique $clocks] corner $corner \
    slack [expr {[$path_end slack] * 1e12}] skew $skew distance $distance]
}

# ----------------------------------------------------------------------------
# Hold buffers on the worst hold path of every end
# ----------------------------------------------------------------------------

# Hold buffers on a path, with the delay of each
proc path_buffers {path_end} {
  set found {}
  set previous_arrival ""
  foreach point [$path_end points] {
    set pin [$point pin]
    set arrival [$point arrival]
    if {[regexp {^((eco_)?hold[0-9]+)/} [get_full_name $pin] -> cell]
        && [get_property $pin direction] eq "output"} {
      lappend found [list $cell [expr {($arrival - $previous_arrival) * 1e12}]]
    }
    set previous_arrival $arrival
  }
  return $found
}

# The worst path of each end at either corner
set ends [dict create]
foreach corner $corners {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 \
                      -endpoint_path_count 1] {
    set end_name [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $ends $end_name] && [dict get $ends $end_name slack] <= $slack} continue
    set found [path_buffers $path_end]
    set path {}
    if {[llength $found]} {
      set path [describe_path $path_end $corner]
    }
    set start_pin [[lindex [$path_end points] 0] pin]
    dict set ends $end_name [dict create slack $slack found $found path $path \
      start_register [expr {[pin_kind $start_pin] eq "register" ? [$start_pin instance] : ""}] \
      end_si [expr {[pin_kind [$path_end pin]] eq "register" && [pin_name [$path_end pin]] eq "SI"}] \
      end_register [[$path_end pin] instance]]
  }
}

# Ends are taken from the least slack up, so a buffer takes the class of the
# worst path that it lies on
set buffers [dict create]
set end_paths [dict create]
set order {}
dict for {end_name entry} $ends {
  lappend order [list [dict get $entry slack] $end_name]
}
foreach item [lsort -real -index 0 $order] {
  set end_name [lindex $item 1]
  set entry [dict get $ends $end_name]
  set names {}
  foreach found [dict get $entry found] {
    lassign $found cell delay
    if {[dict exists $buffers $cell]} continue
    dict set buffers $cell [dict merge [dict get $entry path] [dict create delay $delay]]
    lappend names $cell
  }
  if {[llength $names]} {
    dict set end_paths $end_name [dict create path [dict get $entry path] buffers $names]
  }
}
set on_end_paths [dict size $buffers]

# A buffer that lies on no end's worst path takes the worst path through it
set through 0
foreach cell [dict keys $buffer_stage] {
  if {[dict exists $buffers $cell]} continue
  incr through
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set best ""
  foreach corner $corners {
    set path_end [lindex [find_timing_paths -through $output -path_delay min -scenes $corner] 0]
    if {$path_end eq ""} continue
    set slack [expr {[$path_end slack] * 1e12}]
    if {$best ne "" && [dict get $best slack] <= $slack} continue
    set delay ""
    foreach found [path_buffers $path_end] {
      if {[lindex $found 0] eq $cell} {
        set delay [lindex $found 1]
      }
    }
    set best [dict merge [describe_path $path_end $corner] [dict create delay $delay]]
  }
  if {$best eq ""} {
    dict set buffers $cell [dict create class untimed start "" end "" start_name "" end_name "" \
      clocks {} corner "" slack "" skew "" distance "" delay ""]
    continue
  }
  set end_name [dict get $best end_name]
  dict set buffers $cell $best
  set names {}
  if {[dict exists $end_paths $end_name]} {
    set names [dict get $end_paths $end_name buffers]
  }
  dict set end_paths $end_name [dict create path $best buffers [concat $names [list $cell]]]
}

# ----------------------------------------------------------------------------
# Buffers that the routed hold slack does not need
# ----------------------------------------------------------------------------

# On each end's path the buffers are taken out in path order wherever the
# least hold slack through them, at either corner, stays above the margin.
# The estimate takes each path by itself.
set spare_buffers [dict create]
dict for {end_name entry} $end_paths {
  set names [dict get $entry buffers]
  set budget 1e9
  foreach cell $names {
    set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set budget [expr {min($budget, [get_property $output slack_min] - $hold_margin)}]
  }
  foreach cell $names {
    set delay [dict get $buffers $cell delay]
    if {$delay eq "" || $delay > $budget} continue
    set budget [expr {$budget - $delay}]
    dict set spare_buffers $cell 1
  }
}

# ----------------------------------------------------------------------------
# Buffer list
# ----------------------------------------------------------------------------

set final_cells [dict get $stage_cells $stage]
set out [open $out_dir/hold_buffers.txt w]
puts $out [format "%-16s %-22s %-12s %-15s %-6s %8s %8s %8s %8s %-6s %-40s %s" \
  buffer master stage class corner slack_ps delay_ps skew_ps dist_um spare start end]
foreach cell [lsort -dictionary [dict keys $buffer_stage]] {
  set entry [dict get $buffers $cell]
  set figures {}
  foreach key {slack delay skew} {
    set value [dict get $entry $key]
    lappend figures [expr {$value eq "" ? "n/a" : [format %.1f $value]}]
  }
  set distance [dict get $entry distance]
  set corner [dict get $entry corner]
  puts $out [format "%-16s %-22s %-12s %-15s %-6s %8s %8s %8s %8s %-6s %-40s %s" $cell \
    [dict get $final_cells $cell] [dict get $buffer_stage $cell] [dict get $entry class] \
    [expr {$corner eq "" ? "n/a" : $corner}] {*}$figures \
    [expr {$distance eq "" ? "n/a" : $distance}] [expr {[dict exists $spare_buffers $cell] ? "yes" : "no"}] \
    [dict get $entry start_name] [dict get $entry end_name]]
}
close $out

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Class by stage
puts $summary ""
puts $summary [format "%-24s on worst end paths, %d; by the worst path through them, %d" \
  "buffers classed" $on_end_paths $through]
puts $summary ""
set line [format "%-15s" class]
foreach name $kept_stages {
  append line [format " %8s" $name]
}
append line [format " %8s %8s %8s" total spare delay_ps]
puts $summary $line
set totals [dict create]
foreach class $classes {
  set line [format "%-15s" $class]
  set row 0
  foreach name $kept_stages {
    set count 0
    dict for {cell entry} $buffers {
      if {[dict get $entry class] eq $class && [dict get $buffer_stage $cell] eq $name} {
        incr count
      }
    }
    append line [format " %8d" $count]
    dict incr totals $name $count
    incr row $count
  }
  set spare 0
  set delay 0.0
  dict for {cell entry} $buffers {
    if {[dict get $entry class] ne $class} continue
    if {[dict exists $spare_buffers $cell]} {
      incr spare
    }
    if {[dict get $entry delay] ne ""} {
      set delay [expr {$delay + [dict get $entry delay]}]
    }
  }
  append line [format " %8d %8d %8.0f" $row $spare $delay]
  puts $summary $line
}
set line [format "%-15s" total]
set row 0
foreach name $kept_stages {
  append line [format " %8d" [dict get $totals $name]]
  incr row [dict get $totals $name]
}
append line [format " %8d %8d" $row [dict size $spare_buffers]]
puts $summary $line

# Class by cell
puts $summary ""
puts $summary [format "%-15s %-24s %8s %10s" class master buffers delay_ps]
foreach class $classes {
  set masters [dict create]
  set delays [dict create]
  dict for {cell entry} $buffers {
    if {[dict get $entry class] ne $class} continue
    set master [dict get $final_cells $cell]
    dict incr masters $master
    if {[dict get $entry delay] ne ""} {
      set sum [expr {[dict exists $delays $master] ? [dict get $delays $master] : 0.0}]
      dict set delays $master [expr {$sum + [dict get $entry delay]}]
    }
  }
  foreach master [lsort [dict keys $masters]] {
    set count [dict get $masters $master]
    set sum [expr {[dict exists $delays $master] ? [dict get $delays $master] : 0.0}]
    puts $summary [format "%-15s %-24s %8d %10.1f" $class $master $count [expr {$sum / $count}]]
  }
}

# Start and end of the paths, with the ends that carry buffers
puts $summary ""
puts $summary [format "%-15s %-24s %-24s %-16s %8s %8s %8s %9s %9s" \
  class start end clocks buffers ends at_fast skew_ps dist_um]
set kinds [dict create]
dict for {cell entry} $buffers {
  set start [lindex [split [dict get $entry start] :] 0]
  set end [dict get $entry end]
  if {[string match partition:* $end]} {
    regsub {\[[0-9]+\]$} $end {[*]} end
  } elseif {![string match register:* $end]} {
    set end [lindex [split $end :] 0]
  }
  if {[string match port:* [dict get $entry start]] || [string match partition:* [dict get $entry start]]} {
    set start [dict get $entry start]
    regsub {\[[0-9]+\]$} $start {[*]} start
  }
  set key [list [dict get $entry class] $start $end [join [dict get $entry clocks] ,]]
  dict lappend kinds $key $cell
}
foreach key [lsort [dict keys $kinds]] {
  set cells [dict get $kinds $key]
  set end_set [dict create]
  set skews {}
  set distances {}
  set at_fast 0
  foreach cell $cells {
    set entry [dict get $buffers $cell]
    dict set end_set [dict get $entry end_name] 1
    if {[dict get $entry corner] eq "fast"} {
      incr at_fast
    }
    if {[dict get $entry skew] ne ""} {
      lappend skews [dict get $entry skew]
    }
    if {[dict get $entry distance] ne ""} {
      lappend distances [dict get $entry distance]
    }
  }
  set mean_skew n/a
  if {[llength $skews]} {
    set mean_skew [format %.1f [expr {[tcl::mathop::+ 0.0 {*}$skews] / [llength $skews]}]]
  }
  set mean_distance n/a
  if {[llength $distances]} {
    set mean_distance [format %.1f [expr {[tcl::mathop::+ 0.0 {*}$distances] / [llength $distances]}]]
  }
  puts $summary [format "%-15s %-24s %-24s %-16s %8d %8d %8d %9s %9s" {*}$key \
    [llength $cells] [dict size $end_set] $at_fast $mean_skew $mean_distance]
}

# ----------------------------------------------------------------------------
# Scan hops by clock net
# ----------------------------------------------------------------------------

# A hop between registers on two clock nets sees the skew and the derates of
# two branches of the tree, a hop within one net neither
proc clock_net {inst} {
  set net [[[sta::sta_to_db_inst $inst] findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set hops [dict create]
set clock_nets [dict create]
dict for {end_name entry} $ends {
  if {![dict get $entry end_si] || [dict get $entry start_register] eq ""} continue
  set end_net [clock_net [dict get $entry end_register]]
  dict set clock_nets $end_net 1
  set start_net [clock_net [dict get $entry start_register]]
  set kind [expr {$start_net eq $end_net ? "same_net" : "two_nets"}]
  set count 0
  if {[dict exists $end_paths $end_name]} {
    set count [llength [dict get $end_paths $end_name buffers]]
  }
  dict incr hops $kind,hops
  dict incr hops $kind,buffered [expr {$count > 0}]
  dict incr hops $kind,buffers $count
}
puts $summary ""
puts $summary [format "%-10s %8s %8s %8s" hop hops buffered buffers]
foreach kind {same_net two_nets} {
  set figures {}
  foreach key {hops buffered buffers} {
    lappend figures [expr {[dict exists $hops $kind,$key] ? [dict get $hops $kind,$key] : 0}]
  }
  puts $summary [format "%-10s %8d %8d %8d" $kind {*}$figures]
}
puts $summary [format "%-10s %8d" clock_nets [dict size $clock_nets]]

# ----------------------------------------------------------------------------
# Clock arrivals and partition pins
# ----------------------------------------------------------------------------

# Mean register clock arrival, which the port budgets refer to
puts $summary ""
foreach corner $corners {
  puts $summary [format "%-24s %-6s %8.1f" mean_clk_arrival_ps $corner [mean_clock_arrival clk $corner]]
}

# Mid-point of a view's early and late clock tree paths, in ps, at the
# given slew
proc view_insertion {lib_file slew} {
  set input [open $lib_file]
  set text [read $input]
  close $input
  set tree_path {_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}
  set delays {}
  foreach side {min max} {
    if {![regexp $side$tree_path $text -> template values]} {
      error "$lib_file has no ${side}_clock_tree_path"
    }
    set table_path [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
    regexp $table_path $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    if {$slew <= [lindex $index 0]} {
      set delay [lindex $values 0]
    }
    for {set point 1} {$point < [llength $index]} {incr point} {
      lassign [lrange $index [expr {$point - 1}] $point] x0 x1
      if {$slew > $x0 && $slew <= $x1} {
        lassign [lrange $values [expr {$point - 1}] $point] y0 y1
        set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# At the top, the earliest data at each partition input, counted from the
# partition's mean register clock as its own constraints count their input
# delays, and the hold slack there against the partition's view
if {$partition_masters ne ""} {
  set views [dict create]
  foreach master $::env(PARTITION_MASTERS) file $::env(PARTITION_LIB_FILES) {
    dict set views $master [dict create slow $file fast [string map {_ss.lib _ff.lib} $file]]
  }

  set inputs {}
  set partitions {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni $partition_masters} continue
    lappend partitions $inst
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![regexp {^(clk|rst_n|scan_|test_mode)} [pin_name $pin]]} {
        lappend inputs $pin
      }
    }
  }

  puts $summary ""
  puts $summary [format "%-10s %-10s %-6s %8s %8s %8s" instance master corner clk_ps tree_ps mean_ps]
  set register_clock [dict create]
  foreach corner $corners {
    foreach inst $partitions {
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      set clock_pin [get_pins $name/clk]
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $clock_pin]
      if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        error "no rising clk arrival at $name/clk"
      }
      set pin_arrival [expr {($early + $late) / 2.0}]
      set tree [view_insertion [dict get $views $master $corner] [get_property $clock_pin slew_max_rise]]
      dict set register_clock $corner $name [expr {$pin_arrival + $tree}]
      puts $summary [format "%-10s %-10s %-6s %8.1f %8.1f %8.1f" $name $master $corner $pin_arrival $tree \
        [expr {$pin_arrival + $tree}]]
    }
  }

  puts $summary ""
  puts $summary [format "%-10s %-20s %-6s %6s %11s %11s %10s %10s" \
    master input corner pins first_in_ps median_in_ps min_slack median_slack]
  foreach corner $corners {
    set figures [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $inputs \
                        -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      set inst [$pin instance]
      set bus [pin_name $pin]
      regsub {\[[0-9]+\]$} $bus {[*]} bus
      set input_delay [expr {[$path_end data_arrival_time] * 1e12 \
        - [dict get $register_clock $corner [get_full_name $inst]]}]
      dict lappend figures [list [get_property $inst ref_name] $bus] \
        [list $input_delay [expr {[$path_end slack] * 1e12}]]
    }
    foreach key [lsort [dict keys $figures]] {
      set entries [dict get $figures $key]
      set middle [expr {[llength $entries] / 2}]
      set delays [lsort -real [lmap entry $entries {lindex $entry 0}]]
      set slacks [lsort -real [lmap entry $entries {lindex $entry 1}]]
      puts $summary [format "%-10s %-20s %-6s %6d %11.1f %11.1f %10.1f %10.1f" {*}$key $corner [llength $entries] \
        [lindex $delays 0] [lindex $delays $middle] [lindex $slacks 0] [lindex $slacks $middle]]
    }
  }
}

close $summary
puts [read [open $out_dir/hold_summary.txt]]
