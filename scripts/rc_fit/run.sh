#!/bin/sh
# Fit of sign-off RC against the routing stage's estimate, on a finished build
# usage: scripts/rc_fit/run.sh BUILD WORK, with BUILD a build folder after make signoff and WORK a scratch folder.
# The fit reads the wire RC of BUILD's platform. RC_FIT in flow/platform/make_platform.py came from route-10's
# build, whose platform held the base values without the correction.
set -e
fit=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$1" && pwd)
mkdir -p "$2"
cd "$2"
ln -sfn "$build" build

# routed wires and sign-off SPEF
openroad -no_splash -threads 4 -python $fit/wires.py build/plrx/route.odb wires.csv
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    python3 $fit/spef.py build/signoff/plrx/parasitics/$corner.spef signoff_${corner%%_*}.csv
done

# estimates: the stored guides, a new global route
FIT_DB=build/plrx/route_global.odb FIT_ROUTE=stored FIT_TAG=stored \
    openroad -no_splash -no_init -threads 4 $fit/estimate.tcl > log_stored.txt 2>&1
FIT_DB=build/plrx/route_global.odb FIT_ROUTE=new FIT_TAG=new \
    openroad -no_splash -no_init -threads 4 $fit/estimate.tcl > log_new.txt 2>&1

# sign-off SPEF on the routed design
openroad -no_splash -no_init -threads 4 $fit/signoff.tcl > log_signoff.txt 2>&1

# fit, multipliers, and the estimate again with them
for tag in stored new; do
    for corner in ss tt ff; do python3 $fit/spef.py estimate_${tag}_$corner.spef estimate_${tag}_$corner.csv; done
done
python3 $fit/fit.py stored new > fit.md
FIT_DB=build/plrx/route_global.odb FIT_ROUTE=stored FIT_TAG=scaled FIT_RC=multipliers.tcl \
    openroad -no_splash -no_init -threads 4 $fit/estimate.tcl > log_scaled.txt 2>&1
for corner in ss tt ff; do python3 $fit/spef.py estimate_scaled_$corner.spef estimate_scaled_$corner.csv; done
python3 $fit/fit.py stored new scaled > fit.md

# slews and the ACS path
for tag in stored new scaled; do
    python3 $fit/slews.py $tag > slews_$tag.md
    python3 $fit/paths.py acs_fall_$tag.rpt acs_fall_signoff.rpt > paths_$tag.md
    python3 $fit/paths.py acs_rise_$tag.rpt acs_rise_signoff.rpt > paths_rise_$tag.md
done
grep -h "^FIT" log_*.txt
