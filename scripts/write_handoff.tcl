# One hand-off view of a routed level, written from its final database or DEF
# Environment: BSU_VIEW (netlist, lef, spef or sdc), BSU_OUT; BSU_ODB but for spef; for spef BSU_LEFS, BSU_DEF,
# BSU_RC, BSU_CORNER and BSU_RULES; for sdc BSU_LIBS, BSU_SPEF and BSU_SDC.

set view $::env(BSU_VIEW)
if {$view eq "spef"} {
  foreach lef $::env(BSU_LEFS) {
    read_lef $lef
  }
  read_def $::env(BSU_DEF)
} else {
  if {$view eq "sdc"} {
    foreach lib $::env(BSU_LIBS) {
      read_liberty $lib
    }
  }
  read_db $::env(BSU_ODB)
}

switch $view {
  netlist {
    # Fill, decap and tap cells have no logic, so the netlist leaves them out, as the flow's own does.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $::env(BSU_OUT)
  }

  lef {
    write_abstract_lef -bloat_occupied_layers $::env(BSU_OUT)
  }

  spef {
    # The parasitics are extracted as at sign-off, by OpenROAD from the final DEF. The router's own
    # extraction of the same routes gave 9% more wire capacitance and up to 25 ps less slack.
    # Wire resistance comes from the rules. Via resistance comes from the platform's settings, which
    # give it in kilohms, the library unit, while the database takes ohms.
    set rc [open $::env(BSU_RC)]
    set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc]]
    close $rc
    if {![llength $vias]} {
      error "write_handoff.tcl: $::env(BSU_RC) gives no via resistance"
    }
    set tech [[ord::get_db] getTech]
    foreach {line name kilohms} $vias {
      [$tech findLayer $name] setResistance [expr {$kilohms * 1000}]
    }

    # The kit's rules hold one model, so every corner gets the same parasitics.
    define_process_corner -ext_model_index 0 $::env(BSU_CORNER)
    extract_parasitics -ext_model_file $::env(BSU_RULES)
    write_spef $::env(BSU_OUT)
  }

  sdc {
    # The port budgets count from the registers' mean clock arrival, which the mode's constraints
    # turn into a reference pin once the tree is built. The parasitics go in first, as at sign-off.
    read_spef $::env(BSU_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(BSU_SDC)
    write_sdc $::env(BSU_OUT)
  }

  default {
    error "write_handoff.tcl: no view named $view"
  }
}
