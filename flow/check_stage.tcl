set block [ord::get_db_block]
set faults {}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { lappend faults "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} { lappend faults "macro $name is off the 5 nm grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# constraints
# check_setup prints nothing when every endpoint is timed, every port has its delays and no loop is cut.
# Before stitching, the scan inputs of the flops are still open and are the only endpoints let through.
with_output_to_variable gaps { check_setup -verbose }
set kept {}
foreach line [split $gaps "\n"] {
  if {[info exists open_scan_inputs] && [string match "*/SCD" [string trim $line]]} continue
  if {[string trim $line] ne ""} { lappend kept $line }
}
if {[llength $kept] == 1 && [string match "*unconstrained endpoints*" [lindex $kept 0]]} { set kept {} }
if {[llength $kept]} { lappend faults "constraints: [join $kept \n]" }

foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} { error "[llength $faults] faults in [$block getName]" }
puts "stage checks passed: [llength $macros] macros, supplies connected, constraints complete"
