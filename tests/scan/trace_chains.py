# ============================================================================
# trace_chains.py : scan chains traced through a structural netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 16
CLOCK_PORTS = ["clk", "apb_pclk"]

# Cells that pass a scan path or a clock on unchanged, or inverted
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV",)
CLOCK_GATE_PREFIXES = ("ICG",)

# Output pins of the kit's cells and macros, for a netlist read without models
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text.split(";")


def pin_directions(paths):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in paths:
        module = None
        for statement in statements(path):
            if re.search(r"\bendmodule\b", statement):
                module = None
            header = re.search(r"\bmodule\s+(\S+?)\s*(\(|$)", statement)
            if header:
                module = header.group(1)
                outputs.setdefault(module, set())
            if module is None:
                continue
            for name in re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", statement):
                outputs[module].add(name)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.loads = {}
        self.driver = {}
        self.input_ports = set()
        self.output_ports = set()
        for statement in statements(path):
            statement = statement.strip()
            if not statement:
                continue
            port = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if port:
                names = [port.group(5)]
                if port.group(2):
                    high, low = int(port.group(3)), int(port.group(4))
                    names = [f"{port.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                target = self.input_ports if port.group(1) == "input" else self.output_ports
                target.update(names)
                continue
            alias = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if alias:
                self.add(f"assign {alias.group(1)}", "BUF", {"A": alias.group(2), "Y": alias.group(1)}, {"Y"})
                continue
            instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in KEYWORDS:
                continue
            master, name, body = instance.groups()
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            self.add(name, master, pins, outputs.get(master, OUTPUT_PINS))

    def add(self, name, master, pins, outputs):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def clock_root(self, net):
        """The clock port behind a flop's clock pin, through buffers and gates."""
        for _ in range(64):
            if net in self.input_ports:
                return net
            source = self.driver.get(net)
            if source is None:
                return None
            name = source[0]
            master = self.master(name)
            if master.startswith(CLOCK_GATE_PREFIXES):
                net = self.pin(name, "CLK")
            elif master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                net = self.pin(name, "A")
            else:
                return None
        return None


def next_stops(netlist, net, scan_out):
    """SI pins and the scan_out port reached from a net through buffers and
    inverters, each with the inversions on the way."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            stops.append((None, parity))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master(name)
            if pin == "SI":
                stops.append((name, parity))
            elif pin == "A" and master.startswith(BUFFER_PREFIXES):
                pending.append((netlist.pin(name, "Y"), parity))
            elif pin == "A" and master.startswith(INVERTER_PREFIXES):
                pending.append((netlist.pin(name, "Y"), parity ^ 1))
    return stops


def trace(netlist, index):
    """Flops, inversion and clock of one chain, as far as it goes, and the
    reason it breaks, if it does."""
    chain = {"flops": [], "inversion": 0, "clock": None}
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    if scan_in not in netlist.input_ports or scan_out not in netlist.output_ports:
        return chain, "ports missing"

    flops = chain["flops"]
    clocks = set()
    inversions = 0
    on_chain = set()
    net = scan_in
    problem = None
    while problem is None:
        stops = next_stops(netlist, net, scan_out)
        if len(stops) != 1:
            where = flops[-1] if flops else scan_in
            problem = f"{len(stops)} scan inputs or outputs reached after {where} ({len(flops)} flops)"
            break
        flop, parity = stops[0]
        inversions += parity
        if flop is None:
            break
        if flop in on_chain:
            problem = f"loop at {flop}"
            break
        on_chain.add(flop)
        flops.append(flop)
        clocks.add(netlist.clock_root(netlist.pin(flop, "CLK")))

        # A flop with QN only inverts what it shifts
        if netlist.pin(flop, "QN") is not None:
            net = netlist.pin(flop, "QN")
            inversions += 1
        else:
            net = netlist.pin(flop, "Q")
        if net is None:
            problem = f"{flop} has no output net"

    chain["inversion"] = inversions % 2
    if len(clocks) == 1:
        chain["clock"] = clocks.pop()
    if problem is None and chain["clock"] not in CLOCK_PORTS:
        problem = f"clocks {sorted(map(str, clocks))}"
    return chain, problem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, pin_directions(arguments.models))
    scan_flops = [name for name, (master, pins) in netlist.cells.items() if "SI" in pins]

    # One word a chain for the bench: traced, clock, inversion, length. A
    # broken chain keeps the clock of its first flops.
    words = []
    total = 0
    broken = 0
    for index in range(CHAINS):
        chain, problem = trace(netlist, index)
        length = len(chain["flops"])
        clock = CLOCK_PORTS.index(chain["clock"]) if chain["clock"] in CLOCK_PORTS else 0
        if problem is not None:
            print(f"chain {index:2}: broken, {problem}")
            words.append((clock << 17) | length)
            broken += 1
            continue
        total += length
        print(f"chain {index:2}: {chain['clock']:8} {length:5} flops, inversion {chain['inversion']}")
        words.append((1 << 20) | (clock << 17) | (chain["inversion"] << 16) | length)

    with open(arguments.out, "w") as table:
        table.write("".join(f"{word:06x}\n" for word in words))
    print(f"{total} of {len(scan_flops)} scan flops on {CHAINS - broken} traced chains")
    if broken:
        sys.exit(f"trace_chains.py: {broken} chains broken")


if __name__ == "__main__":
    main()
