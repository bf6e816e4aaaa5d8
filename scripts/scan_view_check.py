#!/usr/bin/env python3
"""Scan chain view of prion_agg against the final netlist and the scan-sim chain list."""

import argparse
import re
import sys

# Output pins of the kit's cells that can drive a net on a scan path
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "Q"}

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH]\w+|\d+)|(.)", re.S)


class CannotRun(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        elif other is not None:
            yield ("punct", other)


class Netlist:
    """Flat structural Verilog as OpenROAD writes it: ports, wires, cells, simple assigns."""

    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.loads = {}
        with open(path) as netlist_file:
            self.stream = list(tokens(netlist_file.read()))
        self.position = 0
        self.parse()
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((name, pin))

    def next(self):
        if self.position >= len(self.stream):
            raise CannotRun(f"{self.path}: unexpected end of file")
        token = self.stream[self.position]
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.next()
        if text != value:
            raise CannotRun(f"{self.path}: unparsed statement, {value!r} expected, {text!r} found")

    def net(self):
        """One net: a name with an optional bit select, or a constant."""
        kind, text = self.next()
        if kind == "number":
            return None
        if kind != "name":
            raise CannotRun(f"{self.path}: unparsed connection at {text!r}")
        if self.stream[self.position] == ("punct", "["):
            self.position += 1
            kind, bit = self.next()
            self.expect("]")
            text = f"{text}[{bit}]"
        return text

    def names_until_semicolon(self):
        """Names of a declaration, each with its bits expanded."""
        width = None
        if self.stream[self.position] == ("punct", "["):
            self.position += 1
            msb = int(self.next()[1])
            self.expect(":")
            lsb = int(self.next()[1])
            self.expect("]")
            width = range(min(msb, lsb), max(msb, lsb) + 1)
        names = []
        while True:
            kind, text = self.next()
            if kind != "name":
                raise CannotRun(f"{self.path}: unparsed declaration at {text!r}")
            names.extend([f"{text}[{bit}]" for bit in width] if width else [text])
            kind, text = self.next()
            if text == ";":
                return names
            if text != ",":
                raise CannotRun(f"{self.path}: unparsed declaration at {text!r}")

    def parse(self):
        self.expect("module")
        self.next()
        while self.next()[1] != ";":
            pass
        while True:
            kind, text = self.next()
            if text == "endmodule":
                return
            if text == "input":
                self.inputs.update(self.names_until_semicolon())
            elif text == "output":
                self.outputs.update(self.names_until_semicolon())
            elif text == "wire":
                self.names_until_semicolon()
            elif text == "assign":
                target = self.net()
                self.expect("=")
                source = self.net()
                self.expect(";")
                self.add_cell(f"assign {target}", "assign", {"A": source, "Y": target})
            elif kind == "name":
                self.cell(text)
            else:
                raise CannotRun(f"{self.path}: unparsed statement at {text!r}")

    def cell(self, master):
        kind, name = self.next()
        if kind != "name":
            raise CannotRun(f"{self.path}: unparsed instance of {master} at {name!r}")
        self.expect("(")
        pins = {}
        while True:
            kind, text = self.next()
            if text == ")":
                break
            if text == ",":
                continue
            if text != ".":
                raise CannotRun(f"{self.path}: {name}: unparsed connection at {text!r}")
            pin = self.next()[1]
            self.expect("(")
            if self.stream[self.position] == ("punct", ")"):
                bits = []
            elif self.stream[self.position] == ("punct", "{"):
                self.position += 1
                bits = [self.net()]
                while self.next()[1] == ",":
                    bits.append(self.net())
                self.position -= 1
                self.expect("}")
                bits = [(f"{pin}[{len(bits) - 1 - bit}]", net) for bit, net in enumerate(bits)]
            else:
                bits = [(pin, self.net())]
            self.expect(")")
            pins.update((bit, net) for bit, net in bits if net is not None)
        self.expect(";")
        self.add_cell(name, master, pins)

    def add_cell(self, name, master, pins):
        if name in self.cells:
            raise CannotRun(f"{self.path}: instance {name} appears twice")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                self.loads.setdefault(net, []).append((name, pin))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise CannotRun(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def source(self, net, through_clock_gates=False):
        """Port or flop behind a net, through buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(200):
            if net is None:
                return ("none", "a constant", inversions)
            if net in self.inputs:
                return ("port", net, inversions)
            driver = self.driver(net)
            if driver is None:
                return ("none", f"undriven net {net}", inversions)
            name, pin = driver
            master, pins = self.cells[name]
            if master.startswith("SDFH") and pin == "QN":
                return ("flop", name, inversions)
            if master == "assign" or re.match(r"(BUF|HB)", master):
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = pins.get("A")
            elif through_clock_gates and master.startswith("ICG") and pin == "GCLK":
                net = pins.get("CLK")
            else:
                return ("cell", f"{name} ({master})", inversions)
        return ("none", f"a loop behind {net}", inversions)


PHASES = ("same", "inverted")


class View:
    """The scan chain view, every line of which must parse."""

    def __init__(self, path):
        self.header = {"shift_clock": {}}
        self.chains = {}
        self.errors = []
        chain = None
        with open(path) as view_file:
            lines = view_file.read().split("\n")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not self.take(words, chain):
                self.errors.append(f"{path}:{number}: unparsed line: {line}")
                continue
            if words[0] == "chain":
                chain = self.chains[int(words[1])]
            elif words[0] == "end":
                chain = None
        if chain is not None:
            self.errors.append(f"{path}: chain {chain['index']} has no end line")
        self.complete(path)

    def take(self, words, chain):
        key, values = words[0], words[1:]
        if chain is None:
            if key == "design" and len(values) == 1:
                self.header["design"] = values[0]
            elif key == "scan_enable" and len(values) == 2 and values[1] in ("high", "low"):
                self.header["scan_enable"] = tuple(values)
            elif key == "shift_clock" and len(values) == 3 and values[1].isdigit() and values[2] == "ps":
                self.header["shift_clock"][values[0]] = int(values[1])
            elif key == "chains" and len(values) == 1 and values[0].isdigit():
                self.header["chains"] = int(values[0])
            elif key == "chain" and len(values) == 1 and values[0].isdigit() and int(values[0]) not in self.chains:
                self.chains[int(values[0])] = {"index": int(values[0]), "flops": []}
            else:
                return False
            return True
        if key in ("scan_in", "scan_out", "clock") and len(values) == 1 and key not in chain:
            chain[key] = values[0]
        elif key == "length" and len(values) == 1 and values[0].isdigit() and key not in chain:
            chain[key] = int(values[0])
        elif key == "scan_out_phase" and len(values) == 1 and values[0] in PHASES and key not in chain:
            chain[key] = values[0]
        elif key == "out_gate" and len(values) == 2 and key not in chain:
            chain[key] = tuple(values)
        elif (key == "flop" and len(values) == 3 and values[0] == str(len(chain["flops"]) + 1)
              and values[1] in PHASES):
            chain["flops"].append((values[2], values[1]))
        elif key == "end" and not values:
            pass
        else:
            return False
        return True

    def complete(self, path):
        for key in ("design", "scan_enable", "chains"):
            if key not in self.header:
                self.errors.append(f"{path}: no {key} line")
        if "chains" in self.header and sorted(self.chains) != list(range(self.header["chains"])):
            self.errors.append(f"{path}: chains {sorted(self.chains)} for {self.header['chains']} announced")
        for index, chain in sorted(self.chains.items()):
            for key in ("scan_in", "scan_out", "clock", "length", "scan_out_phase", "out_gate"):
                if key not in chain:
                    self.errors.append(f"{path}: chain {index} has no {key} line")
            if chain.get("length") != len(chain["flops"]):
                self.errors.append(f"{path}: chain {index} gives length {chain.get('length')} and lists"
                                   f" {len(chain['flops'])} flops")
            if chain.get("clock") not in self.header["shift_clock"]:
                self.errors.append(f"{path}: chain {index} shifts on {chain.get('clock')}, which has no"
                                   " shift_clock line")


def read_chain_list(path):
    """The chain list that the scan shift simulation reads, with the database's escapes removed."""
    chains = {}
    chain = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "chain" and len(words) == 7 and words[1].isdigit() and words[1] not in chains:
                chain = {"scan_in": words[2], "scan_out": words[3], "clock": words[4],
                         "length": int(words[5]), "inverters": int(words[6]), "flops": []}
                chains[words[1]] = chain
            elif words[0] == "flop" and len(words) == 3 and chain is not None:
                chain["flops"].append(words[1].replace("\\", ""))
            else:
                raise CannotRun(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return {int(index): chain for index, chain in chains.items()}


def read_periods(path):
    with open(path) as sdc_file:
        return {clock: float(period) for clock, period in
                re.findall(r"^create_clock -name (\S+) -period (\S+)", sdc_file.read(), re.M)}


def describe(source):
    kind, name, inversions = source
    return f"{name}{' through an odd number of inverters' if inversions % 2 else ''}"


def check_netlist(view, netlist, index, problems):
    """One chain of the view against the netlist, flop by flop from scan_in."""
    chain = view.chains[index]
    enable, level = view.header["scan_enable"]
    if chain["scan_in"] not in netlist.inputs:
        problems.append(f"chain {index}: {chain['scan_in']} is no input port of the netlist")
    if chain["scan_out"] not in netlist.outputs:
        problems.append(f"chain {index}: {chain['scan_out']} is no output port of the netlist")

    previous = ("port", chain["scan_in"])
    phase = 0
    for position, (name, stated_phase) in enumerate(chain["flops"], 1):
        label = f"chain {index} flop {position} {name}"
        if name not in netlist.cells or not netlist.cells[name][0].startswith("SDFH"):
            problems.append(f"{label}: no scan flop of that name in the netlist")
            previous = ("flop", name)
            continue
        pins = netlist.cells[name][1]
        kind, source, inversions = netlist.source(pins.get("SI"))
        if (kind, source) != previous:
            problems.append(f"{label}: SI from {source}, view has {previous[1]}")
        phase = (phase + inversions + 1) % 2
        if PHASES[phase] != stated_phase:
            problems.append(f"{label}: QN is {PHASES[phase]}, view has {stated_phase}")
        clock = netlist.source(pins.get("CLK"), through_clock_gates=True)
        if clock[0] != "port" or clock[1] != chain["clock"] or clock[2] % 2:
            problems.append(f"{label}: CLK from {describe(clock)}, view has {chain['clock']}")
        scan_enable = netlist.source(pins.get("SE"))
        if scan_enable[0] != "port" or scan_enable[1] != enable or scan_enable[2] % 2 != (level == "low"):
            problems.append(f"{label}: SE from {describe(scan_enable)}, view has {enable} active {level}")
        previous = ("flop", name)

    # Last flop to scan_out through the AND gate with scan_enable
    gate_name, gate_master = chain["out_gate"]
    reached = netlist.source(chain["scan_out"])
    if reached != ("cell", f"{gate_name} ({gate_master})", 0) or not gate_master.startswith("AND2"):
        problems.append(f"chain {index} scan_out: {chain['scan_out']} from {describe(reached)},"
                        f" view has {gate_name} ({gate_master})")
        return
    pins = netlist.cells[gate_name][1]
    inputs = sorted(netlist.source(pins.get(pin)) for pin in ("A", "B"))
    from_flop = [entry for entry in inputs if entry[:2] == previous]
    from_enable = [entry for entry in inputs if entry[:2] == ("port", enable) and entry[2] % 2 == 0]
    if len(from_flop) != 1 or len(from_enable) != 1:
        problems.append(f"chain {index} scan_out: {gate_name} joins {' and '.join(describe(entry) for entry in inputs)},"
                        f" view has {previous[1]} and {enable}")
    elif PHASES[(phase + from_flop[0][2]) % 2] != chain["scan_out_phase"]:
        problems.append(f"chain {index} scan_out: phase {PHASES[(phase + from_flop[0][2]) % 2]},"
                        f" view has {chain['scan_out_phase']}")


def check_chain_list(view, chain_list, index, problems):
    """One chain of the view against the chain list that the scan shift simulation reads."""
    chain = view.chains[index]
    listed = chain_list.get(index)
    if listed is None:
        problems.append(f"chain {index}: not in the scan-sim chain list")
        return
    for key in ("scan_in", "scan_out", "clock", "length"):
        if listed[key] != chain[key]:
            problems.append(f"chain {index}: {key} {chain[key]}, scan-sim has {listed[key]}")
    if PHASES[(listed["length"] + listed["inverters"]) % 2] != chain["scan_out_phase"]:
        problems.append(f"chain {index}: scan_out_phase {chain['scan_out_phase']}, scan-sim shifts"
                        f" {listed['length']} flops and {listed['inverters']} inverters")
    for position, (name, listed_name) in enumerate(zip([flop[0] for flop in chain["flops"]], listed["flops"]), 1):
        if name != listed_name:
            problems.append(f"chain {index} flop {position}: view has {name}, scan-sim has {listed_name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains.txt that scan-sim read")
    parser.add_argument("shift_sdc")
    arguments = parser.parse_args()

    try:
        view = View(arguments.view)
        for error in view.errors:
            print(error)
        if view.errors or not view.chains:
            raise CannotRun(f"{arguments.view} does not parse")
        netlist = Netlist(arguments.netlist)
        chain_list = read_chain_list(arguments.chains)
        periods = read_periods(arguments.shift_sdc)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"scan_view_check: cannot run: {error}")
        print("scan_view_check: FAIL")
        return 1

    failed = False
    for clock, period in sorted(view.header["shift_clock"].items()):
        if periods.get(clock) != period:
            print(f"MISMATCH shift_clock {clock}: {period} ps, {arguments.shift_sdc} has {periods.get(clock)}")
            failed = True
    if view.header["design"] != "prion_agg":
        print(f"MISMATCH design {view.header['design']}")
        failed = True

    placed = {}
    for index, chain in sorted(view.chains.items()):
        for name, phase in chain["flops"]:
            placed.setdefault(name, []).append(index)
        netlist_problems = []
        chain_list_problems = []
        try:
            check_netlist(view, netlist, index, netlist_problems)
        except CannotRun as error:
            netlist_problems.append(f"chain {index}: cannot trace: {error}")
        check_chain_list(view, chain_list, index, chain_list_problems)
        for problem in netlist_problems + chain_list_problems:
            print(f"MISMATCH {problem}")
        print(f"chain {index:2d}  {chain['clock']:<7s} {chain['length']:5d} flops  scan_out {chain['scan_out_phase']:<8s}"
              f"  netlist {'FAIL' if netlist_problems else 'PASS'}  chain list {'FAIL' if chain_list_problems else 'PASS'}")
        failed = failed or bool(netlist_problems or chain_list_problems)
    extra = sorted(set(chain_list) - set(view.chains))
    if extra:
        print(f"MISMATCH scan-sim shifts chains {extra}, which the view leaves out")
        failed = True

    scan_flops = {name for name, (master, pins) in netlist.cells.items() if master.startswith("SDFH")}
    twice = sorted(name for name, chains in placed.items() if len(chains) > 1)
    missing = sorted(scan_flops - set(placed))
    for name in twice[:10]:
        print(f"MISMATCH {name} is on chains {placed[name]}")
    for name in missing[:10]:
        print(f"MISMATCH {name} is on no chain of the view")
    print(f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops of the netlist in the view,"
          f" {len(twice)} listed more than once")
    if twice or missing or not scan_flops:
        failed = True

    print(f"scan_view_check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
