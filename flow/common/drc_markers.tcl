# Router DRC markers compared before and after a change to a routed database

# The markers of a drt::check_drc report, one "type | sources | box" entry
# each, sorted: the checker's order varies from run to run.
proc drc_markers {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set markers {}
  set entry {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      if {$entry ne ""} {
        error "$path: marker without a box: $entry"
      }
      set entry $type
    } elseif {[regexp {^srcs: (.*)$} $line -> sources] && $entry ne ""} {
      append entry " | $sources"
    } elseif {[regexp {^bbox = (.*)$} $line -> box] && $entry ne ""} {
      lappend markers "$entry | $box"
      set entry {}
    } else {
      error "$path: unparsed line: $line"
    }
  }
  if {$entry ne ""} {
    error "$path: marker without a box: $entry"
  }
  return [lsort $markers]
}

# Fails if the report after the change holds a marker that the one before
# it does not. Returns the number of markers that were there before.
proc check_no_new_markers {before after what} {
  set old [drc_markers $before]
  set new [drc_markers $after]
  set added {}
  foreach marker $new {
    set k [lsearch -exact -sorted $old $marker]
    if {$k < 0} {
      lappend added $marker
    } else {
      set old [lreplace $old $k $k]
    }
  }
  if {[llength $added] > 0} {
    error "$what added [llength $added] router DRC markers, first: [lindex $added 0] (see $after)"
  }
  return [llength [drc_markers $before]]
}
