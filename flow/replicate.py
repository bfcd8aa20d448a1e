# ============================================================================
# replicate.py : high-fanout registers copied from placed timing
# ============================================================================

import collections
import math
import os
import re
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import Session  # noqa: E402

# Loads per copy, four below the specification's 32 to leave room for the
# buffers and moves of electrical repair and legal placement
LOAD_LIMIT = 28

# A register whose loads in copied data logic do not fit in one group stays
# uncopied while it is within the specification's fanout limit (section 12).
# A copy of it leaves the rtl check without a partner for the flops whose data
# logic reads it.
FANOUT_LIMIT = 32

# Buffers, hold buffers and inverters pass a flop's loads on to the flop
TRANSPARENT = re.compile(r"^(BUF|HB\d|INV|CKINVDC)x")
INVERTING = re.compile(r"^(INV|CKINVDC)x")

# Scan pins belong to the scan network and stay with the original flop
SCAN_PINS = {"SI", "SE"}

# The fakeram clock pins are declared as signals in the kit's LEF
MACRO_CLOCK_PINS = {"clk"}

# Synchronizer stages live in instances named *_sync and are never copied
SYNCHRONIZER = re.compile(r"(^|\.)\w*_sync\.")

# Inverter size by the loads it drives
INVERTER_SIZES = [(6, "INVx2_ASAP7_75t_L"), (16, "INVx3_ASAP7_75t_L"), (LOAD_LIMIT, "INVx4_ASAP7_75t_L")]

# Each pass adds copies as loads of the flops upstream, which the next pass sees
PASS_LIMIT = 8


def plain(name):
    return name.replace("\\", "")


def is_flop(master):
    if master.isBlock():
        return False
    clocked = any(mterm.getSigType() == "CLOCK" and mterm.getIoType() == "INPUT"
                  for mterm in master.getMTerms())
    gate = any(mterm.getName() == "GCLK" for mterm in master.getMTerms())
    return clocked and not gate


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def centre(rect):
    return ((rect.xMin() + rect.xMax()) / 2, (rect.yMin() + rect.yMax()) / 2)


class Leaf:
    """A load at the end of a flop's buffer tree."""

    def __init__(self, terminal, polarity, counted):
        self.terminal = terminal
        self.polarity = polarity
        self.counted = counted
        self.x, self.y = centre(terminal.getBBox())
        self.required = None

    def move(self, net):
        self.terminal.connect(net)

    def within(self, cone):
        return isinstance(self.terminal, odb.dbITerm) and self.terminal.getInst().getId() in cone


