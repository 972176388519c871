#!/usr/bin/env python3
# Curve scale patch from the frozen netlist
#
# Usage: derive_patch.py NETLIST PATCH_TCL LIBERTY...
#
# The frozen netlist keeps no names inside the occlusion lookups, so the nets
# that the patch joins are found by their function. Each lookup is simulated
# from its flow registers with random flows, and every net is compared with
# the bits of the L1 magnitude m. The patch then feeds the unchanged index
# logic with the bits of m << curve_scale, and is checked by simulation at
# every scale before it is written.

import collections
import itertools
import gzip
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SUFFIX = "_ASAP7_75t_L"


def log(text):
    print("derive_patch: " + text, flush=True)


# Read the cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            functions = {}
            inputs = []
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                rest = body[pin.end():]
                head = rest[:rest.find("timing")] if "timing" in rest else rest[:2000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
                function = re.search(r'function\s*:\s*"([^"]+)"', head)
                if direction and direction.group(1) == "output" and function:
                    functions[pin.group(1)] = function.group(1)
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[match.group(1)] = (functions, inputs)
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)
    return eval("lambda v: " + expression)


# Read the netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((master, name.lstrip("\\"), pins))
    return instances


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.by_name = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for index, (master, name, pins) in enumerate(instances):
            self.by_name[name] = index
            functions, _ = cells.get(master, ({}, []))
            for pin, net in pins.items():
                if pin in functions:
                    self.driver[net] = (index, pin)
                elif net:
                    self.loads[net].append((index, pin))
        self.compiled = {}

    def register_output(self, name):
        index = self.by_name.get(name)
        if index is None:
            raise SystemExit("derive_patch: no register " + name)
        return self.instances[index][2]["QN"]

    def evaluate(self, value, stop=()):
        # Propagate through every combinational cell whose known inputs allow it
        evaluated = set()
        pending = collections.deque()
        for net in list(value):
            pending.extend(self.loads[net])
        while pending:
            index, _ = pending.popleft()
            if index in evaluated:
                continue
            master, name, pins = self.instances[index]
            functions, inputs = self.cells.get(master, ({}, []))
            if not functions or master.startswith(("SDF", "DFF", "ICG", "fakeram")) or name in stop:
                continue
            nets = [pins.get(pin) for pin in inputs if pins.get(pin)]
            if not all(net in value for net in nets):
                continue
            evaluated.add(index)
            variables = {pin: value[pins[pin]] for pin in inputs if pins.get(pin)}
            for pin, function in functions.items():
                if not pins.get(pin):
                    continue
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(function)
                value[pins[pin]] = self.compiled[key](variables) & MASK
                pending.extend(self.loads[pins[pin]])
        return evaluated


def pack(bits):
    word = 0
    for number, bit in enumerate(bits):
        if bit:
            word |= 1 << number
    return word


def signed(word):
    return word - 65536 if word >= 32768 else word


# Patch under construction
class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = []
        self.moves = []
        self.count = 0

    def cell(self, group, master, pins, output="Y"):
        self.count += 1
        name = "eco_curve_scale_%s_%d" % (group, self.count)
        net = name + "_" + output.lower()
        self.cells.append((name, master + SUFFIX, dict(pins, **{output: net})))
        return net

    def move(self, index, pin, net):
        self.moves.append((self.netlist.instances[index][1], pin, net))


