# One hand-off view of a routed level, written from its final database
# Environment: BSU_VIEW (netlist, lef, spef or sdc), BSU_ODB, BSU_OUT; for spef BSU_CORNER and BSU_RULES;
# for sdc BSU_LIBS, BSU_SPEF and BSU_SDC.

set view $::env(BSU_VIEW)
if {$view eq "sdc"} {
  foreach lib $::env(BSU_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(BSU_ODB)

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
    # Wire and via resistance come from the database, where the flow set them in library units.
    # Set again here without a library loaded, they came out a thousand times too small, so a
    # database without them is refused instead.
    set tech [[ord::get_db] getTech]
    foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
      if {[[$tech findLayer $name] getResistance] <= 0} {
        error "write_handoff.tcl: $::env(BSU_ODB) holds no resistance for $name"
      }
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
