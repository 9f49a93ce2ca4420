set source_file $::env(SDC_SOURCE)
set output $::env(SDC_OUTPUT)
set stamp $::env(SDC_STAMP)
set arrival_files $::env(SDC_ARRIVAL)

# MEAN CLOCK ARRIVAL
# Each views session measures the early and late arrival, in ps, at the register nearest the mean clock arrival.
set clock_arrival {}
foreach file $arrival_files {
  source $file
}
if {![dict size $clock_arrival]} {
  error "write_sdc: no clock arrival in [join $arrival_files { }]"
}
set arrival_table [lmap corner [dict keys $clock_arrival] {
  format "  %s {%s}" $corner [dict get $clock_arrival $corner]
}]

set channel [open $source_file]
set text [string trimright [read $channel] "\n"]
close $channel
set lines [split $text "\n"]

# FLOW SETTINGS
# Every name read from the environment is a setting of the flow, and no written line or comment may name one.
set settings [lsort -unique [lmap {match name} [regexp -all -inline {::env\((\w+)\)} $text] { set name }]]
set flow_words [join [concat $settings [list {layout steps?}]] |]

# A setting that picks a value, such as the core period of a speed grade, is resolved once in a separate
# interpreter with the environment of this run, and its variables become numbers wherever they are used.
interp create resolver
set resolved {}
proc resolve {line} {
  global resolved
  foreach span [lreverse [regexp -all -inline -indices {\[expr \{[^][{}]*\}\]} $line]] {
    set formula [string range $line [lindex $span 0]+7 [lindex $span 1]-2]
    if {![catch {resolver eval [list expr $formula]} value]} {
      set line [string replace $line {*}$span $value]
    }
  }
  dict for {name value} $resolved {
    regsub -all "\\\$$name\\M" $line $value line
  }
  return $line
}

proc is_heading {line} {
  regexp {^# [A-Z][A-Z0-9 -]*( \(.*\))?$} $line
}

# RESOLVED CONSTRAINTS
# The helper's words for a clock become the clock and a number from the table. An input counts from the early or late
# arrival for its -min or -max delay, and an output's external delay takes the arrival off. The constraints are
# written as they stand without FLOW_SCAN_FREE: a block kept for that case loses its if, and a block for the layout
# steps goes with the comment and heading above it. A block that sets a variable from the environment goes with the
# comment above it, and the variable is resolved in every later line.
set edges {}
set written [list "# $stamp"]
set block ""
foreach line $lines {
  if {$block eq "setting"} {
    append setting "\n$line"
    if {$line eq "\}"} {
      set block ""
      resolver eval $setting
      set names [lmap {match name} [regexp -all -inline -line {^\s*set (\w+) } $setting] { set name }]
      foreach name [lsort -unique $names] {
        set value [resolver eval [list set $name]]
        if {![string is double -strict $value]} {
          error "write_sdc: $name resolves to $value, not a number"
        }
        dict set resolved $name $value
      }
    }
    continue
  }
  if {$block ne ""} {
    if {$line eq "\}"} {
      set block ""
    } elseif {$block eq "keep"} {
      lappend written [resolve [string range $line 2 end]]
    }
    continue
  }
  if {[regexp {^if \{(!?)\[info exists ::env\(FLOW_SCAN_FREE\)\]\} \{$} $line -> negated]} {
    if {$negated eq "!"} {
      set block keep
    } else {
      set block drop
      while {[string match "#*" [lindex $written end]]} {
        set written [lrange $written 0 end-1]
      }
      if {[lindex $written end] eq ""} {
        set written [lrange $written 0 end-1]
      }
    }
  } elseif {[regexp {^if \{\[info exists ::env\(\w+\)\]\} \{$} $line]} {
    set block setting
    set setting $line
    while {[string match "#*" [lindex $written end]] && ![is_heading [lindex $written end]]} {
      set written [lrange $written 0 end-1]
    }
  } elseif {[regexp {^source .*sdc\.tcl$} $line]} {
    lappend written \
      "# MEAN CLOCK ARRIVAL" \
      "# The port budgets count from the mean arrival of each clock at the registers. The table gives, for each" \
      "# corner of this layout, the early and late arrival in ps at the register nearest that mean. Set" \
      "# harbory_sre_corner to one of the corners before reading this file. The layout's clock trees are built, so" \
      "# the clocks are propagated." \
      "set clock_arrival \{" {*}$arrival_table "\}" \
      "if \{!\[info exists harbory_sre_corner\] || !\[dict exists \$clock_arrival \$harbory_sre_corner\]\} \{" \
      "  error \"harbory_sre_corner must name one of the corners \[dict keys \$clock_arrival\]\"" \
      "\}" \
      "set_propagated_clock \[all_clocks\]"
  } elseif {[regexp {^set (\w+)_edge \[at_mean_arrival (\w+)\]$} $line -> prefix clock]} {
    dict set edges $prefix $clock
    lappend written "lassign \[dict get \$clock_arrival \$harbory_sre_corner $clock\] ${prefix}_early ${prefix}_late"
  } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+)_edge -(max|min) (\S+) (.*)$} $line -> \
    indent command prefix side budget rest]} {
    if {![dict exists $edges $prefix]} {
      error "write_sdc: \$${prefix}_edge is used before it is set: $line"
    }
    set arrival [expr {$side eq "max" ? "\$${prefix}_late" : "\$${prefix}_early"}]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    lappend written "$indent$command -clock [dict get $edges $prefix] -$side \[expr \{$budget $sign $arrival\}\] $rest"
  } elseif {[string match "#*" $line]} {
    lappend written $line
  } else {
    set line [resolve $line]
    if {[regexp {at_mean_arrival|mean_clock_arrival|_edge\M|::env|^\s*source\s} $line]} {
      error "write_sdc: cannot resolve: $line"
    }
    lappend written $line
  }
}
if {$block ne ""} {
  error "write_sdc: $source_file ends inside an if block on the environment"
}

# COMMENTS
# A comment under a heading loses each sentence that names a flow setting or the layout steps, and the rest is
# wrapped again to 120 columns.
set delivered {}
set paragraph {}
foreach line [concat $written [list ""]] {
  if {[string match "# *" $line] && ![is_heading $line]} {
    lappend paragraph [string range $line 2 end]
    continue
  }
  if {[llength $paragraph]} {
    set prose [join $paragraph " "]
    if {[regexp -nocase "\\m($flow_words)\\M" $prose]} {
      regsub -all {\. +(?=[A-Z])} $prose ".\n" prose
      set kept [lsearch -all -inline -not -nocase -regexp [split $prose "\n"] "\\m($flow_words)\\M"]
      set row "#"
      foreach word [split [join $kept " "] " "] {
        if {[string length "$row $word"] > 120} {
          lappend delivered $row
          set row "#"
        }
        append row " $word"
      }
      if {$row ne "#"} {
        lappend delivered $row
      }
    } else {
      lappend delivered {*}[lmap text $paragraph { string cat "# " $text }]
    }
    set paragraph {}
  }
  lappend delivered $line
}
set delivered [lrange $delivered 0 end-1]
foreach line $delivered {
  if {[regexp -nocase "::env|\\m($flow_words)\\M" $line]} {
    error "write_sdc: names the flow: $line"
  }
}

set channel [open $output w]
puts $channel [join $delivered "\n"]
close $channel
set message "write_sdc: $output, [dict size $edges] clocks resolved at [join [dict keys $clock_arrival] { and }]"
dict for {name value} $resolved {
  append message ", $name $value"
}
puts $message
