#!/usr/bin/env python3
# ==========================================================================
# sim_netlist_edit.py : faulty netlist copies for the simulation checks
# ==========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")


class Netlist:
    """Cell instances of one netlist module, editable pin by pin"""

    def __init__(self, path, module):
        text = open(path).read()
        match = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(module), text, re.M | re.S)
        if not match:
            sys.exit("no module %s in %s" % (module, path))
        self.text = text
        self.span = match.span()
        self.statements = match.group(0).split(";")
        self.instances = {}
        for index, statement in enumerate(self.statements):
            found = INSTANCE.match(statement)
            if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = dict((name, net.strip()) for name, net in PIN.findall(found.group(3)))
            self.instances[found.group(2).strip()] = {"cell": found.group(1), "pins": pins, "index": index}

    def loads(self, net):
        """Instance pins on a net, other than the outputs of its drivers"""
        found = []
        for name, instance in self.instances.items():
            for pin, pin_net in instance["pins"].items():
                if pin_net == net and pin not in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"):
                    found.append((name, pin))
        return found

    def connect(self, name, pin, net):
        instance = self.instances[name]
        instance["pins"][pin] = net
        statement = self.statements[instance["index"]]
        statement = re.sub(r"\.%s\s*\([^()]*\)" % pin, ".%s(%s)" % (pin, net), statement, count=1)
        self.statements[instance["index"]] = statement

    def scan_flops(self):
        return sorted(name for name, instance in self.instances.items() if "SCD" in instance["pins"])

    def write(self, path):
        body = ";".join(self.statements)
        open(path, "w").write(self.text[:self.span[0]] + body + self.text[self.span[1]:])


def pick_flop(netlist, arguments, exclude_clock=None):
    flops = [name for name in netlist.scan_flops()
             if re.search(arguments.match, name) and netlist.instances[name]["pins"].get("CLK") != exclude_clock]
    if not flops:
        sys.exit("the netlist holds no scan flop named like %s" % arguments.match)
    return flops[arguments.flop % len(flops)]


# ==========================================================================
# Edits
# ==========================================================================

def cut_scan(netlist, arguments):
    flop = pick_flop(netlist, arguments)
    netlist.connect(flop, "SCD", "1'b0")
    return "scan input of %s tied low" % flop


def move_clock(netlist, arguments):
    flop = pick_flop(netlist, arguments, exclude_clock=arguments.net)
    netlist.connect(flop, "CLK", arguments.net)
    return "clock of %s moved to %s" % (flop, arguments.net)


def drop_reset(netlist, arguments):
    # Reset pins reached from the port through buffers alone
    nets = [arguments.port]
    seen = set(nets)
    tied = 0
    while nets:
        net = nets.pop()
        for name, pin in netlist.loads(net):
            instance = netlist.instances[name]
            if pin in ("RESET_B", "SET_B"):
                netlist.connect(name, pin, "1'b1")
                tied += 1
            elif BUFFERS.match(instance["cell"]) and pin == "A":
                output = instance["pins"].get("X")
                if output and output not in seen:
                    seen.add(output)
                    nets.append(output)
    if tied == 0:
        sys.exit("no reset pin is reached from %s" % arguments.port)
    return "%d reset pins behind %s tied inactive" % (tied, arguments.port)


def tie_port(netlist, arguments):
    loads = netlist.loads(arguments.port)
    if not loads:
        sys.exit("port %s has no loads" % arguments.port)
    for name, pin in loads:
        netlist.connect(name, pin, "1'b%d" % arguments.value)
    return "%d loads of %s tied to %d" % (len(loads), arguments.port, arguments.value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["cut-scan", "move-clock", "drop-reset", "tie-port"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--module", required=True)
    parser.add_argument("--flop", type=int, default=0)
    parser.add_argument("--match", default="")
    parser.add_argument("--net", default="ring_clk")
    parser.add_argument("--port", default="rst_n")
    parser.add_argument("--value", type=int, default=0)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.source, arguments.module)
    edits = {"cut-scan": cut_scan, "move-clock": move_clock, "drop-reset": drop_reset, "tie-port": tie_port}
    print(edits[arguments.edit](netlist, arguments))
    netlist.write(arguments.target)


if __name__ == "__main__":
    main()
