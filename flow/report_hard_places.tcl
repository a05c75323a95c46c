set_thread_count 4
set session $::env(HARD_PLACES_SESSION)
set stripes {u_stripe_0 u_stripe_1 u_stripe_2 u_stripe_3 u_stripe_4 u_stripe_5}

foreach lib $::env(HARD_PLACES_LIBS) {
  read_liberty $lib
}
read_verilog $::env(STRIPE_NETLIST)
if {$session eq "top"} {
  read_verilog $::env(TOP_NETLIST)
  link_design alf_top
  read_spef $::env(TOP_SPEF)
  foreach stripe $stripes {
    if {[get_cells -quiet $stripe] eq ""} {
      error "hard places: no instance $stripe"
    }
    read_spef -path $stripe $::env(STRIPE_SPEF)
  }
} elseif {$session eq "partition"} {
  link_design alf_stripe
  read_spef $::env(STRIPE_SPEF)
} else {
  error "hard places: HARD_PLACES_SESSION must be partition or top"
}
report_parasitic_annotation

set ::clock_tree_built 1
set alf_mode func
source $::env(HARD_PLACES_SDC)
set_propagated_clock [all_clocks]

# at the top the partition's memories take the derate of the partition's own
# constraints, which the top's constraints do not carry
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
if {$session eq "top"} {
  if {[llength $memories] != 108} {
    error "hard places: [llength $memories] memories found, not 108"
  }
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
} elseif {[llength $memories] != 18} {
  error "hard places: [llength $memories] memories found, not 18"
}

set register_names [lmap register [all_registers -edge_triggered] { get_full_name $register }]

proc registers {pattern} {
  set names [lsearch -all -inline -regexp $::register_names $pattern]
  if {$names eq ""} {
    error "hard places: no register matches $pattern"
  }
  get_cells $names
}

proc stripe_pins {names} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet u_stripe_*/$name]
    if {$found eq ""} {
      error "hard places: no partition pin matches $name"
    }
    lappend pins {*}$found
  }
  return $pins
}

proc short_name {pin} {
  if {[get_ports -quiet $pin] ne ""} {
    return $pin
  }
  regsub {\$_[A-Z0-9_]+_$} [file dirname $pin] {} instance
  return $instance
}

# the worst setup path of a selection, split into launch, cell and wire delays
# from the report's own lines; a selection without a path stops the session
proc worst_path {label args} {
  with_output_to_variable text [list report_checks -path_delay max {*}$args -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack -format full -fields {input_pins} -digits 3]
  puts "hard places: $label\n$text"
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "hard places: no path for $label"
  }

  set section arrival
  set points {}
  set input_delay ""
  set setup 0.0
  set crpr 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
      set ${section}_clock $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?input external delay} $line -> delay]} {
      set input_delay $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(library setup time|output external delay)} $line -> delay]} {
      set setup [expr {-$delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && $section eq "arrival"} {
      set arrival $time
      set section required
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      break
    } elseif {$section eq "arrival" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin cell]} {
      lappend points [list $delay $pin $cell]
    }
  }
  if {![info exists arrival_clock] || ![info exists required_clock] || ![info exists slack] || [llength $points] < 2} {
    error "hard places: the report of $label could not be read"
  }

  # a register or memory launches at its clock pin, a port after its input
  # delay and the driving cell that the constraints give it
  set start_pin [lindex $points 0 1]
  if {[get_ports -quiet $start_pin] ne ""} {
    if {$input_delay eq ""} {
      error "hard places: the report of $label has no input delay"
    }
    set launch [expr {$input_delay + [lindex $points 0 0]}]
    set rest [lrange $points 1 end]
  } else {
    set launch [lindex $points 1 0]
    set start_pin [lindex $points 1 1]
    set rest [lrange $points 2 end]
  }
  set logic 0.0
  set wire 0.0
  set stages 0
  set lvt 0
  set hold 0
  foreach point $rest {
    lassign $point delay pin cell
    set object [get_pins -quiet $pin]
    if {$object eq "" || [get_property $object direction] eq "input"} {
      set wire [expr {$wire + $delay}]
    } else {
      set logic [expr {$logic + $delay}]
      incr stages
      if {[string match *_L $cell]} {
        incr lvt
      }
      if {[regexp {(^|/)hold[0-9]+$} [file dirname $pin]]} {
        incr hold
      }
    }
  }
  set total [expr {$arrival_clock + $launch + $logic + $wire}]
  if {abs($total - $arrival) > 0.1} {
    error "hard places: the delays of $label add up to $total ps, not to the arrival of $arrival ps"
  }

  set end_pin [lindex $points end 1]
  set skew [expr {$required_clock + $crpr - $arrival_clock}]
  list $label "``[short_name $start_pin]``" "``[short_name $end_pin]``" $stages $lvt $hold \
    [format %.1f $slack] [format %.1f $launch] [format %.1f $logic] [format %.1f $wire] \
    [format %.1f $setup] [format %.1f $skew]
}

proc rst_line {widths cells} {
  string trimright [join [lmap width $widths cell $cells { format %-*s $width $cell }] " "]
}

proc rst_table {title header rows} {
  set widths [lmap column $header { string length $column }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $title [string repeat ~ [string length $title]] "" $rule [rst_line $widths $header] $rule]
  foreach row $rows {
    lappend lines [rst_line $widths $row]
  }
  lappend lines $rule ""
  return "[join $lines \n]\n"
}

