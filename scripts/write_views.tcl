# Timing view of a routed level at one corner, and its LEF abstract where BSU_LEF is set.
# Environment: BSU_LEVEL, BSU_CORNER, BSU_ODB, BSU_LIBS, BSU_SDC, BSU_SPEF, BSU_LIB_OUT, BSU_LEF.

# One corner is loaded per session, because with several the fast view takes the slow
# clock-to-output and hides hold misses at the top.
foreach lib $::env(BSU_LIBS) {
  read_liberty $lib
}
read_db $::env(BSU_ODB)

# Port budgets count from the tree's mean arrival, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc $::env(BSU_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BSU_SPEF)

write_timing_model -library_name $::env(BSU_LEVEL)_$::env(BSU_CORNER) -cell_name $::env(BSU_LEVEL) $::env(BSU_LIB_OUT)

# Inputs bounded with -ignore_clock_latency
# The model counts each input's check from the clock port, so it takes the partition's own clock latency
# off the check (about 230 ps at SS on core_rst_n). The bound at the top leaves every clock latency out,
# and with this model it was 230 ps looser than in the flat design. The pins of these inputs are taken
# from a second model with an ideal clock instead, whose checks are the data delay and the recovery time.
set ideal_inputs {core_rst_n}
set ideal_model $::env(BSU_LIB_OUT).ideal
unset_propagated_clock [all_clocks]
write_timing_model -library_name $::env(BSU_LEVEL)_$::env(BSU_CORNER) -cell_name $::env(BSU_LEVEL) $ideal_model
set_propagated_clock [all_clocks]

# Start and end of the group that begins with the header
proc group_range {text header} {
  set start [string first $header $text]
  if {$start < 0} {
    error "write_views.tcl: the model has no group $header"
  }
  set depth 0
  for {set at [expr {$start + [string length $header] - 1}]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return [list $start $at]
        }
      }
    }
  }
  error "write_views.tcl: the group $header does not end"
}

proc group_body {text header} {
  lassign [group_range $text $header] first last
  string range $text [expr {$first + [string length $header] - 1}] $last
}

set file [open $::env(BSU_LIB_OUT)]
set model [read $file]
close $file
set file [open $ideal_model]
set ideal [read $file]
close $file
file delete $ideal_model

# Each table template of a pin taken over is matched with the same template of the model, or added under
# a name of its own, because the two models number their templates apart.
foreach name $ideal_inputs {
  lassign [group_range $ideal "pin(\"$name\") \{"] first last
  set group [string range $ideal $first $last]
  foreach template [lsort -unique [regexp -all -inline {\(template_\d+\)} $group]] {
    set template [string trim $template ()]
    set body [group_body $ideal "lu_table_template($template) \{"]
    set same ideal_$template
    foreach {header other} [regexp -all -inline {lu_table_template\((\w+)\) \{} $model] {
      if {[group_body $model $header] eq $body} {
        set same $other
        break
      }
    }
    if {$same eq "ideal_$template"} {
      set at [string first "lu_table_template(" $model]
      set model "[string range $model 0 [expr {$at - 1}]]lu_table_template($same) $body\n  [string range $model $at end]"
    }
    set group [string map [list "($template)" "($same)"] $group]
  }
  lassign [group_range $model "pin(\"$name\") \{"] first last
  set model [string replace $model $first $last $group]
}

set file [open $::env(BSU_LIB_OUT) w]
puts -nonewline $file $model
close $file

if {[info exists ::env(BSU_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(BSU_LEF)
}
