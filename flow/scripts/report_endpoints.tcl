# Worst endpoints by corner

# Write the worst setup endpoints of the slow corner and the worst hold
# endpoints of the fast corner, one line each, for a comparison with
# sign-off's slacks. Parasitics must be estimated or read already.
proc report_endpoints {file_name {count 20}} {
  set stream [open $file_name w]
  foreach {corner check} {slow max fast min} {
    set worst [dict create]
    foreach path [find_timing_paths -sort_by_slack -group_path_count $count \
                    -endpoint_path_count 1 -path_delay $check -scenes $corner] {
      set pin [get_full_name [$path pin]]
      set slack [expr {[$path slack] * 1e9}]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    set lines {}
    dict for {pin slack} $worst {
      lappend lines [list $slack $pin]
    }
    foreach line [lrange [lsort -real -index 0 $lines] 0 [expr {$count - 1}]] {
      puts $stream [format "%s\t%s\t%.4f\t%s" $corner $check {*}$line]
    }
  }
  close $stream
  puts "report_endpoints: wrote $file_name"
}