# A literal is a net and whether it holds the complement of the signal
class Lookup:
    def __init__(self, netlist, lane, side):
        self.netlist = netlist
        self.lane = lane
        self.side = side
        self.group = "lane%d_%s" % (lane, side)
        offset = 64 * lane + (0 if side == "left" else 32)
        generator = random.Random(1000 + 2 * lane + (side == "right"))
        flows_x = []
        flows_y = []
        for _ in range(PATTERNS):
            reach = 300 if generator.random() < 0.5 else 32768
            flows_x.append(generator.randrange(-reach, reach) & 0xFFFF)
            flows_y.append(generator.randrange(-reach, reach) & 0xFFFF)
        self.magnitudes = [abs(signed(x)) + abs(signed(y)) for x, y in zip(flows_x, flows_y)]
        self.inputs = {}
        for bit in range(16):
            for component, flows in ((0, flows_x), (16, flows_y)):
                name = "ingress.group_flow[%d]$_DFFE_PP_" % (offset + component + bit)
                net = netlist.register_output(name)
                self.inputs[net] = ~pack([(flow >> bit) & 1 for flow in flows]) & MASK
        self.value = dict(self.inputs)
        self.cone = netlist.evaluate(self.value)
        self.bit = {k: pack([(m >> k) & 1 for m in self.magnitudes]) for k in range(17)}
        self.saturated = pack([(m >> 9) != 0 for m in self.magnitudes])
        self.index = [min(m >> 5, 15) for m in self.magnitudes]
        log("%s: %d cells in the magnitude and index cone" % (self.group, len(self.cone)))

    def matches(self, target, care=MASK):
        found = []
        for net, word in self.value.items():
            if (word ^ target) & care == 0:
                found.append((net, False))
            elif (word ^ ~target) & care == 0:
                found.append((net, True))
        return found

    # Find the index logic: nets that the curve index alone decides
    def index_logic(self):
        groups = collections.defaultdict(list)
        for pattern, index in enumerate(self.index):
            groups[index].append(pattern)
        if len(groups) != 16:
            raise SystemExit("derive_patch: %s: the flows reach %d of 16 indexes" % (self.group, len(groups)))
        decided = {}
        for net, word in self.value.items():
            table = []
            for index in range(16):
                bits = {(word >> pattern) & 1 for pattern in groups[index]}
                if len(bits) > 1:
                    break
                table.append(bits.pop())
            else:
                decided[net] = tuple(table)
        return decided

    def classify(self):
        decided = self.index_logic()
        # Bits 5 to 8 matter only below saturation, and saturation only where
        # bits 5 to 8 are not all set, since the index is 15 either way.
        below = ~self.saturated & MASK
        full = self.bit[5] & self.bit[6] & self.bit[7] & self.bit[8]
        # Some saturation inputs are decided only below index 15, where another
        # input of the index logic covers the rest. The simulation at the end
        # shows whether the patch still holds.
        classes = {"m5": (self.bit[5], below), "m6": (self.bit[6], below), "m7": (self.bit[7], below),
                   "m8": (self.bit[8], below), "sat9": (self.saturated, ~full & MASK),
                   "sat9 ": (self.saturated, ~(self.saturated | full) & MASK)}
        # Cut: the inputs of the index logic that the index does not decide
        cut = {}
        for net in decided:
            if net not in self.netlist.driver:
                continue
            index, _ = self.netlist.driver[net]
            master, _, pins = self.netlist.instances[index]
            for pin in self.netlist.cells[master][1]:
                source = pins.get(pin)
                if source and source not in decided:
                    cut[source] = None
        for net in cut:
            word = self.value.get(net)
            for name, (target, care) in classes.items():
                if word is not None and (word ^ target) & care == 0:
                    cut[net] = (name.strip(), False)
                elif word is not None and (word ^ ~target) & care == 0:
                    cut[net] = (name.strip(), True)
                if cut[net]:
                    break
        # Rebuild from the scaled index each index net whose driver reads an
        # adder net that is no magnitude bit
        rebuilt = {}
        for net in decided:
            if net not in self.netlist.driver:
                continue
            index, _ = self.netlist.driver[net]
            master, _, pins = self.netlist.instances[index]
            if any(pins.get(pin) in cut and cut[pins.get(pin)] is None for pin in self.netlist.cells[master][1]):
                rebuilt[net] = decided[net]
        for net in sorted(rebuilt):
            log("%s: index net %s rebuilt from the scaled index" % (self.group, net))
        # Roots: walk back through inverters and buffers within a class
        roots = {}
        for net, found in cut.items():
            if found is None:
                continue
            name, inverted = found
            while net in self.netlist.driver:
                index, _ = self.netlist.driver[net]
                master, _, pins = self.netlist.instances[index]
                if not master.startswith(("INV", "BUF")) or pins.get("A") not in self.value:
                    break
                source = pins["A"]
                target, care = classes[name]
                word = self.value[source]
                if (word ^ target) & care == 0:
                    net, inverted = source, False
                elif (word ^ ~target) & care == 0:
                    net, inverted = source, True
                else:
                    break
            roots[net] = (name.strip(), inverted)
        self.decided = decided
        self.cut = cut
        self.roots = roots
        self.rebuilt = rebuilt
        for net, (name, inverted) in sorted(roots.items(), key=lambda item: item[1]):
            log("%s: %s%s on %s" % (self.group, "~" if inverted else "", name, net))

    # Find m2, m3 and m4 as sums of nets in the adder
    def low_bits(self):
        nets = [net for net in self.value if net not in self.decided]
        words = [self.value[net] for net in nets]
        pairs = {}
        for first in range(len(nets)):
            for second in range(first + 1, len(nets)):
                pairs.setdefault(words[first] ^ words[second], (nets[first], nets[second]))

        def triples(target):
            found = []
            for net, word in zip(nets, words):
                for flip in (False, True):
                    rest = (word ^ target ^ (MASK if flip else 0)) & MASK
                    if rest in pairs and net not in pairs[rest]:
                        found.append(((net,) + pairs[rest], flip))
            return found

        sums = {}
        for bit in (2, 4):
            found = triples(self.bit[bit])
            if not found:
                raise SystemExit("derive_patch: %s: m%d is no sum of three nets" % (self.group, bit))
            sums[bit] = found[0]
        # m3 adds the carry of m2's three terms to two more nets
        found = None
        for terms, _ in triples(self.bit[2]):
            values = [self.value[net] for net in terms]
            carry = (values[0] & values[1]) | (values[0] & values[2]) | (values[1] & values[2])
            for flip in (False, True):
                rest = (carry ^ self.bit[3] ^ (MASK if flip else 0)) & MASK
                if rest in pairs:
                    found = (pairs[rest], flip)
                    sums[2] = (terms, (self.value[terms[0]] ^ self.value[terms[1]] ^ self.value[terms[2]]) != self.bit[2])
                    break
            if found:
                break
        if not found:
            raise SystemExit("derive_patch: %s: m3 is no sum of m2's carry and two nets" % self.group)
        sums[3] = found
        self.sums = sums
        log("%s: m2 and m4 from three adder nets each, m3 from m2's carry and two more" % self.group)

    # Build the scaled bits and move the index logic onto them
    def build(self, patch, decode):
        group = self.group
        inverters = {}

        def positive(net, inverted):
            if not inverted:
                return net
            if net not in inverters:
                inverters[net] = patch.cell(group, "INVx1", {"A": net})
            return inverters[net]

        def xor(first, second, flip):
            return patch.cell(group, "XNOR2x1" if flip else "XOR2x1", {"A": first, "B": second})

        terms, flip = self.sums[2]
        m2 = xor(xor(terms[0], terms[1], False), terms[2], flip)
        carry = patch.cell(group, "MAJx2", {"A": terms[0], "B": terms[1], "C": terms[2]})
        (first, second), flip = self.sums[3]
        m3 = xor(xor(first, second, False), carry, flip)
        terms, flip = self.sums[4]
        m4 = xor(xor(terms[0], terms[1], False), terms[2], flip)

        # Take each input from its first root, the exact one where there is one
        root = {}
        for net, (name, inverted) in self.roots.items():
            root.setdefault(name, (net, inverted))
        for name in ("m5", "m6", "m7", "m8", "sat9"):
            if name not in root:
                raise SystemExit("derive_patch: %s: the index logic does not read %s" % (group, name))
        bits = {2: m2, 3: m3, 4: m4}
        for bit in (5, 6, 7, 8):
            bits[bit] = positive(*root["m%d" % bit])
        saturated = positive(*root["sat9"])

        # Select bit k - s for each scaled bit k
        selected = {}
        outputs = {}

        # Pass the two upper bits of each select, and the saturation of the
        # frozen logic, through one gate, since they come last from the adder.
        # A root that holds a bit inverted takes an AOI221, a plain one a NAND
        # of two AOI22s.
        def scaled(name, inverted):
            if (name, inverted) in outputs:
                return outputs[name, inverted]
            if name == "sat9":
                if "spill" not in selected:
                    selected["spill"] = patch.cell(group, "AO22x1", {
                        "A1": decode["t2"], "A2": bits[7], "B1": decode["t3"], "B2": bits[6]})
                outputs[name, inverted] = patch.cell(group, "AOI211x1" if inverted else "AO211x2", {
                    "A1": decode["t1"], "A2": bits[8], "B": saturated, "C": selected["spill"]})
                return outputs[name, inverted]
            bit = int(name[1:])
            if inverted:
                if ("lower", bit) not in selected:
                    selected["lower", bit] = patch.cell(group, "AO22x1", {
                        "A1": decode["d2"], "A2": bits[bit - 2], "B1": decode["d3"], "B2": bits[bit - 3]})
                outputs[name, inverted] = patch.cell(group, "AOI221x1", {
                    "A1": decode["d0"], "A2": bits[bit], "B1": decode["d1"], "B2": bits[bit - 1],
                    "C": selected["lower", bit]})
                return outputs[name, inverted]
            outputs[name, inverted] = patch.cell(group, "NAND2x2", {
                "A": patch.cell(group, "AOI22x1", {"A1": decode["d0"], "A2": bits[bit], "B1": decode["d1"], "B2": bits[bit - 1]}),
                "B": patch.cell(group, "AOI22x1", {"A1": decode["d2"], "A2": bits[bit - 2], "B1": decode["d3"], "B2": bits[bit - 3]})})
            return outputs[name, inverted]

        replaced = {net: scaled(*key) for net, key in sorted(self.roots.items(), key=lambda item: item[1])}

        # Rebuild the other index nets from index bits m | sat after the shift
        literals = {}

        def literal(bit, inverted):
            if (bit, inverted) not in literals:
                literals[bit, inverted] = patch.cell(group, "NOR2x1" if inverted else "OR2x2",
                                                     {"A": scaled("m%d" % (bit + 5), False), "B": scaled("sat9", False)})
            return literals[bit, inverted]

        rebuilt = {}
        for net, table in sorted(self.rebuilt.items()):
            master, inputs = map_table(table)
            if master is None:
                rebuilt[net] = literal(*inputs[0])
            else:
                rebuilt[net] = patch.cell(group, master, {pin: literal(*item) for pin, item in
                                                          zip(("A", "B", "C", "D"), inputs)})
        for net, new in rebuilt.items():
            for index, pin in self.netlist.loads[net]:
                patch.move(index, pin, new)
        self.carried = rebuilt

        # Move the index side of each root onto its replacement
        chain = set(self.cut) | set(self.roots)
        for net, new in replaced.items():
            for index, pin in self.netlist.loads[net]:
                master, name, pins = self.netlist.instances[index]
                outputs = [pins.get(output) for output in self.netlist.cells[master][0]]
                through = master.startswith(("INV", "BUF")) and any(output in chain for output in outputs)
                if any(output in self.rebuilt for output in outputs):
                    continue
                if through or any(output in self.decided for output in outputs):
                    patch.move(index, pin, new)
        self.replaced = replaced

    # Simulate the patched cone at each scale against the specification
    def check(self, patch, first):
        moved = {(instance, pin): net for instance, pin, net in patch.moves}
        items = [(master, pins) for _, master, pins in patch.cells[first:]]
        for index in self.cone:
            master, name, pins = self.netlist.instances[index]
            items.append((master, {pin: moved.get((name, pin), net) for pin, net in pins.items()}))
        for scale in range(4):
            value = dict(self.inputs)
            value.update(decode_values(scale))
            settle(self.netlist, items, value)
            expected = [min(m >> (5 - scale), 15) for m in self.magnitudes]
            for net, table in self.decided.items():
                if value.get(self.carried.get(net, net)) != pack([table[index] for index in expected]):
                    raise SystemExit("derive_patch: %s: index net %s is wrong at scale %d" % (self.group, net, scale))
        log("%s: every index net follows min(m >> (5 - scale), 15) at scales 0 to 3" % self.group)


