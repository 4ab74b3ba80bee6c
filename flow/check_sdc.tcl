read_db $::env(INPUT)
source $::env(FLOW_DIR)/timing.tcl

# In scan shift, scan_en blocks every D pin and OpenSTA passes no edge through a clock gate
# whose test enable is held high, so only func is searched for unconstrained endpoints.
set checks {-no_output_delay -multiple_clock -loops -generated_clocks}
if {$::env(MODE) eq "func"} {
  lappend checks -unconstrained_endpoints -no_clock
}
utl::teeStringBegin
check_setup -verbose {*}$checks
set problems [string trim [utl::teeStringEnd]]

# asynchronous inputs carry a set_max_delay in place of an input delay
utl::teeStringBegin
check_setup -verbose -no_input_delay
set missing [lrange [split [string trim [utl::teeStringEnd]] \n] 1 end]
foreach port $missing {
  set port [string trim $port]
  if {![string match $::env(ASYNC_INPUTS) $port]} {
    append problems "\n$port has no input delay"
  }
}

if {$problems ne ""} {
  error "check_setup in mode $::env(MODE) is not clean:\n$problems"
}
