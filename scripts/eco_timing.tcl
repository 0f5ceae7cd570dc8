# Timing of one pass of the post-route ECO stage, in OpenROAD, as the sign-off extracts and times
# The router's own timer read the partition 8 to 16 ps worse than the sign-off on hold (run record
# own_checks_1), so the stage chooses what it repairs from this timing: the layout is read from its
# DEF with the LEFs, parasitics are extracted from it with the kit's rules and the platform's via
# resistance, and each corner and mode is timed in a session of its own with the sign-off's
# libraries and mode constraints.
#
# Environment
#   BSU_ECO_STEP   extract or time
#   BSU_LEFS, BSU_DEF                  the layout
#   extract: BSU_RC, BSU_RULES, BSU_SPEF (written)
#   time:    BSU_LIBS, BSU_SPEF, BSU_SDC, BSU_DELAY (max or min), BSU_OUT (table written),
#            BSU_PATH_BELOW (ns; the cells of the worst path to each endpoint below it are listed)
#
# Table rows, tab-separated, times in ns:
#   end    PIN SLACK             every constrained endpoint, its worst slack of this check
#   cell   PIN INSTANCE MASTER   a cell on the worst data path to PIN (max only, PIN below BSU_PATH_BELOW)
#   inst   INSTANCE MASTER SLACK DRIVERS CLOCK
#                                with BSU_CELL_SLACK=1 only: each cell's worst slack of this check on
#                                its outputs, the worst on the outputs that drive its inputs, and 1
#                                if a pin is on a clock network ("-" where there is no such pin)
#   limit  PIN DRIVER            with BSU_CELL_SLACK=1, max only: a pin over its slew or capacitance
#                                limit, and the cell that drives it
#   worst  SLACK                 the worst slack of the check
#   done                         the last row; a table without it is cut off

if {$::env(BSU_ECO_STEP) eq "time"} {
  foreach lib $::env(BSU_LIBS) {
    read_liberty $lib
  }
}
foreach lef $::env(BSU_LEFS) {
  read_lef $lef
}
read_def $::env(BSU_DEF)

switch $::env(BSU_ECO_STEP) {
  extract {
    # Via resistance comes from the platform's settings in kilohms, the library unit; the database
    # takes ohms. The kit's rules hold one model, so one extraction serves every corner.
    set rc [open $::env(BSU_RC)]
    set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc]]
    close $rc
    if {![llength $vias]} {
      error "eco_timing.tcl: $::env(BSU_RC) gives no via resistance"
    }
    set tech [[ord::get_db] getTech]
    foreach {line name kilohms} $vias {
      [$tech findLayer $name] setResistance [expr {$kilohms * 1000}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(BSU_RULES)
    write_spef $::env(BSU_SPEF)
  }

  time {
    read_spef $::env(BSU_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(BSU_SDC)

    set delay $::env(BSU_DELAY)
    set below $::env(BSU_PATH_BELOW)
    set out [open $::env(BSU_OUT) w]
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set worst {}
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      # times in the SDC's unit (ps) go out in ns
      set slack [expr {$slack / 1000.0}]
      puts $out "end\t$pin\t$slack"
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$delay eq "max" && $slack < $below} {
        # The path's pins run from the endpoint back to the startpoint and on into the launching
        # clock's tree; the list ends at the startpoint's cell, which is left out.
        set start [get_property $end startpoint]
        set start_inst [expr {[$start is_top_level_port] ? "" : [$start instance]}]
        foreach path_pin [[$end path] pins] {
          if {[$path_pin is_top_level_port]} continue
          set inst [$path_pin instance]
          if {$start_inst ne "" && $inst eq $start_inst} break
          if {[sta::pin_direction $path_pin] ne "output"} continue
          puts $out "cell\t$pin\t[get_full_name $inst]\t[get_name [$inst liberty_cell]]"
        }
      }
    }
    if {$worst eq ""} {
      error "eco_timing.tcl: no constrained endpoint"
    }

    # Slack of every cell, for the power recovery pass
    if {[info exists ::env(BSU_CELL_SLACK)] && $::env(BSU_CELL_SLACK)} {
      set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
      set driven {}
      set driver_of {}
      set rows {}
      foreach inst [get_cells *] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set slack ""
        set inputs {}
        set clock 0
        foreach pin [get_pins -of_objects $inst] {
          if {[sta::is_clock $pin]} {
            set clock 1
          }
          set net [$pin net]
          if {$net eq "NULL"} continue
          set direction [sta::pin_direction $pin]
          if {$direction eq "output"} {
            set value [expr {[get_property $pin $property] / 1000.0}]
            if {$slack eq "" || $value < $slack} {
              set slack $value
            }
            set name [get_full_name $net]
            if {![dict exists $driven $name] || $value < [dict get $driven $name]} {
              dict set driven $name $value
            }
            dict set driver_of $name [get_full_name $inst]
          } elseif {$direction eq "input"} {
            lappend inputs [get_full_name $net]
          }
        }
        lappend rows [list [get_full_name $inst] [get_name $cell] $slack $inputs $clock]
      }
      foreach row $rows {
        lassign $row name master slack inputs clock
        set drivers ""
        foreach net $inputs {
          if {[dict exists $driven $net] && ($drivers eq "" || [dict get $driven $net] < $drivers)} {
            set drivers [dict get $driven $net]
          }
        }
        if {$slack eq ""} {
          set slack -
        }
        if {$drivers eq ""} {
          set drivers -
        }
        puts $out "inst\t$name\t$master\t$slack\t$drivers\t$clock"
      }

      # Pins over a slew or capacitance limit, with the cell that drives them
      if {$delay eq "max"} {
        set limits $::env(BSU_OUT).limits
        report_check_types -max_slew -max_capacitance -violators > $limits
        set file [open $limits]
        set text [read $file]
        close $file
        foreach line [split $text \n] {
          if {![string match "*VIOLATED*" $line]} continue
          set name [lindex $line 0]
          set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
          if {$pin eq ""} {
            puts $out "limit\t$name\t-"
            continue
          }
          if {[sta::pin_direction $pin] eq "output"} {
            set driver [get_full_name [$pin instance]]
          } else {
            set net [get_full_name [$pin net]]
            set driver [expr {[dict exists $driver_of $net] ? [dict get $driver_of $net] : "-"}]
          }
          puts $out "limit\t$name\t$driver"
        }
      }
    }
    puts $out "worst\t$worst"
    puts $out "done"
    close $out
  }

  default {
    error "eco_timing.tcl: no step named $::env(BSU_ECO_STEP)"
  }
}
