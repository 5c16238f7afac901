# failing endpoints by launching and capturing unit, with the worst path of
# each class, for the run records
proc report_classes {file} {
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set ends {}
    foreach end {startpoint endpoint} {
      # a path whose point the timer cannot name counts in a class of its own
      if {[catch {set name [string map {\\ {}} [get_full_name [get_property $path $end]]]}]} {
        set name "(unnamed $end)"
      }
      set unit other
      regexp {^(g_lane\[\d+\]\.u_bcast|g_bcast_copy\[\d\]\.u_copy|u_[a-z_]+|[a-z_]+)} $name -> unit
      regsub {^g_lane\[\d+\]\.u_bcast$} $unit bcast unit
      lappend ends $name $unit
    }
    lassign $ends start start_unit end end_unit
    set slack [get_property $path slack]
    set key "$start_unit -> $end_unit"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0 1e9 "" ""]
    }
    lassign [dict get $groups $key] count tns worst worst_start worst_end
    incr count
    set tns [expr {$tns + $slack}]
    if {$slack < $worst} {
      lassign [list $slack $start $end] worst worst_start worst_end
    }
    dict set groups $key [list $count $tns $worst $worst_start $worst_end]
  }
  set channel [open $file w]
  puts $channel "class  endpoints  TNS (ns)  worst (ps)  worst path"
  dict for {key figures} $groups {
    lassign $figures count tns worst worst_start worst_end
    puts $channel [format "%-36s %6d %9.2f %8.1f  %s -> %s" $key $count [expr {$tns / 1000.0}] $worst $worst_start $worst_end]
  }
  close $channel
}
