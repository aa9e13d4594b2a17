# CONSTRAINT MATCHES
# A query in the constraints that finds nothing stops the flow, because the
# timer would only warn and leave the constraint out.
if {[info commands ::sdc_strict_read] eq ""} {
  rename ::read_sdc ::sdc_strict_read
  proc ::read_sdc {args} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
      rename ::$query ::sdc_strict_$query
      proc ::$query {args} [string map [list QUERY $query] {
        set found [::sdc_strict_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
          error "SDC: QUERY $args matches nothing"
        }
        return $found
      }]
    }
    try {
      uplevel 1 ::sdc_strict_read $args
    } finally {
      foreach query $queries {
        rename ::$query {}
        rename ::sdc_strict_$query ::$query
      }
    }
  }
}
