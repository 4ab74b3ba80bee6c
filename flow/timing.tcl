source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# A pattern that matches nothing leaves a crossing or a port unbounded without an error,
# so every warning of that kind stops the flow.
utl::teeStringBegin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects|ignored|unknown).*$} $sdc_messages]
if {[llength $unmatched]} {
  error "constraints that match nothing:\n[join $unmatched \n]"
}

source $::env(FLOW_DIR)/layer_rc.tcl
