#!/usr/bin/env python3
"""Top-level parasitics of the flat column of two prion_agg copies.

Writes one SPEF for the nets of column_flat (scripts/flat_column_inputs.tcl)
that leave a copy: clk, cfg_clk and scan_en from the top ports through the
switch's feed buffers, and the 48 timestamp links ts_link[i] from u_upper's
ts_out[i] to u_lower's ts_in[i].

OpenSTA looks up a driver's parasitics on the highest net that it joins, so
a net that crosses a copy's edge needs one network from the driver to the
leaf pins on both sides. Each such net here is stitched from the block's
own extracted port net (its SPEF, under the copy's instance path), the wire
outside the copy, and, for a link, the other copy's port net: the port node
of each part becomes a junction node of the stitched net. Coupling
capacitance of the port nets to other nets is kept as capacitance to ground
on the net's own node, as OpenSTA reduces it by default.

Feeds (the wire outside a copy for the clocks and scan_en):
  each copy's clk and cfg_clk pin is driven by its own BUFx12_ASAP7_75t_SL
  through 20 um of wire on the pin's layer (clk M4, cfg_clk M5); the two
  buffers of a clock hang on the top port through two 102.6 um branches of
  M5, as does scan_en on its two pins. Resistance and capacitance per um are
  the platform's (setRC.tcl). The reasons are in flat_column_inputs.tcl.

Usage: flat_column_spef.py BLOCK_SPEF GAP_SPEF SETRC_TCL OUT_SPEF
Fails on a missing net, an unparsed line of a net it uses, or units other
than the OpenROAD ones (NS, PF, OHM).
"""
import re
import sys

FEED_UM = 20.0
BRANCH_UM = 102.6
CLOCK_LAYERS = {"clk": "M4", "cfg_clk": "M5"}
LINKS = 48


class SpefError(Exception):
    pass


def read_spef(path):
    """Name map and the D_NET blocks of a SPEF, keyed by the net's name."""
    with open(path) as f:
        text = f.read()
    units = dict(re.findall(r"^\*(T_UNIT|C_UNIT|R_UNIT) 1 (\w+)$", text, re.M))
    if units != {"T_UNIT": "NS", "C_UNIT": "PF", "R_UNIT": "OHM"}:
        raise SpefError(f"{path}: units {units}, expected NS, PF and OHM")
    names = {}
    head, _, rest = text.partition("*NAME_MAP\n")
    body_start = rest.find("*D_NET")
    if body_start < 0:
        raise SpefError(f"{path}: no D_NET")
    section = "names"
    for line in rest[:body_start].splitlines():
        line = line.strip()
        if not line:
            continue
        if line in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            section = line
            continue
        if section == "names":
            m = re.fullmatch(r"(\*\d+) (\S+)", line)
            if m:
                names[m.group(1)] = m.group(2)
                continue
        elif section == "*PORTS":
            if re.fullmatch(r"\S+ [IOB]( .*)?", line):
                continue
        elif re.fullmatch(r"\S+", line):
            continue
        raise SpefError(f"{path}: unparsed header line: {line}")
    nets = {}
    for block in re.findall(r"^\*D_NET .*?^\*END$", rest[body_start:], re.M | re.S):
        first = block.split("\n", 1)[0].split()
        key = first[1]
        nets[names.get(key, key)] = (key, block)
    return names, nets


def unescape(name):
    return name.replace("\\", "")


