# ----------------------------------------------------------------------------
# check_constraints.tcl    Unmatched names and unconstrained endpoints
# ----------------------------------------------------------------------------

# Reads DESIGN_FILE (netlist or database) with the slow corner, then the SDC
# in SDC_MODE, and stops on a name that matches nothing or an endpoint,
# register or loop that the constraints leave open.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set design $::env(DESIGN_FILE)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design gbr
}

# ============================================================================
# Names that match nothing
# ============================================================================

# Each pattern of a query must match on its own, so a list in which one
# name has gone stale still stops the check.
namespace eval unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unmatched::$command
  proc $command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {![llength [::unmatched::COMMAND {*}$options $pattern]]} {
          error "check_constraints: COMMAND $options $pattern matches nothing"
        }
      }
    }
    set found [::unmatched::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $options} {
      error "check_constraints: COMMAND $args matches nothing"
    }
    return $found
  }]
}

read_sdc $::env(GBR_SDC)

# ============================================================================
# Open endpoints
# ============================================================================

# check_setup also lists endpoints that only a set_max_delay bounds, as from
# an asynchronous input, so each listed endpoint must be without any timed
# path to count as open.
set report $::env(REPORT_FILE)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set file [open $report]
set lines [split [read $file] "\n"]
close $file

set open {}
set section ""
foreach line $lines {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "unconstrained endpoint*" $section]} {
    set pin [::unmatched::get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]]} {
      continue
    }
  }
  lappend open "$section: $name"
}

set file [open $report w]
puts $file [join $open "\n"]
close $file
if {[llength $open]} {
  puts [join [lrange $open 0 19] "\n"]
  error "check_constraints: $::env(SDC_MODE) leaves [llength $open] endpoints or registers open, see $report"
}
puts "check_constraints: $::env(SDC_MODE) is complete on [file tail $design]"
