#!/usr/bin/env bash
# Choice of the final database between the routing stage's and the repair's, run by make from the top folder
set -uo pipefail
P=build/plrx
E=$P/eco
EA=$P/eco_after
Q=$P/final_check
log=$P/logs/final.log
mkdir -p "$Q/route/reports" "$Q/eco/reports" "$P/logs"
reasons=()
[ -s "$P/eco_failed.txt" ] && reasons+=("$(cat "$P/eco_failed.txt")")

# one openroad check, its lines kept in the log
run_check() {
    local name=$1 script=$2
    shift 2
    env "$@" PLRX_KIT=sky130hd openroad -no_init -exit "$script" > "$Q/$name.log" 2>&1
    local status=$?
    grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components" "$Q/$name.log" >> "$log"
    return $status
}

# figure from a check's log, or empty
figure() { sed -n "$2" "$Q/$1.log" | head -1; }

if [ ${#reasons[@]} = 0 ]; then
    for file in $P/eco.odb $P/eco.v $P/eco.gds $EA/plrx_ss.spef $EA/plrx_tt.spef $EA/plrx_ff.spef; do
        [ -s "$file" ] || reasons+=("$file is missing")
    done
fi

if [ ${#reasons[@]} = 0 ]; then
    # sign-off's routing, DRC and LVS on eco.odb
    signoff run signoff/plrx.toml --only routing,drc,lvs -D layout=$P/eco --out build/signoff/plrx_eco -j "$THREADS" \
        > "$Q/signoff.log" 2>&1
    grep "^PASS\|^FAIL\|^ERROR\|^SIGNOFF" "$Q/signoff.log" >> "$log"
    for group in routing drc lvs; do
        grep -q "^PASS  *$group " "$Q/signoff.log" || reasons+=("sign-off $group does not pass on eco.odb (see $Q/signoff.log)")
    done

    # clock diodes
    # The check fails on two or more diodes on one clock net, so the counts from its reports are compared.
    for db in route eco; do
        run_check diodes_$db scripts/check_clock_diodes.tcl CHECK_ODB=$P/$db.odb PLRX_OUT=$Q/$db
    done
    diodes() {
        sed -n 's/^antenna diodes on clock nets in .*: \([0-9]*\) on [0-9]* nets, at most \([0-9]*\) on one net$/\1 \2/p' \
            "$Q/$1/reports/clock_diodes.txt" 2>/dev/null
    }
    read -r diodes_route most_route <<< "$(diodes route)"
    read -r diodes_eco most_eco <<< "$(diodes eco)"
    if [ -z "$diodes_route" ] || [ -z "$diodes_eco" ]; then
        reasons+=("the clock diode check did not run (see $Q)")
    elif [ "$diodes_eco" -gt "$diodes_route" ] || [ "$most_eco" -gt "$most_route" ]; then
        reasons+=("$diodes_eco antenna diodes on clock nets, at most $most_eco on one, against $diodes_route and $most_route")
    fi

    # clock insertion and skew, slew and capacitance violators and worst slacks at every corner
    for corner in ss tt ff; do
        for db in route eco; do
            spef=$E/plrx_$corner.spef
            [ $db = eco ] && spef=$EA/plrx_$corner.spef
            run_check clock_${db}_$corner scripts/check_clock.tcl CHECK_ODB=$P/$db.odb CHECK_CORNER=$corner \
                CHECK_SPEF=$spef PLRX_OUT=$Q/$db
            run_check figures_${db}_$corner scripts/report_figures.tcl CHECK_ODB=$P/$db.odb CHECK_CORNER=$corner \
                CHECK_SPEF=$spef PLRX_OUT=$Q/$db
        done
        line_route=$(figure figures_route_$corner "/^$corner: slew /p")
        line_eco=$(figure figures_eco_$corner "/^$corner: slew /p")
        clock_route=$(figure clock_route_$corner "s/^$corner: .* insertion \([0-9.]*\) ns .* skew \([0-9.]*\) ns$/\1 \2/p")
        clock_eco=$(figure clock_eco_$corner "s/^$corner: .* insertion \([0-9.]*\) ns .* skew \([0-9.]*\) ns$/\1 \2/p")
        if [ -z "$line_route" ] || [ -z "$line_eco" ] || [ -z "$clock_route" ] || [ -z "$clock_eco" ]; then
            reasons+=("a clock or figures check did not run at $corner (see $Q)")
            continue
        fi
        read -r _ _ slew_route _ cap_route _ setup_route _ hold_route <<< "$line_route"
        read -r _ _ slew_eco _ cap_eco _ setup_eco _ hold_eco <<< "$line_eco"
        read -r insertion_route skew_route <<< "$clock_route"
        read -r insertion_eco skew_eco <<< "$clock_eco"
        # Violator counts may not rise. A slack or a clock figure is worse only against its target: it may move
        # while it meets the target, but not miss it where route.odb met it, nor move away from it where route.odb
        # missed it. The repair resizes and buffers, so picosecond moves in met figures come with every run.
        worse() { awk -v a="$1" -v b="$2" 'BEGIN { exit !(a > b) }'; }
        below() { awk -v eco="$1" -v route="$2" -v limit="$3" 'BEGIN { exit !(eco < limit && eco < route) }'; }
        above() { awk -v eco="$1" -v route="$2" -v limit="$3" 'BEGIN { exit !(eco > limit && eco > route) }'; }
        worse "$slew_eco" "$slew_route" && reasons+=("$slew_eco slew violators at $corner against $slew_route")
        worse "$cap_eco" "$cap_route" && reasons+=("$cap_eco capacitance violators at $corner against $cap_route")
        below "$setup_eco" "$setup_route" 0 && reasons+=("setup WNS $setup_eco ns at $corner against $setup_route ns")
        below "$hold_eco" "$hold_route" 0 && reasons+=("hold WNS $hold_eco ns at $corner against $hold_route ns")
        above "$insertion_eco" "$insertion_route" 3.5 && reasons+=("insertion $insertion_eco ns at $corner against $insertion_route ns")
        above "$skew_eco" "$skew_route" 0.6 && reasons+=("skew $skew_eco ns at $corner against $skew_route ns")
    done
fi

# the choice
if [ ${#reasons[@]} = 0 ]; then
    from=eco
    echo "final database from eco.odb: sign-off's routing, DRC and LVS pass on it and no figure is worse than route.odb's against its target" \
        | tee -a "$log"
else
    from=route
    echo "final database from route.odb, because eco.odb does not qualify:" | tee -a "$log"
    for reason in "${reasons[@]}"; do echo "  $reason" | tee -a "$log"; done
fi
set -e
echo "$from" > $P/final.source
cp $P/$from.odb $P/final.odb
cp $P/$from.v $P/final.v
if [ $from = eco ]; then
    cp $P/eco.gds $P/final.gds
else
    "$PYTHON_EXE" flow/plrx/gds.py $P/route.def $P/final.gds
fi