def parse_net(block, names, path, own):
    """Connections, capacitances and resistances of one D_NET block.

    Nodes are returned as ('port', name), ('pin', instance, pin) or
    ('node', index) for the net's internal nodes.
    """
    key = own
    section = None
    conns, caps, ress = [], [], []

    def node(token):
        if ":" in token:
            left, right = token.rsplit(":", 1)
            if left == key:
                return ("node", right)
            inst = names.get(left, left) if left.startswith("*") else left
            return ("pin", inst, right)
        return ("port", names.get(token, token))

    for line in block.splitlines()[1:]:
        line = line.strip()
        if not line:
            continue
        if line in ("*CONN", "*CAP", "*RES"):
            section = line
            continue
        if line == "*END":
            break
        fields = line.split()
        if section == "*CONN":
            if fields[0] in ("*P", "*I") and len(fields) >= 3:
                conns.append((node(fields[1]), fields[2]))
                continue
        elif section == "*CAP":
            if len(fields) == 3:
                caps.append((node(fields[1]), None, float(fields[2])))
                continue
            if len(fields) == 4:
                caps.append((node(fields[1]), node(fields[2]), float(fields[3])))
                continue
        elif section == "*RES":
            if len(fields) == 4:
                ress.append((node(fields[1]), node(fields[2]), float(fields[3])))
                continue
        raise SpefError(f"{path}: unparsed line in net {own}: {line}")
    return conns, caps, ress


class Stitched:
    """One net of the column, built from parts."""

    def __init__(self, name):
        self.name = name
        self.count = 0
        self.conns = []
        self.caps = {}
        self.ress = []

    def new_node(self):
        self.count += 1
        return f"{self.name}:{self.count}"

    def add_cap(self, node, value):
        self.caps[node] = self.caps.get(node, 0.0) + value

    def add_part(self, conns, caps, ress, mapper):
        """mapper(node) gives the stitched node name, or None for another net's node."""
        local = {}

        def name(n):
            if n not in local:
                local[n] = mapper(n)
            return local[n]

        for n, direction in conns:
            mapped = name(n)
            if n[0] == "pin":
                self.conns.append((mapped, direction))
        for a, b, value in caps:
            na = name(a)
            nb = name(b) if b is not None else None
            # Coupling to another net counts as capacitance to ground.
            own = na if na is not None else nb
            if own is None:
                raise SpefError(f"{self.name}: a capacitance on no node of the net")
            self.add_cap(own, value)
        for a, b, value in ress:
            na, nb = name(a), name(b)
            if na is None or nb is None:
                raise SpefError(f"{self.name}: a resistance to another net")
            self.ress.append((na, nb, value))

    def add_wire(self, a, b, ohm, pf):
        self.add_cap(a, pf / 2)
        self.add_cap(b, pf / 2)
        self.ress.append((a, b, ohm))

    def text(self):
        total = sum(self.caps.values())
        lines = [f"*D_NET {self.name} {total:.6g}", "*CONN"]
        for node, direction in self.conns:
            lines.append(f"{'*P' if ':' not in node else '*I'} {node} {direction}")
        lines.append("*CAP")
        for i, (node, value) in enumerate(sorted(self.caps.items()), 1):
            lines.append(f"{i} {node} {value:.6g}")
        lines.append("*RES")
        for i, (a, b, value) in enumerate(self.ress, 1):
            lines.append(f"{i} {a} {b} {value:.6g}")
        lines.append("*END")
        return "\n".join(lines) + "\n"


def block_port_part(stitched, spef, path, port, copy, junction):
    """The block's net on a port, under the copy's path, its port node at the junction."""
    names, nets = spef
    if port not in nets:
        raise SpefError(f"{path}: no net on the port {port}")
    key, block = nets[port]
    conns, caps, ress = parse_net(block, names, path, key)
    internal = {}

    def mapper(n):
        if n[0] == "port":
            return junction if unescape(n[1]) == unescape(port) else None
        if n[0] == "node":
            if n[1] not in internal:
                internal[n[1]] = stitched.new_node()
            return internal[n[1]]
        # A pin of this net, or a node of another net in a coupling entry
        inst, pin = n[1], n[2]
        if inst.startswith("*") or re.fullmatch(r"\*\d+", inst):
            return None
        if any(c[0] == n for c in conns):
            return f"u_{copy}/{inst}:{pin}"
        return None

    stitched.add_part(conns, caps, ress, mapper)


