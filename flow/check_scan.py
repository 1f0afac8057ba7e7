#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 8
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN", "rd_out"}
# Flops that must stay out of a chain, by name pattern. The design has none: its one clock
# has no synchronizer.
EXEMPT = []

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(text):
        if master == "module":
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net:
                net = plain(net)
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    drivers[net] = (plain(name), pin)
        instances[plain(name)] = (master, connections)
    # Ports on the same net as a cell pin are joined through an assign.
    aliases = dict((plain(b), plain(a)) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.MULTILINE))
    return instances, drivers, aliases


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                header = dict(zip(fields[2::2], fields[3::2]))
                chains.append({
                    "index": int(fields[1]),
                    "scan_in": header["scan_in"],
                    "scan_out": header["scan_out"],
                    "length": int(header["length"]),
                    "polarity": int(header["output_polarity"]),
                    "flops": [],
                })
            else:
                chains[-1]["flops"].append((plain(fields[0]), int(fields[1])))
    return chains


def trace(net, instances, drivers, aliases):
    # Back through buffers and inverters, counting the inversions.
    inverted = 0
    for _ in range(64):
        net = aliases.get(net, net)
        if net not in drivers:
            return ("port", net), inverted
        name, pin = drivers[net]
        master = instances[name][0]
        if re.match(r"^(CK)?BUF", master):
            net = instances[name][1]["A"]
        elif re.match(r"^(CK)?INV", master):
            net = instances[name][1]["A"]
            inverted ^= 1
        else:
            return (name, pin), inverted
    return ("loop", net), inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--targets", help="write the target lines to this file")
    args = parser.parse_args()

    instances, drivers, aliases = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    errors = []

    # COUNT AND BALANCE
    if len(chains) != CHAIN_COUNT:
        errors.append("%d chains, not %d" % (len(chains), CHAIN_COUNT))
    lengths = [len(chain["flops"]) for chain in chains]
    for chain, length in zip(chains, lengths):
        if chain["length"] != length:
            errors.append("chain %d: header says %d flops, %d listed" % (chain["index"], chain["length"], length))
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    if lengths and not balanced:
        errors.append("chains are not balanced: %d to %d flops" % (min(lengths), max(lengths)))

    # EVERY FLOP IN ONE CHAIN
    flops = {name for name, (master, _) in instances.items() if re.match(r"^(SDF|DFF)", master)}
    listed = {}
    for chain in chains:
        for name, _ in chain["flops"]:
            if name in listed:
                errors.append("%s is in chains %d and %d" % (name, listed[name], chain["index"]))
            listed[name] = chain["index"]
    for name in sorted(set(listed) - flops):
        errors.append("%s is listed but is no flop of the netlist" % name)
    for name in sorted(flops - set(listed)):
        if not any(re.fullmatch(pattern, name) for pattern in EXEMPT):
            errors.append("%s is in no chain" % name)
    for name in sorted(flops):
        if not instances[name][0].startswith("SDF"):
            errors.append("%s is no scan flop (%s)" % (name, instances[name][0]))

    # LINKS, PORTS AND POLARITY
    for chain in chains:
        k = chain["index"]
        previous = ("port", chain["scan_in"])
        polarity = 0
        for position, (name, stated) in enumerate(chain["flops"]):
            if name not in instances:
                previous = None
                continue
            pins = instances[name][1]
            source, inverted = trace(pins.get("SI", ""), instances, drivers, aliases)
            expected = previous if previous is None or previous[0] == "port" else (previous[0], "QN")
            if previous is not None and source != expected:
                errors.append("chain %d flop %d (%s): SI comes from %s, not %s" % (k, position, name, source, expected))
            polarity ^= inverted
            if stated != polarity:
                errors.append("chain %d flop %d (%s): polarity %d stated, %d found" % (k, position, name, stated, polarity))
                polarity = stated
            polarity ^= 1
            previous = (name, "QN")
        if previous is not None:
            source, inverted = trace(chain["scan_out"], instances, drivers, aliases)
            if source != previous:
                errors.append("chain %d: %s comes from %s, not %s" % (k, chain["scan_out"], source, previous))
            if polarity ^ inverted != chain["polarity"]:
                errors.append("chain %d: output polarity %d stated, %d found" % (k, chain["polarity"], polarity ^ inverted))

    # SCAN ENABLE AND CLOCK
    for name in sorted(flops):
        pins = instances[name][1]
        source, inverted = trace(pins.get("SE", ""), instances, drivers, aliases)
        if source != ("port", "scan_en") or inverted:
            errors.append("%s: SE comes from %s%s" % (name, source, " inverted" if inverted else ""))
        source = ("", "")
        net = pins.get("CLK", "")
        for _ in range(16):
            source, inverted = trace(net, instances, drivers, aliases)
            if source[0] != "port" and instances[source[0]][0].startswith("ICG"):
                net = instances[source[0]][1]["CLK"]
                continue
            break
        if source != ("port", "core_clk") or inverted:
            errors.append("%s: clocked from %s, not core_clk" % (name, source))

    # TARGET LINES
    if args.targets:
        spread = "%d..%d" % (min(lengths), max(lengths)) if lengths else "none"
        with open(args.targets, "a") as targets:
            targets.write("scan_chains %d %d %s\n" % (len(chains), CHAIN_COUNT, "PASS" if len(chains) == CHAIN_COUNT else "FAIL"))
            targets.write("scan_balance %s max-min<=1 %s\n" % (spread, "PASS" if balanced else "FAIL"))
            others = len(errors) - (len(chains) != CHAIN_COUNT) - (bool(lengths) and not balanced)
            targets.write("scan_links %d_faults 0 %s\n" % (others, "FAIL" if others else "PASS"))

    for message in errors[:40]:
        print("FAIL " + message)
    if len(errors) > 40:
        print("FAIL ... %d more" % (len(errors) - 40))
    if errors:
        sys.exit("scan check: %d errors" % len(errors))
    print("scan check: %d chains of %d to %d flops, %d flops in all, ports, links, enables and clock pass"
          % (len(chains), min(lengths), max(lengths), len(flops)))


if __name__ == "__main__":
    main()
