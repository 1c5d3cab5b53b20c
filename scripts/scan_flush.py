#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : trace scan chains through a gate netlist
# =============================================================================
"""Usage: scan_flush.py NETLIST.v OUT.svh [--chains N] [--report FLOW.log]"""

import re
import sys

# =============================================================================
# Tokens and statements
# =============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            statement.append(("id", escaped))
        elif word is not None:
            statement.append(("id", word))
        elif number is not None:
            statement.append(("num", number))
        elif other == ";":
            yield statement
            statement = []
        else:
            statement.append(("sym", other))
    if statement:
        yield statement


def net_name(tokens):
    """Net of a connection: a name, a bit select of a name, or None."""
    if not tokens or tokens[0][0] != "id":
        return None
    name = tokens[0][1]
    rest = tokens[1:]
    if not rest:
        return name
    if len(rest) == 3 and rest[0] == ("sym", "[") and rest[1][0] == "num" and rest[2] == ("sym", "]"):
        return f"{name}[{rest[1][1]}]"
    return None


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.outputs = set()
        self.inputs = set()
        self.alias = {}
        self.modules = []
        in_top = False
        for statement in statements(open(path).read()):
            if not statement:
                continue
            head = statement[0]
            if head == ("id", "module"):
                self.modules.append(statement[1][1])
                in_top = statement[1][1] == top
                continue
            if head == ("id", "endmodule"):
                in_top = False
                statement = statement[1:]
                if not statement:
                    continue
                head = statement[0]
                if head == ("id", "module"):
                    self.modules.append(statement[1][1])
                    in_top = statement[1][1] == top
                    continue
            if not in_top:
                continue
            keyword = head[1]
            if keyword in ("input", "output"):
                self.ports(statement)
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                self.assign(statement)
            elif head[0] == "id":
                self.instance(statement)
        if top not in self.modules:
            raise ValueError(f"no module {top}")
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def ports(self, statement):
        direction = statement[0][1]
        low = high = None
        names = []
        index = 1
        while index < len(statement):
            kind, value = statement[index]
            if (kind, value) == ("sym", "["):
                high = int(statement[index + 1][1])
                low = int(statement[index + 3][1])
                index += 5
                continue
            if kind == "id" and value not in ("wire", "reg", "logic", "signed"):
                names.append(value)
            index += 1
        target = self.inputs if direction == "input" else self.outputs
        for name in names:
            if high is None:
                target.add(name)
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    target.add(f"{name}[{bit}]")

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            following = self.alias[net]
            self.alias[net] = root
            net = following
        return root

    def assign(self, statement):
        equals = statement.index(("sym", "="))
        left = net_name(statement[1:equals])
        right = net_name(statement[equals + 1:])
        if left is None or right is None:
            return
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            self.alias[left_root] = right_root

    def instance(self, statement):
        master = statement[0][1]
        index = 1
        if statement[index] == ("sym", "#"):
            depth = 0
            while True:
                index += 1
                if statement[index] == ("sym", "("):
                    depth += 1
                elif statement[index] == ("sym", ")"):
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        if statement[index][0] != "id":
            return
        name = statement[index][1]
        pins = {}
        tokens = statement[index + 1:]
        position = 0
        while position < len(tokens):
            if tokens[position] == ("sym", ".") and position + 2 < len(tokens) and tokens[position + 2] == ("sym", "("):
                pin = tokens[position + 1][1]
                depth = 1
                end = position + 3
                while depth:
                    if tokens[end] == ("sym", "("):
                        depth += 1
                    elif tokens[end] == ("sym", ")"):
                        depth -= 1
                    end += 1
                net = net_name(tokens[position + 3:end - 1])
                if net is not None:
                    pins[pin] = net
                position = end
            else:
                position += 1
        self.instances[name] = (master, pins)

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)


# =============================================================================
# Chains
# =============================================================================

def passes(master):
    """Input pin, output pin and inversion of a buffer or inverter."""
    if re.match(r"sg13g2_(buf|dlygate|dlyb)", master):
        return "A", "X", 0
    if re.match(r"sg13g2_inv_", master):
        return "A", "Y", 1
    return None


def is_scan_flop(netlist, name):
    # Membership follows the SCD connection alone, so a flop whose test
    # enable is lost stays on its chain and fails in simulation.
    return "SCD" in netlist.instances[name][1]


def endpoints(netlist, net, parity, seen):
    """SCD pins and output ports that a net reaches through buffers."""
    found = []
    if net in seen:
        return found
    seen.add(net)
    for port in netlist.output_roots.get(net, []):
        found.append(("port", port, parity))
    for name, pin in netlist.loads.get(net, []):
        master = netlist.instances[name][0]
        if pin == "SCD" and is_scan_flop(netlist, name):
            found.append(("flop", name, parity))
            continue
        through = passes(master)
        if through and pin == through[0]:
            out = netlist.net(name, through[1])
            if out is not None:
                found += endpoints(netlist, out, parity ^ through[2], seen)
    return found


