#!/bin/sh
set -eu
def=${1:-build/fpe/final.def}
work=${2:-build/fpe/def-layers-faults}
python=${PYTHON:-python3}
mkdir -p "$work"
status=0

expect() {
    case_name=$1
    wanted=$2
    pattern=$3
    shift 3
    if $python flow/def_layers.py "$@" > "$work/$case_name.log" 2>&1; then got=0; else got=$?; fi
    if [ "$got" -ne "$wanted" ]; then
        echo "$case_name: exit status $got, not $wanted"
        tail -n 5 "$work/$case_name.log"
        status=1
    elif ! grep -q -e "$pattern" "$work/$case_name.log"; then
        echo "$case_name: exit status $got, but no line matches '$pattern'"
        tail -n 5 "$work/$case_name.log"
        status=1
    else
        echo "$case_name: exit status $got as expected ($(grep -m1 -e "$pattern" "$work/$case_name.log"))"
    fi
}

# WHOLE LAYOUT
# Every statement of the given DEF must be read, so it is compared with itself once in full.
expect whole_layout 0 "changed layers: none" "$def" "$def" --hold M1 M4 M5 M6 M7 M8 M9

# SMALL COPY
# The faulty copies are made from a part of the DEF to keep the run short: its vias, the first
# 500 components, every pin, the first 300 lines of each special net, and the first 2000 nets
# with every net on a non-default rule.
$python - "$def" "$work/small.def" <<'END_PYTHON'
import sys

source, target = sys.argv[1:]
limits = {"COMPONENTS": 500, "SPECIALNETS": None, "NETS": 2000}
with open(source) as handle, open(target, "w") as out:
    section, skipping = None, False
    for line in handle:
        words = line.split()
        if section is None:
            if words and words[0] in limits:
                section, kept, statement = words[0], [], []
            else:
                out.write(line)
        elif words[:2] == ["END", section]:
            out.write(f"{section} {len(kept)} ;\n")
            out.writelines(text for lines in kept for text in lines)
            out.write(line)
            section = None
        elif skipping:
            skipping = not line.rstrip().endswith(";")
        else:
            statement.append(line)
            ends = line.rstrip().endswith(";")
            if section == "SPECIALNETS" and len(statement) == 300 and not ends:
                statement[-1] = line.rstrip("\n") + " ;\n"
                ends = skipping = True
            if ends:
                if (limits[section] is None or len(kept) < limits[section]
                        or section == "NETS" and "NONDEFAULTRULE" in statement[0]):
                    kept.append(statement)
                statement = []
END_PYTHON
cp "$work/small.def" "$work/same.def"
expect same_copy 0 "changed layers: none" "$work/small.def" "$work/same.def"

# The nets in reverse order, two wires of one net swapped and one wire written from its other
# end, which must read as no change.
$python - "$work/small.def" "$work/reordered.def" <<'END_PYTHON'
import re
import sys

source, target = sys.argv[1:]
lines = open(source).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
end = lines.index("END NETS")
nets, statement = [], []
for line in lines[start + 1:end]:
    statement.append(line)
    if line.rstrip().endswith(";"):
        nets.append(statement)
        statement = []
swapped = turned = False
for statement in nets:
    middle = [index for index in range(1, len(statement) - 1) if statement[index].lstrip().startswith("NEW")]
    if not swapped and len(middle) >= 2:
        first, second = middle[:2]
        statement[first], statement[second] = statement[second], statement[first]
        swapped = True
    for index in middle:
        match = re.fullmatch(r"(\s+NEW M\d+) \( (\d+) (\d+) \) \( (\d+) \* \)", statement[index])
        if not turned and match:
            head, x1, y, x2 = match.groups()
            statement[index] = f"{head} ( {x2} {y} ) ( {x1} * )"
            turned = True
if not (swapped and turned):
    sys.exit("reordered copy: no net with two wires to swap or a wire to turn")
body = [line for statement in reversed(nets) for line in statement]
open(target, "w").write("\n".join(lines[:start + 1] + body + lines[end:]))
END_PYTHON
expect reordered 0 "changed layers: none" "$work/small.def" "$work/reordered.def"

