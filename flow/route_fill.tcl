# The rows are filled after routing, which leaves the router about 270,000 fewer
# instances; with them in place its first iteration outgrew the machine's 47 GB on
# 10 threads. A filler must match its neighbours' threshold implant, so every flavour
# is offered. Decaps stay out, since their M1 shapes could break spacing to the
# router's M1 pin patches.
proc route_and_fill {stage} {
  detailed_route -output_drc $::env(REPORT_DIR)/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1
  check_antennas -report_file $::env(REPORT_DIR)/${stage}_antennas.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(OUTPUT)
}
