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

# Clock pins of registers, clock gates and SRAMs whose transition at the typical corner is
# over a limit, each with its transition, written to a report
proc clock_slew_violators {limit report} {
  set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical -filter "direction == input" */clk0] \
    [get_pins -hierarchical -filter "direction == input" */clk1]]
  set stream [open $report w]
  set over {}
  foreach pin $pins {
    sta::redirect_string_begin
    report_slews -scenes typical -digits 4 $pin
    set text [string trim [sta::redirect_string_end]]
    if {![regexp {^(\S+) \^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)$} $text -> name r0 r1 f0 f1]} {
      error "route_repair: unparsed transition of [get_full_name $pin]: $text"
    }
    set slew [tcl::mathfunc::max $r0 $r1 $f0 $f1]
    if {$slew > $limit} {
      lappend over $name
      puts $stream [format "%s %.4f" $name $slew]
    }
  }
  close $stream
  return $over
}
