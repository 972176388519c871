#!/usr/bin/env python3
# View select patch onto spare cells
#
# Usage: derive.py BASE_NETLIST BASE_DEF PATCHED_NETLIST PATCH_TCL LIBERTY...
#
# The patched netlist is a synthesis of the doubly patched RTL. Both
# netlists are simulated from the same random register, port and macro
# values, so every register whose next value changes is found with the
# select values that change it. A register that the select clears or sets
# is patched at its D pin. A register whose new value is no such constant
# is explained by one register ahead of it whose output the select forces,
# and is patched at that output. The gates come from the nearest free spare
# cells, and the patch is simulated again before it is written.

import collections
import importlib.util
import math
import pathlib
import random
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
loader = importlib.util.spec_from_file_location("derive_patch", HERE.parent / "derive_patch.py")
common = importlib.util.module_from_spec(loader)
loader.loader.exec_module(common)

MASK = common.MASK
SUFFIX = common.SUFFIX
SPARE_MASTERS = {"INV": "INVx1", "NOR2": "NOR2x1", "NAND2": "NAND2x1", "BUF": "BUFx4f"}
SELECT_WIDTH = 2


def log(text):
    print("derive: " + text, flush=True)


def register_key(name):
    return re.sub(r"\$_\w+$", "", name)


def is_register(master):
    return master.startswith(("SDF", "DFF"))


# Read the placement of every cell
def read_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


class Design:
    def __init__(self, path, cells):
        self.netlist = common.Netlist(common.read_netlist(path), cells)
        self.registers = {}
        self.macros = {}
        self.constants = {}
        for index, (master, name, pins) in enumerate(self.netlist.instances):
            if is_register(master):
                self.registers[register_key(name)] = index
            elif master.startswith("fakeram"):
                self.macros[name] = self.outputs(pins.get("rd_out", ""))
            elif master.startswith("TIE"):
                output = list(cells[master][0])[0]
                if pins.get(output):
                    self.constants[pins[output]] = 0 if master.startswith("TIELO") else MASK
        self.driven = set(self.netlist.driver)
        log("%s: %d cells, %d registers" % (path, len(self.netlist.instances), len(self.registers)))

    # Split a bus connection into its bits, least significant first
    @staticmethod
    def outputs(connection):
        nets = [net.strip() for net in connection.strip().lstrip("{").rstrip("}").split(",") if net.strip()]
        return list(reversed(nets))

    def pin(self, key, pin):
        return self.netlist.instances[self.registers[key]][2].get(pin)

    # Simulate from register outputs, ports and macro outputs
    def simulate(self, words, selects=None):
        value = dict(self.constants)
        for key, index in self.registers.items():
            master, name, pins = self.netlist.instances[index]
            if selects is not None and key in selects:
                word = MASK if selects[key] else 0
            elif key in words:
                word = words[key]
            else:
                continue
            value[pins["QN"]] = ~word & MASK
        for name, nets in self.macros.items():
            for bit, net in enumerate(nets):
                value[net] = words[("macro", name, bit)]
        for net in self.netlist.loads:
            if net not in self.driven and net not in value and not net.startswith("1'b"):
                value[net] = words.get(("port", net), 0)
        for net in list(self.netlist.loads):
            if net in ("1'b0", "1'h0"):
                value[net] = 0
            elif net in ("1'b1", "1'h1"):
                value[net] = MASK
        self.netlist.evaluate(value)
        return value


# Parse a Liberty function into nested tuples
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+&|^']", text.replace(" ", ""))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def expression():
        terms = [product()]
        while peek() in ("+", "|", "^"):
            operator = take()
            if operator == "^":
                left = terms.pop()
                terms.append(("xor", [left, product()]))
            else:
                terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    return expression()


# Minimize a function of a few inputs as a sum of products
# Prime implicants by the Quine-McCluskey method, then a greedy cover.
def minimize(minterms, width):
    if not minterms:
        return []
    terms = {(minterm, 0) for minterm in minterms}
    primes = set()
    while terms:
        merged = set()
        used = set()
        ordered = sorted(terms)
        for first in ordered:
            for second in ordered:
                if first[1] != second[1] or first >= second:
                    continue
                difference = first[0] ^ second[0]
                if difference and difference & (difference - 1) == 0 and not difference & first[1]:
                    merged.add((first[0] & ~difference, first[1] | difference))
                    used.update((first, second))
        primes |= terms - used
        terms = merged
    left = set(minterms)
    cover = []
    while left:
        best = max(sorted(primes), key=lambda prime: sum(1 for minterm in left if minterm & ~prime[1] == prime[0]))
        cover.append(best)
        left = {minterm for minterm in left if minterm & ~best[1] != best[0]}
    return cover


