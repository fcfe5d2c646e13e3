import re

# OpenROAD writes one instance per statement, one bit per pin, and escaped
# names that end in a space.
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) *\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^ assign (\\\S+ |[\w\[\]]+) *= *(\\\S+ |[\w\[\]]+|1'b[01]) *;", re.M)

OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")

# Buffers, inverters, delay cells and lockup latches pass scan data on.
THROUGH_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w*|dl[hl]\w*)_\d+$")
THROUGH_PINS = {"X": "A", "Y": "A", "Q": "D"}


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        self.driven = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
            name = plain(name)
            self.instances[name] = (cell, pins, match.span())
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driven[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(self.text):
            self.driven[plain(target)] = (None, plain(source))
            self.loads.setdefault(plain(source), []).append((None, plain(target)))

    def is_scan_flop(self, name):
        return name in self.instances and "SCD" in self.instances[name][1] and "Q" in self.instances[name][1]

    def source_flop(self, net, limit=64):
        for _ in range(limit):
            if net not in self.driven:
                return None
            name, pin = self.driven[net]
            if name is None:
                net = pin
                continue
            if pin == "Q" and self.is_scan_flop(name):
                return name
            cell, pins, _ = self.instances[name]
            if not THROUGH_CELL.match(cell) or THROUGH_PINS.get(pin) not in pins:
                return None
            net = pins[THROUGH_PINS[pin]]
        return None

    def scan_loads(self, net, limit=64):
        found = set()
        nets = [net]
        for _ in range(limit):
            following = []
            for current in nets:
                for name, pin in self.loads.get(current, []):
                    if name is None:
                        following.append(pin)
                    elif pin == "SCD" and self.is_scan_flop(name):
                        found.add(name)
                    elif THROUGH_CELL.match(self.instances[name][0]):
                        pins = self.instances[name][1]
                        following += [pins[out] for out, source in THROUGH_PINS.items()
                                      if source == pin and out in pins]
            if not following:
                break
            nets = following
        return found
