# Views and figures of the repair on the routed layout

# Kit extraction rules of each corner, and the platform's via resistances
# The slow corner is timed on the kit's maximum rules, the fast one on its minimum rules and
# the typical one on its nominal rules. The tech LEF gives the vias no resistance, so the
# values of the platform's setRC.tcl are set on the cut layers, in ohms.
set repair_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre \
  typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre]
set repair_via_ohms {mcon 9.249146 via 4.5 via2 3.368786 via3 0.376635 via4 0.0058}

proc set_via_resistances {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::repair_via_ohms {
    set object [$tech findLayer $layer]
    if {$object eq "NULL"} {
      error "route_repair: no cut layer $layer in the technology"
    }
    $object setResistance $ohms
  }
}

# Read mode func at the slow, fast and typical corners, each with its own SPEF
proc read_repair_views {spef_prefix} {
  foreach corner {slow fast typical} {
    require_files ${spef_prefix}_$corner.spef
  }
  require_files $::env(LIB_SLOW) $::env(LIB_FAST) $::env(LIB_TYPICAL) {*}$::env(SRAM_RUN_LIBS) constraints/func.sdc
  define_corners slow fast typical
  read_liberty -corner slow $::env(LIB_SLOW)
  read_liberty -corner fast $::env(LIB_FAST)
  read_liberty -corner typical $::env(LIB_TYPICAL)
  # The SRAMs have a typical view only, which serves every corner
  foreach lib $::env(SRAM_RUN_LIBS) {
    foreach corner {slow fast typical} {
      read_liberty -corner $corner $lib
    }
  }
  set ::clock_tree_built 1
  read_sdc_checked constraints/func.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast typical} {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
}

# Clock pins whose transition at the typical corner is over a limit, from a violator report
# The limit is set on the clock paths of this session only, so that the report lists them.
proc clock_slew_violators {limit report} {
  set_max_transition -clock_path $limit [all_clocks]
  report_check_types -scenes typical -max_slew -violators > $report
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "*(VIOLATED)*" $line]} {
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
        error "route_repair: unparsed slew line in $report: $line"
      }
      # A data pin is listed against the design's limit of 1 ns, a clock pin against this one.
      if {abs([lindex $line 1] - $limit) < 1e-6} {
        lappend pins [lindex $line 0]
      }
    }
  }
  close $stream
  set_max_transition -clock_path 1.0 [all_clocks]
  return $pins
}
