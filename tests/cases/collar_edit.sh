# ----------------------------------------------------------------------
# collar_edit.sh
# Netlist edits shared by the collar bad cases
# ----------------------------------------------------------------------

# Names and nets go through the environment, because awk -v would eat
# the backslash of an escaped Verilog name.

# Output net of register $2 in netlist $1
register_output() {
    net=$(REGISTER="$2" awk '
        index($0, " \\" ENVIRON["REGISTER"] "$") { inside = 1 }
        inside && /\.QN\(/ { sub(/.*\.QN\(/, ""); sub(/\).*/, ""); print; exit }
        inside && /\);/ { inside = 0 }' "$1")
    test -n "$net" || { echo "no register $2 in $1" >&2; exit 1; }
    echo "$net"
}

# Puts net $6 on bit $5 of bus pin $3 (MSB $4) of instance $2 in netlist
# $1, and prints the net that was there.
rewire() {
    rm -f "$1.old"
    INSTANCE="$2" PIN=".$3({" POSITION=$(($4 - $5)) NET="$6" OLD="$1.old" awk '
        index($0, " \\" ENVIRON["INSTANCE"] " ") { inside = 1 }
        inside && index($0, ENVIRON["PIN"]) { bus = 1; element = 0 }
        bus {
            start = index($0, ENVIRON["PIN"])
            start = start ? start + length(ENVIRON["PIN"]) : match($0, /[^ ]/)
            if (element++ == ENVIRON["POSITION"]) {
                rest = substr($0, start)
                stop = match(rest, / ?[,}]/)
                print substr(rest, 1, stop - 1) > ENVIRON["OLD"]
                $0 = substr($0, 1, start - 1) ENVIRON["NET"] substr(rest, stop)
            }
            if (index($0, "}")) bus = 0
        }
        inside && /\);/ { inside = 0 }
        { print }' "$1" > "$1.new"
    mv "$1.new" "$1"
    test -s "$1.old" || { echo "no $3[$5] on $2 in $1" >&2; exit 1; }
    cat "$1.old"
    rm "$1.old"
}

# Drops instance $2 from netlist $1
remove_instance() {
    INSTANCE="$2" awk '
        index($0, " \\" ENVIRON["INSTANCE"] " ") { inside = 1; found = 1 }
        !inside { print }
        inside && /\);/ { inside = 0 }
        END { exit !found }' "$1" > "$1.new" || { echo "no instance $2 in $1" >&2; exit 1; }
    mv "$1.new" "$1"
}

# Adds the cells in $2 at the end of netlist $1
add_cells() {
    CELLS="$2" awk '$0 == "endmodule" { print ENVIRON["CELLS"] } { print }' "$1" > "$1.new"
    mv "$1.new" "$1"
}