def map_table(table):
    # One cell of index literals for a table over the index 0 to 15
    for count in (1, 2, 3, 4):
        for bits in itertools.combinations(range(4), count):
            for signs in itertools.product((False, True), repeat=count):
                terms = [[((index >> bit) & 1) ^ sign for bit, sign in zip(bits, signs)] for index in range(16)]
                inputs = list(zip(bits, signs))
                conjunction = tuple(int(all(term)) for term in terms)
                disjunction = tuple(int(any(term)) for term in terms)
                if count == 1 and conjunction == table:
                    return None, inputs
                if count > 1 and conjunction == table:
                    return "AND%dx%d" % (count, 2 if count == 2 else 1), inputs
                if count > 1 and disjunction == table:
                    return "OR%dx%d" % (count, 2 if count == 2 else 1), inputs
    raise SystemExit("derive_patch: no single cell gives index table %s" % "".join(map(str, table)))


def decode_values(scale):
    words = {}
    for number in range(4):
        words["decode_d%d" % number] = MASK if number == scale else 0
    for level in (1, 2, 3):
        words["decode_t%d" % level] = MASK if scale >= level else 0
    return words


def settle(netlist, items, value):
    # Evaluate every item whose inputs are known, until none is left
    pending = list(items)
    while pending:
        left = []
        for master, pins in pending:
            functions, inputs = netlist.cells[master]
            sources = {pin: pins[pin] for pin in inputs if pins.get(pin)}
            if not all(net in value for net in sources.values()):
                left.append((master, pins))
                continue
            for pin, function in functions.items():
                key = (master, pin)
                if key not in netlist.compiled:
                    netlist.compiled[key] = compile_function(function)
                value[pins[pin]] = netlist.compiled[key]({p: value[n] for p, n in sources.items()}) & MASK
        if len(left) == len(pending):
            raise SystemExit("derive_patch: %d cells of the patched cone cannot be evaluated" % len(left))
        pending = left


