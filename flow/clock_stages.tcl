# delay of one clock stage, a buffer driving a wire of one layer at the least
# width into the next buffer of its kind, at SS and FF on the kit's extraction
set platform $::env(PLATFORM_DIR)
set layer $::env(LAYER)
set work $::env(WORK)
file mkdir $work
set_thread_count 2

set masters {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set lengths {20 40 60 80 120 160 240 320 400}
set stages 4
set measured 2
set gate_master ICGx1_ASAP7_75t_R
set gate_load BUFx4_ASAP7_75t_R
set gate_wire 20

if {$layer ni {M4 M5 M6 M7}} {
  error "clock stages: LAYER is $layer, not one of M4 M5 M6 M7"
}
set vertical [dict get {M4 0 M5 1 M6 0 M7 1} $layer]
set below [dict get {M4 M3 M5 M4 M6 M5 M7 M6} $layer]
set site_width 0.054
set row_height 0.27
set chain_gap 2.16
set margin 2.0
set allowance 4.0

# libraries
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT} {
    foreach group {SIMPLE_${vt}_${process}_nldm_211120.lib.gz AO_${vt}_${process}_nldm_211120.lib.gz
                   OA_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                   SEQ_${vt}_${process}_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# netlist: a chain for each master and length, and the clock gate's chain
set chains {}
foreach master $masters {
  foreach vt {R L} {
    foreach length $lengths {
      lappend chains [list ${master}_${vt}_$length $length [lrepeat $stages ${master}_ASAP7_75t_$vt]]
    }
  }
}
lappend chains [list gate_$gate_wire $gate_wire [list $gate_load $gate_load $gate_master $gate_load]]

proc cell_pins {master} {
  expr {[string match ICG* $master] ? {CLK GCLK} : {A Y}}
}

set netlist [open $work/stages.v w]
puts $netlist "module clock_stages ([join [lmap chain $chains { string cat in_[lindex $chain 0] }] {, }]);"
foreach chain $chains {
  lassign $chain name length cells
  puts $netlist "  input in_$name;"
  set input in_$name
  set index 0
  foreach cell $cells {
    lassign [cell_pins $cell] in out
    if {$index == $stages - 1} {
      set output ""
    } else {
      set output ${name}_n[expr {$index + 1}]
      puts $netlist "  wire $output;"
    }
    if {[string match ICG* $cell]} {
      puts $netlist "  wire ${name}_enable, ${name}_scan;"
      puts $netlist "  TIEHIx1_ASAP7_75t_R ${name}_high (.H(${name}_enable));"
      puts $netlist "  TIELOx1_ASAP7_75t_R ${name}_low (.L(${name}_scan));"
      puts $netlist "  $cell ${name}_b$index (.CLK($input), .ENA(${name}_enable), .SE(${name}_scan), .GCLK($output));"
    } else {
      puts $netlist "  $cell ${name}_b$index (.A($input), .Y($output));"
    }
    set input $output
    incr index
  }
}
puts $netlist "endmodule"
close $netlist

read_verilog $work/stages.v
link_design clock_stages
source $platform/setRC.tcl

# outline: chains run along rows for a horizontal layer, up columns for a vertical one
proc snap {value step} {
  expr {round($value / $step) * $step}
}
set longest [tcl::mathfunc::max {*}$lengths]
set span [expr {($stages - 1) * $longest + 4.0 + 2 * $margin}]
set across [expr {[llength $chains] * $chain_gap + 2 * $margin}]
if {$vertical} {
  set width [snap $across $site_width]
  set height [snap $span [expr {2 * $row_height}]]
} else {
  set width [snap $span $site_width]
  set height [snap $across [expr {2 * $row_height}]]
}
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# placement: a column keeps to rows of one orientation, so its pitch is an
# even number of rows
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]
set chain_index 0
foreach chain $chains {
  lassign $chain name length cells
  if {$vertical} {
    set x [expr {$core_x + [snap [expr {$chain_index * $chain_gap}] $site_width]}]
    set pitch [snap $length [expr {2 * $row_height}]]
  } else {
    set y [expr {$core_y + [snap [expr {$chain_index * $chain_gap}] [expr {2 * $row_height}]]}]
    set pitch [snap $length $site_width]
  }
  dict set pitches $name $pitch

  set index 0
  foreach cell $cells {
    if {$vertical} {
      set location [list $x [expr {$core_y + $index * $pitch}]]
    } else {
      set location [list [expr {$core_x + $index * $pitch}] $y]
    }
    place_inst -name ${name}_b$index -location $location -status FIRM
    if {[string match ICG* $cell]} {
      lassign $location gate_x gate_y
      if {$vertical} {
        set tie_x [expr {$gate_x + [snap 1.2 $site_width]}]
        set tie_y $gate_y
      } else {
        set tie_x $gate_x
        set tie_y [expr {$gate_y + 2 * $row_height}]
      }
      place_inst -name ${name}_high -location [list $tie_x $tie_y] -status FIRM
      place_inst -name ${name}_low -location [list [expr {$tie_x + [snap 0.3 $site_width]}] $tie_y] -status FIRM
    }
    incr index
  }

  set pin_box [[[$block findInst ${name}_b0] findITerm [lindex [cell_pins [lindex $cells 0]] 0]] getBBox]
  if {$vertical} {
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    place_pin -pin_name in_$name -layer $layer -location [list $pin_x 0.1] -force_to_die_boundary
  } else {
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
    place_pin -pin_name in_$name -layer $layer -location [list 0.1 $pin_y] -force_to_die_boundary
  }
  incr chain_index
}
check_placement

# routing on the layer under test and the one below it: the global router
# needs a layer in each direction, and the lower one runs across the chains,
# so it can carry only the jogs at the pins
set route_layers [expr {[info exists ::env(ROUTE_LAYERS)] ? $::env(ROUTE_LAYERS) : "$below-$layer"}]
set_routing_layers -signal $route_layers
lassign [split $route_layers -] bottom top
global_route -guide_file $work/route.guide
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $work/drc.rpt
write_def $work/stages.def
if {[file size $work/drc.rpt] > 0} {
  error "clock stages: routing on $route_layers left violations, see $work/drc.rpt"
}

# routed wire of a net: length by layer, and the shapes on one layer
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc layer_lengths {net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  foreach shape [wire_shapes $net] {
    lassign $shape name x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0) / double($units)}]
    if {[dict exists $lengths $name]} {
      set length [expr {[dict get $lengths $name] + $length}]
    }
    dict set lengths $name $length
  }
  return $lengths
}

