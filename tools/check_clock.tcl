# source with the design, its scenes and parasitics loaded and the clocks propagated

puts "start of clock report"
report_units

foreach scene [get_scenes] {
  puts "scene $scene"
  foreach clock [all_clocks] {
    set registers [all_registers -clock_pins -clock $clock]
    puts "clock [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated] registers [llength $registers]"
  }
  report_clock_skew -setup -scenes $scene -digits 3
  report_clock_skew -hold -scenes $scene -digits 3

  foreach pin [all_registers -clock_pins] {
    puts "register [get_full_name $pin]"
    report_arrival -scene $scene -digits 3 $pin
  }
}
puts "end of clock report"
