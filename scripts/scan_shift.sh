#!/bin/sh
set -e

level=$1
netlist=$2
work=$3
models=$4
partition_netlist=$5
chain_report=$6

case $level in
    alpm_partition)
        top_level=0
        chains=4
        set -- "$netlist"
        ;;
    alpm_top)
        top_level=1
        chains=9
        set -- "$netlist" "$partition_netlist" "$chain_report"
        ;;
    *)
        echo "scan_shift: no chains known for level '$level'" >&2
        exit 2
        ;;
esac
for input in "$@"; do
    if [ ! -r "$input" ]; then
        echo "scan_shift: input '$input' cannot be read" >&2
        exit 2
    fi
done
if [ -z "$models" ]; then
    echo "scan_shift: no cell models" >&2
    exit 2
fi
mkdir -p "$work"

# The kit's models cover the RVT cells alone. LVT and SLVT cells have the same function, so a
# copy of each netlist names their RVT twins.
rvt_twins() {
    sed -e 's/_ASAP7_75t_SL /_ASAP7_75t_R /; s/_ASAP7_75t_L /_ASAP7_75t_R /' "$1" > "$2"
}
rvt_twins "$netlist" "$work/$level.v"
netlists="$work/$level.v"
if [ "$level" = alpm_top ]; then
    rvt_twins "$partition_netlist" "$work/alpm_partition.v"
    netlists="$netlists $work/alpm_partition.v"
fi

# In zero delay the kit's flip-flop primitives pass a new value on through the next stage at the
# same edge, and a chain shifts past stages. Each scan flip-flop therefore sits in a wrapper that
# delays QN by 10 ps, and the netlist copies name the wrappers.
sizes=$(cat $netlists | grep -o '^ *SDFHx[0-9]_ASAP7_75t_R ' | sort -u | sed 's/^ *SDFH\(x[0-9]\)_ASAP7_75t_R /\1/')
{
    echo '`timescale 1ns/1ps'
    for size in $sizes; do
        cat <<CELL
module SDFH${size}_delayed (output QN, input D, input SE, input SI, input CLK);
  wire QN_now;
  SDFH${size}_ASAP7_75t_R u_cell (.QN(QN_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = QN_now;
endmodule
CELL
    done
} > "$work/delayed_cells.v"
sed -i 's/^\( *\)SDFH\(x[0-9]\)_ASAP7_75t_R /\1SDFH\2_delayed /' $netlists

# The partition's stitching cuts its flops into four equal chains, the last one shorter. A spare
# flip-flop is on no chain while its SI is on a tie, and on its chain once a change has used it
# (Specification, Spare cells).
chained_flops() {
    awk '
        /^ *SDFHx[0-9]_delayed / { name = $2; scan_in = ""; open = 1 }
        open && /\.SI\(/ { scan_in = $0; sub(/.*\.SI\(/, "", scan_in); sub(/\).*/, "", scan_in) }
        open && /\);/ {
            if (name !~ /^spare_/ || scan_in !~ /^spare_.*_low_[0-9]+$/) count++
            open = 0
        }
        END { print count + 0 }
    ' "$1"
}
partition_flops=$(chained_flops "$work/alpm_partition.v")
if [ "$partition_flops" -eq 0 ]; then
    echo "scan_shift: no scan flip-flops in the partition's netlist" >&2
    exit 1
fi
part=$(( (partition_flops + 3) / 4 ))
last=$(( partition_flops - 3 * part ))

# Chains 0 to 7 of the top each thread two partition chains, the even ones two full chains and the
# odd ones a full and a last chain, ahead of their own segment. Chain 8 is the top's own.
lengths=""
chain=0
if [ "$level" = alpm_partition ]; then
    while [ $chain -lt 3 ]; do
        lengths="$lengths +length$chain=$part"
        chain=$(( chain + 1 ))
    done
    lengths="$lengths +length3=$last"
    echo "scan_shift: $partition_flops scan flip-flops,$lengths"
else
    top_flops=$(chained_flops "$work/alpm_top.v")
    listed=0
    while [ $chain -lt 9 ]; do
        segment=$(awk -v chain=$chain '$1 == "chain" && $2 == chain { print $6 }' "$chain_report")
        if [ -z "$segment" ]; then
            echo "scan_shift: chain $chain is missing from $chain_report" >&2
            exit 1
        fi
        listed=$(( listed + segment ))
        if [ $chain -lt 8 ]; then
            inside=$([ $(( chain % 2 )) -eq 0 ] && echo $(( 2 * part )) || echo $(( part + last )))
        else
            inside=0
        fi
        lengths="$lengths +length$chain=$(( inside + segment ))"
        chain=$(( chain + 1 ))
    done
    if [ "$listed" -ne "$top_flops" ]; then
        echo "scan_shift: the chains list $listed of the top's $top_flops scan flip-flops" >&2
        exit 1
    fi
    echo "scan_shift: $top_flops top and 4 x $partition_flops partition scan flip-flops,$lengths"
fi

verilator --binary --timing -j 4 --top-module alpm_scan_shift_tb --Mdir "$work/obj" \
    -GTOP_LEVEL=$top_level -GCHAINS=$chains \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --timescale 1ns/1ps \
    tb/alpm_scan_shift_tb.sv "$work/delayed_cells.v" $netlists $models > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; exit 1; }

"$work/obj/Valpm_scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 $lengths | tee "$work/run.log"
grep -q '^scan shift: PASS' "$work/run.log"
