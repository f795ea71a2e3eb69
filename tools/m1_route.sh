#!/bin/bash
# Routing rounds of the metal revision

set -e
build=$FLOW_BUILD
update=$build/update
mkdir -p $update $build/logs
rm -f $update/unreachable.txt

# Choose and connect the spares, then route the changed nets with every other net held
# A round that leaves router violations on changed nets skips the spares there in the next one.
for round in $(seq 1 ${M1_ROUNDS:-8}); do
  echo "m1: round $round"
  laypnr -exit flow/m1.tcl > $build/logs/m1_edit_$round.log 2>&1 || { tail -20 $build/logs/m1_edit_$round.log; exit 1; }
  grep "^M1:" $build/logs/m1_edit_$round.log
  python3 scripts/m1_wires.py scratch --patched $update/patched.def --nets $update/nets.tsv --out $update/scratch.def \
    --skip $update/unreachable.txt
  laypnr -exit flow/m1_route.tcl > $build/logs/m1_route_$round.log 2>&1 || { tail -20 $build/logs/m1_route_$round.log; exit 1; }
  grep "^Violations left\|^Total wire length =" $build/logs/m1_route_$round.log || true
  status=0
  python3 scripts/m1_wires.py unreachable --drc $build/reports/m1_scratch_drc.rpt --nets $update/nets.tsv \
    --patched $update/patched.def --used $build/reports/spares_used.tsv --list $update/unreachable.txt \
    --cell-lef $(dirname $M1_TECH_LEF)/sg13g2_stdcell.lef || status=$?
  if [ $status -eq 0 ]; then
    break
  elif [ $status -ne 3 ] || [ $round -eq ${M1_ROUNDS:-8} ]; then
    echo "m1: the changed nets still have router violations"
    exit 1
  fi
done

# Splice the routed changes into the base's wiring and save the database
python3 scripts/m1_wires.py splice --patched $update/patched.def --nets $update/nets.tsv \
  --routed $update/scratch_routed.def --base $FLOW_BASE/route.def --tech-lef $M1_TECH_LEF --out $update/spliced.def
laypnr -exit flow/m1_read.tcl > $build/logs/m1_read.log 2>&1 || { tail -20 $build/logs/m1_read.log; exit 1; }
grep "^M1:" $build/logs/m1_read.log
