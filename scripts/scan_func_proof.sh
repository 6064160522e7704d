#!/bin/bash
# Proof that with the test controls low no scan_in port changes a register, clock gate, memory or output, which the
# func-mode false paths from scan_in rest on. Gold (scan_in held at 0) and gate (scan_in free) copies of the final
# netlist, with the cells' Liberty functions, share every register, clock-gate latch, memory and partition by
# instance name. Each one's inputs and every output must then be the same function in both copies, for any state.
# The top holds beamlet_group as a box: its scan_enable pins must be proven low, and its scan_in pins are tied off in
# both copies, because the partition's own proof covers them. With --free the controls stay free and it must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

free=0
if [ "${1:-}" = --free ]; then
    free=1
    shift
fi
level=${1:?usage: scan_func_proof.sh [--free] beamlet_group|drift_compensator NETLIST [PARTITION_NETLIST]}
netlist=${2:?missing netlist}
partition=${3:-}
flow=${FLOW_HOME:-/opt/orfs/flow}
export YOSYS_MAX_THREADS=${SCAN_FUNC_PROOF_THREADS:-2}
kit=$flow/platforms/asap7

case $level in
    beamlet_group) macro=fakeram_256x64; controls="scan_enable" ;;
    drift_compensator) macro=fakeram7_256x256; controls="scan_enable scan_mode"
        test -n "$partition" || { echo "scan_func_proof: the top needs the partition netlist" >&2; exit 1; } ;;
    *) echo "scan_func_proof: unknown level $level" >&2; exit 1 ;;
esac
for file in $netlist $partition; do
    test -s $file || { echo "scan_func_proof: missing file $file" >&2; exit 1; }
done

work=build/scan_func_proof/$level$([ $free = 1 ] && echo _free || true)
rm -rf $work
mkdir -p $work/liberty

# CELL LIBRARIES
# The slow corner's list from the platform, with the Vt flavours of the partition's flow, unpacked here because the
# kit keeps most of it compressed.
cell_libs=$(make -s --no-print-directory -f $flow/Makefile DESIGN_CONFIG=flow/beamlet_group/config.mk \
    print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')
test -n "$cell_libs" || { echo "scan_func_proof: the platform gave no WC_NLDM_LIB_FILES" >&2; exit 1; }
for lib in $cell_libs; do
    case $lib in
        *.gz) gunzip -c $lib > $work/liberty/$(basename $lib .gz) ;;
        *) cp $lib $work/liberty/ ;;
    esac
done

# CLOCK GATE MODELS
# read_liberty skips the ICG cells, whose latch is given as a statetable. Each clock gate in the netlist gets a
# model, once its statetable and GCLK function are checked to be the ones written here. The latch is transparent
# while CLK is low and holds while CLK is high, and GCLK passes it only while CLK is high, so it is written as a
# register that takes ENA | SE on the rising edge.
statetable='statetable("CLKENASE","IQ"){table:"LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N";}'
for cell in $(grep -o '^ *ICG[A-Za-z0-9_]* ' $netlist | sort -u); do
    lib=$(grep -l "cell ($cell)" $work/liberty/*.lib) \
        || { echo "scan_func_proof: no Liberty cell $cell" >&2; exit 1; }
    body=$(awk -v name="cell ($cell)" 'index($0, name) {found = 1} found && /^  cell \(/ && !index($0, name) {exit}
        found' $lib | tr -d ' \\\n')
    [[ $body == *"$statetable"* && $body == *'state_function:"CLK&IQ"'* ]] \
        || { echo "scan_func_proof: $cell has another statetable or GCLK function" >&2; exit 1; }
    cat >> $work/clock_gates.v <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg IQ;
  always @(posedge CLK)
    IQ <= ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
EOF
done
test -s $work/clock_gates.v || echo "// no clock gates" > $work/clock_gates.v

# PROOF SCRIPT
ys=$work/proof.ys
{
    for lib in $work/liberty/*.lib; do
        echo "read_liberty -ignore_miss_func -ignore_miss_data_latch $lib"
    done
    echo "read_liberty -lib $kit/lib/NLDM/$macro.lib"
    echo "read_verilog $work/clock_gates.v"
    echo "proc"
    echo "rename -wire -suffix _state */t:\$_DFF_P_ */t:\$dff"
    [ $level = drift_compensator ] && echo "read_verilog -lib $partition"
    echo "read_verilog $netlist"
    echo "hierarchy -check -top $level"
    echo "flatten -noscopeinfo"
    echo "rename -hide w:*"
    echo "opt_clean"
    echo "select -assert-none $level/t:* t:\$_AND_ t:\$_OR_ t:\$_NOT_ t:\$_XOR_ t:\$and t:\$or t:\$_DFF_P_ t:\$dff" \
        "t:$macro t:beamlet_group %u %u %u %u %u %u %u %u %u %d"
    echo "rename $level gate"
    echo "copy gate gold"
} > $ys

