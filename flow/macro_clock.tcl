# early macro clocks
# The tree builder sets the macros' clock pins ahead of the registers by an amount of its own, which on
# this floorplan ran from 0.9 ns at the west end to nothing at the east. Every functional clock pin of a
# macro gets a buffer of its own beside it, fed from the tree net early enough for the pin to land about
# 0.8 ns ahead of the registers' mean at the slow corner. Nets at the fanout limit of 8 are passed over.
# The buffer also drives the port's BIST clock pin, since in memory BIST the macro runs on that pin while
# its Liberty times the reads from the functional one, so both must arrive together.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster sg13g2_buf_8]

set register_sum 0.0
set register_count 0
foreach pin [get_pins -quiet */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || ![string match *dfrbp* [get_property $cell ref_name]]} continue
  set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]

# tree drivers with their arrival and place
# Only buffers of the free tree qualify: one below a clock gate would stop the macro with its registers.
set clock_net [[$block findBTerm clk] getNet]
set drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
  set source [[$inst findITerm A] getNet]
  while {$source ne $clock_net} {
    set upstream [$source getFirstOutput]
    if {$upstream eq "NULL" || ![string match clkbuf_* [[$upstream getInst] getName]]} break
    set source [[[$upstream getInst] findITerm A] getNet]
  }
  if {$source ne $clock_net} continue
  lassign [$inst getLocation] x y
  lappend drivers [list $net [get_property [get_pins [$inst getName]/X] arrival_max_rise] $x $y]
  set loads([$net getName]) [llength [$net getITerms]]
}

# a buffer of 0.12 ns and wire of 0.25 ns a millimetre, from the kit's slow corner
set moved 0
foreach pin [concat [get_pins -quiet */A_CLK] [get_pins -quiet */B_CLK]] {
  set arrival [get_property $pin arrival_max_rise]
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set twin [[$iterm getInst] findITerm [regsub {_CLK$} [[$iterm getMTerm] getName] _BIST_CLK]]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_error 1e9
  foreach driver $drivers {
    lassign $driver net driver_arrival x y
    if {$loads([$net getName]) > 8} continue
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set landing [expr {$driver_arrival + 0.12 + 0.00025 * $distance}]
    set error [expr {abs($register_mean - 0.8 - $landing)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set name macro_clock_$moved
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  incr loads([$best getName])
  $iterm disconnect
  $iterm connect $net
  $twin disconnect
  $twin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s and %s were %.3f ns ahead, now fed from %s" [get_full_name $pin] [[$twin getMTerm] getName] [expr {$register_mean - $arrival}] [$best getName]]
  incr moved
}
detailed_placement
puts "early macro clocks: $moved ports moved"
