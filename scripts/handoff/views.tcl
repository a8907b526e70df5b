# TEXT FILES
# Every reader stops with an error on a line that it can't place, so that a
# check never passes on a file that it only half read.
proc read_text {file_name} {
  if {![file isfile $file_name]} {
    error "$file_name is missing"
  }
  set stream [open $file_name r]
  set text [read $stream]
  close $stream
  return $text
}

# VERILOG PORTS
# Returns {port direction} for every bit of the top module's ports.
proc netlist_ports {file_name} {
  if {![file isfile $file_name]} {
    error "$file_name is missing"
  }
  set stream [open $file_name r]
  set ports {}
  set state before
  while {[gets $stream line] >= 0} {
    if {$state eq "before"} {
      if {[regexp {^\s*module\s} $line]} {
        set state list
      }
    }
    if {$state eq "list"} {
      if {[string first ");" $line] >= 0} {
        set state declarations
      }
      continue
    }
    if {$state ne "declarations" || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;\s*$} $line -> direction msb lsb name]} {
      break
    }
    if {$msb eq ""} {
      lappend ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]" $direction
      }
    }
  }
  close $stream
  if {[llength $ports] == 0} {
    error "$file_name: no port declarations found"
  }
  return $ports
}

# LEF
# Returns a dict with the macro's size, its obstructions {layer x0 y0 x1 y1}
# and, for each pin, its direction, use and shapes.
proc lef_macro {file_name} {
  set macro [dict create width "" height "" pins {} obstructions {}]
  set pin ""
  set layer ""
  set in_port 0
  set in_obstructions 0
  foreach line [split [read_text $file_name] "\n"] {
    set line [string trim $line]
    if {$in_obstructions} {
      if {$line eq "END"} {
        set in_obstructions 0
      } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
      } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        dict lappend macro obstructions [list $layer $x0 $y0 $x1 $y1]
      } elseif {$line ne ""} {
        error "$file_name: unexpected line in the obstructions: $line"
      }
    } elseif {$pin eq "" && $line eq "OBS"} {
      set in_obstructions 1
    } elseif {[regexp {^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $line -> width height]} {
      dict set macro width $width
      dict set macro height $height
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
      dict set macro pins $pin [dict create direction "" use SIGNAL shapes {}]
    } elseif {$pin ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      dict set macro pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^USE\s+(\S+)\s*;} $line -> use]} {
      dict set macro pins $pin use $use
    } elseif {$pin ne "" && $line eq "PORT"} {
      set in_port 1
    } elseif {$pin ne "" && $line eq "END"} {
      set in_port 0
    } elseif {$pin ne "" && $in_port && [regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$pin ne "" && $in_port && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      foreach value [list $x0 $y0 $x1 $y1] {
        if {![string is double -strict $value]} {
          error "$file_name: unreadable shape of $pin: $line"
        }
      }
      set shapes [dict get $macro pins $pin shapes]
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
      dict set macro pins $pin shapes $shapes
    } elseif {$pin ne "" && $in_port && $line ne ""} {
      error "$file_name: unexpected line in a port of $pin: $line"
    }
  }
  if {[dict get $macro width] eq "" || [dict size [dict get $macro pins]] == 0} {
    error "$file_name: no macro size or no pins"
  }
  return $macro
}

# LIBERTY
# The file becomes a tree of nodes: {group TYPE ARGS CHILDREN},
# {simple NAME VALUE} and {complex NAME ARGS}.
proc liberty_tree {file_name} {
  set text [read_text $file_name]
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text
  set ::liberty_tokens [regexp -all -inline {"[^"]*"|[(){};:,]|[^\s(){};:,"]+} $text]
  set ::liberty_at 0
  set ::liberty_file $file_name
  set tree [liberty_statements]
  if {$::liberty_at < [llength $::liberty_tokens]} {
    liberty_fault "text after the last group"
  }
  unset ::liberty_tokens
  return $tree
}

proc liberty_fault {text} {
  set near [lrange $::liberty_tokens [expr {max(0, $::liberty_at - 5)}] [expr {$::liberty_at + 5}]]
  error "$::liberty_file: $text, near '[join $near { }]'"
}

proc liberty_next {} {
  if {$::liberty_at >= [llength $::liberty_tokens]} {
    liberty_fault "unexpected end"
  }
  set token [lindex $::liberty_tokens $::liberty_at]
  incr ::liberty_at
  return $token
}

proc liberty_peek {} {
  lindex $::liberty_tokens $::liberty_at
}

