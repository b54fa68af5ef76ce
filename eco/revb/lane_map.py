#!/usr/bin/env python3
"""Revision B's rounded log-add index mapped onto each lane of revision A's routed netlist, proved by simulation lane by lane."""
import argparse
import bisect
import glob
import re
import sys

import numpy as np

LANES = 16
PATTERNS = 8192
SEED = 7
SEARCH_UM = 30.0


# Cell functions from the kit's Liberty
def read_liberty(folder):
    cells = {}
    for path in sorted(glob.glob(folder + "/asap7sc7p5t_*_SS_*.lib")):
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", found.group(1))
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    cells[cell][pin] = found.group(1)
    functions = {}
    for cell, outputs in cells.items():
        for pin, text in outputs.items():
            expression = text.replace("!", " ~").replace("*", "&").replace("+", "|").strip()
            names = set(re.findall(r"[A-Za-z_]\w*", expression))
            functions[(cell, pin)] = (compile(expression, cell, "eval"), names)
    return functions


def base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Design:
    def __init__(self, dump, functions):
        self.functions = functions
        self.insts = {}
        self.fillers = []
        self.rows = {}
        self.directions = {}
        with open(dump) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "R":
                    name, x, y, orient, step, count = fields[1:7]
                    self.rows.setdefault(int(y), []).append((int(x), int(step), int(count), orient))
                elif fields[0] == "F":
                    name, master, x, y, orient, width = fields[1:7]
                    self.fillers.append((int(y), int(x), int(width), name, orient))
                elif fields[0] == "I":
                    name, master, x, y, orient, width, height = fields[1:8]
                    pins = {}
                    for item in fields[8:]:
                        pin, rest = item.split("=", 1)
                        net, direction = rest.rsplit(":", 1)
                        pins[pin] = net
                        self.directions[(base(master), pin)] = direction
                    self.insts[name] = {"master": master, "pins": pins, "x": int(x), "y": int(y),
                                        "width": int(width), "height": int(height), "orient": orient}
        self.index()

    def output(self, master, pin):
        known = self.directions.get((base(master), pin))
        if known is None:
            return (base(master), pin) in self.functions
        return known == "OUTPUT"

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, inst in self.insts.items():
            for pin, net in inst["pins"].items():
                if self.output(inst["master"], pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        return base(self.insts[name]["master"]).startswith(("SDF", "DFF", "DHL", "DLL", "ICG"))

    def cone(self, nets):
        cells, leaves, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net not in self.driver:
                leaves.add(net)
                continue
            name, pin = self.driver[net]
            if self.sequential(name):
                leaves.add(net)
                continue
            if name in cells:
                continue
            cells.add(name)
            for pin, source in self.insts[name]["pins"].items():
                if not self.output(self.insts[name]["master"], pin):
                    stack.append(source)
        return cells, leaves

    def evaluate(self, nets, leaves):
        values = dict(leaves)

        def value(net):
            if net in values:
                return values[net]
            name, pin = self.driver[net]
            inst = self.insts[name]
            code, names = self.functions[(base(inst["master"]), pin)]
            inputs = {symbol: value(inst["pins"][symbol]) for symbol in names}
            result = eval(code, {}, inputs)
            values[net] = result
            return result

        return [value(net) for net in nets]


class Edits:
    """New cells and reconnections, applied to the design as they are made."""

    def __init__(self, design, vt):
        self.design = design
        self.vt = vt
        self.cells = []
        self.nets = []
        self.connections = []

    def net(self, name):
        self.nets.append(name)
        return name

    def cell(self, signal, master, pins, output_net):
        # A Verilog netlist cannot give a cell and a net one name
        name = signal + "_gate"
        master = "%s_ASAP7_75t_%s" % (master, self.vt)
        self.design.insts[name] = {"master": master, "pins": dict(pins), "x": None, "y": None,
                                   "width": None, "height": None, "orient": None}
        for pin, net in pins.items():
            if self.design.output(master, pin):
                continue
            self.design.loads.setdefault(net, []).append((name, pin))
        out = [pin for pin in pins if self.design.output(master, pin)]
        if len(out) != 1 or pins[out[0]] != output_net:
            raise SystemExit("FAIL: %s: output pin of %s unknown" % (name, master))
        self.design.driver[output_net] = (name, out[0])
        self.cells.append(name)
        return output_net

    def reconnect(self, inst, pin, net):
        old = self.design.insts[inst]["pins"][pin]
        self.design.loads[old].remove((inst, pin))
        self.design.insts[inst]["pins"][pin] = net
        self.design.loads.setdefault(net, []).append((inst, pin))
        self.connections.append((inst, pin, net))


def registers(design, lane):
    prefix = "lanes.lane\\[%d\\].lane_unit." % lane
    found = {}
    for name in design.insts:
        if name.startswith(prefix) and "$" in name:
            found[name[len(prefix):].split("$")[0].replace("\\", "")] = name
    return found


def matches(design, net_values, target, care=None):
    for net in sorted(net_values):
        value = net_values[net]
        if care is not None:
            value, wanted = value[care], target[care]
        else:
            wanted = target
        if np.array_equal(value, wanted):
            return net, False
        if np.array_equal(value, ~wanted):
            return net, True
    return None, None


def map_lane(design, edits, lane, rng, report):
    flops = registers(design, lane)
    qn = lambda register: design.insts[flops[register]]["pins"]["QN"]
    d_pin = lambda register: design.insts[flops[register]]["pins"]["D"]
    tag = "revb_lane%d_" % lane

    # X3 side stimulus: near values as often as far ones, so that every
    # distance bit and the far flag take both values
    count = PATTERNS
    candidate = rng.integers(-(1 << 19), 1 << 19, count)
    offset = np.where(rng.random(count) < 0.5, rng.integers(-(1 << 14), 1 << 14, count),
                      rng.integers(-(1 << 8), 1 << 8, count))
    blank = np.where(rng.random(count) < 0.2, rng.integers(-(1 << 19), 1 << 19, count),
                     np.clip(candidate - offset, -(1 << 19), (1 << 19) - 1))
    dup = rng.random(count) < 0.8
    forward = candidate - blank
    larger = forward < 0
    difference = np.abs(forward)
    keep_a = dup & ((difference >> 14) == 0)
    keep_b = dup & ((difference >> 13) == 0)
    rule_a = [np.where(keep_a, ((difference >> (k + 7)) & 1).astype(bool), True) for k in range(7)]
    rule_b = [np.where(keep_b, ((difference >> (k + 6)) & 1).astype(bool), True) for k in range(7)]

    d_nets = [d_pin("c4_distance[%d]" % k) for k in range(7)]
    cells, leaves = design.cone(d_nets)
    names = {qn("x3_candidate[%d]" % k): ("candidate", k) for k in range(20)}
    names.update({qn("x3_blank[%d]" % k): ("blank", k) for k in range(20)})
    names[qn("x3_dup")] = ("dup", 0)
    unknown = [leaf for leaf in leaves if leaf not in names]
    if unknown:
        raise SystemExit("FAIL: lane %d: X3 cone reads %s" % (lane, unknown[:5]))

    # The flops keep only QN, so each leaf's polarity is found from revision
    # A's own logic: exactly one choice must give revision A's rule
    found = []
    for polarity in range(16):
        flip = {"candidate": bool(polarity & 1), "blank": bool(polarity & 2), "dup": bool(polarity & 4)}
        invert_d = bool(polarity & 8)
        stimulus = {}
        for net, (kind, k) in names.items():
            source = {"candidate": candidate, "blank": blank, "dup": dup.astype(np.int64)}[kind]
            stimulus[net] = ((source >> k) & 1).astype(bool) ^ flip[kind]
        values = design.evaluate(d_nets, stimulus)
        if all(np.array_equal(value ^ invert_d, rule) for value, rule in zip(values, rule_a)):
            found.append((flip, invert_d, stimulus))
    # Inverting both operands keeps every distance, so that pair of choices
    # cannot be told apart, and either serves
    if not found or len({(flip["dup"], invert_d) for flip, invert_d, unused in found}) != 1 or len(found) > 2:
        raise SystemExit("FAIL: lane %d: %d leaf polarities give revision A's rule (%s)"
                         % (lane, len(found), [(flip, invert_d) for flip, invert_d, unused in found]))
    flip, invert_d, stimulus = found[0]
    if invert_d:
        raise SystemExit("FAIL: lane %d: the distance flops hold the inverted distance" % lane)

    def value(net):
        return design.evaluate([net], stimulus)[0]

    # Revision A's bit 6 flop input is exactly the new near flag's complement:
    # far, not a duplicate, or bit 13 set. Each old bit's gate takes it in
    # place of its own flag and moves up one flop.
    gates = []
    for k in range(7):
        driver, pin = design.driver[d_nets[k]]
        if len(design.loads[d_nets[k]]) != 1:
            raise SystemExit("FAIL: lane %d: distance bit %d input has other loads" % (lane, k))
        gates.append(driver)
    flag = d_nets[6]
    inverted_flag = None
    new_inputs = [None] * 7
    def gate_output(gate, pin, replacement):
        inst = design.insts[gate]
        out = [name for name in inst["pins"] if design.output(inst["master"], name)][0]
        code, symbols = design.functions[(base(inst["master"]), out)]
        inputs = {symbol: (replacement if symbol == pin else value(inst["pins"][symbol])) for symbol in symbols}
        return eval(code, {}, inputs)

    for k in range(6):
        gate = gates[k]
        inst = design.insts[gate]
        done = False
        for pin in sorted(inst["pins"]):
            if design.output(inst["master"], pin) or done:
                continue
            for replacement in ("flag", "inverted"):
                trial = value(flag) if replacement == "flag" else ~value(flag)
                if np.array_equal(gate_output(gate, pin, trial), rule_b[k + 1]):
                    if replacement == "inverted" and inverted_flag is None:
                        inverted_flag = edits.cell(tag + "near", "INVx1", {"A": flag, "Y": edits.net(tag + "near")},
                                                   tag + "near")
                    edits.reconnect(gate, pin, flag if replacement == "flag" else inverted_flag)
                    done = True
                    break
        if done:
            new_inputs[k + 1] = d_nets[k]
        else:
            # No single pin carries the old flag alone, so the far flag is ORed in after the gate
            net = edits.net(tag + "distance%d" % (k + 1))
            edits.cell(tag + "distance%d" % (k + 1), "OR2x2", {"A": d_nets[k], "B": flag, "Y": net}, net)
            new_inputs[k + 1] = net
            report.append("lane %d: bit %d takes an OR gate" % (lane, k + 1))

    # Bit 6 of the difference: the low borrows of both subtractions, selected
    # by the sign, and the two operands' bit 6
    low_c = candidate & 63
    low_b = blank & 63
    targets = {
        "forward_borrow": low_c < low_b,
        "backward_borrow": low_b < low_c,
        "larger": larger,
    }
    pool = {}
    low_leaves = {qn("x3_candidate[%d]" % k) for k in range(7)} | {qn("x3_blank[%d]" % k) for k in range(7)}
    for cell in cells:
        for pin, net in design.insts[cell]["pins"].items():
            if design.output(design.insts[cell]["master"], pin):
                pool[net] = value(net)
    for net in low_leaves:
        pool[net] = stimulus[net]
    support = {}
    for net in pool:
        support[net] = design.cone([net])[1] <= low_leaves
    low_pool = {net: pool[net] for net in pool if support[net]}

    # The sign may be taken either way for equal operands, where both borrows are 0
    signals = {}
    unequal = candidate != blank
    for name, target in targets.items():
        if name == "larger":
            net, inverted = matches(design, pool, target, unequal)
        else:
            net, inverted = matches(design, low_pool, target)
        if net is not None:
            signals[name] = (net, inverted)

    # One gate over the low nets for a borrow that no net carries yet, of the
    # other borrow's polarity where there is one
    gate_kinds = [("AND2x2", "NAND2x1", ("A", "B"), lambda a, b: a & b),
                  ("OR2x2", "NOR2x1", ("A", "B"), lambda a, b: a | b),
                  ("OA21x2", "OAI21x1", ("A1", "A2", "B"), lambda a1, a2, b: (a1 | a2) & b),
                  ("AO21x1", "AOI21x1", ("A1", "A2", "B"), lambda a1, a2, b: (a1 & a2) | b),
                  ("MAJx2", "MAJIxp5", ("A", "B", "C"), lambda a, b, c: (a & b) | (a & c) | (b & c))]
    low_names = sorted(low_pool)

    def one_gate(target):
        for kind, inverting_kind, pins, function in gate_kinds:
            for i, first in enumerate(low_names):
                for second in (low_names[i + 1:] if len(pins) == 2 else low_names):
                    if len(pins) == 2:
                        choices = [((first, second), function(low_pool[first], low_pool[second]))]
                    else:
                        if second == first:
                            continue
                        choices = [((first, second, third), function(low_pool[first], low_pool[second], low_pool[third]))
                                   for third in low_names if third not in (first, second)]
                    for inputs, result in choices:
                        if np.array_equal(result, target):
                            return kind, inverting_kind, pins, inputs
        return None

    operands = {"candidate": candidate, "blank": blank}

    def leaf(kind, k, inverted):
        # An operand bit in the polarity asked for: the flop's QN, an
        # inverter that the lane has already, or a new one
        net = qn("x3_%s[%d]" % (kind, k))
        if inverted == flip[kind]:
            return net
        complement = ~stimulus[net]
        existing = next((other for other in low_names if np.array_equal(low_pool[other], complement)), None)
        if existing:
            return existing
        name = tag + "%s%d_inverted" % (kind, k)
        if name not in design.driver:
            edits.cell(name, "INVx1", {"A": net, "Y": edits.net(name)}, name)
            remember(name)
        return name

    def remember(net):
        # A new net can serve the other borrow's search
        low_pool[net] = value(net)
        bisect.insort(low_names, net)

    def one_gate_net(name, target, wanted):
        best = one_gate(target) or one_gate(~target)
        if not best:
            return None
        kind, inverting_kind, pins, inputs = best
        function = [entry[3] for entry in gate_kinds if entry[0] == kind][0]
        found_inverted = not np.array_equal(function(*[low_pool[net] for net in inputs]), target)
        use_inverting = wanted is not None and wanted != found_inverted and inverting_kind != "MAJIxp5"
        net = edits.net(tag + name)
        edits.cell(tag + name, inverting_kind if use_inverting else kind, dict(zip(pins, inputs), Y=net), net)
        remember(net)
        return net, found_inverted != use_inverting

    def borrow_chain(name, smaller, bigger, k, wanted):
        # Borrow out of bit k-1 of smaller - bigger: MAJ(~smaller, bigger, borrow in)
        mask = (1 << k) - 1
        target = (operands[smaller] & mask) < (operands[bigger] & mask)
        net, inverted = matches(design, low_pool, target)
        if net is not None:
            return net, inverted
        built = one_gate_net("%s%d" % (name, k), target, wanted)
        if built:
            return built
        if k == 1:
            net = edits.net(tag + "%s1" % name)
            edits.cell(tag + "%s1" % name, "AND2x2", {"A": leaf(smaller, 0, True), "B": leaf(bigger, 0, False), "Y": net}, net)
            return net, False
        below, inverted = borrow_chain(name, smaller, bigger, k - 1, wanted)
        net = edits.net(tag + "%s%d" % (name, k))
        edits.cell(tag + "%s%d" % (name, k), "MAJx2", {"A": leaf(smaller, k - 1, not inverted),
                                                       "B": leaf(bigger, k - 1, inverted), "C": below, "Y": net}, net)
        remember(net)
        return net, inverted

    # A borrow that some net carries fixes the polarity of the other
    directions = (("forward_borrow", "candidate", "blank"), ("backward_borrow", "blank", "candidate"))
    for name, smaller, bigger in sorted(directions, key=lambda entry: entry[0] not in signals):
        if name not in signals:
            other = [signals[entry[0]][1] for entry in directions if entry[0] != name and entry[0] in signals]
            signals[name] = borrow_chain(name, smaller, bigger, 6, other[0] if other else None)

    if "larger" not in signals:
        raise SystemExit("FAIL: lane %d: no net carries the sign of the difference" % lane)
    larger_net, larger_inverted = signals["larger"]
    forward_net, forward_inverted = signals["forward_borrow"]
    backward_net, backward_inverted = signals["backward_borrow"]

    # Select: a net of each sign polarity if the lane has one, else an inverter
    opposite = ~value(larger_net)
    other = next((net for net in sorted(pool) if np.array_equal(pool[net][unequal], opposite[unequal])), None)
    if other is None:
        other = edits.cell(tag + "smaller", "INVx1", {"A": larger_net, "Y": edits.net(tag + "smaller")}, tag + "smaller")
    select_on, select_off = (larger_net, other) if not larger_inverted else (other, larger_net)
    if forward_inverted != backward_inverted:
        # Bring both borrows to one polarity
        net = edits.net(tag + "forward_borrow_inverted")
        edits.cell(tag + "forward_borrow_inverted", "INVx1", {"A": forward_net, "Y": net}, net)
        forward_net, forward_inverted = net, not forward_inverted

    # Bit 6 is the XNOR of both operands' bit 6 and the selected borrow, in
    # one full adder's sum. The select takes whichever polarity gives the
    # adder's sum the polarity that the flop's gate needs.
    parity_inverted = flip["candidate"] != flip["blank"]
    want_inverted = inverted_flag is not None
    borrow_inverted = forward_inverted
    # SN = ~(A ^ B ^ CI) is bit 6 when the inversions of its inputs are odd
    sum_inverted = not (parity_inverted != borrow_inverted)
    select_cell = "AO22x1"
    if sum_inverted != want_inverted:
        select_cell = "AOI22x1"
        borrow_inverted = not borrow_inverted
    borrow = edits.net(tag + "borrow6")
    edits.cell(tag + "borrow6", select_cell, {"A1": select_on, "A2": backward_net, "B1": select_off,
                                              "B2": forward_net, "Y": borrow}, borrow)
    low = edits.net(tag + "bit6")
    edits.cell(tag + "bit6", "FAx1", {"A": qn("x3_candidate[6]"), "B": qn("x3_blank[6]"), "CI": borrow, "SN": low}, low)

    # Bit 0 of the new distance: the near flag's complement OR bit 6
    distance0 = edits.net(tag + "distance0")
    if want_inverted:
        edits.cell(tag + "distance0", "NAND2x1", {"A": inverted_flag, "B": low, "Y": distance0}, distance0)
    else:
        edits.cell(tag + "distance0", "OR2x2", {"A": flag, "B": low, "Y": distance0}, distance0)
    new_inputs[0] = distance0

    for k in range(7):
        edits.reconnect(flops["c4_distance[%d]" % k], "D", new_inputs[k])
    values = design.evaluate(new_inputs, stimulus)
    for k in range(7):
        if not np.array_equal(values[k], rule_b[k]):
            raise SystemExit("FAIL: lane %d: new distance bit %d differs from revision B's rule in %d of %d patterns"
                             % (lane, k, int(np.sum(values[k] != rule_b[k])), count))
    return flops


def map_table(design, edits, lane, flops, rng, reference):
    tag = "revb_lane%d_" % lane
    qn = lambda register: design.insts[flops[register]]["pins"]["QN"]
    keys = [design.insts[flops["s5_key[%d]" % k]]["pins"]["D"] for k in range(20)]
    cells, leaves = reference.cone(keys)
    distance = [qn("c4_distance[%d]" % k) for k in range(7)]
    for net in distance:
        if net not in leaves:
            raise SystemExit("FAIL: lane %d: %s is not read by stage C4" % (lane, net))

    # Loads of each distance bit inside stage C4 move to the rounded index.
    # Scan chain loads stay.
    moved = []
    for k, net in enumerate(distance):
        moved.append([(inst, pin) for inst, pin in design.loads[net] if inst in cells])

    # Rounded index, in the flops' QN polarity: carries as ORs of the
    # complements, sums as XNORs
    carry = [distance[0]]
    carry.append(edits.cell(tag + "carry1", "OR2x2", {"A": distance[0], "B": distance[1], "Y": edits.net(tag + "carry1")}, tag + "carry1"))
    carry.append(edits.cell(tag + "carry2", "OR3x1", {"A": distance[0], "B": distance[1], "C": distance[2], "Y": edits.net(tag + "carry2")}, tag + "carry2"))
    carry.append(edits.cell(tag + "carry3", "OR4x1", {"A": distance[0], "B": distance[1], "C": distance[2], "D": distance[3], "Y": edits.net(tag + "carry3")}, tag + "carry3"))
    carry.append(edits.cell(tag + "carry4", "OR5x1", {"A": distance[0], "B": distance[1], "C": distance[2], "D": distance[3], "E": distance[4], "Y": edits.net(tag + "carry4")}, tag + "carry4"))
    carry.append(edits.cell(tag + "carry5", "OR2x2", {"A": carry[4], "B": distance[5], "Y": edits.net(tag + "carry5")}, tag + "carry5"))
    carry.append(edits.cell(tag + "carry6", "OR3x1", {"A": carry[4], "B": distance[5], "C": distance[6], "Y": edits.net(tag + "carry6")}, tag + "carry6"))
    index = []
    for j in range(6):
        index.append(edits.cell(tag + "index%d" % j, "XNOR2x1", {"A": distance[j + 1], "B": carry[j], "Y": edits.net(tag + "index%d" % j)}, tag + "index%d" % j))
    index.append(carry[6])
    for k in range(7):
        for inst, pin in moved[k]:
            edits.reconnect(inst, pin, index[k])

    # Proof: with every distance, the new stage C4 gives what revision A's
    # gave at the rounded index
    count = 128 * 64
    d = np.repeat(np.arange(128), 64)
    rounded = (d >> 1) + (d & 1)
    stimulus_new, stimulus_old = {}, {}
    for leaf in leaves:
        if leaf in distance:
            k = distance.index(leaf)
            stimulus_new[leaf] = ~(((d >> k) & 1).astype(bool))
            stimulus_old[leaf] = ~(((rounded >> k) & 1).astype(bool))
        else:
            random = rng.random(count) < 0.5
            stimulus_new[leaf] = random
            stimulus_old[leaf] = random
    new = design.evaluate(keys, stimulus_new)
    old = reference.evaluate(keys, stimulus_old)
    for k in range(20):
        if not np.array_equal(new[k], old[k]):
            raise SystemExit("FAIL: lane %d: stage C4 key bit %d differs from revision A's table at the rounded index" % (lane, k))


def place(design, edits, report):
    # Free sites by row: each row less every placed cell and macro. Filler
    # counts as free, and any filler under a new cell is removed.
    occupied = {y: [] for y in design.rows}
    row_ys = sorted(design.rows)
    for name, inst in design.insts.items():
        if inst["x"] is None:
            continue
        low = bisect.bisect_left(row_ys, inst["y"])
        high = bisect.bisect_left(row_ys, inst["y"] + inst["height"])
        for y in row_ys[low:high]:
            occupied[y].append((inst["x"], inst["x"] + inst["width"]))
    fillers = {}
    for y, x, width, name, orient in design.fillers:
        fillers.setdefault(y, []).append((x, x + width, name))
    free = {}
    for y in row_ys:
        spans = []
        for start, step, count, orient in design.rows[y]:
            cursor, end = start, start + step * count
            for low, high in sorted(occupied[y]):
                if high <= cursor or low >= end:
                    continue
                if low > cursor:
                    spans.append([cursor, low, start, step, orient])
                cursor = max(cursor, high)
            if cursor < end:
                spans.append([cursor, end, start, step, orient])
        free[y] = spans

    removed = []
    for name in edits.cells:
        inst = design.insts[name]
        points = []
        for pin, net in inst["pins"].items():
            others = list(design.loads.get(net, []))
            if net in design.driver:
                others.append(design.driver[net])
            for other, other_pin in others:
                if other != name and design.insts[other]["x"] is not None:
                    points.append((design.insts[other]["x"], design.insts[other]["y"]))
        target_x = sum(p[0] for p in points) // len(points)
        target_y = sum(p[1] for p in points) // len(points)
        width = design.widths[inst["master"]]
        limit = int(SEARCH_UM * 1000)
        best = None
        for y in sorted(row_ys, key=lambda row_y: abs(row_y - target_y)):
            distance_y = abs(y - target_y)
            if distance_y > limit or (best and distance_y >= best[0]):
                break
            for index, (low, high, start, step, orient) in enumerate(free[y]):
                if high - low < width:
                    continue
                x = min(max(target_x, low), high - width)
                x = start + ((x - start + step - 1) // step) * step
                if x + width > high:
                    continue
                cost = abs(x - target_x) + distance_y
                if best is None or cost < best[0]:
                    best = (cost, y, index, x)
        if best is None:
            raise SystemExit("FAIL: no free sites for %s within %.0f um of its pins" % (name, SEARCH_UM))
        cost, y, index, x = best
        low, high, start, step, orient = free[y][index]
        free[y][index:index + 1] = [span for span in ([low, x, start, step, orient], [x + width, high, start, step, orient])
                                    if span[1] > span[0]]
        removed += [filler for filler_low, filler_high, filler in fillers.get(y, [])
                    if filler_low < x + width and filler_high > x and filler not in removed]
        inst["x"], inst["y"], inst["orient"] = x, y, orient
        report.append("%s %s at (%.3f, %.3f) %s, %.1f um from its pins' centre"
                      % (name, inst["master"], x / 1000, y / 1000, inst["orient"], cost / 1000))
    return removed


def write_tcl(design, edits, removed, path):
    with open(path, "w") as out:
        out.write("set revb_block [ord::get_db_block]\nset revb_db [ord::get_db]\n"
                  "proc revb_remove {name} {\n  set inst [[ord::get_db_block] findInst $name]\n"
                  "  if {$inst eq \"NULL\"} {\n    error \"eco: no filler $name\"\n  }\n"
                  "  odb::dbInst_destroy $inst\n}\n")
        for name in removed:
            out.write("revb_remove {%s}\n" % name)
        for name in edits.nets:
            out.write("odb::dbNet_create $revb_block {%s}\n" % name)
        for name in edits.cells:
            inst = design.insts[name]
            out.write("set revb_inst [odb::dbInst_create $revb_block [$revb_db findMaster %s] {%s}]\n" % (inst["master"], name))
            out.write("$revb_inst setOrient %s\n$revb_inst setLocation %d %d\n$revb_inst setPlacementStatus PLACED\n"
                      % (inst["orient"], inst["x"], inst["y"]))
            for pin, net in sorted(inst["pins"].items()):
                out.write("[$revb_inst findITerm %s] connect [$revb_block findNet {%s}]\n" % (pin, net))
        for inst, pin, net in edits.connections:
            out.write("set revb_pin [[$revb_block findInst {%s}] findITerm %s]\n$revb_pin disconnect\n"
                      "$revb_pin connect [$revb_block findNet {%s}]\n" % (inst, pin, net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="netlist and placement written by eco/revb/eco.tcl")
    parser.add_argument("--liberty", required=True, help="folder of the unpacked Liberty")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the new cells' widths")
    parser.add_argument("--vt", default="R")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    design = Design(args.dump, functions)
    reference = Design(args.dump, functions)
    design.widths = {}
    for path in args.lef:
        text = open(path).read()
        for master, width in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY", text, re.S):
            design.widths[master] = int(round(float(width) * 1000))
    edits = Edits(design, args.vt)
    rng = np.random.default_rng(SEED)
    report = []
    for lane in range(LANES):
        before = len(edits.cells)
        flops = map_lane(design, edits, lane, rng, report)
        map_table(design, edits, lane, flops, rng, reference)
        report.append("lane %d: %d cells" % (lane, len(edits.cells) - before))
    removed = place(design, edits, report)
    write_tcl(design, edits, removed, args.tcl)
    report.append("%d cells added, %d reconnections, %d filler cells removed"
                  % (len(edits.cells), len(edits.connections), len(removed)))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(report[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
