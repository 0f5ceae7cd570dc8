# One pass of the post-route ECO stage: the edits on the routed database, in the router
# The pass's edits were chosen from the sign-off's timing of the layout (scripts/eco.py). They are
# Vt swaps, which keep each cell's footprint and pins, and hold buffers, each put before one
# endpoint pin in a free site beside it. The new and changed cells are placed, and only the nets
# that the edits touched are routed again; no other cell moves, and no other repair runs, so no
# crosstalk buffer is added.
#
# Environment: BSU_LIBS (the slow libraries, with the partition's view at the top), BSU_SDC (the
# flow's constraints), BSU_RC (the platform's wire settings), BSU_GRT_TCL (the level's global
# routing settings), BSU_RULES (the extraction rules),
# BSU_ODB_IN, BSU_EDITS (a list of edits, one to a line: swap INSTANCE MASTER, or
# hold PIN MASTER NAME), BSU_ODB_OUT, BSU_DEF_OUT, BSU_CHANGES (the changed instances and nets,
# written), BSU_THREADS.
#
# The pass fails if routing ends with overflow or violations, if a cell that it did not add or
# change has moved, or if an edit cannot be made.

set_thread_count $::env(BSU_THREADS)
foreach lib $::env(BSU_LIBS) {
  read_liberty $lib
}
read_db $::env(BSU_ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(BSU_SDC)
set_propagated_clock [all_clocks]
source $::env(BSU_RC)
# The level's global routing resources, as the flow's global route had them
source $::env(BSU_GRT_TCL)

set block [ord::get_db_block]
set changes [open $::env(BSU_CHANGES) w]

# Places of all cells before the edits. Every cell is held in place while the pass's new cells
# are placed (its status restored after), so that only new cells take free sites.
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

# The incremental session opens before the edits.
source [file join [file dirname [info script]] ../tools/router_edits.tcl]
router_edits_open

set edited {}
set file [open $::env(BSU_EDITS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line kind target master name
  switch $kind {
    swap {
      set inst [$block findInst $target]
      if {$inst eq "NULL"} {
        error "eco_edit.tcl: no instance $target"
      }
      # Cells that the flow marked dont_touch, such as the top's scan output buffers, keep their master.
      if {[$inst isDoNotTouch]} {
        puts "eco_edit.tcl: $target is dont_touch, not swapped"
        continue
      }
      set old [[$inst getMaster] getName]
      if {![replace_cell $target $master]} {
        error "eco_edit.tcl: $target could not become $master"
      }
      puts $changes "instance\t$target\tswapped\t$old\t$master"
      lappend edited $target
    }
    hold {
      set iterm [$block findITerm $target]
      if {$iterm eq "NULL"} {
        error "eco_edit.tcl: no pin $target"
      }
      set net [$iterm getNet]
      set buffer [insert_buffer -load_pins [get_pins $target] -buffer_cell $master \
        -buffer_name $name -net_name ${name}_net]
      set new_inst [get_full_name $buffer]
      set new_net [[[[$block findInst $new_inst] findITerm Y] getNet] getName]
      puts $changes "instance\t$new_inst\tadded\t$master\tbefore $target"
      puts $changes "net\t$new_net\tadded\t$new_inst/Y\t$target"
      puts $changes "net\t[$net getName]\tload moved\t$target\t$new_inst/A"
      lappend edited $new_inst
    }
    default {
      error "eco_edit.tcl: no edit named $kind"
    }
  }
}
close $file

# New cells get their supply pins.
global_connect

set result [router_edits_route $::env(BSU_RULES)]
puts "eco_edit.tcl: routed $result"
foreach key {overflow edges violations} {
  if {![dict exists $result $key]} {
    error "eco_edit.tcl: the router's edit session gave no $key"
  }
}
# The detailed route must end clean. Global overflow is judged by scripts/eco.py from this log:
# every gcell edge over its adjusted capacity must still have free tracks (GRT-9010).
if {[dict get $result violations] != 0} {
  error "eco_edit.tcl: [dict get $result violations] router violations"
}
puts $changes "route\toverflow\t[dict get $result overflow]\tedges\t[dict get $result edges]\tviolations\t[dict get $result violations]"

foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# No cell that the pass did not add or change may have moved.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || $name in $edited} continue
  if {[dict get $before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco_edit.tcl: [llength $moved] cells moved that the pass did not change: [lrange $moved 0 9]"
}
foreach name $edited {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $changes "placed\t$name\t[ord::dbu_to_microns $x]\t[ord::dbu_to_microns $y]"
}
close $changes

write_db $::env(BSU_ODB_OUT)
write_def $::env(BSU_DEF_OUT)
puts "eco_edit.tcl: [llength $edited] cells edited"
