# Wire parasitics by corner
# The platform's layer and wire values are nominal. Sign-off extracts the
# routed wires once and times the slow corner with 1.12 times their
# capacitance and the fast corner with 0.88 times, so the flow's estimates
# are scaled the same way for each of its corners. With nominal wires, the
# routed slow corner read setup 0.50 ns better than sign-off on a path
# across the die, and three memory inputs passed the slew limit in the flow
# and failed it at sign-off.
set ::layer_rc_factors [dict create slow 1.12 typ 1.0 fast 0.88]

# Read the cut resistances of the technology LEF
# The platform's values for the cuts are a tenth of the LEF's, which
# sign-off uses. With them the routed nets had from 1.5 to 6 times less
# resistance in the flow than at sign-off.
proc ::technology_cut_resistances {} {
  set stream [open $::env(TECH_LEF)]
  set cuts [dict create]
  set layer ""
  set cut 0
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        if {[llength $words] == 2 && $layer eq ""} {
          set layer [lindex $words 1]
          set cut 0
        }
      }
      TYPE {
        set cut [expr {[lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$layer ne "" && $cut && [llength $words] == 2} {
          dict set cuts $layer [lindex $words 1]
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
        }
      }
    }
  }
  close $stream
  if {[dict size $cuts] == 0} {
    error "layer_rc: no cut resistance in $::env(TECH_LEF)"
  }
  return $cuts
}

# Set the database's cut resistances for extraction
proc ::set_cut_resistances {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [::technology_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Apply the platform's values to each corner
# Capacitance takes the corner's factor. Resistance stays nominal, and a cut
# takes the technology LEF's value in place of the platform's.
proc ::apply_layer_rc {corners} {
  set path $::env(PLATFORM_DIR)/setRC.tcl
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set cuts [::technology_cut_resistances]
  foreach corner $corners {
    if {![dict exists $::layer_rc_factors $corner]} {
      error "layer_rc: no RC factor for corner $corner"
    }
    set factor [dict get $::layer_rc_factors $corner]
    set applied 0
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set words [regexp -all -inline {\S+} $line]
      set command [lindex $words 0]
      if {$command ni {set_layer_rc set_wire_rc}} {
        error "layer_rc: unexpected line in $path: $line"
      }
      set via [expr {[lsearch -exact $words -via] >= 0}]
      set arguments {}
      for {set i 1} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        lappend arguments $word
        if {$word eq "-capacitance"} {
          incr i
          lappend arguments [expr {[lindex $words $i] * $factor}]
        } elseif {$word eq "-resistance" && $via} {
          incr i
          set layer [lindex $words [expr {[lsearch -exact $words -via] + 1}]]
          if {![dict exists $cuts $layer]} {
            error "layer_rc: no resistance for $layer in $::env(TECH_LEF)"
          }
          lappend arguments [expr {[dict get $cuts $layer] / 1000.0}]
        }
      }
      $command {*}$arguments -corner $corner
      incr applied
    }
    if {$applied == 0} {
      error "layer_rc: no layer values read from $path"
    }
    puts "layer_rc: $applied layer and wire values for corner $corner, capacitance at $factor times nominal"
  }
}

# Apply to the flow's corners, or to those that a script of its own names
# in ::layer_rc_corners before it sources this file
if {[info exists ::layer_rc_corners]} {
  ::apply_layer_rc $::layer_rc_corners
} else {
  ::apply_layer_rc $::env(CORNERS)
}