# nothing above the layer under test, and each stage's wire on it
set top_level [[$tech findLayer $layer] getRoutingLevel]
foreach net [$block getNets] {
  dict for {name length} [layer_lengths $net] {
    if {[[$tech findLayer $name] getRoutingLevel] > $top_level} {
      error "clock stages: [$net getName] has [format %.2f $length] um on $name, above $layer"
    }
  }
}
foreach chain $chains {
  lassign $chain name
  set pitch [dict get $pitches $name]
  for {set index 1} {$index < $stages} {incr index} {
    set lengths [layer_lengths [$block findNet ${name}_n$index]]
    set on [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    set off [expr {[tcl::mathop::+ 0.0 {*}[dict values $lengths]] - $on}]
    if {$on < 0.9 * $pitch || $off > $allowance} {
      error "clock stages: ${name}_n$index has [format %.2f $on] um on $layer and [format %.2f $off] um elsewhere, for a pitch of [format %.2f $pitch] um"
    }
    dict set routed ${name}_n$index [list $on $off]
  }
}

# total resistance and capacitance of each net of a SPEF file, ohm and fF
proc read_totals {file} {
  set spef [open $file]
  set names {}
  set totals {}
  set net ""
  set section ""
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
      set farad [expr {$value * [dict get {FF 1.0 PF 1e3} $unit]}]
    } elseif {[regexp {^\*R_UNIT (\S+) (\S+)} $line -> value unit]} {
      set ohm [expr {$value * [dict get {OHM 1.0 KOHM 1e3} $unit]}]
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key total]} {
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      dict set totals $net [list 0.0 [expr {$total * $farad}]]
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
      if {$section eq "END"} {
        set net ""
      }
    } elseif {$net ne "" && $section eq "RES" && [regexp {^\d+ \S+ \S+ (\S+)} $line -> value]} {
      lassign [dict get $totals $net] resistance capacitance
      dict set totals $net [list [expr {$resistance + $value * $ohm}] $capacitance]
    }
  }
  close $spef
  return $totals
}

# late arrivals of both edges, in ps
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(stage_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> rise]
      || ![regexp {\(stage_clk v\) r [-:]+ f [-0-9.]+:([-0-9.]+)} $text -> fall]} {
    error "clock stages: no arrival at $pin at $corner"
  }
  list $rise $fall
}

# the larger input slew of a cell's arcs, in ps
proc input_slew {from to corner} {
  with_output_to_variable text { report_dcalc -scene $corner -from $from -to $to -digits 3 }
  set slews [regexp -all -inline {input_net_transition = ([0-9.]+)} $text]
  if {[llength $slews] < 4} {
    error "clock stages: no input slew from $from to $to at $corner"
  }
  tcl::mathfunc::max {*}[lmap {match value} $slews { set value }]
}

