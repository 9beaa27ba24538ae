# worst path of a selection as {slack endpoint}, empty where none
# Each path group gives its own worst path, so the least slack of them is taken.
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