set header {path start end stages LVT hold slack launch logic wire setup skew}
set report ""

if {$session eq "partition"} {
  # luma filter, by pipeline stage
  set filter {^u_window\.g_lane\[\d+\]\.u_luma_filter\.}
  set rows {}
  lappend rows [worst_path "ending in the filter" -to [registers $filter]]
  lappend rows [worst_path "starting in the filter" -from [registers $filter]]
  lappend rows [worst_path "sample select" -to [registers "${filter}(first|second|centre)_stage"]]
  lappend rows [worst_path "clip and pair sum" -to [registers "${filter}pair_q"]]
  lappend rows [worst_path "products" -to [registers "${filter}product_q"]]
  lappend rows [worst_path "adder tree" -to [registers "${filter}partial_q"]]
  lappend rows [worst_path "total and shift" -to [registers "${filter}shifted_q"]]
  lappend rows [worst_path "centre add and clip" -from [registers "${filter}shifted_q"]]
  append report [rst_table "Luma filter (partition, func, SS)" $header $rows]

  # memory reads by memory group; every memory must fall in one group
  set groups {
    "CTU luma buffer"  {^u_line_buffer\.u_ctu_luma_\d+\.u_ram$}
    "CTU chroma"       {^u_line_buffer\.u_ctu_chroma_\d+\.u_ram$}
    "luma line buffer" {^u_line_buffer\.u_line_luma_\d+\.u_ram$}
    "chroma line"      {^u_line_buffer\.u_line_chroma_\d+\.u_ram$}
    "left columns"     {^u_line_buffer\.u_left_columns\.u_ram$}
    "halo"             {^u_line_buffer\.u_halo\.u_ram$}
    "filter sets"      {^u_set_\d+\.u_ram$}
  }
  set memory_names [lmap memory $memories { get_full_name $memory }]
  set clock_pins {}
  set rows {}
  set grouped 0
  foreach {label pattern} $groups {
    set names [lsearch -all -inline -regexp $memory_names $pattern]
    if {$names eq ""} {
      error "hard places: no memory matches $pattern"
    }
    incr grouped [llength $names]
    set pins [get_pins -of_objects [get_cells $names] -filter "direction == input && is_clock"]
    lappend clock_pins {*}$pins
    lappend rows [worst_path "read, $label" -from $pins]
  }
  if {$grouped != [llength $memories]} {
    error "hard places: $grouped of [llength $memories] memories fall in a group"
  }
  set window {^u_window\.(luma|chroma)_(head|body)}
  lappend rows [worst_path "column stream to the window" -to [registers $window]]
  lappend rows [worst_path "window to the filters" -from [registers $window]]
  append report [rst_table "Line-buffer read (partition, func, SS)" $header $rows]

  # the registers that the memories' read data reaches first, by register name
  set reached [dict create]
  foreach path_end [find_timing_paths -path_delay max -from $clock_pins -group_path_count 100000 -endpoint_path_count 1] {
    set name [short_name [get_full_name [get_property $path_end endpoint]]]
    regsub -all {\[\d+\]} $name {} group
    set slack [get_property $path_end slack]
    if {[dict exists $reached $group]} {
      lassign [dict get $reached $group] count worst
      dict set reached $group [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set reached $group [list 1 $slack]
    }
  }
  if {![dict size $reached]} {
    error "hard places: the memories' read data reaches no register"
  }
  set rows {}
  dict for {group figures} $reached {
    lassign $figures count worst
    lappend rows [list "``$group``" $count [format %.1f $worst]]
  }
  set rows [lsort -real -index 2 $rows]
  append report [rst_table "Registers that the read data reaches first" {registers endpoints "worst slack"} $rows]
} else {
  # the top's links, timed through the partitions' pins
  set rows {}
  lappend rows [worst_path "``sao`` ports to the port slices" -from [get_ports {sao*_data* sao*_valid}]]
  lappend rows [worst_path "``sao`` links along the spine" \
    -from [registers {^g_spine\[\d\]\.u_(sao_port|sao_link)\.}] \
    -to [registers {^g_spine\[\d\]\.(u_sao_link|u_rx\.u_input)\.}]]
  lappend rows [worst_path "decoder to partition (``pix_``, ``cfg_``)" \
    -through [stripe_pins {pix_data* pix_valid cfg_addr* cfg_data* cfg_valid}]]
  lappend rows [worst_path "partition to decoder (``pix_ready``, ``cfg_ready``)" -through [stripe_pins {pix_ready cfg_ready}]]
  lappend rows [worst_path "halo links into the neighbour" \
    -through [stripe_pins {halo_w_data* halo_w_valid halo_e_data* halo_e_valid}]]
  lappend rows [worst_path "halo ready to the neighbour's decoder" -through [stripe_pins {halo_w_ready halo_e_ready}]]
  lappend rows [worst_path "partition outputs (``out_``)" -through [stripe_pins {out_luma_* out_chroma_*}]]
  lappend rows [worst_path "out links along the spine" -from [registers {^g_spine\[\d\]\.u_out_link\.}]]
  lappend rows [worst_path "hold links along the spine" -to [registers {^g_spine\[\d\]\.u_hold_link\.}]]
  lappend rows [worst_path "``out_hold`` into the partition" -through [stripe_pins {out_hold}]]
  append report [rst_table "Top crossings (flat, func, SS)" $header $rows]
}

# the tables are written only once every path is found
set out [open $::env(HARD_PLACES_OUT) w]
puts -nonewline $out $report
close $out
puts $report
