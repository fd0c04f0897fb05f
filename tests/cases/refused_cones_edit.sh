# ----------------------------------------------------------------------
# refused_cones_edit.sh
# Netlist edits shared by the REFUSED cone bad cases
# ----------------------------------------------------------------------

# Names go through the environment, because awk -v would eat the
# backslash of an escaped Verilog name.

# Net on pin $3 of the register whose name starts with $2 in netlist $1
register_pin() {
    net=$(REGISTER="$2" PIN=".$3(" awk '
        index($0, " \\" ENVIRON["REGISTER"] "$") { inside = 1 }
        inside && index($0, ENVIRON["PIN"]) { sub(/.*\(/, ""); sub(/\).*/, ""); print; exit }
        inside && /\);/ { inside = 0 }' "$1")
    test -n "$net" || { echo "no pin $3 on register $2 in $1" >&2; exit 1; }
    echo "$net"
}

# Puts net $4 on pin $3 of the register whose name starts with $2
reconnect() {
    REGISTER="$2" PIN=".$3(" NET="$4" awk '
        index($0, " \\" ENVIRON["REGISTER"] "$") { inside = 1 }
        inside && index($0, ENVIRON["PIN"]) { sub(/\(.*\)/, "(" ENVIRON["NET"] ")"); found = 1 }
        inside && /\);/ { inside = 0 }
        { print }
        END { exit !found }' "$1" > "$1.new" || { echo "no pin $3 on register $2 in $1" >&2; exit 1; }
    mv "$1.new" "$1"
}

# Adds the lines in $2 at the end of netlist $1
add_lines() {
    LINES="$2" awk '$0 == "endmodule" { print ENVIRON["LINES"] } { print }' "$1" > "$1.new"
    mv "$1.new" "$1"
}