def fan_in(netlist, register, pin, depth):
    # Cells within depth levels ahead of a register pin
    found = set()
    nets = [netlist.instances[netlist.by_name[register]][2][pin]]
    for _ in range(depth):
        sources = []
        for net in nets:
            if net in netlist.driver:
                index, _ = netlist.driver[net]
                found.add(index)
                master, _, pins = netlist.instances[index]
                sources.extend(pins[name] for name in netlist.cells[master][1] if pins.get(name))
        nets = sources
    return found


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: derive_patch.py NETLIST PATCH_TCL LIBERTY...")
    netlist_path, patch_path, liberty = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = read_liberty(liberty)
    log("read %d cells from %d libraries" % (len(cells), len(liberty)))
    netlist = Netlist(read_netlist(netlist_path), cells)
    log("read %d instances from %s" % (len(netlist.instances), netlist_path))
    lanes = len({name for name in netlist.by_name if re.match(r"lanes\[\d+\]\.occlusion\.curve_left_g1\[0\]", name)})
    if lanes not in (3, 4):
        raise SystemExit("derive_patch: found %d lanes" % lanes)
    patch = Patch(netlist)

    # Register the scale from beat bits 39 and 40
    # Each bit copies the head select of bit 38, whose entries feed col_offset.
    scale_outputs = {}
    for bit in (39, 40):
        entries = [netlist.register_output("ingress.skid[%d].beat[%d]$_DFF_P_" % (slot, bit))
                   for slot in range(3 if lanes == 3 else 2)]
        model = [netlist.register_output("ingress.skid[%d].beat[38]$_DFF_P_" % slot) for slot in range(len(entries))]
        common = set.intersection(*[{index for index, _ in netlist.loads[net]} for net in model])
        common &= fan_in(netlist, "strip_config.col_offset[6]$_DFFE_PP_", "D", 4)
        if len(common) != 1:
            raise SystemExit("derive_patch: bit 38 has %d head selects, not one" % len(common))
        master, _, pins = netlist.instances[common.pop()]
        copied = {pin: entries[model.index(net)] if net in model else net for pin, net in pins.items()
                  if pin not in netlist.cells[master][0]}
        output = list(netlist.cells[master][0])[0]
        beat = patch.cell("config", master[:-len(SUFFIX)], copied, output)
        if netlist.cells[master][0][output].strip().startswith("(") and master.startswith("OA"):
            beat = patch.cell("config", "INVx1", {"A": beat})
        flop = "strip_config.curve_scale[%d]$_DFF_P_" % (bit - 39)
        output = "strip_config.curve_scale_n[%d]" % (bit - 39)
        patch.cells.append((flop, "SDFHx1" + SUFFIX, {"D": beat, "QN": output}))
        scale_outputs[bit - 39] = output
    log("curve_scale registers take beat bits 39 and 40 through copies of bit 38's head select")

    # Decode the scale once a lane
    # The scale and its decodes change only between strips, and the layout
    # script places the lookups' cells without regard to them.
    scale = [patch.cell("config", "INVx1", {"A": scale_outputs[bit]}) for bit in (0, 1)]
    decodes = {}
    for lane in range(lanes):
        group = "lane%d_decode" % lane
        decodes[lane] = {
            "d0": patch.cell(group, "AND2x2", {"A": scale_outputs[0], "B": scale_outputs[1]}),
            "d1": patch.cell(group, "AND2x2", {"A": scale[0], "B": scale_outputs[1]}),
            "d2": patch.cell(group, "AND2x2", {"A": scale_outputs[0], "B": scale[1]}),
            "d3": patch.cell(group, "AND2x2", {"A": scale[0], "B": scale[1]}),
            "t1": patch.cell(group, "NAND2x1", {"A": scale_outputs[0], "B": scale_outputs[1]}),
        }
        decodes[lane]["t2"] = scale[1]
        decodes[lane]["t3"] = decodes[lane]["d3"]
    static = sorted(set(scale) | set(scale_outputs.values()) | {net for lane in decodes.values() for net in lane.values()})

    # Patch each lookup
    cones = set()
    for lane in range(lanes):
        for side in ("left", "right"):
            lookup = Lookup(netlist, lane, side)
            lookup.classify()
            lookup.low_bits()
            start = len(patch.cells)
            probe = {name: "decode_" + name for name in decodes[lane]}
            lookup.build(patch, probe)
            lookup.check(patch, start)
            cones |= lookup.cone
            # Join the real decode nets once the check has passed
            for number in range(start, len(patch.cells)):
                name, master, pins = patch.cells[number]
                patch.cells[number] = (name, master, {pin: decodes[lane][net[7:]] if net.startswith("decode_") else net
                                                      for pin, net in pins.items()})
            log("%s: %d cells" % (lookup.group, len(patch.cells) - start))

    # Remove the cells that no longer drive anything
    moved = {(instance, pin) for instance, pin, _ in patch.moves}
    remaining = collections.Counter()
    for net, loads in netlist.loads.items():
        remaining[net] = sum(1 for index, pin in loads if (netlist.instances[index][1], pin) not in moved)
    for _, master, pins in patch.cells:
        for pin in netlist.cells[master][1]:
            if pins.get(pin):
                remaining[pins[pin]] += 1
    removed = []
    candidates = set(cones)
    while True:
        dead = [index for index in candidates if all(remaining[net] == 0 for pin, net in
                netlist.instances[index][2].items() if pin in netlist.cells[netlist.instances[index][0]][0])]
        if not dead:
            break
        for index in dead:
            candidates.discard(index)
            master, name, pins = netlist.instances[index]
            removed.append(name)
            for pin in netlist.cells[master][1]:
                if pins.get(pin) and (name, pin) not in moved:
                    remaining[pins[pin]] -= 1
    log("%d cells of the frozen netlist drive nothing after the patch: %s" % (len(removed), " ".join(removed)))

    # Write the patch as Tcl data
    with open(patch_path, "w") as handle:
        handle.write("# Curve scale patch, written by eco/derive_patch.py from the frozen netlist\n")
        handle.write("set eco_cells {\n")
        for name, master, pins in patch.cells:
            handle.write("  {%s %s {%s}}\n" % (name, master, " ".join("%s %s" % item for item in sorted(pins.items()))))
        handle.write("}\n")
        handle.write("set eco_removed {\n")
        for name in removed:
            handle.write("  {%s}\n" % name)
        handle.write("}\n")
        handle.write("set eco_static_nets {\n")
        for net in static:
            handle.write("  {%s}\n" % net)
        handle.write("}\n")
        handle.write("set eco_moves {\n")
        for instance, pin, net in patch.moves:
            handle.write("  {{%s} %s %s}\n" % (instance, pin, net))
        handle.write("}\n")
    log("wrote %d cells and %d moved pins to %s" % (len(patch.cells), len(patch.moves), patch_path))


if __name__ == "__main__":
    main()
