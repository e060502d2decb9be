# sutlej_crg flow timing through tied clock gates, and slew repair

# Time through clock gates whose enable is tied high
# OpenSTA passes no rising edge through an ICG whose enable is a constant 1,
# which leaves u_part0 and u_part1 and their edge paths untimed in the flow.
# A don't-care on those enables lets the gates pass the clock as they do in
# silicon. Sign-off times these gates unaided.
foreach icg [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $icg -filter "lib_pin_name == ENA"]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
  foreach driver $drivers {
    if {[string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set_logic_dc $enable
    }
  }
}

# Time through clock gates in scan shift
# scan_en at 1 holds every gate's SE at 1, which stops the rising edge in
# OpenSTA as a tied enable does, so the SE pins get a don't-care too.
foreach icg [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set_logic_dc [get_pins -of_objects $icg -filter "lib_pin_name == SE"]
}

# Repair slews to 250 ps in the flow
# The kit's limit is 320 ps, which sign-off checks. Placement left BUFx5
# cells driving 118 cell buffer read-mux inputs across the east column, which
# estimated under the limit and extracted at 352 ps, so the flow repairs to a
# tighter limit of its own.
set_max_transition 250 [current_design]