# extraction as in the final report, both corners on it, and a row for the
# measured stage of each chain
proc measure {environment} {
  global work platform chains stages measured layer pitches routed
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $work/stages_$environment.spef
  write_spef $spef
  set totals [read_totals $spef]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach word [regexp -all -inline {\S+} $annotation] {
    if {[regexp {^[A-Za-z0-9_]+_b([0-9]+)/} $word -> index] && $index < $stages - 1} {
      error "clock stages: $word has no parasitics ($environment)"
    }
  }

  set rows {}
  foreach chain $chains {
    lassign $chain name length cells
    set master [lindex $cells $measured]
    lassign [cell_pins $master] in out
    set driver ${name}_b$measured
    set load ${name}_b[expr {$measured + 1}]
    set net ${name}_n[expr {$measured + 1}]
    if {![dict exists $totals $net] || [lindex [dict get $totals $net] 0] <= 0 || [lindex [dict get $totals $net] 1] <= 0} {
      error "clock stages: no extracted resistance and capacitance for $net in $spef"
    }
    lassign [dict get $totals $net] resistance capacitance
    lassign [dict get $routed $net] on off
    set row [list $layer $environment $master [format %.3f [dict get $pitches $name]] [format %.2f $on] [format %.2f $off] \
      [format %.1f $resistance] [format %.2f $capacitance]]
    foreach corner {slow fast} {
      lassign [arrival $driver/$in $corner] in_rise in_fall
      lassign [arrival $driver/$out $corner] out_rise out_fall
      lassign [arrival $load/A $corner] end_rise end_fall
      if {$end_rise - $in_rise >= $end_fall - $in_fall} {
        set cell [expr {$out_rise - $in_rise}]
        set wire [expr {$end_rise - $out_rise}]
      } else {
        set cell [expr {$out_fall - $in_fall}]
        set wire [expr {$end_fall - $out_fall}]
      }
      set stage($corner) [expr {$cell + $wire}]
      lappend row [format %.2f $stage($corner)] [format %.2f $cell] [format %.2f $wire] \
        [format %.2f [input_slew $driver/$in $driver/$out $corner]] [format %.2f [input_slew $load/A $load/Y $corner]]
    }
    lappend row [format %.3f [expr {$stage(slow) / $stage(fast)}]]
    lappend rows [join $row \t]
  }
  return $rows
}

create_clock -name stage_clk -period 10000 [all_inputs]
set_input_transition 40 [all_inputs]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set rows [measure alone]

# ground lines on both neighbouring tracks of every stage wire on the layer
# under test, kept a width clear of other metal on that layer
set ground [odb::dbNet_create $block VSS]
$ground setSpecial
$ground setSigType GROUND
set shield_wire [odb::dbSWire_create $ground ROUTED]
set tech_layer [$tech findLayer $layer]
set track [$tech_layer getPitch]
set width [$tech_layer getWidth]
set metal {}
foreach net [$block getNets] {
  lappend metal {*}[lsearch -all -inline -index 0 [wire_shapes $net] $layer]
}
set least 1.0
foreach chain $chains {
  lassign $chain name
  for {set index 1} {$index < $stages} {incr index} {
    set total 0
    set covered 0
    foreach piece [lsearch -all -inline -index 0 [wire_shapes [$block findNet ${name}_n$index]] $layer] {
      lassign $piece - x0 y0 x1 y1
      set along [expr {$x1 - $x0 > $y1 - $y0}]
      set total [expr {$total + max($x1 - $x0, $y1 - $y0)}]
      foreach side {-1 1} {
        if {$along} {
          lassign [list [expr {$y0 + $side * $track}] [expr {$y1 + $side * $track}]] low high
          set spans [list [list $x0 $x1]]
        } else {
          lassign [list [expr {$x0 + $side * $track}] [expr {$x1 + $side * $track}]] low high
          set spans [list [list $y0 $y1]]
        }
        foreach shape $metal {
          lassign $shape - left bottom right top
          if {$along} {
            lassign [list $bottom $top $left $right] across_low across_high start end
          } else {
            lassign [list $left $right $bottom $top] across_low across_high start end
          }
          if {$across_low >= $high + $width || $across_high <= $low - $width} {
            continue
          }
          set start [expr {$start - $width}]
          set end [expr {$end + $width}]
          set kept {}
          foreach span $spans {
            lassign $span first last
            if {$end <= $first || $start >= $last} {
              lappend kept $span
              continue
            }
            if {$start > $first} {
              lappend kept [list $first $start]
            }
            if {$end < $last} {
              lappend kept [list $end $last]
            }
          }
          set spans $kept
        }
        foreach span $spans {
          lassign $span first last
          if {$along} {
            odb::dbSBox_create $shield_wire $tech_layer $first $low $last $high STRIPE
          } else {
            odb::dbSBox_create $shield_wire $tech_layer $low $first $high $last STRIPE
          }
          set covered [expr {$covered + ($last - $first) / 2.0}]
        }
      }
    }
    set least [expr {min($least, double($covered) / $total)}]
  }
}
puts "clock stages: the shields cover at least [format %.1f [expr {100 * $least}]]% of each stage wire on $layer"
if {$least < 0.9} {
  error "clock stages: the shields cover only [format %.1f [expr {100 * $least}]]% of a stage wire on $layer"
}
lappend rows {*}[measure shielded]

set table [open $work/clock_stages.tsv w]
puts $table [join {layer environment master pitch_um wire_um other_um r_ohm c_ff
  ss_stage_ps ss_cell_ps ss_wire_ps ss_in_slew_ps ss_slew_ps
  ff_stage_ps ff_cell_ps ff_wire_ps ff_in_slew_ps ff_slew_ps ss_ff_ratio} \t]
puts $table [join $rows \n]
close $table
