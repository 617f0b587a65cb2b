# SLEW COUNT
# Reads a report of report_check_types -max_slew -violators and returns a dict: pins (pins over
# their limit), worst (the highest slew, ps) and over (pins over by level, the level being the
# first part of a pin's name where it is one of levels, else the first of levels). A line that is
# neither a header nor a violator stops the count, so that a changed report is never read as
# fewer pins over.
proc count_slew_report { path levels } {
  set top [lindex $levels 0]
  set over [dict create]
  foreach level $levels {
    dict set over $level 0
  }
  set pins 0
  set worst 0.0
  set stream [open $path]
  while { [gets $stream text] >= 0 } {
    if { [regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $text] } {
      continue
    }
    if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $text -> pin limit slew slack] } {
      close $stream
      error "flat_timing: unread line in $path: $text"
    }
    set level [lindex [split $pin /] 0]
    if { $level ni $levels } {
      set level $top
    }
    incr pins
    dict incr over $level
    set worst [expr { max($worst, $slew) }]
  }
  close $stream
  return [dict create pins $pins worst $worst over $over]
}
