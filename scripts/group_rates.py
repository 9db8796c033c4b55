#!/usr/bin/env python3
"""Register groups of a routed netlist and how often they load in a workload.

A group is the set of flops of one register name, the last bit index left out
(u_stream_buf0.window[5]$_DFFE_PP_ belongs to u_stream_buf0.window,
u_desc_queue.entry[2][3]$_DFFE_PP_ to u_desc_queue.entry[2]); the table has
the groups of --min-flops flops or more that all load under an enable. For
each flop the hold multiplexer is found in the netlist: the cell that drives
the D pin, through buffers and inverters, and takes the flop's own output,
directly or through buffers and inverters, with an even number of inversions
from Q to D. In an AND term of that cell (AO, AOI, AND, NAND) the flop holds
while the term's other input is high, in an OR term (OA, OAI, OR, NOR) while
it is low, so the load rate is 1 - duty or the duty of that input pin in the
activity of the netlist run. Where no such cell is found, the flop's output
toggle rate per nanosecond (transition density / 1e9) stands in, and the row
says so. Clock gates are found by tracing the clock ports through buffers,
inverters and ICG cells.

--table units sums the instances' power by unit (the first part of the
instance name). Unnamed logic goes to the unit whose flops, clock gates or
macros its output reaches through logic alone; the clock tree (buffers and
inverters reached from the clock ports), the macros and logic that reaches
several units, only ports or nothing have rows of their own.

Both tables are printed as reStructuredText list tables. Inputs that are
missing or cannot be parsed stop the script with status 2 and a message.
"""
import argparse
import collections
import re
import sys

# output pins of the ASAP7 cells (H and L of the tie cells); the macros' outputs end in _out
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
FLOP = re.compile(r"^(S?DFF|SDF|ASYNC_DFF)")
LATCH_OR_GATE = re.compile(r"^(DHL|DLL|ICG)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# AND-OR cells: AO21, AOI22, OA211, OAI33 ...; simple gates are one term
AND_OR = re.compile(r"^(AO|OA)(I?)(\d+)x")
SIMPLE = re.compile(r"^(AND|NAND|OR|NOR)\d+x")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
STATEMENT_HEAD = re.compile(r"^\s*(input|output|inout|wire|assign)\b")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){},\s]*)\s*\)\s*(,|$)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def plain(name):
    """A name as the timer and the activity file give it: no escapes."""
    return name.replace("\\", "").strip()


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError("cannot read the %s %s (%s)" % (what, path, error.strerror))


