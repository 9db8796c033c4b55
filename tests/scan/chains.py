#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
NAME = r"(?:\\\S+|[\w\[\]]+)"


def leads_to_scan(net, end, loads, outputs, depth):
    if net is None or depth == 0:
        return False
    if net == end:
        return True
    for cell, name, pin in loads.get(net, []):
        if SCAN_FLOP.match(cell) and pin == "SI":
            return True
        if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
            if leads_to_scan(outputs.get((name, "Y")), end, loads, outputs, depth - 1):
                return True
    return False


def fail(message):
    print("FAIL scan_chains: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vsu")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (args.netlist, error.strerror))
    module = re.search(r"^module %s\b(.*?)^endmodule" % args.top, text, re.S | re.M)
    if not module:
        fail("no module %s in %s" % (args.top, args.netlist))
    body = module.group(1)

    # loads of each net, and the driver behind each output pin
    loads = {}
    outputs = {}
    scan_flops = set()
    clocks = {}
    tie_nets = set()
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(%s)\s*\((.*?)\);" % NAME, body, re.S | re.M):
        if SCAN_FLOP.match(cell):
            scan_flops.add(name)
        for pin, net in re.findall(r"\.(\w+)\(\s*(%s)\s*\)" % NAME, pins):
            if pin in ("QN", "Y"):
                outputs[(name, pin)] = net
            elif TIE.match(cell) and pin in ("H", "L"):
                tie_nets.add(net)
            else:
                loads.setdefault(net, []).append((cell, name, pin))
            if SCAN_FLOP.match(cell) and pin == "CLK":
                clocks[name] = net
    aliases = {}
    for port, net in re.findall(r"^\s*assign\s+(%s)\s*=\s*(%s)\s*;" % (NAME, NAME), body, re.M):
        aliases[port] = net

    lengths = []
    inversions = []
    chained = set()
    for chain in range(CHAINS):
        end = aliases.get("scan_out[%d]" % chain, "scan_out[%d]" % chain)
        net = "scan_in[%d]" % chain
        flops = 0
        inverted = 0
        seen = set()
        while net != end:
            if net in seen:
                fail("chain %d loops at %s" % (chain, net))
            seen.add(net)
            # a flop output also feeds logic, so a buffer is followed only where no scan input hangs
            # on the net, and only one that leads to a scan input or the chain's end
            steps = [(cell, name, pin) for cell, name, pin in loads.get(net, []) if SCAN_FLOP.match(cell) and pin == "SI"]
            if not steps:
                steps = [(cell, name, pin) for cell, name, pin in loads.get(net, [])
                         if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A"
                         and leads_to_scan(outputs.get((name, "Y")), end, loads, outputs, 8)]
            if len(steps) != 1:
                fail("chain %d: %d scan steps on %s after %d flops" % (chain, len(steps), net, flops))
            cell, name, pin = steps[0]
            if SCAN_FLOP.match(cell):
                chained.add(name)
                flops += 1
                inverted += 1
                net = outputs.get((name, "QN"))
            else:
                inverted += bool(INVERTER.match(cell))
                net = outputs.get((name, "Y"))
            if net is None:
                fail("chain %d: %s has no output net" % (chain, name))
        if flops == 0:
            fail("chain %d holds no flop" % chain)
        lengths.append(flops)
        inversions.append(inverted % 2)

    # a chain that a swapped connection leads round a flop still shifts, so every
    # scan flop must lie on some chain, but for spare flops clocked by a tie cell:
    # these are no sinks and stay out of the chains
    tied_spares = {name for name in scan_flops if name.lstrip("\\").startswith("spare_") and clocks.get(name) in tie_nets}
    left_out = sorted(scan_flops - chained - tied_spares)
    if left_out:
        fail("%d scan flops in no chain, first %s" % (len(left_out), left_out[0]))

    with open(args.out, "w") as out:
        out.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, lengths))))
        out.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, inversions))))
    outside = len(tied_spares - chained)
    print("scan_chains: %d chains of %d to %d flops in %s%s" % (
        CHAINS, min(lengths), max(lengths), args.netlist, ", %d tied spare flops outside the chains" % outside if outside else ""))


if __name__ == "__main__":
    main()
