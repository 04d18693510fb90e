# Flat netlist reader

import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def net_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}

        # instances and their pins
        for master, name, body in STATEMENT.findall(text):
            if master in KEYWORDS:
                continue
            name = net_name(name)
            self.masters[name] = master
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net}
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # an assign is a wire from its right side to its left
        for left, right in ASSIGN.findall(text):
            left, right = net_name(left), net_name(right)
            self.masters[f"assign {left}"] = "assign"
            self.pins[f"assign {left}"] = {"A": right, "Y": left}
            self.drivers[left] = (f"assign {left}", "Y")
            self.loads.setdefault(right, []).append((f"assign {left}", "A"))

    def driver(self, net):
        return self.drivers.get(net)


def buffer_kind(master):
    """Return 'buffer' or 'inverter' for a single-input repeater, else None."""
    if master == "assign" or re.match(r"^(BUF|HB)\w*x\w*_ASAP7", master):
        return "buffer"
    if re.match(r"^(INV|CKINV)\w*_ASAP7", master):
        return "inverter"
    return None


def clock_port(netlist, net, ports):
    """Trace a clock net back through repeaters and clock gates to a port."""
    seen = set()
    while net not in ports:
        if net in seen:
            return None
        seen.add(net)
        found = netlist.driver(net)
        if found is None:
            return None
        instance, _ = found
        master = netlist.masters[instance]
        if master.startswith("ICG"):
            net = netlist.pins[instance].get("CLK")
        elif buffer_kind(master):
            net = netlist.pins[instance].get("A")
        else:
            return None
    return net
