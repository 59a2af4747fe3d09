#!/bin/sh
# Times a level's hand-off netlist and parasitics at each corner and mode, once under the working
# constraints with the sign-off command's SDC procedures and once under the hand-off SDC alone, and
# compares the slacks. The hand-off SDC keeps one reference pin for every corner, while the working constraints
# take the register nearest each corner's mean, so the two may differ by that register's distance
# from the mean. The difference is held to 6 ps. At the top the timing views are also read back in
# a wrapper (scripts/check_top_views.tcl).
set -u
out=$BUILD_LEVEL/handoff_timing
rm -rf "$out"
mkdir -p "$out"

corner_view() {
    case $1 in
        SS) echo slow ;;
        TT) echo typical ;;
        FF) echo fast ;;
    esac
}

corner_libs() {
    case $1 in
        SS) cells=$SLOW_CELL_LIBS ;;
        TT) cells=$TYPICAL_CELL_LIBS ;;
        FF) cells=$FAST_CELL_LIBS ;;
    esac
    echo "$cells $(echo "$MACRO_LIBS" | sed "s/_slow\.lib/_$(corner_view $1).lib/g")"
}

# constraints
for mode in func shift; do
    for corner in SS TT FF; do
        for kind in working handoff; do
            sdc=${WORKING_SDC:-constraints/$LEVEL}_$mode.sdc
            [ $kind = handoff ] && sdc=$HANDOFF_DIR/${LEVEL}_$mode.sdc
            cat > "$out/$mode.$corner.$kind.sh" <<JOB
LEVEL=$LEVEL LIBS="$(corner_libs $corner)" NETLIST=$HANDOFF_DIR/$LEVEL.v SPEF=$HANDOFF_DIR/${LEVEL}_$corner.spef SDC=$sdc \
    sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $out/$mode.$corner.$kind.log 2>&1
grep '^check_handoff_sdc:' $out/$mode.$corner.$kind.log > $out/$mode.$corner.$kind.txt
JOB
        done
    done
done
ls "$out"/*.sh | xargs -P "$THREADS" -n 1 sh

status=0
for mode in func shift; do
    for corner in SS TT FF; do
        working=$(grep -v latency "$out/$mode.$corner.working.txt" 2>/dev/null)
        handoff=$(grep -v latency "$out/$mode.$corner.handoff.txt" 2>/dev/null)
        if [ -z "$working" ] || [ -z "$handoff" ]; then
            echo "check_handoff_timing: $mode $corner no slack, see $out/$mode.$corner.*.log FAIL"
            status=1
            continue
        fi
        printf '%s\n%s\n' "$working" "$handoff" | awk -v mode=$mode -v corner=$corner '
            { for (i = 3; i < NF; i += 2) value[NR, $i] = $(i + 1); names = "" ; for (i = 3; i < NF; i += 2) names = names " " $i }
            END {
                split(substr(names, 2), list, " "); worst = 0; line = ""
                for (k = 1; k in list; k++) {
                    name = list[k]; a = value[1, name]; b = value[2, name]
                    if (a == "none" || b == "none") { if (a != b) worst = 1e9; continue }
                    d = (b - a) * 1000; if (d < 0) d = -d; if (d > worst) worst = d
                    line = line sprintf(" %s %.1f/%.1f", name, a * 1000, b * 1000)
                }
                verdict = worst <= 6.0 ? "PASS" : "FAIL"
                printf "check_handoff_timing: %s %s working/hand-off (ps)%s, largest difference %.1f ps %s\n", mode, corner, line, worst, verdict
                exit verdict != "PASS"
            }' || status=1
    done
done

# timing views of the top in a wrapper
if [ "$LEVEL" = alpm_top ]; then
    for corner in SS TT FF; do
        latency=$(awk '$3 == "latency" { printf "%s %s %s ", $4, $5, $6 }' "$out/func.$corner.handoff.txt")
        libs="$(corner_libs $corner | tr ' ' '\n' | grep -v -e fakeram -e alpm_partition | tr '\n' ' ') $HANDOFF_DIR/alpm_top_$(corner_view $corner).lib"
        CORNER=$corner TOLERANCE_PS=5 WORK=$out LIBS="$libs" NETLIST=$HANDOFF_DIR/alpm_top.v SDC=$HANDOFF_DIR/alpm_top_func.sdc \
            LATENCY="$latency" TSV=$RUN/timing/func/$corner/sta.tsv \
            sta -no_init -no_splash -exit scripts/check_top_views.tcl > "$out/views.$corner.log" 2>&1 || status=1
        grep '^check_top_views:' "$out/views.$corner.log" || { tail -n 20 "$out/views.$corner.log"; status=1; }
    done
fi
exit $status
