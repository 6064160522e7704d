#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

trial=0
if [ "${1:-}" = --trial ]; then
    trial=1
    shift
fi
corner=${1:?usage: flat_timing.sh [--trial] slow|fast [func shift capture]}
shift
modes=${*:-func shift capture}
out=${FLAT_OUT:-build/flat_timing}
flow=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p $out build/flat_timing

# CELL LIBRARIES
# The lists come from the platform, with the Vt flavours of the partition's flow.
case $corner in
    slow) list=WC_NLDM_LIB_FILES ;;
    fast) list=BC_NLDM_LIB_FILES ;;
    *) echo "flat_timing: corner $corner is not slow or fast" >&2; exit 1 ;;
esac
cell_libs=$(make -s --no-print-directory -f $flow/Makefile DESIGN_CONFIG=flow/beamlet_group/config.mk \
    print-$list | sed -n "s/^$list: //p")
test -n "$cell_libs" || { echo "flat_timing: the platform gave no $list" >&2; exit 1; }

# TRIAL NETLISTS
# Written from the placed databases, without the cells that have no signal pins (taps, fillers, decaps), as the
# flow's final netlist is. Both corners may run at once, so each netlist is written under a name of its own first.
if [ $trial = 1 ]; then
    for design in beamlet_group drift_compensator; do
        odb=build/$design/results/asap7/$design/base/3_place.odb
        netlist=build/flat_timing/${design}_placed.v
        test -f $odb || { echo "flat_timing: missing file $odb" >&2; exit 1; }
        if [ ! -f $netlist ] || [ $odb -nt $netlist ]; then
            openroad -no_splash -exit -threads 4 <(cat <<EOF
read_db $odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        set signal [lmap mterm [\$master getMTerms] { expr {[\$mterm getSigType] ni {POWER GROUND}} }]
        if {1 ni \$signal} { lappend physical [\$master getName] }
    }
}
write_verilog -remove_cells \$physical $netlist.$$
EOF
            ) > $netlist.log 2>&1 || { cat $netlist.log; exit 1; }
            mv $netlist.$$ $netlist
        fi
    done
fi

# SESSIONS
for mode in $modes; do
    name=$([ $trial = 1 ] && echo trial_${corner}_$mode || echo ${corner}_$mode)
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_TRIAL=$trial FLAT_CELL_LIBS="$cell_libs" FLAT_OUT=$out \
        sta -no_init -no_splash -exit -threads ${FLAT_THREADS:-4} scripts/flat_timing.tcl > $out/$name.log 2>&1 \
        || { tail -20 $out/$name.log; exit 1; }
    sed -n '/^flat_timing: .* corner, /,$p' $out/$name.log
done
