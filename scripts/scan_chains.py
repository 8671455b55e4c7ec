#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7")
BUFFER = re.compile(r"^(BUFx|HB\d)\w*_ASAP7")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7")


def cannot_run(message):
    print(f"scan chains: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def net_name(text):
    return text.replace("\\", "").replace(" ", "")


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            cannot_run(str(error))
        text = re.sub(r"//[^\n]*", "", text)
        if text.count("endmodule") != 1:
            cannot_run(f"{path} must hold exactly one flat module")
        body = text[text.index(";") + 1:text.index("endmodule")]
        self.alias = {}
        self.sinks = {}
        self.cells = {}
        self.outputs = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.join(net_name(assign.group(1)), net_name(assign.group(2)))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                cannot_run(f"cannot read the statement: {statement[:80]}")
            master, name, connections = instance.groups()
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections) if net}
            self.cells[net_name(name)] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.sinks.setdefault(self.find(net), []).append((name, pin))

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def output_net(self, name, pin):
        net = self.cells[name][1].get(pin)
        if net is None:
            cannot_run(f"{name} has no net on {pin}")
        return self.find(net)

    # the next element of a chain: the single scan input, lockup latch or scan output behind a net
    def successors(self, net, scan_outputs):
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port, port_net in scan_outputs.items():
                if port_net == current:
                    found.append(("port", port, inversions))
            for name, pin in self.sinks.get(current, []):
                master = self.cells[name][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", name, inversions))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.output_net(name, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.output_net(name, "Y"), inversions + 1))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-list", help="chain list of the flow: chain, flops, lockups, first, last")
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    scan_outputs = {chain: netlist.find(f"scan_out[{chain}]") for chain in range(arguments.chains)}
    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        cannot_run(f"{arguments.netlist} holds no scan flop")

    faults = []
    chains = {}
    chained = set()
    for chain in range(arguments.chains):
        net = netlist.find(f"scan_in[{chain}]")
        flops = []
        lockups = 0
        inversions = 0
        while True:
            found = netlist.successors(net, scan_outputs)
            if len(found) != 1:
                faults.append(f"chain {chain}: after {len(flops)} flops the chain reaches {len(found)} elements")
                break
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != chain:
                    faults.append(f"chain {chain} ends at scan_out[{name}]")
                break
            if name in chained:
                faults.append(f"chain {chain} passes {name} a second time or shares it")
                break
            chained.add(name)
            if kind == "flop":
                flops.append(name)
                inversions += 1
                net = netlist.output_net(name, "QN")
            else:
                lockups += 1
                net = netlist.output_net(name, "Q")
        if flops:
            chains[chain] = (len(flops), lockups, inversions % 2, flops[0], flops[-1])
        else:
            faults.append(f"chain {chain} holds no flop")

    left_out = scan_flops - chained
    if left_out:
        faults.append(f"{len(left_out)} scan flops are in no chain, for example {sorted(left_out)[0]}")

    # the flow's own list must agree with the netlist
    if arguments.chain_list:
        try:
            with open(arguments.chain_list) as handle:
                rows = [line.split()[:3] for line in handle if line.strip()]
        except OSError as error:
            cannot_run(str(error))
        if len(rows) != arguments.chains:
            faults.append(f"the chain list has {len(rows)} chains")
        for row in rows:
            if len(row) < 3 or not all(field.isdigit() for field in row):
                cannot_run(f"cannot read the chain list row {row}")
            chain, length, lockups = map(int, row)
            if chain in chains and chains[chain][:2] != (length, lockups):
                faults.append(f"chain {chain}: the list gives {length} flops and {lockups} lockups, "
                              f"the netlist {chains[chain][0]} and {chains[chain][1]}")

    with open(arguments.plusargs, "w") as handle:
        for chain, (length, lockups, invert, first, last) in sorted(chains.items()):
            handle.write(f"+length_{chain}={length} +invert_{chain}={invert}\n")
    print(f"| chain | flops | lockups | inverts |")
    for chain, (length, lockups, invert, first, last) in sorted(chains.items()):
        print(f"| {chain:5} | {length:5} | {lockups:7} | {invert:7} |")
    print(f"scan chains: {len(chains)} chains traced, {len(chained)} elements, {len(scan_flops)} scan flops")
    for fault in faults:
        print(f"scan chains: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