# Test controls low in both copies, scan_in held at 0 in gold behind a port of the same name.
scan_width() {
    local msb=$(grep -E '^ *input +\[[0-9]+:0\] +scan_in;' $1 | sed -n 's/.*\[\([0-9]*\):0\].*/\1/p')
    test -n "$msb" || { echo "scan_func_proof: no scan_in bus in $1" >&2; exit 1; }
    echo $((msb + 1))
}
width=$(scan_width $netlist)
[ $level = beamlet_group ] || partition_width=$(scan_width $partition)
partitions=$(grep -oE '^ *beamlet_group +[A-Za-z0-9_]+ ' $netlist | awk '{print $2}' || true)
[ $level = beamlet_group ] || [ -n "$partitions" ] || { echo "scan_func_proof: no beamlet_group in $netlist" >&2; exit 1; }
{
    for copy in gold gate; do
        echo "cd $copy"
        if [ $free = 0 ]; then
            for control in $controls; do
                echo "delete -port w:$control"
                echo "connect -set $control 1'b0"
            done
        fi
        # The gold partition's scan_enable is 0, so its pin in gate must be proven low.
        for instance in $partitions; do
            echo "connect -port $instance scan_in ${partition_width}'b0"
            [ $copy = gold ] && echo "connect -port $instance scan_enable 1'b0"
        done
        if [ $copy = gold ]; then
            echo "rename scan_in scan_in_held"
            echo "delete -port w:scan_in_held"
            echo "connect -set scan_in_held ${width}'b0"
            echo "add -input scan_in $width"
        fi
        echo "cd"
    done
    state="t:\$_DFF_P_ t:\$dff t:$macro t:beamlet_group %u %u %u"
    for copy in gold gate; do
        echo "tee -o $work/state_$copy.txt select -count $copy/* $state %i"
    done

    echo "equiv_make gold gate equiv"
    echo "hierarchy -top equiv"
    echo "tee -o $work/state_equiv.txt select -count $state"
    echo "select -assert-none $state n:*_gold n:*_gate %u %i"

    # Cells with the same inputs in both copies are merged, which leaves SAT only where scan_in reaches. The shared
    # state is left out.
    echo "setattr -set keep 1 t:\$equiv"
    echo "opt_merge * $state t:\$equiv %u %d"
    echo "opt_clean"
    echo "tee -o $work/equiv_total.txt select -count t:\$equiv"
    echo "tee -o $work/equiv_open.txt equiv_status"
    echo "equiv_simple -seq 0"
    echo "tee -o $work/equiv_status.txt equiv_status -assert"
} >> $ys

# RUN
status=0
yosys -q -l $work/proof.log $ys > /dev/null 2>&1 || status=$?
usage=$(sed -n 's/^End of script.*time: \([0-9.]*\)s.*MEM: \([0-9.]*\) MB peak.*/\1 s, \2 MB/p' $work/proof.log)

# RESULT
count() { sed -n 's/^\([0-9]*\) objects\.$/\1/p' $1; }
fail() { echo "scan_func_proof: $level: FAIL: $*"; exit 1; }
total=$(count $work/equiv_total.txt 2>/dev/null || true)
unproven=$(sed -n "s/^ERROR: Found \([0-9]*\) unproven .* in 'equiv_status -assert'.*/\1/p" $work/proof.log)
if [ -n "$unproven" ] && [ -n "$total" ]; then
    # Name each open point by its register, or by the net on the gate side where gold has a constant.
    sed -n 's/^  Unproven \$equiv [^ ]*: \([^ ]*\) \([^ ]*\)$/\1 \2/p' $work/equiv_status.txt | while read -r gold gate; do
        case $gold in
            '$flatten\'*) gold=${gold#'$flatten\'}; echo "  next state of ${gold%%.\$auto*}" ;;
            *) gate=${gate%_gate}; gate=${gate#'$'}; echo "  net ${gate#'\'} (gold $gold)" ;;
        esac
    done
    fail "$unproven of $total equivalence points unproven"
fi
if [ $status != 0 ]; then
    grep '^ERROR' $work/proof.log || true
    fail "yosys stopped (status $status), see $work/proof.log"
fi
netlist_state=$(grep -cE "^ *((SDF|DFF|ICG)[A-Za-z0-9_]*|$macro|beamlet_group) " $netlist)
gold=$(count $work/state_gold.txt)
gate=$(count $work/state_gate.txt)
merged=$(count $work/state_equiv.txt)
open=$(sed -n 's/.*Of those cells [0-9]* are proven and \([0-9]*\) are unproven.*/\1/p' $work/equiv_open.txt)
proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven and 0 are unproven.*/\1/p' $work/equiv_status.txt)
[ -n "$gold" ] && [ -n "$gate" ] && [ -n "$merged" ] && [ -n "$total" ] && [ -n "$open" ] && [ -n "$proven" ] \
    || fail "a count is missing from the reports in $work"
[ $gold = $netlist_state ] && [ $gold = $gate ] && [ $gold = $merged ] \
    || fail "state cells not matched one to one: netlist $netlist_state, gold $gold, gate $gate, merged $merged"
[ $proven = $total ] || fail "$proven of $total equivalence points proven"
echo "scan_func_proof: $level: $merged state cells matched, $total equivalence points proven" \
    "($open of them by SAT after merging), $usage"
echo "scan_func_proof: $level: PASS"
