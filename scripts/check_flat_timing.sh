#!/bin/bash
# Flat timing across the hierarchy

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${FLAT_OUT:-$root/build/checks/flat_timing}
top_level=${FLAT_TOP_LEVEL:-lluta_trg}
top_run=${FLAT_TOP_RUN:-$root/build/signoff/$top_level.full}
lane_run=${FLAT_LANE_RUN:-$root/build/signoff/trg_lane.full}
top_netlist=${FLAT_TOP_NETLIST:-$top_run/layout/final.v}
lane_netlist=${FLAT_LANE_NETLIST:-$lane_run/layout/final.v}
modes="func shift"
corners="slow fast"
declare -A extraction=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)

say() {
    echo "check-flat-timing: $*"
}

# Parasitics of a level at a corner
# FLAT_TOP_SPEF or FLAT_LANE_SPEF, where set, stand for every corner.
spef() {
    local level=$1 corner=$2
    if [ "$level" = top ]; then
        echo "${FLAT_TOP_SPEF:-$top_run/parasitics/${extraction[$corner]}.spef}"
    else
        echo "${FLAT_LANE_SPEF:-$lane_run/parasitics/${extraction[$corner]}.spef}"
    fi
}

# Constraints of the top in a mode
# EXTRA_SDC_func or EXTRA_SDC_shift, where set, add files after the top's own.
top_sdc() {
    local mode=$1 extra=EXTRA_SDC_$1
    echo "$root/constraints/$top_level.$mode.sdc ${!extra:-}"
}

# Find every input first
missing=()
for file in "$top_netlist" "$lane_netlist"; do
    [ -s "$file" ] || missing+=("$file")
done
for mode in $modes; do
    for file in $(top_sdc $mode); do
        [ -s "$file" ] || missing+=("$file")
    done
done
for corner in $corners; do
    for level in top lane; do
        [ -s "$(spef $level $corner)" ] || missing+=("$(spef $level $corner)")
    done
done
if [ ${#missing[@]} -gt 0 ]; then
    for file in "${missing[@]}"; do
        say "missing ${file#$root/}"
    done
    say "FAIL the routed netlists and extracted parasitics of both levels' sign-off runs are needed"
    exit 1
fi

# Time each mode and corner in a session of its own
mkdir -p "$out"
say "top ${top_netlist#$root/}, partition ${lane_netlist#$root/}"
for mode in $modes; do
    extra=EXTRA_SDC_$mode
    [ -z "${!extra:-}" ] || say "$mode constraints of the top with ${!extra}"
done
for mode in $modes; do
    for corner in $corners; do
        say "timing $mode at $corner"
        CHECK_ROOT=$root CHECK_LEVEL=$top_level CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_OUT=$out CHECK_TOP_SDC="$(top_sdc $mode)" \
            CHECK_TOP_NETLIST=$top_netlist CHECK_LANE_NETLIST=$lane_netlist \
            CHECK_TOP_SPEF=$(spef top $corner) CHECK_LANE_SPEF=$(spef lane $corner) \
            timeout 3600 sta -no_init -no_splash -threads 1 -exit "$root/scripts/check_flat_timing.tcl" \
            > "$out/$mode.$corner.log" 2>&1 &
    done
done
wait

# Collect the slacks
failed=0
printf 'check-flat-timing: %-6s %-5s %10s %10s\n' mode corner "setup ns" "hold ns"
for mode in $modes; do
    for corner in $corners; do
        log=$out/$mode.$corner.log
        line=$(grep -E "^flat: $mode $corner: setup" "$log" | tail -1)
        if [[ $line =~ setup\ (-?[0-9.]+)\ ns,\ hold\ (-?[0-9.]+)\ ns ]]; then
            setup=${BASH_REMATCH[1]}
            hold=${BASH_REMATCH[2]}
            printf 'check-flat-timing: %-6s %-5s %10s %10s\n' $mode $corner $setup $hold
            if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
                failed=1
            fi
            if grep -q "^flat: .*FAIL" "$log"; then
                grep "^flat: .*FAIL" "$log" | sed 's/^/check-flat-timing:   /'
                failed=1
            fi
        else
            say "$mode $corner gave no slack, see ${log#$root/}"
            grep -E "^flat: .*FAIL|Error" "$log" | head -5 | sed 's/^/check-flat-timing:   /'
            failed=1
        fi
    done
done
say "reports in ${out#$root/}"
if [ $failed -eq 0 ]; then
    say PASS
else
    say FAIL
fi
exit $failed
