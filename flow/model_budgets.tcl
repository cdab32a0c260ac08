# port groups of the model check, with their budgets from the specification's ports (north 2.8 ns,
# south 3.1 ns, west 3.5 ns), counted from the mean clock arrival at the registers
set model_groups {
  north_in  in  2.8 {br*_tdata* br*_tvalid br*_tlast br*_tuser*}
  tready    out 2.8 {br*_tready}
  south_out out 3.1 {out_*}
  west_in   in  3.5 {rst_n mbist_en}
  west_out  out 3.5 {mbist_done mbist_fail}
}

# Both sessions count from the same number, the mean arrival of the block's own session, so that a
# difference is the model's and not that of a reference register's early or late arrival.
proc budgets_from_mean {mean} {
  foreach {name direction budget patterns} $::model_groups {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
      set_input_delay -clock clk -max [expr {$budget + $mean}] $ports
      set_input_delay -clock clk -min $mean $ports
    } else {
      set_output_delay -clock clk -max [expr {$budget - $mean}] $ports
      set_output_delay -clock clk -min [expr {-$mean}] $ports
    }
  }
}

proc group_slacks {out} {
  foreach {name direction budget patterns} $::model_groups {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set line "group $name"
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths $side [get_ports $patterns] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$worst eq ""} { error "model check: no $delay path for $name" }
      append line [format " %s %.3f" [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
    }
    puts $out $line
  }
}
