# WEIGHT-RECODING REPEATERS
# The buf_1 repeaters that repair strings on the worst paths from the weight
# registers become buf_4.
proc size_recoding_repeaters {} {
  set repeaters {}
  foreach path [find_timing_paths -path_delay max -corner slow -from [get_cells *weights_q*] \
      -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "sg13g2_buf_1" && [regexp {^(rebuffer|fanout|load_slew)} [get_full_name $cell]]} {
        lappend repeaters [get_full_name $cell]
      }
    }
  }
  set repeaters [lsort -unique $repeaters]
  foreach cell $repeaters {
    replace_cell [get_cells $cell] sg13g2_buf_4
  }
  puts "recoding repeaters: [llength $repeaters] buf_1 sized to buf_4"
}
