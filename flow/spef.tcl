# Reads a corner's SPEF for the reports. A net that the SPEF misses would be timed without
# wire, so any warning stops the report.
proc read_spef_strict {path} {
  utl::teeStringBegin
  read_spef $path
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*WARNING.*$} $messages warning]} {
    error "read_spef $path: $warning"
  }
}
