# The router's incremental edit session, for scripts/eco_edit.tcl

proc router_edits_open {} {
  follow_edits
}

# Places and routes what changed since router_edits_open; returns a dict with overflow, edges and
# violations.
proc router_edits_route {rules} {
  return [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
}