class Netlist:
    """A flat gate-level Verilog netlist: instances, their pins and nets."""

    def __init__(self, path):
        text = read(path, "netlist")
        start = re.search(r"^\s*module\s+\S+\s*\(.*?\);", text, re.S | re.M)
        end = text.rfind("endmodule")
        if not start or end < start.end():
            raise InputError("%s: no module ... endmodule" % path)
        self.ports = set()
        self.instances = {}
        line = text.count("\n", 0, start.end()) + 1
        for statement in text[start.end():end].split(";"):
            number = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            if not statement.strip():
                continue
            head = STATEMENT_HEAD.match(statement)
            if head:
                if head.group(1) == "assign":
                    raise InputError("%s line %d: assign statements are not read; write the netlist without them" % (path, number))
                if head.group(1) != "wire":
                    self.ports.update(re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", statement[head.end():].strip()))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise InputError("%s line %d: cannot parse %r" % (path, number, " ".join(statement.split())[:80]))
            cell, name, body = match.groups()
            pins = {}
            position = 0
            while body[position:].strip():
                connection = CONNECTION.match(body, position)
                if not connection:
                    raise InputError("%s line %d: cannot parse the pins of %s" % (path, number, plain(name)))
                pin, net = connection.group(1), connection.group(2)
                if net.startswith("{"):
                    net = tuple(plain(part) for part in net[1:-1].split(",") if part.strip())
                else:
                    net = plain(net)
                pins[pin] = net
                position = connection.end()
            self.instances[plain(name)] = (cell, pins)
        if not self.instances:
            raise InputError("%s: no instances" % path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                for one in (net if isinstance(net, tuple) else (net,)):
                    if not one:
                        continue
                    if pin in OUTPUT_PINS or pin.endswith("_out"):
                        self.driver[one] = (name, pin)
                    else:
                        self.loads[one].append((name, pin))

    def is_port(self, net):
        return isinstance(net, str) and re.sub(r"\[\d+\]$", "", net) in self.ports

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return net if isinstance(net, str) and net else None

    def source(self, net, limit=8):
        """Back from a net through buffers and inverters: (net, inverted, name of the cell reached or None)."""
        inverted = False
        for _ in range(limit):
            found = self.driver.get(net)
            if not found:
                return net, inverted, None
            name, _ = found
            cell = self.cell(name)
            if not PASS_THROUGH.match(cell):
                return net, inverted, name
            inverted ^= bool(INVERTING.match(cell))
            net = self.net(name, "A")
            if net is None:
                return None, inverted, None
        return net, inverted, None

    def clock_tree(self, ports):
        """Trace the clocks from their ports: {tree cell: port}, {net: (port, gate or None)}."""
        cells, nets = {}, {}
        queue = collections.deque((port, port, None) for port in ports)
        while queue:
            net, port, gate = queue.popleft()
            if net in nets:
                continue
            nets[net] = (port, gate)
            for name, pin in self.loads.get(net, ()):
                cell = self.cell(name)
                if PASS_THROUGH.match(cell):
                    output = "Y"
                elif cell.startswith("ICG") and pin == "CLK":
                    output, gate = "GCLK", name
                else:
                    continue
                cells[name] = port
                following = self.net(name, output)
                if following:
                    queue.append((following, port, gate))
        return cells, nets


def read_activity(path):
    """{pin as instance.pin: (transition density per s, duty)}"""
    activity = {}
    for number, line in enumerate(read(path, "activity file").splitlines(), 1):
        if line.startswith("foreach"):
            break
        if not line.strip() or line.startswith("#"):
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError("%s line %d: cannot parse %r" % (path, number, line[:80]))
    if not activity:
        raise InputError("%s: no pin activity" % path)
    return activity


def read_power(path):
    """{instance: (cell, total W)}"""
    lines = read(path, "power table").splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise InputError("%s line 1: the header is not %s" % (path, " ".join(POWER_HEADER)))
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            power[fields[0]] = (fields[1], float(fields[5]))
        except ValueError:
            raise InputError("%s line %d: cannot parse %r" % (path, number, line[:80]))
    return power


def terms(cell, pins):
    """The input pins of an AND-OR cell by term: ([pins], True for an AND term), or None."""
    match = AND_OR.match(cell)
    if match:
        letters = collections.defaultdict(list)
        for pin in pins:
            found = re.match(r"^([A-H])\d*$", pin)
            if found:
                letters[found.group(1)].append(pin)
        return [(letters[letter], match.group(1) == "AO") for letter in sorted(letters)]
    match = SIMPLE.match(cell)
    if match:
        inputs = [pin for pin in pins if re.match(r"^[A-H]\d*$", pin)]
        return [(inputs, match.group(1) in ("AND", "NAND"))]
    return None


def hold_select(netlist, flop):
    """(mux instance, select pin, True if the flop holds while the pin is high), or the reason it was not found."""
    outputs = {netlist.net(flop, pin) for pin in ("Q", "QN")} - {None}
    data = netlist.net(flop, "D")
    if not outputs or not data:
        return "no D or output pin"
    _, inverted, mux = netlist.source(data)
    if mux is None:
        return "D from no logic cell"
    cell, pins = netlist.instances[mux]
    found = terms(cell, pins)
    if found is None:
        return "D from %s" % cell.split("_")[0]

    def own(net):
        return net in outputs or netlist.source(net)[0] in outputs

    def flipped(net):
        """Whether the net carries the flop's Q inverted."""
        root, through_inverters, _ = netlist.source(net)
        return through_inverters != (root == netlist.net(flop, "QN"))

    with_q = [(term, is_and) for term, is_and in found if any(own(pins[pin]) for pin in term)]
    if len(with_q) != 1:
        if not with_q:
            return "output not at the D cell %s" % cell.split("_")[0]
        return "output in %d terms of %s" % (len(with_q), cell.split("_")[0])
    term, is_and = with_q[0]
    others = sorted({pins[pin] for pin in term if not own(pins[pin])})
    if len(others) != 1:
        return "%d selects in the term of %s" % (len(others), cell.split("_")[0])
    # a hold passes Q to D with an even number of inversions; an odd one toggles
    polarity = {flipped(pins[pin]) for pin in term if own(pins[pin])}
    cell_inverts = bool(AND_OR.match(cell) and AND_OR.match(cell).group(2)) or bool(re.match(r"^N(AND|OR)", cell))
    if len(polarity) != 1 or polarity.pop() != (cell_inverts != inverted):
        return "output inverted at D of %s" % cell.split("_")[0]
    pin = sorted(pin for pin in term if pins[pin] == others[0])[0]
    return mux, pin, is_and


def group_name(flop):
    return re.sub(r"\[\d+\]$", "", flop.split("$")[0])


def unit_name(instance):
    return instance.split(".")[0] if "." in instance else None


def figure(value, digits=3):
    return ("%%.%df" % digits) % value


def rate(value):
    """Three decimals, or two significant digits below 0.01."""
    if value == 0 or value >= 0.01:
        return "%.3f" % value
    return "%.2g" % value if value >= 1e-4 else "%.1e" % value


def rate_text(values):
    low, high = min(values), max(values)
    mean = sum(values) / len(values)
    if rate(low) == rate(high):
        return rate(mean)
    return "%s (%s to %s)" % (rate(mean), rate(low), rate(high))


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, field in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(field))
    return "\n".join(lines)


def groups_table(netlist, activity, power, args):
    _, clock_nets = netlist.clock_tree(args.clock_ports)
    groups = collections.defaultdict(list)
    for name, (cell, _) in netlist.instances.items():
        if FLOP.match(cell) and "$" in name:
            groups[group_name(name)].append(name)
    rows = []
    for group in sorted(groups):
        flops = groups[group]
        if len(flops) < args.min_flops:
            continue
        if not all("$_DFFE_" in flop or "$_SDFFE_" in flop or "$_SDFFCE_" in flop or "$_DFFSRE_" in flop for flop in flops):
            continue
        missing = [flop for flop in flops if flop not in power]
        if missing:
            raise InputError("%s: no power for %s" % (args.power, missing[0]))
        watts = sum(power[flop][1] for flop in flops)
        rates, conditions, signatures, reasons, toggles, notes = [], set(), set(), collections.Counter(), [], []
        for flop in flops:
            found = hold_select(netlist, flop)
            if isinstance(found, tuple):
                mux, pin, hold_high = found
                key = "%s.%s" % (mux, pin)
                if key in activity:
                    duty = activity[key][1]
                    rates.append(1.0 - duty if hold_high else duty)
                    root, inverted, _ = netlist.source(netlist.net(mux, pin))
                    conditions.add((root, inverted != hold_high))
                    signatures.add((activity[key][0], rate(rates[-1])))
                    continue
                found = "no activity for %s" % key
            reasons[found] += 1
            output = [activity["%s.%s" % (flop, pin)][0] for pin in ("Q", "QN") if "%s.%s" % (flop, pin) in activity]
            if not output:
                raise InputError("%s: no activity for the output of %s" % (args.activity, flop))
            toggles.append(output[0] / 1e9)
        if rates:
            if len(conditions) > 1:
                notes.append("%d enable nets (%d %s)" % (len(conditions), len(signatures), "rate" if len(signatures) == 1 else "rates"))
            text = rate_text(rates)
        else:
            text = "toggle rate %s" % rate(sum(toggles) / len(toggles))
        if toggles:
            kinds = collections.defaultdict(set)
            for reason in reasons:
                kind, _, cell = reason.rpartition(" ")
                kinds[kind].add(cell)
            why = "; ".join("%s %s" % (kind, ", ".join(sorted(cells))) for kind, cells in sorted(kinds.items()))
            notes.append("no hold mux for %d of %d flops (%s): their output toggles %s per ns" % (
                len(toggles), len(flops), why, rate(sum(toggles) / len(toggles))))
        clocks = collections.Counter(clock_nets.get(netlist.net(flop, "CLK"), ("unclocked", None)) for flop in flops)
        for (port, gate), count in sorted(clocks.items(), key=lambda item: (str(item[0][0]), str(item[0][1]))):
            where = port if port != args.clock_ports[0] else ""
            if gate:
                where = (where + " " if where else "") + "behind " + gate
            if where:
                notes.append(where if count == len(flops) else "%d flops %s" % (count, where))
        rows.append([group.replace("*", r"\*"), len(flops), figure(watts * 1e3), text, "; ".join(notes) or ""])
    rows.sort(key=lambda row: (-float(row[2]), row[0]))
    print(list_table(["Register group", "Flops", "Power (mW)", "Load rate", "Notes"], rows, [34, 8, 10, 18, 30]))
    return 0


def fanout_units(netlist, tree):
    """{unnamed logic cell: the units whose flops, clock gates or macros its output reaches through logic}"""
    reached = {}
    for start in netlist.instances:
        if start in reached or not is_logic(netlist, start, tree):
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in reached and not done:
                continue
            loads = [load for pin, net in netlist.instances[name][1].items() if pin in OUTPUT_PINS and isinstance(net, str)
                     for load in netlist.loads.get(net, ())]
            if not done:
                reached[name] = None
                stack.append((name, True))
                stack.extend((load, False) for load, _ in loads
                             if is_logic(netlist, load, tree) and load not in reached)
                continue
            units = set()
            for load, _ in loads:
                if is_logic(netlist, load, tree):
                    units |= reached.get(load) or set()
                elif load not in tree:
                    units.add(unit_name(load) or "flops without a unit")
            if any(netlist.is_port(net) for pin, net in netlist.instances[name][1].items() if pin in OUTPUT_PINS):
                units.add("ports")
            reached[name] = units
    return reached


def is_logic(netlist, name, tree):
    cell = netlist.cell(name)
    return (name not in tree and unit_name(name) is None and STANDARD_CELL.search(cell)
            and not FLOP.match(cell) and not LATCH_OR_GATE.match(cell))


def units_table(netlist, activity, power, args):
    tree, _ = netlist.clock_tree(args.clock_ports)
    tree = {name for name in tree if not netlist.cell(name).startswith("ICG")}
    reached = fanout_units(netlist, tree)
    # per row: flops, named cells' W, flops' W, logic's W by fan-out, logic cells
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    physical = 0
    for name, (cell, watts) in power.items():
        if PHYSICAL.match(cell):
            physical += 1
            continue
        if name not in netlist.instances:
            raise InputError("%s: %s is not in the netlist" % (args.power, name))
        if name in reached:
            units = reached[name] - {"flops without a unit"}
            if len(units) == 1 and "ports" not in units:
                row = next(iter(units))
            elif len(units - {"ports"}) > 1:
                row = "logic reaching several units"
            else:
                row = "logic reaching only ports" if units else "logic reaching nothing"
            sums[row][3] += watts
            sums[row][4] += 1
            continue
        if name in tree:
            row = "clock tree"
        elif not STANDARD_CELL.search(cell):
            row = "macros"
        else:
            row = unit_name(name) or "flops without a unit"
        sums[row][1] += watts
        if FLOP.match(cell):
            sums[row][0] += 1
            sums[row][2] += watts
    apart = ["flops without a unit", "logic reaching several units", "logic reaching only ports", "logic reaching nothing",
             "clock tree", "macros"]
    order = sorted((row for row in sums if row not in apart), key=lambda row: -(sums[row][1] + sums[row][3]))
    rows = []
    for row in order + [row for row in apart if row in sums]:
        flops, named, flop_watts, logic, cells = sums[row]
        together = named + logic
        share = "%.0f %%" % (100 * flop_watts / together) if flops and together else "-"
        label = row if not cells or row in order else "%s (%d cells)" % (row, cells)
        if row == "clock tree":
            label = "clock tree (%d cells)" % sum(1 for name in tree if name in power)
        rows.append([label, flops or "-", figure(named * 1e3) if named else "-", figure(logic * 1e3) if logic else "-",
                     figure(together * 1e3), share])
    total = sum(entry[1] + entry[3] for entry in sums.values())
    rows.append(["total", sum(entry[0] for entry in sums.values()), figure(sum(entry[1] for entry in sums.values()) * 1e3),
                 figure(sum(entry[3] for entry in sums.values()) * 1e3), figure(total * 1e3),
                 "%.0f %%" % (100 * sum(entry[2] for entry in sums.values()) / total)])
    print(list_table(["Unit", "Flops", "Named in it (mW)", "Logic by fan-out (mW)", "Power (mW)", "Flops' share"],
                     rows, [32, 8, 12, 12, 10, 10]))
    print()
    print("left out: %d physical cells" % physical)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="routed netlist, e.g. build/vsu/6_final.v")
    parser.add_argument("--activity", required=True, help="activity of the netlist run, signoff/LEVEL/activity/activity.tcl")
    parser.add_argument("--power", required=True, help="per-instance power, signoff/LEVEL/power/instances.tsv")
    parser.add_argument("--table", choices=("groups", "units"), default="groups")
    parser.add_argument("--min-flops", type=int, default=16)
    parser.add_argument("--clock-ports", nargs="+", default=["core_clk", "fabric_clk"])
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        missing = [port for port in args.clock_ports if port not in netlist.ports]
        if missing:
            raise InputError("%s: no port %s" % (args.netlist, ", ".join(missing)))
        activity = read_activity(args.activity)
        power = read_power(args.power)
        if args.table == "units":
            return units_table(netlist, activity, power, args)
        return groups_table(netlist, activity, power, args)
    except InputError as error:
        print("group_rates: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