# Factor a cell function over its distinct inputs
# The library gives some functions fully expanded, so the truth table is
# minimized both as it stands and as its complement, and the form with fewer
# literals is taken.
def factor(function, pins):
    width = len(pins)
    rows = 1 << width
    variables = {pin: sum(1 << row for row in range(rows) if (row >> index) & 1) for index, pin in enumerate(pins)}
    table = common.compile_function(function)(variables) & ((1 << rows) - 1)
    ones = [row for row in range(rows) if (table >> row) & 1]
    zeros = [row for row in range(rows) if not (table >> row) & 1]

    def form(cover):
        products = []
        for value, free in cover:
            literals = [("pin", pin) if (value >> index) & 1 else ("not", ("pin", pin))
                        for index, pin in enumerate(pins) if not (free >> index) & 1]
            products.append(literals[0] if len(literals) == 1 else ("and", literals))
        return products[0] if len(products) == 1 else ("or", products)

    direct = minimize(ones, width)
    inverse = minimize(zeros, width)
    size = lambda cover: sum(width - bin(free).count("1") for _, free in cover)
    if size(inverse) < size(direct):
        return ("not", form(inverse))
    return form(direct)


def main():
    if len(sys.argv) < 6:
        raise SystemExit("usage: derive.py BASE_NETLIST BASE_DEF PATCHED_NETLIST PATCH_TCL LIBERTY...")
    base_path, def_path, patched_path, patch_path, liberty = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    cells = common.read_liberty(liberty)
    base = Design(base_path, cells)
    patched = Design(patched_path, cells)
    places = read_places(def_path)

    # Match the registers
    spare = re.compile(r"^spare_")
    base_keys = {key for key in base.registers if not spare.match(key)}
    new = sorted(set(patched.registers) - base_keys)
    lost = sorted(base_keys - set(patched.registers))
    if lost:
        raise SystemExit("derive: registers of the base missing from the patched netlist: %s" % " ".join(lost[:10]))
    selects = [key for key in new if re.search(r"view_select\[\d\]$", key)]
    if sorted(new) != sorted(selects) or len(selects) != SELECT_WIDTH:
        raise SystemExit("derive: the patched netlist adds %s, not the %d view select registers" % (new, SELECT_WIDTH))
    selects.sort(key=lambda key: int(re.search(r"\[(\d)\]$", key).group(1)))
    log("new registers: %s" % " ".join(selects))

    # Draw the random sources
    generator = random.Random(1404)
    words = {}
    for key in sorted(base_keys):
        words[key] = generator.getrandbits(common.PATTERNS)
    for design in (base, patched):
        for name, nets in sorted(design.macros.items()):
            for bit in range(len(nets)):
                words.setdefault(("macro", name, bit), generator.getrandbits(common.PATTERNS))
        for net in sorted(design.netlist.loads):
            if net not in design.driven:
                words.setdefault(("port", net), generator.getrandbits(common.PATTERNS))

    # Simulate the base and the patched netlist at each select value
    base_value = base.simulate(words)
    patched_values = {}
    for select in range(1 << SELECT_WIDTH):
        patched_values[select] = patched.simulate(words, {key: (select >> bit) & 1 for bit, key in enumerate(selects)})

    def base_d(key):
        return base_value.get(base.pin(key, "D"))

    def patched_d(key, select):
        return patched_values[select].get(patched.pin(key, "D"))

    # Sort the changed registers
    changed = {}
    unknown = []
    for key in sorted(base_keys):
        old = base_d(key)
        if old is None or any(patched_d(key, select) is None for select in patched_values):
            unknown.append(key)
            continue
        kinds = {}
        for select in patched_values:
            now = patched_d(key, select)
            if now == old:
                continue
            kinds[select] = "zero" if now == 0 else "one" if now == MASK else "other"
        if kinds:
            changed[key] = kinds
    if unknown:
        raise SystemExit("derive: %d registers could not be simulated, such as %s" % (len(unknown), " ".join(unknown[:5])))
    if any(0 in kinds for kinds in changed.values()):
        raise SystemExit("derive: select value 0 changes %s" % [key for key, kinds in changed.items() if 0 in kinds][:5])
    log("%d registers change their next value" % len(changed))

    # Find the net that each new register loads
    by_word = {}
    for net, word in base_value.items():
        by_word.setdefault(word, net)
    for key in selects:
        word = patched_d(key, 0)
        if any(patched_d(key, select) != word for select in patched_values):
            raise SystemExit("derive: %s loads a value that the select itself changes" % key)

    # Explain the other changes by forced register outputs
    # Each candidate lies in the fan-in of a changed register. Forcing its
    # output must give every register that it reaches the patched value.
    netlist = base.netlist
    levels = {}

    def level(index):
        if index in levels:
            return levels[index]
        levels[index] = 0
        master, _, pins = netlist.instances[index]
        deepest = 0
        for pin in cells.get(master, ({}, []))[1]:
            net = pins.get(pin)
            if net in netlist.driver:
                source = netlist.driver[net][0]
                if not is_register(netlist.instances[source][0]):
                    deepest = max(deepest, level(source) + 1)
        levels[index] = deepest
        return deepest

    # The cells that form a register's own next value, its hold path among them
    def own_cone(key):
        found = set()
        front = [base.pin(key, "D")]
        while front:
            following = []
            for net in front:
                if net not in netlist.driver:
                    continue
                index = netlist.driver[net][0]
                master, _, pins = netlist.instances[index]
                if index in found or is_register(master):
                    continue
                found.add(index)
                following.extend(pins[pin] for pin in cells[master][1] if pins.get(pin))
            front = following
        return found

    def fanout(net, excluded=frozenset()):
        cone = set()
        registers = set()
        front = [net]
        while front:
            following = []
            for current in front:
                for index, pin in netlist.loads.get(current, []):
                    master, name, pins = netlist.instances[index]
                    if index in excluded:
                        continue
                    if is_register(master):
                        if pin == "D":
                            registers.add(register_key(name))
                    elif index not in cone and cells.get(master, ({}, []))[0]:
                        cone.add(index)
                        following.extend(pins[output] for output in cells[master][0] if pins.get(output))
            front = following
        return sorted(cone, key=level), registers

    def forced(net, word, cone):
        value = dict(base_value)
        value[net] = word
        for index in cone:
            master, name, pins = netlist.instances[index]
            functions, inputs = cells[master]
            variables = {pin: value[pins[pin]] for pin in inputs if pins.get(pin)}
            for pin, function in functions.items():
                if pins.get(pin):
                    key = (master, pin)
                    if key not in netlist.compiled:
                        netlist.compiled[key] = common.compile_function(function)
                    value[pins[pin]] = netlist.compiled[key](variables) & MASK
        return value

    def fan_in_registers(key, depth=12):
        found = set()
        nets = [base.pin(key, "D")]
        seen = set()
        for _ in range(depth):
            sources = []
            for net in nets:
                if net in seen or net not in netlist.driver:
                    continue
                seen.add(net)
                index = netlist.driver[net][0]
                master, name, pins = netlist.instances[index]
                if is_register(master):
                    found.add(register_key(name))
                    continue
                sources.extend(pins[pin] for pin in cells[master][1] if pins.get(pin))
            nets = sources
        return found

    forces = []
    others = sorted(key for key, kinds in changed.items() if "other" in kinds.values())
    explained = set()
    for key in others:
        if key in explained:
            continue
        found = None
        for candidate in sorted(fan_in_registers(key) - set(changed)):
            output = base.pin(candidate, "QN")
            cone, reached = fanout(output)
            reached.discard(candidate)
            for select, kind in changed[key].items():
                for constant in (0, 1):
                    value = forced(output, MASK if constant == 0 else 0, cone)
                    good = all(value.get(base.pin(register, "D")) == patched_d(register, select) for register in reached)
                    if good and key in reached:
                        found = (candidate, select, constant, reached)
                        break
                if found:
                    break
            if found:
                break
        if not found:
            log("candidates for %s: %s" % (key, " ".join(sorted(fan_in_registers(key) - set(changed)))))
            raise SystemExit("derive: no single forced register output explains %s" % key)
        candidate, select, constant, reached = found
        for register in reached:
            if changed.get(register, {}).get(select) is not None:
                explained.add(register)
        forces.append(("output", candidate, select, constant))
        log("%s forced to %d at select %d explains %d registers" % (candidate, constant, select, len(reached)))
    for key, kinds in sorted(changed.items()):
        rest = {select: kind for select, kind in kinds.items() if not (key in explained and kind == "other")}
        rest = {select: kind for select, kind in rest.items() if kind != "other"}
        for select, kind in sorted(rest.items()):
            forces.append(("next", key, select, 0 if kind == "zero" else 1))
    uncovered = [key for key, kinds in changed.items() if "other" in kinds.values() and key not in explained]
    if uncovered:
        raise SystemExit("derive: changes left unexplained at %s" % uncovered[:5])
    counts = collections.Counter((kind, select, constant) for kind, _, select, constant in forces)
    for (kind, select, constant), count in sorted(counts.items()):
        log("%d registers with their %s forced to %d at select %d" % (count, "output" if kind == "output" else "next value",
                                                                       constant, select))

    # Build the patch in spare kinds
    gates = []
    moves = []
    counter = collections.Counter()

    def gate(kind, inputs, place, name):
        counter[kind] += 1
        net = "view_select_%s_%d" % (name, len(gates) + 1)
        gates.append({"kind": kind, "inputs": inputs, "output": net, "place": place, "role": name})
        return net

    def place_of(instance):
        if instance not in places:
            raise SystemExit("derive: %s has no place in the base" % instance)
        return places[instance][1:]

    def instance_of(key):
        return base.netlist.instances[base.registers[key]][1]

    # Map a function onto spare kinds
    # A literal is a net and whether it holds the complement. Each node is
    # built in the polarity that its user needs, with NAND2 and NOR2 in a
    # chain, and an inverter is added only where a literal exists in the
    # other polarity.
    inverters = {}

    def literal(item, inverted, where):
        net, complement = item
        if complement == inverted:
            return net
        if net not in inverters:
            inverters[net] = gate("INV", [net], where, "source")
        return inverters[net]

    def build(node, inverted, inputs, where):
        kind = node[0]
        if kind == "pin":
            return literal(inputs[node[1]], inverted, where)
        if kind == "not":
            return build(node[1], not inverted, inputs, where)
        if kind == "xor":
            raise SystemExit("derive: an exclusive OR in a copied cone is not mapped")
        terms = []
        for term in node[1]:
            if term[0] == "pin" and any(other[0] == "pin" and inputs[other[1]] == inputs[term[1]] for other in terms):
                continue
            terms.append(term)
        return chain(kind, terms, inverted, inputs, where)

    def chain(kind, terms, inverted, inputs, where):
        if len(terms) == 1:
            return build(terms[0], inverted, inputs, where)
        head, last = terms[:-1], terms[-1]
        # AND: NAND2 gives the complement, NOR2 of complements the value
        # OR: NOR2 gives the complement, NAND2 of complements the value
        if inverted:
            two = "NAND2" if kind == "and" else "NOR2"
            return gate(two, [chain(kind, head, False, inputs, where), build(last, False, inputs, where)], where, "source")
        two = "NOR2" if kind == "and" else "NAND2"
        return gate(two, [chain(kind, head, True, inputs, where), build(last, True, inputs, where)], where, "source")

    # Copy the part of a cone that the base lacks
    # The cone is cut at every net whose value some net of the base carries,
    # in either polarity.
    patched_netlist = patched.netlist

    def source(net, where, depth=0):
        word = patched_values[0].get(net)
        if word is None:
            raise SystemExit("derive: %s has no simulated value" % net)
        if word in by_word and word not in (0, MASK):
            return (by_word[word], False)
        if (~word & MASK) in by_word and word not in (0, MASK):
            return (by_word[~word & MASK], True)
        if net not in patched_netlist.driver or depth > 6:
            raise SystemExit("derive: no net of the base carries %s, and its cone goes too deep" % net)
        index = patched_netlist.driver[net][0]
        master, name, pins = patched_netlist.instances[index]
        functions, inputs = cells[master]
        if len(functions) != 1:
            raise SystemExit("derive: %s of %s has %d outputs" % (name, master, len(functions)))
        mapped = {pin: source(pins[pin], where, depth + 1) for pin in inputs if pins.get(pin)}
        distinct = []
        renamed = {}
        for pin in inputs:
            if pin not in mapped:
                continue
            first = next((other for other in distinct if mapped[other] == mapped[pin]), None)
            if first is None:
                distinct.append(pin)
            renamed[pin] = first or pin
        text = re.sub(r"\b([A-Z]\w*)\b", lambda match: renamed.get(match.group(1), match.group(1)), list(functions.values())[0])
        tree = factor(text, distinct)
        log("copied %s (%s) from the patched netlist" % (name, master))
        if tree[0] == "not" and tree[1][0] == "pin":
            net, complement = mapped[tree[1][1]]
            return (net, not complement)
        return (build(tree, True, mapped, where), True)

    # Take the select registers from the spare flops nearest the configuration gate
    gate_place = place_of("strip_config.gate.gate")
    flops = sorted((name for name, (master, _, _) in places.items() if spare.match(name) and master.startswith("SDF")),
                   key=lambda name: math.dist(place_of(name), gate_place))
    register_cells = {}
    select_outputs = {}
    new_sources = {}
    for key, flop in zip(selects, flops):
        new_sources[key] = literal(source(patched.pin(key, "D"), place_of(flop)), False, place_of(flop))
        register_cells[key] = flop
        select_outputs[key] = "view_select_q_n_%s" % re.search(r"\[(\d)\]$", key).group(1)
        log("%s is spare flop %s" % (key, flop))

    # Decode each select value that a force needs
    # A buffer beside the decode drives the long net to the lanes, which a
    # NOR2x1 alone drove past the slew limit.
    decode_place = place_of(register_cells[selects[0]])
    inverted = {}

    def inverse(key):
        if key not in inverted:
            inverted[key] = gate("INV", [select_outputs[key]], decode_place, "decode")
        return inverted[key]

    decoded = {}
    for _, _, select, _ in forces:
        if select in decoded:
            continue
        # NOR2 of the outputs that must be 0: QN of a bit that is 1, Q of a bit that is 0
        terms = [select_outputs[selects[bit]] if (select >> bit) & 1 else inverse(selects[bit]) for bit in range(SELECT_WIDTH)]
        decoded[select] = gate("BUF", [gate("NOR2", terms, decode_place, "decode")], decode_place, "decode")

    # Buffer each decoded select once a lane
    def lane_of(key):
        match = re.match(r"lanes\[(\d+)\]", key)
        return int(match.group(1)) if match else -1

    users = collections.defaultdict(list)
    for kind, key, select, constant in forces:
        users[(select, lane_of(key))].append(key)
    buffered = {}
    for (select, lane), keys in sorted(users.items()):
        points = [place_of(instance_of(key)) for key in keys]
        centre = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        buffered[(select, lane)] = gate("BUF", [decoded[select]], centre, "select%d_lane%d" % (select, lane))

    # Force each register's next value or output
    for kind, key, select, constant in forces:
        instance = instance_of(key)
        where = place_of(instance)
        line = buffered[(select, lane_of(key))]
        if kind == "next":
            data = base.pin(key, "D")
            inverse_data = gate("INV", [data], where, "data")
            if constant == 0:
                result = gate("NOR2", [inverse_data, line], where, "data")
            else:
                result = gate("NAND2", [inverse_data, gate("INV", [line], where, "data")], where, "data")
            moves.append((instance, "D", result))
        else:
            output = base.pin(key, "QN")
            true_value = gate("INV", [output], where, "output")
            if constant == 1:
                result = gate("NOR2", [true_value, line], where, "output")
            else:
                result = gate("NAND2", [true_value, gate("INV", [line], where, "output")], where, "output")
            # Move every load but the scan link and the register's own hold path
            # The output's buffers and inverters are followed to the cells
            # that read it, and each such pin takes the forced value in its
            # own polarity. A buffer that then drives nothing is left in
            # place.
            excluded = own_cone(key)
            positive = []

            def forced_literal(inverted):
                if not inverted:
                    return result
                if not positive:
                    positive.append(gate("INV", [result], where, "output"))
                return positive[0]

            def walk(net, inverted):
                for index, pin in netlist.loads.get(net, []):
                    master, name, pins = netlist.instances[index]
                    if pin == "SI" or name.startswith("spare_"):
                        continue
                    if re.match(r"(BUF|HB|INV|CKINV)", master) and not is_register(master):
                        output_pin = list(cells[master][0])[0]
                        walk(pins[output_pin], inverted ^ master.startswith(("INV", "CKINV")))
                    elif index not in excluded:
                        moves.append((name, pin, forced_literal(inverted)))

            walk(output, False)
    log("%d gates: %s" % (len(gates), ", ".join("%d %s" % (count, kind) for kind, count in sorted(counter.items()))))
    roles = collections.Counter((item["role"], item["kind"]) for item in gates)
    log("by role: %s" % ", ".join("%s %s %d" % (role, kind, count) for (role, kind), count in sorted(roles.items())))

    # Check the patch by simulation at every select value
    # The patch gates are added to a copy of the base and the moved pins are
    # joined to their new nets, so the copy must give the patched netlist's
    # next value on every register.
    instances = [list(item) for item in netlist.instances]
    index_of = {name: index for index, (_, name, _) in enumerate(instances)}
    for instance, pin, net in moves:
        instances[index_of[instance]][2] = dict(instances[index_of[instance]][2], **{pin: net})
    for number, item in enumerate(gates):
        master = SPARE_MASTERS[item["kind"]] + SUFFIX
        pins = dict(zip(cells[master][1], item["inputs"]))
        pins[list(cells[master][0])[0]] = item["output"]
        instances.append((master, "check_%d" % number, pins))
    for key in selects:
        instances.append(("SDFHx1" + SUFFIX, key + "$_DFF_P_", {"D": new_sources[key], "QN": select_outputs[key]}))
    trial = common.Netlist([tuple(item) for item in instances], cells)
    trial_design = Design.__new__(Design)
    trial_design.netlist = trial
    trial_design.registers = {register_key(name): index for index, (master, name, _) in enumerate(trial.instances)
                              if is_register(master)}
    trial_design.macros = base.macros
    trial_design.constants = base.constants
    trial_design.driven = set(trial.driver)
    failures = 0
    for select in patched_values:
        value = trial_design.simulate(words, {key: (select >> bit) & 1 for bit, key in enumerate(selects)})
        for key in sorted(base_keys) + selects:
            pin = trial.instances[trial_design.registers[key]][2]["D"]
            if value.get(pin) != patched_d(key, select):
                failures += 1
                if failures <= 5:
                    log("FAIL %s differs from the patched netlist at select %d" % (key, select))
    if failures:
        raise SystemExit("derive: the patch gives %d wrong next values" % failures)
    log("the patched base equals the patched netlist on every register at every select value")

    # Map the gates onto the nearest free spare cells
    free = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        if spare.match(name) and not master.startswith(("TIE", "SDF")):
            free[master.replace(SUFFIX, "")].append((name, x, y))
    used = []
    longest = (0.0, "")
    for item in gates:
        master = SPARE_MASTERS[item["kind"]]
        if not free[master]:
            raise SystemExit("derive: no free spare %s is left" % master)
        x, y = item["place"]
        best = min(free[master], key=lambda spare_cell: math.dist((spare_cell[1], spare_cell[2]), (x, y)))
        free[master].remove(best)
        item["spare"] = best[0]
        distance = math.dist((best[1], best[2]), (x, y)) / 1000.0
        if distance > longest[0]:
            longest = (distance, best[0])
        used.append(best[0])
    log("gates on %d spare cells from %d clusters, the farthest %.1f um from its place (%s)" % (
        len(used), len({re.match(r"(spare_[a-z0-9]+_\d+_\d+)", name).group(1) for name in used}), longest[0], longest[1]))

    # Write the patch as Tcl data
    with open(patch_path, "w") as handle:
        handle.write("# View select patch, written by eco/view_select/derive.py from the base netlist and the\n")
        handle.write("# synthesis of the doubly patched RTL\n")
        handle.write("set eco_gates {\n")
        for item in gates:
            master = SPARE_MASTERS[item["kind"]] + SUFFIX
            pins = dict(zip(cells[master][1], item["inputs"]))
            pins[list(cells[master][0])[0]] = item["output"]
            handle.write("  {%s {%s}}\n" % (item["spare"], " ".join("%s %s" % pair for pair in sorted(pins.items()))))
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for key in selects:
            handle.write("  {%s {%s} %s %s}\n" % (register_cells[key], key, new_sources[key], select_outputs[key]))
        handle.write("}\n")
        handle.write("set eco_moves {\n")
        for instance, pin, net in moves:
            handle.write("  {{%s} %s %s}\n" % (instance, pin, net))
        handle.write("}\n")
    log("wrote %d gates, %d registers and %d moved pins to %s" % (len(gates), len(selects), len(moves), patch_path))


if __name__ == "__main__":
    main()
