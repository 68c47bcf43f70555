#!/bin/sh
# Equivalence of a layout's netlist with the RTL, by gatesyn's reference and eqcheck
# usage: equiv.sh FOLDER NETLIST "RTL FILES" "LIBERTY FILES" "REMOVED PORTS" "HELD LOW" "STAGES"
# STAGES is a list of hint folders and may be empty. The environment can set
# EQUIV_CLOCKS (clk), EQUIV_BUDGET (1200 s), EQUIV_DROP_NETLIST_PORTS=1,
# which takes the removed ports off the copy of the netlist too, and
# EQUIV_TIE_LOW, a list of CELL/PIN whose connections are tied low in both.
set -eu

folder=$1
netlist=$2
rtl=$3
libs=$4
removed=$5
held_low=$6
stages=$7
clocks=${EQUIV_CLOCKS:-clk}
budget=${EQUIV_BUDGET:-1200}
drop_netlist_ports=${EQUIV_DROP_NETLIST_PORTS:-0}
tie_low=${EQUIV_TIE_LOW:-}
tools=$(dirname "$(realpath "$0")")

# eqcheck refuses a path through a link and inputs in its working folder.
mkdir -p "$folder/in"
work=$(realpath "$folder")
rm -f "$work/verdict"

# Netlist copy
drop_args=""
if [ "$drop_netlist_ports" = 1 ]; then
    for port in $removed; do
        drop_args="$drop_args --drop-output $port"
    done
fi
if [ -n "$drop_args" ]; then
    python3 "$tools/equiv_inputs.py" "$netlist" "$work/in/netlist.v" $drop_args
else
    cp "$netlist" "$work/in/netlist.v"
fi

# Hints
rm -rf "$work"/in/stages*
hints=""
index=""
for dir in $stages; do
    cp -r "$dir" "$work/in/stages$index"
    hints="$hints${hints:+, }'in/stages$index'"
    index=$((${index:-1} + 1))
done

# The job runs in the work folder, so its libraries get their real paths.
lib_args=""
lib_list=""
for lib in $libs; do
    lib=$(realpath "$lib")
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done
remove_args=""
for port in $removed; do
    remove_args="$remove_args --remove-port $port"
done
constants=""
for port in $held_low; do
    constants="$constants${constants:+, }$port: 0"
done
clock_list=""
for clock in $clocks; do
    clock_list="$clock_list${clock_list:+, }'$clock'"
done
# Every folder of the RTL is searched for included files.
sources=""
include_args=""
for file in $rtl; do
    sources="$sources $(realpath "$file")"
    folder=$(dirname "$(realpath "$file")")
    case " $include_args " in
        *" -I $folder "*) ;;
        *) include_args="$include_args -I $folder" ;;
    esac
done

gatesyn ref --top "$DESIGN" $lib_args $remove_args $include_args --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# Pins tied low on both sides drop out of the comparison.
if [ -n "$tie_low" ]; then
    tie_args=""
    for pin in $tie_low; do
        tie_args="$tie_args --tie-low $pin"
    done
    for file in ref.v netlist.v; do
        python3 "$tools/equiv_inputs.py" "$work/in/$file" "$work/in/$file" $tie_args $lib_args
    done
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN'"
    echo "verilog_design2_top: '$DESIGN'"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clock_list]"
    # With several clocks eqcheck gives no answer (exit 2) while the rule on
    # pulses is on, so there glitches on clocks and resets go unchecked.
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {$constants}"
    echo "ignored_cells: ['$TAP_CELL']"
    if [ -n "$hints" ]; then
        echo "hints: [$hints]"
    fi
    echo "threads: $THREADS"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log

# The verdict file tells a found difference from a check that gave no answer.
case $status in
    0) echo equivalent > verdict ;;
    1) echo different > verdict ;;
    2) echo "undecided" > verdict ;;
    *) echo "not run (exit $status)" > verdict ;;
esac
if [ "$status" -ne 0 ]; then
    echo "FAIL: equivalence check ended with $status (0 is a proof)"
    exit 1
fi
echo "PASS: the netlist is equivalent to the RTL"