# FAULTY COPIES
# One M4 wire moved a track (48 nm) north and, in another net, one M1 to M2 via moved a site
# (54 nm) east.
$python - "$work/small.def" "$work/moved.def" <<'END_PYTHON'
import re
import sys

source, target = sys.argv[1:]
net = wire_net = None
wire = via = False
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if line.startswith("    - "):
            net = line.split()[1]
        match = re.fullmatch(r"(\s+NEW M4 \( \d+) (\d+)( \) \( \d+ \* \)\n)", line)
        if not wire and match:
            line = f"{match.group(1)} {int(match.group(2)) + 48}{match.group(3)}"
            wire, wire_net = True, net
            print(f"moved copy: M4 wire of {net} moved")
        match = re.fullmatch(r"(\s+NEW M1 \() (\d+)( \d+ \) VIA12.*\n)", line)
        if not via and wire and net != wire_net and match:
            line = f"{match.group(1)} {int(match.group(2)) + 54}{match.group(3)}"
            via = True
            print(f"moved copy: VIA12 of {net} moved")
        out.write(line)
if not (wire and via):
    sys.exit("moved copy: no M4 wire or no VIA12 found")
END_PYTHON
expect moved_hold 1 "FAIL held layers changed: M4" "$work/small.def" "$work/moved.def" --hold M4 M5
expect moved_listed 1 "changed layers: M1 V1 M2 M4$" "$work/small.def" "$work/moved.def" --hold M4
expect moved_expected 0 "changed layers: M1 V1 M2 M4" "$work/small.def" "$work/moved.def" --expect M4 M2 V1 M1
expect moved_unexpected 1 "FAIL changed layers are M1 V1 M2 M4, expected V1 M2 V2 M3" \
    "$work/small.def" "$work/moved.def" --expect V1 M2 V2 M3

# one net taken out of NETS, its count left as it was
awk '/^NETS / { inside = 1 } inside && !dropped && /^    - / { skip = 1 } skip { if (/;$/) { skip = 0; dropped = 1 } next } { print }' \
    "$work/small.def" > "$work/net_dropped.def"
expect net_dropped 2 "NETS declares" "$work/small.def" "$work/net_dropped.def"

# UNREADABLE COPIES
head -c "$(($(wc -c < "$work/small.def") / 2))" "$work/small.def" > "$work/truncated.def"
expect truncated 2 "ends before END DESIGN" "$work/small.def" "$work/truncated.def"

awk '/^NETS / { inside = 1 } inside && !done && sub(/^      NEW M[0-9] \( [0-9]+/, "&x") { done = 1 } { print }' \
    "$work/small.def" > "$work/garbled_point.def"
expect garbled_point 2 "bad point" "$work/small.def" "$work/garbled_point.def"

awk '/^NETS / { inside = 1 } inside && !done && sub(/ VIA23$/, " VIA23X") { done = 1 } { print }' \
    "$work/small.def" > "$work/unknown_via.def"
expect unknown_via 2 "via VIA23X is defined neither" "$work/small.def" "$work/unknown_via.def"

awk '/^NETS / { inside = 1 } inside && !done && sub(/\+ USE SIGNAL/, "+ USAGE SIGNAL") { done = 1 } { print }' \
    "$work/small.def" > "$work/unknown_keyword.def"
expect unknown_keyword 2 "+ USAGE is not read" "$work/small.def" "$work/unknown_keyword.def"

sed 's/^UNITS DISTANCE MICRONS [0-9]* ;/UNITS DISTANCE MICRONS 2000 ;/' "$work/small.def" > "$work/units.def"
expect units 2 "units a micron" "$work/small.def" "$work/units.def"

awk '/^NETS / { print "NETS 0 ;"; skip = 1; next } /^END NETS/ { skip = 0 } !skip { print }' \
    "$work/small.def" > "$work/no_nets.def"
expect no_nets 2 "empty NETS section" "$work/no_nets.def" "$work/small.def"

expect missing_file 2 "No such file" "$work/small.def" "$work/missing.def"

exit $status
