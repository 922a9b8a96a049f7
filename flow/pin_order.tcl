# Pin order file reader

# Read the straps line as {layer width pitch offset}
proc read_strap_order {path} {
  foreach line [pin_order_lines $path] {
    if {[lindex $line 0] eq "straps"} {
      return [lrange $line 1 4]
    }
  }
  error "$path: no straps line"
}

# Read every pin as {port edge layer position}, for a die of the given size in um
proc read_pin_order {path die_width die_height} {
  set pins {}
  foreach line [pin_order_lines $path] {
    lassign $line edge layer first step
    switch -- $edge {
      straps  { continue }
      south   { set length $die_width }
      west    { set length $die_height }
      default { error "$path: unknown edge '$edge'" }
    }
    if {[regexp {^mid([+-][0-9.]+)?$} $first -> shift]} {
      set first [expr {$length / 2.0 + ($shift eq "" ? 0.0 : $shift)}]
    }
    if {![string is double -strict $first] || ![string is double -strict $step]} {
      error "$path: can't read '$line'"
    }
    set position $first
    foreach token [lrange $line 4 end] {
      foreach port [expand_bus $token] {
        if {$position < 0.0 || $position > $length} {
          error "$path: $port at $position um lies off the $edge edge ($length um)"
        }
        lappend pins [list $port $edge $layer $position]
        set position [expr {$position + $step}]
      }
    }
  }
  return $pins
}

proc expand_bus {token} {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+):([0-9]+)\]$} $token -> name from to]} {
    return [list $token]
  }
  set bits {}
  set step [expr {$to >= $from ? 1 : -1}]
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Join continued lines and drop comments
proc pin_order_lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines {}
  set pending ""
  foreach raw [split $text "\n"] {
    set raw [string trim $raw]
    if {$raw eq "" || [string index $raw 0] eq "#"} {
      continue
    }
    if {[string index $raw end] eq "\\"} {
      append pending "[string range $raw 0 end-1] "
      continue
    }
    lappend lines "$pending$raw"
    set pending ""
  }
  if {$pending ne ""} {
    error "$path: the last line ends in a backslash"
  }
  return $lines
}
