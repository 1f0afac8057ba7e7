#!/usr/bin/env python3
import argparse
import sys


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
                    "length": int(header["length"]),
                    "polarity": int(header["output_polarity"]),
                    "flops": [],
                })
            else:
                chains[-1]["flops"].append((fields[0], int(fields[1])))
    return chains


def read_trace(path):
    scan_in, scan_out = [], []
    with open(path) as handle:
        for line in handle:
            _, bits_in, bits_out = line.split()
            # The bench prints bit 7 first.
            scan_in.append(bits_in[::-1])
            scan_out.append(bits_out[::-1])
    return scan_in, scan_out


def mismatches(scan_in, scan_out, chain, delay, polarity):
    flip = {"0": "1", "1": "0"}
    sent = "".join(row[chain] for row in scan_in)
    seen = "".join(row[chain] for row in scan_out)
    if polarity:
        sent = "".join(flip.get(bit, bit) for bit in sent)
    return sum(1 for a, b in zip(sent, seen[delay:]) if a != b or b not in "01")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("trace")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    scan_in, scan_out = read_trace(args.trace)
    longest = max(chain["length"] for chain in chains)
    if len(scan_in) < longest + 64:
        sys.exit("trace of %d rows is too short for a chain of %d" % (len(scan_in), longest))

    failed = 0
    for chain in chains:
        k = chain["index"]
        length = chain["length"]
        if length != len(chain["flops"]):
            print("FAIL chain %d: header says %d flops, %d listed" % (k, length, len(chain["flops"])))
            failed += 1
            continue
        # The flops alternate in polarity, and scan_out is the last one's QN.
        if chain["flops"][-1][1] == chain["polarity"]:
            print("FAIL chain %d: output polarity does not follow from the last flop" % k)
            failed += 1
            continue

        bad = mismatches(scan_in, scan_out, k, length, chain["polarity"])
        checked = len(scan_in) - length
        if bad == 0:
            print("PASS chain %d: %d flops, output polarity %d, %d bits checked" % (k, length, chain["polarity"], checked))
            continue

        # Tell which delay and polarity the chain shows, if any.
        found = "no delay up to %d fits" % (len(scan_in) - 64)
        for delay in range(1, len(scan_in) - 64):
            for polarity in (0, 1):
                if mismatches(scan_in, scan_out, k, delay, polarity) == 0:
                    found = "it shifts like %d flops with output polarity %d" % (delay, polarity)
                    break
            else:
                continue
            break
        print("FAIL chain %d: %d of %d bits wrong for %d flops, polarity %d; %s"
              % (k, bad, checked, length, chain["polarity"], found))
        failed += 1

    if failed:
        sys.exit("scan shift: %d of %d chains fail" % (failed, len(chains)))
    print("scan shift: all %d chains pass" % len(chains))


if __name__ == "__main__":
    main()
