"""Routed netlist of nextpnr-ecp5, indexed by cell, net and pad"""

import json
import re


class Netlist:
    def __init__(self, data):
        modules = [module for module in data.get("modules", {}).values() if module.get("cells")]
        if len(modules) != 1:
            raise ValueError(f"{len(modules)} modules with cells, one expected")
        module = modules[0]
        self.cells = module["cells"]
        self.ports = module.get("ports", {})

        # Index the names, the driver and the loads of every net bit
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                self.names.setdefault(bit, []).append(name)
        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))

        # Index the cells by site and the pad cells by the net on their pin
        self.by_bel = {}
        self.pads = {}
        for name, cell in self.cells.items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if bel:
                self.by_bel[bel] = name
            if cell.get("type") == "TRELLIS_IO":
                bit = self.net(name, "B")
                if bit is not None:
                    self.pads.setdefault(bit, []).append(name)

    def net(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def port_bit(self, pin):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
        port = self.ports.get(match.group(1))
        if port is None:
            return None
        index = int(match.group(2) or 0)
        bits = port.get("bits", [])
        return bits[index] if index < len(bits) else None

    def pad(self, pin):
        """Return the one pad cell on a top-level pin, or None."""
        pads = self.pads.get(self.port_bit(pin), [])
        return pads[0] if len(pads) == 1 else None

    def name_of(self, bit):
        return self.names.get(bit, [f"net {bit}"])[0]


def load(path):
    with open(path) as handle:
        return Netlist(json.load(handle))