class Tree:
    """A flop's output net, the buffers and inverters under it, and its leaves."""

    def __init__(self, root):
        self.root = root
        self.buffers = []
        self.nets = []
        self.leaves = []
        self.clocked = False
        pending = [(root, 0)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            self.nets.append(net)
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    self.leaves.append(Leaf(bterm, polarity, True))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if TRANSPARENT.match(master.getName()):
                    self.buffers.append(inst)
                    flip = 1 if INVERTING.match(master.getName()) else 0
                    pending += [(out.getNet(), polarity ^ flip) for out in outputs(inst) if out.getNet()]
                    continue
                mterm = iterm.getMTerm()
                if mterm.getSigType() == "CLOCK":
                    self.clocked = True
                    self.leaves.append(Leaf(iterm, polarity, False))
                    continue
                counted = mterm.getName() not in SCAN_PINS
                if master.isBlock() and mterm.getName() in MACRO_CLOCK_PINS:
                    counted = False
                self.leaves.append(Leaf(iterm, polarity, counted))

    def load_count(self):
        return sum(1 for leaf in self.leaves if leaf.counted)


def bisect(leaves, limit):
    """Clusters of at most limit leaves, cut at the median of the wider side."""
    count = math.ceil(len(leaves) / limit)
    if count <= 1:
        return [leaves]
    width = max(leaf.x for leaf in leaves) - min(leaf.x for leaf in leaves)
    height = max(leaf.y for leaf in leaves) - min(leaf.y for leaf in leaves)
    ordered = sorted(leaves, key=(lambda leaf: leaf.x) if width >= height else (lambda leaf: leaf.y))
    first = count // 2
    cut = round(len(leaves) * first / count)
    return bisect(ordered[:cut], limit) + bisect(ordered[cut:], limit)


def centroid(leaves):
    return (sum(leaf.x for leaf in leaves) / len(leaves), sum(leaf.y for leaf in leaves) / len(leaves))


# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

class Timer:
    """Setup timing at SS with placement parasitics, and the delay model of a copy."""

    def __init__(self, session):
        self.session = session
        self.timing = openroad.Timing(session.design)
        self.wire_delay = session.number("replicate_wire_delay")
        self.clock_to_output = session.number("replicate_clock_to_output")
        self.steps = int(session.number("replicate_position_steps"))
        self.slack_target = session.number("replicate_slack_target")
        self.dbu = None

    def checked(self, command):
        # evalTclString hands back an error message as a result, so every
        # command runs under catch and a failure ends the step
        status = self.session.tcl(f"catch {{{command}}} ::replicate_message")
        if status != "0":
            sys.exit(f"replicate.py: {command}: {self.session.tcl('set ::replicate_message')}")
        return self.session.tcl("set ::replicate_message")

    def views(self):
        self.checked("read_timing_views $place_flavours $place_corner")

    def constrain(self, block):
        self.dbu = block.getDbUnitsPerMicron()
        self.checked("read_sdc constraints/func.sdc")
        self.checked("source $platform_dir/setRC.tcl")
        self.checked("set_routing_layers -signal $signal_layer_min-$signal_layer_max "
                     "-clock $clock_layer_min-$signal_layer_max")
        if not self.checked("all_clocks").split():
            sys.exit("replicate.py: no clock in constraints/func.sdc")

    def update(self):
        self.checked("estimate_parasitics -placement")

    def summary(self):
        words = self.checked("list [sta::worst_slack -max] [sta::total_negative_slack -max]").split()
        try:
            worst, total = (float(word) for word in words)
        except ValueError:
            sys.exit(f"replicate.py: setup summary not read: {words}")
        if not math.isfinite(worst) or abs(worst) > 1e6:
            sys.exit(f"replicate.py: no timed setup path (worst slack {worst})")
        return worst, total

    def required(self, terminal):
        """Setup required time at a pin in ps, or None where no path is timed."""
        # The API works in seconds and gives an untimed pin a huge value
        times = []
        for edge in (openroad.Timing.Rise, openroad.Timing.Fall):
            slack = self.timing.getPinSlack(terminal, edge, openroad.Timing.Max)
            if self.timing.isTimeInf(slack) or abs(slack) > 1e-6:
                continue
            arrival = self.timing.getPinArrival(terminal, edge, openroad.Timing.Max)
            times.append((slack + arrival) * 1e12)
        return min(times) if times else None

    def arrival(self, terminal):
        times = []
        for edge in (openroad.Timing.Rise, openroad.Timing.Fall):
            arrival = self.timing.getPinArrival(terminal, edge, openroad.Timing.Max)
            if not self.timing.isTimeInf(arrival) and abs(arrival) < 1e-6:
                times.append(arrival * 1e12)
        return max(times) if times else None

    def delay(self, first, second):
        """Estimated delay of a repaired wire between two points in database units."""
        return self.wire_delay * (abs(first[0] - second[0]) + abs(first[1] - second[1])) / self.dbu

    def load_slack(self, point, leaves):
        slacks = [leaf.required - self.clock_to_output - self.delay(point, (leaf.x, leaf.y))
                  for leaf in leaves if leaf.required is not None]
        return min(slacks) if slacks else None

    def position(self, source, cluster):
        """Point on the line from the data source to the group centre, as near
        the group as leaves the smaller of the copy's estimated data slack and
        worst load slack at the target, or else where that slack is best."""
        target = centroid(cluster)
        if source is None or self.load_slack(target, cluster) is None:
            return target, None, None
        points = []
        for step in range(self.steps, -1, -1):
            fraction = step / self.steps
            point = (source.x + fraction * (target[0] - source.x), source.y + fraction * (target[1] - source.y))
            data = source.required - source.arrival - self.delay((source.x, source.y), point)
            loads = self.load_slack(point, cluster)
            points.append((min(data, loads), point, data, loads))
        goal = min(max(entry[0] for entry in points), self.slack_target)
        chosen = next(entry for entry in points if entry[0] >= goal - 0.5)
        return chosen[1], chosen[2], chosen[3]


class Source:
    """Where a flop's data input is driven from, with its arrival and required time."""

    def __init__(self, timer, flop):
        data = [iterm for iterm in flop.getITerms()
                if iterm.isInputSignal() and iterm.getNet() is not None
                and iterm.getMTerm().getSigType() != "CLOCK" and iterm.getMTerm().getName() not in SCAN_PINS]
        self.valid = False
        if len(data) != 1:
            return
        net = data[0].getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
                  [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if len(drivers) != 1:
            return
        self.required = timer.required(data[0])
        self.arrival = timer.arrival(drivers[0])
        if self.required is None or self.arrival is None:
            return
        self.x, self.y = centre(drivers[0].getBBox())
        self.valid = True


def timing_clusters(leaves, limit, smallest, timer):
    """Median cuts as bisect, continued below the limit while a load that can
    meet its required time next to its driver would miss it from the group
    centre, down to groups of the smallest size."""
    groups = bisect(leaves, limit)
    done = []
    while groups:
        group = groups.pop()
        reachable = [leaf for leaf in group
                     if leaf.required is not None and leaf.required - timer.clock_to_output >= 0]
        slack = timer.load_slack(centroid(group), reachable)
        if slack is None or slack >= 0 or len(group) < 2 * smallest:
            done.append(group)
            continue
        groups += bisect(group, math.ceil(len(group) / 2))
    return done


class Replicator:

    def __init__(self, session, block, timer=None):
        self.session = session
        self.block = block
        self.timer = timer
        self.smallest = int(session.number("replicate_group_min"))
        self.moved = []
        self.core = session.core()
        database = block.getDataBase()
        self.inverters = [(bound, database.findMaster(name)) for bound, name in INVERTER_SIZES]
        if any(master is None for _, master in self.inverters):
            sys.exit("replicate.py: inverter masters not found")
        self.group = {}
        self.copies = collections.defaultdict(int)
        self.first_loads = {}
        self.clone_total = 0
        self.inverter_total = 0
        self.held_total = 0
        self.uncopied = {}

    def unique(self, base, finder):
        name = base
        index = 1
        while finder(name) is not None:
            index += 1
            name = f"{base}_{index}"
        return name

    def place(self, inst, x, y):
        master = inst.getMaster()
        left = min(max(int(x - master.getWidth() / 2), self.core.xMin()), self.core.xMax() - master.getWidth())
        bottom = min(max(int(y - master.getHeight() / 2), self.core.yMin()), self.core.yMax() - master.getHeight())
        inst.setOrient("R0")
        inst.setLocation(left, bottom)
        inst.setPlacementStatus("PLACED")

    def drive(self, flop, net, cluster):
        """Connect a cluster to a flop's output net, through one inverter where inverted."""
        for leaf in cluster:
            if leaf.polarity == 0:
                leaf.move(net)
        inverted = [leaf for leaf in cluster if leaf.polarity == 1]
        if not inverted:
            return
        loads = sum(1 for leaf in inverted if leaf.counted)
        master = next((master for bound, master in self.inverters if loads <= bound), self.inverters[-1][1])
        name = self.unique(f"{flop.getName()}_inverter", self.block.findInst)
        inverter = odb.dbInst_create(self.block, master, name)
        x, y = centroid(inverted)
        self.place(inverter, x, y)
        input_pin = [iterm for iterm in inverter.getITerms() if iterm.isInputSignal()][0]
        input_pin.connect(net)
        inverted_net = odb.dbNet_create(self.block, self.unique(f"{flop.getName()}_inverted", self.block.findNet))
        outputs(inverter)[0].connect(inverted_net)
        for leaf in inverted:
            leaf.move(inverted_net)
        self.inverter_total += 1

    def clone(self, flop):
        original = self.group.get(flop.getName(), flop.getName())
        self.copies[original] += 1
        name = f"{original}_copy{self.copies[original]}"
        while self.block.findInst(name) is not None:
            self.copies[original] += 1
            name = f"{original}_copy{self.copies[original]}"
        copy = odb.dbInst_create(self.block, flop.getMaster(), name)
        self.group[name] = original
        self.clone_total += 1
        return copy

    def replicate(self, flop, tree, cone=None, source=None):
        original = self.group.get(flop.getName(), flop.getName())

        # Loads in the data logic of copied flops stay on the original where
        # they fit. The rtl check found no RTL partner for the copies of the
        # u_decide write enables while their data logic read another copy.
        counted = [leaf for leaf in tree.leaves if leaf.counted]
        held = []
        if cone is not None and flop.getName() not in self.group:
            held = [leaf for leaf in counted if leaf.within(cone)]
            if len(held) > LOAD_LIMIT and len(counted) <= FANOUT_LIMIT:
                self.uncopied[original] = len(counted)
                return []
            if len(held) > LOAD_LIMIT:
                print(f"replicate.py: {plain(original)} has {len(held)} loads in copied data logic, not held")
                held = []
        self.uncopied.pop(original, None)
        self.first_loads.setdefault(original, tree.load_count())
        self.held_total += len(held)
        rest = [leaf for leaf in counted if leaf not in held]

        if self.timer is not None:
            clusters = timing_clusters(rest, LOAD_LIMIT, self.smallest, self.timer) if rest else []
        else:
            clusters = bisect(rest, LOAD_LIMIT) if rest else []
        if clusters:
            home = centre(flop.getBBox())
            nearest = min(range(len(clusters)),
                          key=lambda index: math.dist(home, centroid(clusters[index])))
            clusters[0], clusters[nearest] = clusters[nearest], clusters[0]
        if held:
            if clusters and len(held) + len(clusters[0]) <= LOAD_LIMIT:
                clusters[0] = held + clusters[0]
            else:
                clusters.insert(0, held)
        clusters[0] += [leaf for leaf in tree.leaves if not leaf.counted]

        # Copies and their output nets, loads moved off the old tree
        output_pin = outputs(flop)[0]
        self.drive(flop, tree.root, clusters[0])
        copies = []
        for cluster in clusters[1:]:
            copy = self.clone(flop)
            if self.timer is None:
                self.place(copy, *centroid(cluster))
            else:
                point, data, loads = self.timer.position(source, cluster)
                self.place(copy, *point)
                if data is not None:
                    target = centroid(cluster)
                    self.moved.append((math.dist(point, target) / self.block.getDbUnitsPerMicron(), data, loads))
            net = odb.dbNet_create(self.block, self.unique(f"{copy.getName()}_{output_pin.getMTerm().getName()}",
                                                           self.block.findNet))
            copy.findITerm(output_pin.getMTerm().getName()).connect(net)
            self.drive(copy, net, cluster)
            copies.append(copy)

        # Old buffers and inverters, and their nets once empty
        for inst in tree.buffers:
            odb.dbInst_destroy(inst)
        for net in tree.nets:
            if net.getId() != tree.root.getId() and not net.getITerms() and not net.getBTerms():
                odb.dbNet_destroy(net)

        return [(copy, flop) for copy in copies]

    def connect_inputs(self, pairs):
        for copy, flop in pairs:
            for iterm in flop.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    copy.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())


def survey(block):
    """Every single-output flop with the tree under its output."""
    trees = {}
    for inst in block.getInsts():
        if not is_flop(inst.getMaster()):
            continue
        pins = [iterm for iterm in outputs(inst) if iterm.getNet() is not None]
        if len(pins) == 1:
            trees[inst.getName()] = (inst, Tree(pins[0].getNet()))
        elif len(pins) > 1:
            trees[inst.getName()] = (inst, None)
    return trees


def data_cone(flops):
    """The flops, and the logic between their data pins and the flops or ports before them."""
    cone = {flop.getId() for flop in flops}
    pending = [iterm.getNet() for flop in flops for iterm in flop.getITerms()
               if iterm.isInputSignal() and iterm.getNet() is not None
               and iterm.getMTerm().getSigType() != "CLOCK" and iterm.getMTerm().getName() not in SCAN_PINS]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getId() in cone or is_flop(inst.getMaster()) or inst.getMaster().isBlock():
                continue
            cone.add(inst.getId())
            pending += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
    return cone


def main():
    started = time.time()
    database = sys.argv[1]
    session = Session()
    mode = session.text("replicate_mode")
    if mode not in ("position", "timing"):
        sys.exit(f"replicate.py: replicate_mode {mode} is neither position nor timing")

    # Setup timing at SS is read in both modes for the log, and groups and
    # places the copies in timing mode
    timer = Timer(session)
    timer.views()
    block = session.read(database)
    timer.constrain(block)
    timer.update()
    slack_before = timer.summary()
    replicator = Replicator(session, block, timer if mode == "timing" else None)

    # Passes until no flop that may be copied is over the limit
    kept = {}
    before = None
    for index in range(PASS_LIMIT):
        if index > 0 and mode == "timing":
            timer.update()
        trees = survey(block)
        counts = {name: tree.load_count() for name, (_, tree) in trees.items() if tree is not None}
        if before is None:
            before = counts
        over = [name for name in trees if trees[name][1] is None or counts[name] > LOAD_LIMIT]
        work = []
        for name in over:
            flop, tree = trees[name]
            if tree is None:
                kept[name] = "more than one output"
            elif SYNCHRONIZER.search(plain(name)):
                kept[name] = "synchronizer stage"
            elif tree.clocked:
                kept[name] = "drives a clock pin"
            elif name in replicator.uncopied and counts[name] <= FANOUT_LIMIT:
                kept[name] = f"loads in copied data logic, within {FANOUT_LIMIT}"
            else:
                work.append(name)
        if not work:
            break

        # Data logic of every flop copied so far or now
        copied = [trees[name][0] for name in work] + \
                 [block.findInst(name) for name in replicator.first_loads if name not in work]
        cone = data_cone([flop for flop in copied if flop is not None])

        # Required times and data sources are all read before the first edit
        # of the pass, so that no figure rests on a half-rebuilt netlist
        sources = {}
        if mode == "timing":
            for name in work:
                flop, tree = trees[name]
                for leaf in tree.leaves:
                    if leaf.counted:
                        leaf.required = timer.required(leaf.terminal)
                source = Source(timer, flop)
                sources[name] = source if source.valid else None

        pairs = []
        for name in work:
            pairs += replicator.replicate(*trees[name], cone, sources.get(name))

        # Inputs join only after every tree of the pass is rebuilt, because a
        # data net of one flop may be an old net of another flop's tree
        replicator.connect_inputs(pairs)
        print(f"replicate.py: pass {index + 1}: {len(work)} flops over {LOAD_LIMIT} loads, {len(pairs)} copies added")

    trees = survey(block)
    after = {name: tree.load_count() for name, (_, tree) in trees.items() if tree is not None}
    left = sorted(name for name, count in after.items() if count > LOAD_LIMIT)

    # Register groups
    members = collections.Counter(replicator.group.values())
    for original in sorted(replicator.first_loads, key=lambda name: -replicator.first_loads[name]):
        print(f"replicate.py: {plain(original)} {replicator.first_loads[original]} loads -> "
              f"{members[original] + 1} copies")
    for name in replicator.uncopied:
        kept.setdefault(name, f"loads in copied data logic, within {FANOUT_LIMIT}")
    for name in left:
        reason = kept.get(name, f"still over after {PASS_LIMIT} passes")
        print(f"replicate.py: {plain(name)} kept at {after[name]} loads ({reason})")

    # Supplies of the new cells
    session.tcl("global_connect")

    # Copies off their group centre, with the estimated slacks of the model
    if replicator.moved:
        distances = [entry[0] for entry in replicator.moved if entry[0] > 0]
        average = sum(distances) / len(distances) if distances else 0.0
        print(f"replicate.py: timing mode: {len(distances)} of {len(replicator.moved)} timed copies moved from "
              f"the group centre towards the data source, {average:.1f} um on average, "
              f"{max(distances, default=0.0):.1f} um at most; estimated worst data slack "
              f"{min(entry[1] for entry in replicator.moved):.1f} ps, worst load slack "
              f"{min(entry[2] for entry in replicator.moved):.1f} ps")

    # Fanout and setup at SS on placement parasitics, before electrical repair
    timer.update()
    slack_after = timer.summary()
    worst_before = max(before, key=before.get)
    worst_after = max(after, key=after.get)
    print(f"replicate.py: worst fanout {before[worst_before]} loads ({plain(worst_before)}) before, "
          f"{after[worst_after]} ({plain(worst_after)}) after")
    print(f"replicate.py: SS setup before copies: worst {slack_before[0]:.1f} ps, total {slack_before[1]:.1f} ps; "
          f"after copies, unrepaired: worst {slack_after[0]:.1f} ps, total {slack_after[1]:.1f} ps")

    over_before = sum(1 for count in before.values() if count > LOAD_LIMIT)
    print(f"replicate.py: {over_before} flops over {LOAD_LIMIT} loads before, {len(left)} after, "
          f"{len(replicator.first_loads)} registers copied, {replicator.clone_total} copies and "
          f"{replicator.inverter_total} inverters added, {replicator.held_total} loads held on originals, "
          f"{len(replicator.uncopied)} registers left uncopied, {mode} mode, "
          f"{time.time() - started:.0f} s")

    session.write(database)


if __name__ == "__main__":
    main()
