#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat_timing}

# BUDGET TABLE
# The budgets of both corners, from the sessions' own tables, under one header.
if [ "${1:-}" = --budget ]; then
    parts=""
    for part in budget_slow_func budget_slow_shift budget_fast_func budget_fast_shift; do
        test -f $out/$part.tsv || { echo "flat_timing: missing file $out/$part.tsv" >&2; exit 1; }
        parts="$parts $out/$part.tsv"
    done
    {
        echo "# Written by scripts/flat_timing.sh --budget from the tables of scripts/flat_timing.tcl:"
        sed -n 's/^# Written by scripts\/flat_timing.tcl: /# /p' $parts
        echo "# Each figure is the worst over the group's pins, in ps from the mean clock arrival at the copy's own"
        echo "# registers. Inputs: latest and earliest arrival at the copy's first cells on each port net. Outputs:"
        echo "# period + reference - setup uncertainty - required time, and reference + hold uncertainty - hold-required"
        echo "# time, at the copy's output driver. Margins are budget max - outside max and outside min - budget min."
        echo "# The slew is the worst at those first cells or at the output driver, at the corner's own delays."
        echo "# A dash marks a pin without a path of clk, as scan_enable in func mode, where it is held at 0."
        sed -n 2p $out/budget_slow_func.tsv
        for part in $parts; do tail -n +3 $part; done
    } > $out/budget.tsv.$$
    mv $out/budget.tsv.$$ $out/budget.tsv
    echo "flat_timing: $out/budget.tsv, $(grep -vc '^#' $out/budget.tsv) lines"
fi

# VERDICT
# Every run of the budget table is judged. Pending rows and their keys are described in flat_timing_verdict.py.
if [ "${1:-}" = --budget ] || [ "${1:-}" = --judge ]; then
    exec ${PYTHON:-python3} scripts/flat_timing_verdict.py $out ${FLAT_PENDING:-signoff/pending}
fi

trial=0
if [ "${1:-}" = --trial ]; then
    trial=1
    shift
fi
corner=${1:?usage: flat_timing.sh [--trial] slow|fast [func shift capture], or flat_timing.sh --budget|--judge}
shift
modes=${*:-func shift capture}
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
    rm -f $out/budget_${corner}_$mode.tsv
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_TRIAL=$trial FLAT_CELL_LIBS="$cell_libs" FLAT_OUT=$out \
        sta -no_init -no_splash -exit -threads ${FLAT_THREADS:-4} scripts/flat_timing.tcl > $out/$name.log 2>&1 \
        || { tail -20 $out/$name.log; exit 1; }
    sed -n '/^flat_timing: .* corner, /,$p' $out/$name.log
done