def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    if start not in netlist.inputs:
        raise ValueError(f"no input port {start}")
    flops = []
    parity = 0
    net = netlist.find(start)
    visited = set()
    while True:
        reached = endpoints(netlist, net, parity, set())
        scan_pins = [entry for entry in reached if entry[0] == "flop"]
        ports = [entry for entry in reached if entry[0] == "port" and entry[1].startswith("scan_out[")]
        if len(scan_pins) > 1:
            names = ", ".join(entry[1] for entry in scan_pins[:4])
            raise ValueError(f"chain {chain} forks after {len(flops)} flops into {names}")
        if scan_pins and ports:
            raise ValueError(f"chain {chain} reaches {ports[0][1]} and a scan flop after {len(flops)} flops")
        if ports:
            if ports[0][1] != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {ports[0][1]}")
            return flops, ports[0][2]
        if not scan_pins:
            raise ValueError(f"chain {chain} is broken after {len(flops)} flops")
        name, parity = scan_pins[0][1], scan_pins[0][2]
        if name in visited:
            raise ValueError(f"chain {chain} loops at {name}")
        visited.add(name)
        flops.append(name)
        # Either output may carry the chain on
        outputs = [(netlist.net(name, "Q"), parity), (netlist.net(name, "Q_N"), parity ^ 1)]
        outputs = [(net, sense) for net, sense in outputs if net is not None]
        leading = [(net, sense) for net, sense in outputs
                   if any(entry[0] == "flop" or entry[1].startswith("scan_out[")
                          for entry in endpoints(netlist, net, sense, set()))]
        if len(leading) > 1:
            raise ValueError(f"chain {chain}: both outputs of {name} lead on")
        if not leading:
            raise ValueError(f"chain {chain} is broken after {name}")
        net, parity = leading[0]


# =============================================================================
# Output
# =============================================================================

def escaped(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name


def preload(netlist):
    lines = ["task automatic preload_memories();"]
    count = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        shape = re.match(r"RM_IHPSG13_(\d)P_(\d+)x(\d+)_", master)
        if not shape:
            continue
        ports, depth, width = (int(value) for value in shape.groups())
        path = "dut." + escaped(name)
        if ports == 2:
            core = f"{path}.i_SRAM_2P_behavioral_bm_bist"
            lines.append(f"    for (int a = 0; a < {depth}; a++) {core}.mem_arr[a] = '0;")
            lines.append(f"    {core}.dr_a_r = '0;")
            lines.append(f"    {core}.dr_b_r = '0;")
        else:
            core = f"{path}.i_SRAM_1P_behavioral_bm_bist"
            lines.append(f"    for (int a = 0; a < {depth}; a++) {core}.memory[a] = '0;")
            lines.append(f"    {core}.dr_r = '0;")
        count += 1
    lines.append("endtask")
    lines.append(f"localparam int MEMORIES = {count};")
    return lines


def main(argv):
    args = list(argv[1:])
    chains = 16
    report = None
    if "--chains" in args:
        index = args.index("--chains")
        chains = int(args[index + 1])
        del args[index:index + 2]
    if "--report" in args:
        index = args.index("--report")
        report = args[index + 1]
        del args[index:index + 2]
    if len(args) != 2:
        print(__doc__)
        return 1
    netlist_path, out_path = args

    try:
        netlist = Netlist(netlist_path, "weardec")
    except (OSError, ValueError, IndexError) as error:
        print(f"scan_flush.py: FAIL: can't read {netlist_path}: {error}")
        return 1
    netlist.output_roots = {}
    for port in netlist.outputs:
        netlist.output_roots.setdefault(netlist.find(port), []).append(port)

    lengths = []
    inversions = []
    failures = 0
    on_chain = set()
    for chain in range(chains):
        try:
            flops, parity = trace(netlist, chain)
        except (ValueError, IndexError) as error:
            print(f"FAIL {error}")
            failures += 1
            lengths.append(0)
            inversions.append(0)
            continue
        on_chain.update(flops)
        lengths.append(len(flops))
        inversions.append(parity)
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        print(f"chain {chain:2d} {len(flops):5d} flops {'inverting' if parity else 'direct   '} {first} .. {last}")

    scan_flops = [name for name in netlist.instances if is_scan_flop(netlist, name)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, off chains {len(off_chain)}")
    for name in off_chain[:10]:
        print(f"  off chain: {name}")
    if lengths and min(lengths) == 0:
        failures += 0 if failures else 1

    # Flow's own chain report
    if report is not None:
        try:
            text = open(report).read()
        except OSError as error:
            print(f"FAIL can't read chain report {report}: {error}")
            return 1
        reported = {int(m.group(1)): int(m.group(3))
                    for m in re.finditer(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops", text, re.M)}
        if len(reported) != chains:
            print(f"FAIL chain report {report} lists {len(reported)} chains, not {chains}")
            failures += 1
        for chain, length in sorted(reported.items()):
            if chain < len(lengths) and lengths[chain] != length:
                print(f"FAIL chain {chain}: {lengths[chain]} flops traced, {length} reported")
                failures += 1

    with open(out_path, "w") as out:
        out.write("// Written by scripts/scan_flush.py from " + netlist_path + "\n")
        out.write(f"localparam int CHAINS = {chains};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
        out.write("\n".join(preload(netlist)) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