def gap_part(stitched, spef, path, link, junctions):
    names, nets = spef
    net = f"ts_link[{link}]"
    if net not in nets:
        raise SpefError(f"{path}: no net {net}")
    key, block = nets[net]
    conns, caps, ress = parse_net(block, names, path, key)
    internal = {}

    def mapper(n):
        if n[0] == "node":
            if n[1] not in internal:
                internal[n[1]] = stitched.new_node()
            return internal[n[1]]
        if n[0] == "pin":
            return junctions.get((n[1], unescape(n[2])))
        return None

    stitched.add_part([], caps, ress, mapper)
    for want in junctions.values():
        if want not in {a for a, _, _ in stitched.ress} | {b for _, b, _ in stitched.ress}:
            raise SpefError(f"{path}: {net} does not reach {want}")


def layer_rc(setrc):
    with open(setrc) as f:
        text = f.read()
    rc = {}
    for layer in ("M4", "M5"):
        m = re.search(rf"^set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", text, re.M)
        if not m:
            raise SpefError(f"{setrc}: no resistance and capacitance for {layer}")
        # kohm and fF per um to ohm and pF per um
        rc[layer] = (float(m.group(1)) * 1000.0, float(m.group(2)) / 1000.0)
    return rc


def main(argv):
    if len(argv) != 5:
        print(__doc__)
        return 2
    block_path, gap_path, setrc, out_path = argv[1:]
    try:
        block = read_spef(block_path)
        gap = read_spef(gap_path)
        rc = layer_rc(setrc)
        nets = []

        def wire(layer, um):
            r, c = rc[layer]
            return r * um, c * um

        for clock, layer in CLOCK_LAYERS.items():
            # Top port to the two feed buffers
            top = Stitched(clock)
            top.conns.append((clock, "I"))
            for copy in ("upper", "lower"):
                load = f"clkdrv_{clock}_{copy}:A"
                top.conns.append((load, "I"))
                top.add_wire(clock, load, *wire("M5", BRANCH_UM))
            nets.append(top)
            # Feed buffer to the copy's clock tree
            for copy in ("upper", "lower"):
                feed = Stitched(f"{clock}_{copy}")
                driver = f"clkdrv_{clock}_{copy}:Y"
                feed.conns.append((driver, "O"))
                junction = feed.new_node()
                feed.add_wire(driver, junction, *wire(layer, FEED_UM))
                block_port_part(feed, block, block_path, clock, copy, junction)
                nets.append(feed)
        scan = Stitched("scan_en")
        scan.conns.append(("scan_en", "I"))
        for copy in ("upper", "lower"):
            junction = scan.new_node()
            scan.add_wire("scan_en", junction, *wire("M5", BRANCH_UM))
            block_port_part(scan, block, block_path, "scan_en", copy, junction)
        nets.append(scan)
        for link in range(LINKS):
            # Named by the top net, the highest that the driver joins
            net = Stitched(f"ts_link[{link}]")
            upper = net.new_node()
            lower = net.new_node()
            block_port_part(net, block, block_path, f"ts_out[{link}]", "upper", upper)
            gap_part(net, gap, gap_path, link,
                     {("u_upper", f"ts_out[{link}]"): upper, ("u_lower", f"ts_in[{link}]"): lower})
            block_port_part(net, block, block_path, f"ts_in[{link}]", "lower", lower)
            nets.append(net)
    except (OSError, SpefError, ValueError) as error:
        print(f"flat_column_spef: {error}")
        print("flat_column_spef: FAIL")
        return 1

    for net in nets:
        pins = [n for n, _ in net.conns]
        if len(pins) < 2:
            print(f"flat_column_spef: {net.name} has {len(pins)} pins")
            print("flat_column_spef: FAIL")
            return 1
    with open(out_path, "w") as f:
        f.write('*SPEF "IEEE 1481-1998"\n*DESIGN "column_flat"\n*DATE "generated"\n'
                '*VENDOR "prion_agg"\n*PROGRAM "scripts/flat_column_spef.py"\n*VERSION "1"\n'
                '*DESIGN_FLOW "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                '*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
        for net in nets:
            f.write(net.text() + "\n")
    print(f"flat_column_spef: {len(nets)} nets written to {out_path}")
    print("flat_column_spef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