proc liberty_statements {} {
  set nodes {}
  while {$::liberty_at < [llength $::liberty_tokens] && [liberty_peek] ne "\}"} {
    set name [liberty_next]
    set token [liberty_next]
    if {$token eq ":"} {
      set value {}
      while {[liberty_peek] ni {; \}}} {
        lappend value [string trim [liberty_next] \"]
      }
      if {[liberty_peek] eq ";"} {
        liberty_next
      }
      lappend nodes [list simple $name [join $value " "]]
    } elseif {$token eq "("} {
      set arguments {}
      while {[set token [liberty_next]] ne ")"} {
        if {$token ne ","} {
          lappend arguments [string trim $token \"]
        }
      }
      if {[liberty_peek] eq "\{"} {
        liberty_next
        set children [liberty_statements]
        if {[liberty_next] ne "\}"} {
          liberty_fault "unclosed group $name"
        }
        lappend nodes [list group $name $arguments $children]
      } else {
        if {[liberty_peek] eq ";"} {
          liberty_next
        }
        lappend nodes [list complex $name $arguments]
      }
    } else {
      liberty_fault "no ':' or '(' after $name"
    }
  }
  return $nodes
}

# Children of a group node that are groups of one type
proc liberty_groups {node type} {
  set found {}
  foreach child [lindex $node 3] {
    if {[lindex $child 0] eq "group" && [lindex $child 1] eq $type} {
      lappend found $child
    }
  }
  return $found
}

# The value of a simple attribute of a group node, or the default
proc liberty_value {node name {default ""}} {
  foreach child [lindex $node 3] {
    if {[lindex $child 0] eq "simple" && [lindex $child 1] eq $name} {
      return [lindex $child 2]
    }
  }
  return $default
}

proc liberty_complex {node name} {
  foreach child [lindex $node 3] {
    if {[lindex $child 0] eq "complex" && [lindex $child 1] eq $name} {
      return [lindex $child 2]
    }
  }
  return ""
}

proc liberty_library {tree} {
  if {[llength $tree] != 1 || [lindex $tree 0 0] ne "group" || [lindex $tree 0 1] ne "library"} {
    error "$::liberty_file: not one library group"
  }
  lindex $tree 0
}

proc liberty_cell {library name} {
  foreach cell [liberty_groups $library cell] {
    if {[lindex $cell 2 0] eq $name} {
      return $cell
    }
  }
  error "no cell $name in library [lindex $library 2 0]"
}

# Returns {pin node} for every pin of a cell, bus members included.
proc liberty_pins {cell} {
  set pins {}
  foreach pin [liberty_groups $cell pin] {
    foreach name [lindex $pin 2] {
      lappend pins $name $pin
    }
  }
  foreach bus [liberty_groups $cell bus] {
    foreach pin [liberty_groups $bus pin] {
      foreach name [lindex $pin 2] {
        lappend pins $name $pin
      }
    }
  }
  return $pins
}

# TABLES
# A table's axes come from its template unless the group names its own.
proc liberty_templates {library} {
  set templates [dict create]
  foreach template [liberty_groups $library lu_table_template] {
    set axes {}
    foreach number {1 2 3} {
      set variable [liberty_value $template variable_$number]
      if {$variable eq ""} {
        break
      }
      set index [liberty_complex $template index_$number]
      lappend axes $variable [split [join $index ,] ,]
    }
    dict set templates [lindex $template 2 0] $axes
  }
  return $templates
}

# Linear in each axis, and beyond the ends along the end segment
proc interpolate_axis {points value} {
  set count [llength $points]
  if {$count == 1} {
    return [list 0 0 0.0]
  }
  set lower 0
  while {$lower < $count - 2 && $value > [lindex $points [expr {$lower + 1}]]} {
    incr lower
  }
  set x0 [lindex $points $lower]
  set x1 [lindex $points [expr {$lower + 1}]]
  return [list $lower [expr {$lower + 1}] [expr {($value - $x0) / ($x1 - $x0)}]]
}

# The value of a table group (cell_rise, rise_constraint and the like) at
# the given variables, a dict from variable name to value.
proc liberty_table {templates table variables} {
  set template [lindex $table 2 0]
  set values {}
  foreach row [liberty_complex $table values] {
    lappend values [split $row ,]
  }
  if {$template eq "scalar"} {
    return [lindex $values 0 0]
  }
  if {![dict exists $templates $template]} {
    error "table template $template is not defined"
  }
  set axes [dict get $templates $template]
  set number 0
  set positions {}
  foreach {variable points} $axes {
    incr number
    set own [liberty_complex $table index_$number]
    if {$own ne ""} {
      set points [split [join $own ,] ,]
    }
    if {![dict exists $variables $variable]} {
      error "table $template needs $variable"
    }
    lappend positions [interpolate_axis $points [dict get $variables $variable]]
  }
  if {[llength $positions] == 1} {
    lassign [lindex $positions 0] low high share
    set row [lindex $values 0]
    return [expr {[lindex $row $low] + $share * ([lindex $row $high] - [lindex $row $low])}]
  }
  if {[llength $positions] == 2} {
    lassign [lindex $positions 0] low1 high1 share1
    lassign [lindex $positions 1] low2 high2 share2
    set result 0.0
    foreach {row weight1} [list $low1 [expr {1 - $share1}] $high1 $share1] {
      foreach {column weight2} [list $low2 [expr {1 - $share2}] $high2 $share2] {
        set result [expr {$result + $weight1 * $weight2 * [lindex $values $row $column]}]
      }
    }
    return $result
  }
  error "table $template has [llength $positions] axes"
}

# PIN PLAN
# The pin files list each port on a line, with the bits of a bus in their
# order along the edge.
proc pin_plan {file_names} {
  set pins {}
  foreach file_name $file_names {
    foreach line [split [read_text $file_name] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] == 1} {
        lappend pins [lindex $words 0]
      }
      foreach bit [lrange $words 1 end] {
        if {![string is integer -strict $bit]} {
          error "$file_name: '$bit' is no bit number: $line"
        }
        lappend pins "[lindex $words 0]\[$bit\]"
      }
    }
  }
  return $pins
}
