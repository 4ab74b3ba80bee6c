#!/bin/bash
# One try of the flow's eco_route.tcl on the probe block's repaired database (eco_in.odb,
# written by eco_make.tcl), 2 threads. Arguments: tag, ECO_ROUTE_HALO, ECO_ROUTE_ALL.
here=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p rep
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_DIR=$here/flow REPORT_DIR=$PWD/rep \
  MIN_LAYER=M2 MAX_LAYER=M7 CLOCK_MIN_LAYER=M4 GRID_VIA_LAYERS="V5 V6 V7 V8" \
  FILL_CELLS="FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R" ECO_ROUTE_RETRY=/nonexistent \
  ECO_ROUTE_HALO=$2 ECO_ROUTE_ALL=$3 INPUT=eco_in.odb OUTPUT=eco_out_$1.odb
openroad -no_init -exit -threads 2 -log eco_route_$1.log $FLOW_DIR/eco_route.tcl > eco_route_$1.out 2>&1
