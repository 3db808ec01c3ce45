import argparse
import fnmatch
import gzip
import itertools
import json
import os
import re
import subprocess
import sys

import numpy

from eco_netlist import Model, compile_function, read_def_places, read_liberty, read_netlist, to_verilog
from eco_smt import Problem, Solver

# A net of the changed netlist matches a layout net once a run over every pattern of their common
# support proves it. Where the support is too wide for that, an equal signature is taken, unless it has
# fewer ones or zeros than RARE_SHARE of the patterns, because wide compares are 0 in every random one.
RARE_SHARE = 1 / 64
EXHAUSTIVE_INPUTS = 24
CONE_LIMIT = 3000


def cone(model, net):
    gates = set()
    support = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in model.cuts:
            support.add(current)
            continue
        driver = model.driver.get(current)
        if driver is None or not driver[0]:
            continue
        name = driver[0]
        if name in gates:
            continue
        gates.add(name)
        if len(gates) > CONE_LIMIT:
            return None, None
        master, pins = model.netlist.instances[name]
        for pin in model.cells[master].inputs:
            if pin in pins:
                stack.append(model.netlist.canonical(pins[pin]))
    return gates, support


def focus_patterns(changed, files):
    modules = set()
    for file_name in changed:
        with open(file_name) as handle:
            modules |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    patterns = set()
    for file_name in files:
        with open(file_name) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for module in modules:
            for instance in re.findall(r"\b%s\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(" % module, text):
                patterns.add("*%s.*" % instance)
    return sorted(patterns) or ["*"]


def focus_ends(model, patterns):
    ends = {key for key in model.ends if any(fnmatch.fnmatchcase(key, pattern) for pattern in patterns)}
    # and the ends that the focused registers reach through logic alone
    stack = [net for net, name in model.cuts.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    seen = set(stack)
    by_net = {}
    for key, (_, nets, _) in model.ends.items():
        for net in nets.values():
            by_net.setdefault(net, []).append(key)
    while stack:
        net = stack.pop()
        ends.update(by_net.get(net, []))
        for load, _ in model.loads.get(net, []):
            if not load or load not in model.rank:
                continue
            master, pins = model.netlist.instances[load]
            for output in model.cells[master].outputs:
                if output in pins:
                    following = model.netlist.canonical(pins[output])
                    if following not in seen:
                        seen.add(following)
                        stack.append(following)
    return ends


def end_support(model, key):
    gates = set()
    support = set()
    for net in model.ends[key][1].values():
        more_gates, more_support = cone(model, net)
        if more_gates is None:
            return None, None
        gates |= more_gates
        support |= more_support
    return gates, support


def truth_tables(count):
    size = 1 << count
    full = (1 << size) - 1
    patterns = numpy.arange(size, dtype=numpy.uint32)
    tables = []
    for index in range(count):
        bits = ((patterns >> index) & 1).astype(numpy.uint8)
        tables.append(int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little"))
    return tables, full


def evaluate(model, gates, support_values, mask):
    values = dict(support_values)
    values["1'b0"] = 0
    values["1'b1"] = mask
    for name in sorted(gates, key=model.rank.__getitem__):
        master, pins = model.netlist.instances[name]
        for output, text in model.cells[master].outputs.items():
            if output not in pins or text is None:
                continue
            function, variables = model.function(text)
            arguments = [values.get(model.netlist.canonical(pins.get(pin, "")), 0) for pin in variables]
            values[model.netlist.canonical(pins[output])] = function(mask, *arguments) if variables else function(mask, 0)
    return values


def evaluate_cone(model, gates, support_values, mask, net):
    return evaluate(model, gates, support_values, mask).get(net, 0)


class Matcher:
    def __init__(self, new, layout, places, width, buffered=False):
        self.new = new
        self.buffered = buffered
        self.layout = layout
        self.places = places
        self.width = width
        self.mask = (1 << width) - 1
        self.index = {}
        for net, value in layout.values.items():
            if net.startswith("1'b") or net not in layout.driver:
                continue
            self.index.setdefault(value, []).append(net)
        self.cache = {}
        self.proved = 0
        self.by_signature = 0

    def fixed(self, model, support):
        values = {}
        free = []
        for net in support:
            name = model.cuts[net]
            if name in model.constants:
                values[net] = model.constants[name]
            else:
                free.append((name, net))
        return values, sorted(free)

    def end_differs(self, key):
        """True or False where proved over every input pattern, None where the support is too wide."""
        new_gates, new_support = end_support(self.new, key)
        old_gates, old_support = end_support(self.layout, key)
        if new_gates is None or old_gates is None:
            return None
        new_fixed, new_free = self.fixed(self.new, new_support)
        old_fixed, old_free = self.fixed(self.layout, old_support)
        names = sorted({name for name, _ in new_free} | {name for name, _ in old_free})
        if len(names) > EXHAUSTIVE_INPUTS:
            return None
        tables, full = truth_tables(len(names))
        table_of = dict(zip(names, tables))
        results = []
        for model, gates, fixed, free in ((self.new, new_gates, new_fixed, new_free), (self.layout, old_gates, old_fixed, old_free)):
            values = {net: full if level else 0 for net, level in fixed.items()}
            for name, net in free:
                values[net] = table_of[name]
            saved = model.values, model.mask
            model.values, model.mask = evaluate(model, gates, values, full), full
            results.append(model.end_value(key))
            model.values, model.mask = saved
        return results[0] != results[1]

    def exact(self, net, candidate, inverted):
        new_gates, new_support = cone(self.new, net)
        old_gates, old_support = cone(self.layout, candidate)
        if new_gates is None or old_gates is None:
            return None
        new_fixed, new_free = self.fixed(self.new, new_support)
        old_fixed, old_free = self.fixed(self.layout, old_support)
        names = sorted({name for name, _ in new_free} | {name for name, _ in old_free})
        if len(names) > EXHAUSTIVE_INPUTS:
            return None
        if [name for name, _ in new_free] != [name for name, _ in old_free]:
            return False
        tables, full = truth_tables(len(new_free))
        new_values = {key: full if value else 0 for key, value in new_fixed.items()}
        old_values = {key: full if value else 0 for key, value in old_fixed.items()}
        for table, (_, new_net), (_, old_net) in zip(tables, new_free, old_free):
            new_values[new_net] = table
            old_values[old_net] = table
        first = evaluate_cone(self.new, new_gates, new_values, full, net)
        second = evaluate_cone(self.layout, old_gates, old_values, full, candidate)
        if inverted:
            second ^= full
        return first == second

    def distance(self, net, anchor):
        driver = self.layout.driver.get(net, ("", ""))[0]
        if driver not in self.places or anchor is None:
            return 0
        _, x, y = self.places[driver]
        return abs(x - anchor[0]) + abs(y - anchor[1])

    def from_register(self, net):
        driver = self.layout.driver.get(net, ("", ""))[0]
        cell = self.layout.cells.get(self.layout.netlist.instances[driver][0]) if driver else None
        return cell is not None and cell.sequential

    def match(self, net, anchor):
        if net in self.cache:
            return self.cache[net]
        value = self.new.values.get(net, 0)
        candidates = [(other, False) for other in self.index.get(value, [])]
        candidates += [(other, True) for other in self.index.get(value ^ self.mask, [])]
        ones = bin(value).count("1")
        rare = min(ones, self.width - ones) < self.width * RARE_SHARE
        # the same name first, then the nearest driver, then the true polarity: a far net costs wire
        # on a path, where the mapping takes an inversion into a cell of the patch; under the rules
        # of drive a register's own net comes last, after the buffers and inverters of its tree
        candidates.sort(key=lambda item: (self.buffered and self.from_register(item[0]), item[0] != net,
                                          self.distance(item[0], anchor), item[1]))
        found = None
        for candidate, inverted in candidates[:200]:
            verdict = self.exact(net, candidate, inverted)
            if verdict:
                found = (candidate, inverted)
                self.proved += 1
                break
            if verdict is None and not rare:
                found = (candidate, inverted)
                self.by_signature += 1
                break
        self.cache[net] = found
        return found


def end_root(model, key):
    expression, nets, data = model.ends[key]
    if expression == "buf":
        return nets["A"]
    if data is None:
        pins = sorted(set(nets) - {"SE"})
        if len(pins) != 1:
            raise SystemExit("cannot take the data pin of %s from %s" % (key, sorted(nets)))
        data = pins[0]
    return nets[data]


def sink_of(key):
    if key.startswith("port "):
        return ("port", key[5:])
    instance, pin = key.rsplit("/", 1)
    if pin == "next":
        pin = "D"
    elif pin == "enable":
        pin = "ENA"
    return ("pin", instance, pin)


def tcl_word(text):
    return "{" + text + "}"


def cell_masks(inputs, mask):
    cells = [mask]
    for value in inputs:
        cells = [cell & ~value & mask for cell in cells] + [cell & value for cell in cells]
    return cells


def function_table(target, inputs, mask):
    """Minterms where the target is 1, and those never seen, or None where the inputs cannot decide it."""
    ones = 0
    unseen = 0
    for index, cell in enumerate(cell_masks(inputs, mask)):
        if not cell:
            unseen |= 1 << index
            continue
        high = cell & target
        if high == cell:
            ones |= 1 << index
        elif high:
            return None
    return ones, unseen


def cover_cost(table, count):
    """Inputs used, then literals of the smallest sum of products, for a function of up to three inputs."""
    size = 1 << count
    cubes = []
    for care in range(size):
        for level in range(size):
            if level & ~care:
                continue
            minterms = [index for index in range(size) if index & care == level]
            if all(table >> index & 1 for index in minterms):
                cubes.append((bin(care).count("1"), sum(1 << index for index in minterms), care, level))
    target = table
    best = None
    if not target:
        return (0, 0), []
    for number in range(1, 5):
        for chosen in itertools.combinations(cubes, number):
            covered = 0
            for cube in chosen:
                covered |= cube[1]
            if covered != target:
                continue
            used = 0
            for cube in chosen:
                used |= cube[2]
            cost = (bin(used).count("1"), sum(cube[0] for cube in chosen))
            if best is None or cost < best[0]:
                best = (cost, [(cube[2], cube[3]) for cube in chosen])
        if best is not None:
            break
    return best


def table_expression(table, count, names):
    if table == 0:
        return "1'b0"
    if table == (1 << (1 << count)) - 1:
        return "1'b1"
    _, chosen = cover_cost(table, count)
    terms = []
    for care, level in chosen:
        literals = [("%s" if level >> index & 1 else "~%s") % names[index] for index in range(count) if care >> index & 1]
        terms.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(terms)


# A changed end is first rewritten, where it can be, as a function of its old data net and at most two
# operand nets: nets that the layout already drives within REWIRE_UM of the end, outputs of the new
# registers, or nets of the changed netlist whose cones take at most COPY_LIMIT gates to copy. The
# function is read from the patterns, the witnesses of the change among them, and a solver proves it
# before it is taken.
REWIRE_UM = 25
COPY_LIMIT = 6
ROUNDS = 12
NEIGHBOURS = 6
WITNESSES = 24


def copy_cost(new, net, matcher, anchor, register_outputs, limit):
    """Gates of the changed netlist that copying the net takes, down to nets that the layout has or to
    new registers; None beyond the limit."""
    gates = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'b"):
            continue
        seen.add(current)
        if current in register_outputs:
            continue
        if matcher.match(current, anchor) is not None:
            continue
        if current in new.cuts:
            return None
        driver = new.driver.get(current)
        if driver is None or not driver[0]:
            return None
        gates.add(driver[0])
        if len(gates) > limit:
            return None
        master, pins = new.netlist.instances[driver[0]]
        for pin in new.cells[master].inputs:
            if pin in pins:
                stack.append(new.netlist.canonical(pins[pin]))
    return len(gates)


def decompose(new, layout, places, changed, matcher, solver, spares, register_outputs, report, extra, resimulate):
    """Rewritings of the changed ends. A proof that fails gives a counterexample, which joins the
    patterns (extra), so that the next functions read from them are true of it too."""
    loads_clock = set()
    for net, loads in layout.loads.items():
        if any(pin in ("CLK", "GCLK") for _, pin in loads):
            loads_clock.add(net)
    plans = []
    for key in changed:
        sink = sink_of(key)
        if sink[0] != "pin" or sink[1] not in places or key not in layout.ends:
            continue
        _, sink_x, sink_y = places[sink[1]]
        anchor = (sink_x, sink_y)
        root = end_root(new, key)
        old = end_root(layout, key)
        width = new.mask.bit_length()
        # operands: (gates to copy, distance in um, kind, net)
        candidates = []
        for net, (instance, _) in layout.driver.items():
            if not instance or instance not in places or net == old or net in loads_clock:
                continue
            if fnmatch.fnmatchcase(instance, spares) or net.startswith("1'b"):
                continue
            value = layout.values.get(net)
            if value is None:
                continue
            ones = bin(value).count("1")
            if min(ones, width - ones) < width * RARE_SHARE:
                continue
            _, x, y = places[instance]
            distance = (abs(x - sink_x) + abs(y - sink_y)) / 1000
            if distance <= REWIRE_UM:
                candidates.append((0, distance, "layout", net))
        gates, support = cone(new, root)
        inside = set()
        for name in gates or ():
            master, pins = new.netlist.instances[name]
            for output in new.cells[master].outputs:
                if output in pins:
                    inside.add(new.netlist.canonical(pins[output]))
        inside |= {net for net in support or () if net in register_outputs}
        inside.discard(root)
        for net in sorted(inside):
            cost = copy_cost(new, net, matcher, anchor, register_outputs, COPY_LIMIT)
            if cost is not None:
                candidates.append((cost, 0.0, "new", net))
        candidates.sort(key=lambda item: (item[0], item[1], item[3]))
        plan = None
        tried = 0
        # The cheapest rewriting, proved; a counterexample joins the patterns. A rewriting reads the old
        # data net and one or two operands, or, in place of the old data, an input of the cell that drives
        # it and two operands of the changed netlist: that takes the old data's last cell off the path
        # instead of adding one behind it, which the cost counts as two literals.
        old_operand = (0, 0.0, "old", old)
        news = [candidate for candidate in candidates if candidate[2] == "new"]
        driver = layout.driver.get(old)
        bypass = []
        if driver and driver[0]:
            master, pins = layout.netlist.instances[driver[0]]
            for pin in layout.cells[master].inputs:
                if pin in pins:
                    bypass.append((0, 0.0, "layout", layout.netlist.canonical(pins[pin])))
        shapes = [[old_operand] + list(combo) for size in (1, 2) for combo in itertools.combinations(candidates, size)]
        shapes += [[first] + list(combo) for first in bypass for combo in itertools.combinations(news, 2)]
        for round_ in range(ROUNDS):
            mask = new.mask
            target = new.values.get(root, 0)
            values = {candidate: (new if candidate[2] == "new" else layout).values.get(candidate[3], 0)
                      for candidate in candidates + bypass + [old_operand]}
            best_choice = None
            for operands in shapes:
                table = function_table(target, [values[operand] for operand in operands], mask)
                if table is None:
                    continue
                ones, unseen = table
                count = len(operands)
                unseen_minterms = [index for index in range(1 << count) if unseen >> index & 1]
                best = None
                for filling in range(1 << len(unseen_minterms)):
                    table = ones
                    for bit, index in enumerate(unseen_minterms):
                        if filling >> bit & 1:
                            table |= 1 << index
                    cost = cover_cost(table, count)[0] if table else (0, 0)
                    if best is None or cost < best[0]:
                        best = (cost, table)
                copied = sum(operand[0] for operand in operands)
                behind = 2 if operands[0][2] == "old" else 0
                choice = ((best[0][1] + copied + behind, copied, sum(operand[1] for operand in operands)), operands, best[1])
                if best_choice is None or (choice[0], [operand[3] for operand in choice[1]]) < \
                        (best_choice[0], [operand[3] for operand in best_choice[1]]):
                    best_choice = choice
            if best_choice is None:
                break
            cost, operands, table = best_choice
            tried += 1
            counterexample = prove_plan(new, layout, solver, key, operands, table)
            print("rewriting of %s, try %d: %s over %s: %s" % (key, tried, table_expression(table, len(operands), [operand[3] for operand in operands]),
                  ", ".join("%s %s" % (operand[2], operand[3]) for operand in operands), "proved" if counterexample is None else "counterexample"),
                  file=sys.stderr, flush=True)
            if counterexample is None:
                plan = (key, root, old, operands, table, cost)
                break
            extra.append(counterexample)
            resimulate()
        if plan is None:
            report.append("no proved rewriting of %s from its old data (%d functions tried), so its cone is copied"
                          % (key, tried))
            continue
        report.append("rewriting of %s proved after %d counterexamples" % (key, tried - 1))
        plans.append(plan)
    return plans


# A new register's next state is rewritten, where it can be, from one net of the layout that already
# computes its widest part (such as a counter's clock gate enable, which the events set) and up to
# three nets of the changed netlist (its other registers, the new registers and small cones), so that
# the patch reads that net and not every register behind it. The layout nets tried are the
# REGISTER_LAYOUT_TRIED that cover a part of the cone that the layout lacks, then those that tell most
# about the next state over the patterns, among those computed from its registers alone.
REGISTER_LAYOUT_TRIED = 24
NEAR_FITS = 64
BUFFER_REACH_UM = 20
LONG_NET_UM = 35
LONG_NET_NEAR_UM = 10

# The load of a patch net is estimated from half the perimeter of its pins' box at WIRE_FF_PER_UM,
# the wire capacitance per um of box that the layout's own extraction gave the patch nets of the
# Release 1.5 ECO (median of its 17 nets longer than 5 um, 0.13 to 0.47), plus its pins. PIN_FF
# stands in for a pin that the libraries do not give.
WIRE_FF_PER_UM = 0.22
PIN_FF = 1.0
DELAY_CELLS = "HB*"


def conflicts(target, inputs, mask):
    """Patterns that a function of the inputs must get wrong, the smaller share of each input minterm."""
    total = 0
    for cell in cell_masks(inputs, mask):
        high = bin(cell & target).count("1")
        total += min(high, bin(cell).count("1") - high)
    return total


def mutual_information(first, second, width):
    import math
    total = 0.0
    ones_first = bin(first).count("1")
    ones_second = bin(second).count("1")
    mask = (1 << width) - 1
    for a_value, a_count in ((first, ones_first), (first ^ mask, width - ones_first)):
        for b_value, b_count in ((second, ones_second), (second ^ mask, width - ones_second)):
            joint = bin(a_value & b_value).count("1")
            if joint and a_count and b_count:
                total += joint / width * math.log(joint * width / (a_count * b_count), 2)
    return total


def decompose_registers(new, layout, places, registers, matcher, solver, spares, register_outputs, report, extra, resimulate):
    plans = []
    layout_by_name = {name: net for net, name in layout.cuts.items()}
    # patterns under which each next state is 0 and under which it is 1, from the solver, so that a
    # layout net that is rare over random patterns (such as an enable that any of eight events sets)
    # is seen both ways
    for name in registers:
        problem = Problem()
        term = problem.end(new, "new", name + "/next")
        names = sorted(problem.variables)
        for assertion in (term, "(not %s)" % term):
            extra.extend(solver.witnesses(problem, assertion, names, WITNESSES // 2))
    resimulate()
    spare_points = [place[1:] for name, place in places.items() if fnmatch.fnmatchcase(name, spares)]
    # the matcher's index was built on the patterns before these witnesses
    matcher = Matcher(new, layout, places, new.mask.bit_length())
    for name in registers:
        key = name + "/next"
        root = end_root(new, key)
        gates, support = cone(new, root)
        if gates is None:
            continue
        names = {new.cuts[net] for net in support}
        # layout nets computed from these registers alone, forward from them through logic
        starts = [layout_by_name[item] for item in names if item in layout_by_name]
        seen = set(starts)
        frontier = list(starts)
        reach = []
        for _ in range(8):
            following = []
            for net in frontier:
                for load, _ in layout.loads.get(net, []):
                    if not load or load not in layout.rank:
                        continue
                    master, pins = layout.netlist.instances[load]
                    for output in layout.cells[master].outputs:
                        if output in pins:
                            out = layout.netlist.canonical(pins[output])
                            if out not in seen:
                                seen.add(out)
                                following.append(out)
            reach.extend(following)
            frontier = following
        width = new.mask.bit_length()
        target = new.values.get(root, 0)
        layout_candidates = []
        for net in reach:
            driver = layout.driver.get(net)
            if not driver or driver[0] not in places or fnmatch.fnmatchcase(driver[0], spares):
                continue
            value = layout.values.get(net)
            if value is None:
                continue
            _, net_support = cone(layout, net)
            if net_support is None or not {layout.cuts[item] for item in net_support} <= names:
                continue
            layout_candidates.append((mutual_information(value, target, width), net, {layout.cuts[item] for item in net_support}))
        layout_candidates.sort(key=lambda item: (-item[0], item[1]))
        # A buffered net and its copies count once, so that a reset tree does not fill the tries. First
        # come, for each net of the cone that the layout lacks, widest first, up to four layout nets
        # that cover its registers with the fewest others, such as the enable that any of eight
        # events sets: a rare net tells little about the next state over random patterns.
        lacking = []
        for gate in gates:
            master, pins = new.netlist.instances[gate]
            for output in new.cells[master].outputs:
                if output in pins and matcher.match(new.netlist.canonical(pins[output]), None) is None:
                    _, lacking_support = cone(new, new.netlist.canonical(pins[output]))
                    if lacking_support and len(lacking_support) < len(support):
                        lacking.append({new.cuts[item] for item in lacking_support})
        lacking.sort(key=lambda item: (-len(item), sorted(item)))
        ordered = []
        for registers_read in lacking:
            covers = sorted((len(candidate[2] - registers_read), index) for index, candidate in enumerate(layout_candidates)
                            if registers_read <= candidate[2])
            ordered += [layout_candidates[index] for _, index in covers[:4]]
        # Of the layout nets of one function, either polarity, the one whose pins lie nearest a spare
        # is read, since the branch that the patch adds to it runs from its kept wire to that spare.
        groups = {}
        for _, net, _ in ordered + layout_candidates:
            value = layout.values[net]
            groups.setdefault(min(value, value ^ new.mask), []).append(net)
        distinct = []
        for _, net, _ in ordered + layout_candidates:
            value = layout.values[net]
            members = groups.pop(min(value, value ^ new.mask), None)
            if members:
                distinct.append(min(members, key=lambda member: (spare_reach(layout, places, spare_points, member), member)))
        layouts = [(0, 0.0, "layout", net) for net in distinct[:REGISTER_LAYOUT_TRIED]]
        covering = {net for _, net, _ in ordered}
        print("rewriting of %s: layout nets tried %s" % (key, " ".join(distinct[:REGISTER_LAYOUT_TRIED])), file=sys.stderr, flush=True)
        others = []
        inside = set(support)
        for gate in gates:
            master, pins = new.netlist.instances[gate]
            inside |= {new.netlist.canonical(pins[pin]) for pin in new.cells[master].outputs if pin in pins}
        inside.discard(root)
        for net in sorted(inside):
            cost = 0 if net in new.cuts else copy_cost(new, net, matcher, None, register_outputs, COPY_LIMIT)
            if cost is not None:
                others.append((cost, 0.0, "new", net))
        # A layout net is of no use beside a net of the changed netlist that reads all its registers.
        reads = {}
        for operand in others:
            _, operand_support = cone(new, operand[3])
            reads[operand] = {new.cuts[item] for item in operand_support or ()}
        layout_reads = {}
        for operand in layouts:
            _, operand_support = cone(layout, operand[3])
            layout_reads[operand] = {layout.cuts[item] for item in operand_support or ()}

        def useful(operands):
            return not any(layout_reads[operands[0]] <= reads[operand] for operand in operands[1:])

        # Where no function of a layout net and up to three nets of the changed netlist is proved, each
        # function of three that the solver refuted takes one more net, such as a next state whose hold
        # term reads the register, a write strobe and a data bit, and whose reset is read beside the
        # layout net that computes its set term: the counterexample is the rare pattern that shows it.
        plan = None
        tried = 0
        refuted = []
        for phase in ("three", "four"):
            if plan is not None:
                break
            if phase == "three":
                shapes = [[first] + list(combo) for first in layouts for size in (1, 2, 3) for combo in itertools.combinations(others, size)]
            else:
                # and the functions of three over a layout net that covers a lacking net which the
                # fewest patterns refute
                values = {candidate: (new if candidate[2] == "new" else layout).values.get(candidate[3], 0) for candidate in layouts + others}
                target = new.values.get(root, 0)
                near = []
                for first in [operand for operand in layouts if operand[3] in covering]:
                    for combo in itertools.combinations(others, 3):
                        operands = [first] + list(combo)
                        if useful(operands):
                            near.append((conflicts(target, [values[operand] for operand in operands], new.mask),
                                         [operand[3] for operand in operands], operands))
                near.sort(key=lambda item: (item[0], item[1]))
                refuted += [operands for _, _, operands in near[:NEAR_FITS]]
                shapes = [operands + [operand] for operands in refuted for operand in others if operand not in operands]
            shapes = [operands for operands in shapes if useful(operands)]
            print("rewriting of %s: %d shapes of %s over %d layout nets and %d nets of the changed netlist"
                  % (key, len(shapes), phase, len(layouts), len(others)), file=sys.stderr, flush=True)
            for round_ in range(ROUNDS):
                mask = new.mask
                target = new.values.get(root, 0)
                values = {candidate: (new if candidate[2] == "new" else layout).values.get(candidate[3], 0) for candidate in layouts + others}
                best_choice = None
                # a counterexample only takes fits away, so each round reads the shapes that still fit
                fitting = []
                for operands in shapes:
                    table = function_table(target, [values[operand] for operand in operands], mask)
                    if table is None:
                        continue
                    fitting.append(operands)
                    ones, unseen = table
                    count = len(operands)
                    # the unseen minterms are filled as the table's nearest seen neighbours would not need
                    copied = sum(operand[0] for operand in operands)
                    choice = ((count + copied, copied, 0.0), operands, ones)
                    if best_choice is None or (choice[0], [operand[3] for operand in choice[1]]) < \
                            (best_choice[0], [operand[3] for operand in best_choice[1]]):
                        best_choice = choice
                shapes = fitting
                if best_choice is None:
                    break
                cost, operands, table = best_choice
                tried += 1
                counterexample = prove_plan(new, layout, solver, key, operands, table)
                print("rewriting of %s, try %d: over %s: %s" % (key, tried, ", ".join("%s %s" % (operand[2], operand[3]) for operand in operands),
                      "proved" if counterexample is None else "counterexample"), file=sys.stderr, flush=True)
                if counterexample is None:
                    plan = (key, root, None, operands, table, cost)
                    break
                if len(operands) == 4:
                    refuted.append(list(operands))
                extra.append(counterexample)
                resimulate()
        if plan is None:
            report.append("no proved rewriting of new register %s from a layout net (%d functions tried), so its cone is copied" % (name, tried))
            continue
        report.append("rewriting of new register %s proved after %d counterexamples" % (name, tried - 1))
        plans.append(plan)
    return plans


def table_term(table, terms):
    """The SMT term of a function table over the given input terms (first input lowest)."""
    minterms = []
    for index in range(1 << len(terms)):
        if table >> index & 1:
            literals = [term if index >> bit & 1 else "(not %s)" % term for bit, term in enumerate(terms)]
            minterms.append("(and %s)" % " ".join(literals))
    if not minterms:
        return "false"
    return "(or %s)" % " ".join(minterms) if len(minterms) > 1 else minterms[0]


def prove_plan(new, layout, solver, key, operands, table):
    """None where no input of either netlist makes the function differ from the changed next state,
    else an input assignment under which it differs."""
    problem = Problem()
    # the data pin's net, which the rewriting replaces, as the old one is read
    changed_next = problem.net(new, "new", end_root(new, key))
    terms = []
    for _, _, kind, net in operands:
        terms.append(problem.net(new if kind == "new" else layout, "new" if kind == "new" else "layout", net))
    verdict, values = solver.check(problem, "(distinct %s %s)" % (changed_next, table_term(table, terms)),
                                   sorted(problem.variables))
    return None if verdict == "unsat" else values


def differing_ends(new, layout, solver, keys):
    """The ends among keys whose next state differs between the netlists, each decided by the solver."""
    problem = Problem()
    differences = {key: "(distinct %s %s)" % (problem.end(new, "new", key), problem.end(layout, "layout", key))
                   for key in keys}
    found = []
    groups = [list(keys)]
    while groups:
        group = groups.pop()
        assertion = differences[group[0]] if len(group) == 1 else "(or %s)" % " ".join(differences[key] for key in group)
        verdict, _ = solver.check(problem, assertion)
        if verdict == "unsat":
            continue
        if len(group) == 1:
            found.append(group[0])
        else:
            groups.extend([group[:len(group) // 2], group[len(group) // 2:]])
    return sorted(found)


def change_witnesses(new, layout, solver, changed, count, neighbours):
    """Assignments of registers and inputs under which each changed end differs between the netlists,
    and, for the first few of them, each assignment with one variable flipped: a function that only
    happens to be true of the witnesses is false of some of those."""
    found = []
    for key in changed:
        if key not in layout.ends:
            continue
        problem = Problem()
        difference = "(distinct %s %s)" % (problem.end(new, "new", key), problem.end(layout, "layout", key))
        names = sorted(problem.variables)
        witnesses = solver.witnesses(problem, difference, names, count)
        found.extend(witnesses)
        for witness in witnesses[:neighbours]:
            for name in names:
                flipped = dict(witness)
                flipped[name] = not flipped[name]
                found.append(flipped)
    return found


def pin_capacitance(files):
    """Input pin capacitance in fF by master and pin, the first value of each pin."""
    table = {}
    for file_name in files:
        opener = gzip.open if file_name.endswith(".gz") else open
        cell = None
        pin = None
        with opener(file_name, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if match:
                    cell = table.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([\d.]+)", line)
                if match and cell is not None and pin is not None and pin not in cell:
                    cell[pin] = float(match.group(1))
    return table


def is_buffer(cell):
    outputs = list(cell.outputs.values())
    return (not cell.sequential and not cell.block and len(cell.inputs) == 1 and len(outputs) == 1
            and outputs[0] is not None and outputs[0].strip() == cell.inputs[0])


def is_flop(cell):
    return cell is not None and bool(cell.next_state) and not cell.clock_gate and not cell.block


# A spare scan flop works as a plain flop with its scan enable held low, whatever its scan input.
SCAN_PINS = {"SE": 0, "SI": None}


def works_as(spare_cell, cell, output):
    """True where the spare flop's next state and output equal the register's with SE low."""
    extra = [pin for pin in spare_cell.inputs if pin not in cell.inputs]
    if any(pin not in spare_cell.inputs for pin in cell.inputs) or any(pin not in SCAN_PINS for pin in extra):
        return False
    if spare_cell.clocks != cell.clocks or spare_cell.outputs.get(output) != cell.outputs[output]:
        return False
    if spare_cell.next_state == cell.next_state:
        return True
    if not spare_cell.next_state or not cell.next_state:
        return False
    data = [pin for pin in spare_cell.inputs if pin not in spare_cell.clocks]
    tables, full = truth_tables(len(data))
    values = dict(zip(data, tables))
    for pin, level in SCAN_PINS.items():
        if pin in values and level is not None:
            values[pin] = full if level else 0
    results = []
    for text in (spare_cell.next_state, cell.next_state):
        body, variables = compile_function(text)
        function = eval("lambda M, %s: %s" % (", ".join("v_" + name for name in variables) or "_", body))
        results.append(function(full, *[values[name] for name in variables]) if variables else function(full, 0))
    return results[0] == results[1]


def chain_link(model, cells, net, spares, seen=None):
    """The load on a net that carries a scan chain on: the scan input of a flop that is no spare,
    or a buffer or inverter in front of one."""
    seen = set() if seen is None else seen
    if net in seen:
        return None
    seen.add(net)
    for name, pin in model.loads.get(net, []):
        if not name:
            if pin.startswith("scan_out"):
                return ("port", pin)
            continue
        master, pins = model.netlist.instances[name]
        cell = cells[master]
        if pin == "SI" and is_flop(cell) and not fnmatch.fnmatchcase(name, spares):
            return ("pin", name, pin)
        outputs = [output for output in cell.outputs if output in pins]
        if not cell.sequential and len(cell.inputs) == 1 and len(outputs) == 1:
            if chain_link(model, cells, model.netlist.canonical(pins[outputs[0]]), spares, seen):
                return ("pin", name, pin)
    return None


def clock_port(model, cells, net):
    """The port that clocks a net through buffers and clock gates, or None."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = model.driver.get(net)
        if not driver:
            return None
        name, pin = driver
        if not name:
            return pin
        master, pins = model.netlist.instances[name]
        cell = cells.get(master)
        if cell is None:
            return None
        if cell.clock_gate and cell.clocks:
            net = model.netlist.canonical(pins[sorted(cell.clocks)[0]])
        elif is_buffer(cell):
            net = model.netlist.canonical(pins[cell.inputs[0]])
        else:
            return None
    return None


def chain_clock(model, cells, tap, spares):
    """The clock port of the chain that a spare flop taps: that of the chain flop in front of the tap,
    or, at the head of a chain, of the first flop behind it."""
    net = tap
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = model.driver.get(net)
        if not driver or not driver[0]:
            break
        master, pins = model.netlist.instances[driver[0]]
        cell = cells.get(master)
        if is_flop(cell):
            return clock_port(model, cells, model.netlist.canonical(pins[sorted(cell.clocks)[0]]))
        if cell is None or cell.sequential or len(cell.inputs) != 1:
            break
        net = model.netlist.canonical(pins[cell.inputs[0]])
    link = chain_link(model, cells, tap, spares)
    while link is not None and link[0] == "pin":
        master, pins = model.netlist.instances[link[1]]
        cell = cells[master]
        if is_flop(cell):
            return clock_port(model, cells, model.netlist.canonical(pins[sorted(cell.clocks)[0]]))
        output = next(pin for pin in cell.outputs if pin in pins)
        link = chain_link(model, cells, model.netlist.canonical(pins[output]), spares)
    return None


def clock_leaves(model, port):
    """Nets that the clock port reaches through buffers alone and that clock flip-flops or clock gates
    and nothing else, at least one flip-flop, with each one's driver and sinks."""
    leaves = {}
    seen = set()
    stack = [model.netlist.canonical(port)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = model.loads.get(net, [])
        flops = []
        leaf = bool(loads)
        for name, pin in loads:
            master = model.netlist.instances[name][0] if name else None
            cell = model.cells.get(master) if master else None
            if cell is not None and is_buffer(cell):
                leaf = False
                _, pins = model.netlist.instances[name]
                output = next(iter(cell.outputs))
                if output in pins:
                    stack.append(model.netlist.canonical(pins[output]))
            elif cell is not None and cell.sequential and not cell.block and pin in cell.clocks:
                if is_flop(cell):
                    flops.append(name)
            else:
                leaf = False
        if leaf and flops and net != model.netlist.canonical(port):
            leaves[net] = (model.driver.get(net), [name for name, _ in loads])
    return leaves


def spare_reach(layout, places, spare_points, net):
    """Distance in um from the box of a layout net's placed pins to the nearest spare cell."""
    points = [places[name][1:] for name, _ in [layout.driver.get(net, ("", ""))] + layout.loads.get(net, []) if name in places]
    if not points or not spare_points:
        return float("inf")
    low_x, high_x = min(point[0] for point in points), max(point[0] for point in points)
    low_y, high_y = min(point[1] for point in points), max(point[1] for point in points)
    return min(max(0, low_x - x, x - high_x) + max(0, low_y - y, y - high_y) for x, y in spare_points) / 1000


def read_point(layout, places, spec, spare_points):
    """Where a layout net is read: its placed pin (the net given by its driver's pin) nearest a spare."""
    instance, pin = spec[1], spec[2]
    net = layout.netlist.canonical(layout.netlist.instances[instance][1][pin])
    points = [places[name][1:] for name, _ in [layout.driver.get(net, ("", ""))] + layout.loads.get(net, []) if name in places]
    if not points or not spare_points:
        return places[instance][1:]
    return min(points, key=lambda point: (min(abs(point[0] - x) + abs(point[1] - y) for x, y in spare_points), point))


def main():
    parser = argparse.ArgumentParser(description="patch of a changed netlist onto the spare cells of a routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--rtl", nargs="+", required=True, help="every RTL file of the changed design")
    parser.add_argument("--changed-rtl", nargs="+", required=True, help="the RTL files that replace released ones")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=LEVEL held in both netlists")
    parser.add_argument("--ignore", nargs="*", default=[], help="ends not compared, such as 'port scan_out*'")
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--remap", required=True, help="command that maps the patch onto the spare cells")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--solver", default="z3 -smt2 -in", help="SMT solver that reads a script on its input")
    parser.add_argument("--buffer-registers", action="store_true",
                        help="read a layout net that a register drives through a spare buffer near it")
    parser.add_argument("--drive-rules", action="store_true",
                        help="read register outputs at a buffer beside them and drive every long patch net from a spare buffer")
    parser.add_argument("--beside-um", type=float, default=5.0,
                        help="how near a register or driver its spare buffer must stand, in um")
    parser.add_argument("--long-net-ff", type=float, default=5.0,
                        help="estimated load in fF over which a patch net is long")
    parser.add_argument("--register-spare", nargs="*", default=[],
                        help="REGISTER=SPARE: the spare flop that a new register takes, by its RTL name")
    parser.add_argument("--register-place", choices=("readers", "readers-inputs"), default="readers-inputs",
                        help="a new register's spare flop nearest the ends that read it, or those and the nets that it reads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = []

    cells = read_liberty(args.liberty, set(args.blocks))
    constants = {}
    for item in args.hold:
        port, level = item.split("=")
        constants[port] = int(level)
    new = Model(read_netlist(args.new), cells, constants)
    layout = Model(read_netlist(args.layout), cells, constants)
    for model in (new, layout):
        model.simulate(args.width)
    places = read_def_places(args.def_file)

    # Every end is compared over random patterns. The ends of the changed modules, and those that
    # their registers reach, are also compared over every pattern where the support is narrow enough.
    focus = focus_patterns(args.changed_rtl, args.rtl)
    focused = focus_ends(new, focus)
    matcher = Matcher(new, layout, places, args.width)
    changed = []
    undecided = []
    new_registers = []
    for key in sorted(new.ends):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore):
            continue
        if key not in layout.ends:
            name = key.rsplit("/", 1)[0]
            if not key.endswith("/next") or not is_flop(cells[new.netlist.instances[name][0]]):
                raise SystemExit("%s is new: a metal-only ECO takes no new macro pin or clock gate" % key)
            new_registers.append(name)
            continue
        if new.end_value(key) != layout.end_value(key):
            changed.append(key)
        elif key in focused:
            verdict = matcher.end_differs(key)
            if verdict:
                changed.append(key)
            elif verdict is None:
                undecided.append(key)
    # The focused ends that are too wide for every pattern and equal over the random ones are put to
    # the solver together: unsat proves them all equal, else they are split until each is decided.
    if undecided:
        undecided_changed = differing_ends(new, layout, Solver(args.solver, seconds=600), undecided)
        report.append("too wide for every pattern: %d ends, the solver found %d of them changed and proved the rest equal"
                      % (len(undecided), len(undecided_changed)))
        changed = sorted(changed + undecided_changed)
        undecided = []
    report.append("ends compared: %d, %d of them over every pattern where narrow enough (instances %s)"
                  % (len(new.ends), len(focused), " ".join(focus)))
    report.append("changed: %d, too wide for every pattern and equal over random ones: %d" % (len(changed), len(undecided)))
    for key in changed:
        report.append("  changed " + key)
    if not changed:
        raise SystemExit("no end of the changed netlist differs from the layout")

    # A new register must be a plain flip-flop on a clock port, because a spare flop has no reset and
    # its clock pin can only join the port's tree.
    register_outputs = {}
    register_clocks = {}
    for name in new_registers:
        master, pins = new.netlist.instances[name]
        cell = cells[master]
        clock_pins = [pin for pin in cell.clocks if pin in pins]
        clock_net = new.netlist.canonical(pins[clock_pins[0]]) if len(clock_pins) == 1 else None
        if clock_net not in new.netlist.port_bits or new.netlist.port_bits[clock_net] != "input":
            raise SystemExit("new register %s is not clocked from a clock port: a spare flop joins only a port's tree" % name)
        data_pins = [pin for pin in cell.inputs if pin not in cell.clocks]
        if data_pins != ["D"]:
            raise SystemExit("new register %s (%s) has inputs %s besides its clock, which a spare flop lacks"
                             % (name, master, " ".join(data_pins)))
        if len([pin for pin in cell.outputs if pin in pins]) != 1:
            raise SystemExit("new register %s uses %s, not one output" % (name, " ".join(pin for pin in cell.outputs if pin in pins)))
        register_clocks[name] = clock_net
        for pin in cell.outputs:
            if pin in pins:
                register_outputs[new.netlist.canonical(pins[pin])] = (name, pin)
        report.append("  new register %s (%s), clock %s" % (name, master, clock_net))

    # Witnesses: patterns under which each changed end differs, from the solver, join the random ones,
    # so that a change behind a wide compare shows in the patterns that the rewriting is read from.
    solver = Solver(args.solver)
    witnesses = change_witnesses(new, layout, solver, changed, WITNESSES, NEIGHBOURS)
    width = args.width + len(witnesses)
    for model in (new, layout):
        model.simulate(args.width, witnesses)
    matcher = Matcher(new, layout, places, width)
    report.append("witnesses of the change from the solver: %d patterns" % len(witnesses))

    # a rewriting of each changed end from its old data where one is proved, else a copy of its cone
    def resimulate():
        for model in (new, layout):
            model.simulate(args.width, witnesses)

    plans = decompose(new, layout, places, changed, matcher, solver, args.spares, register_outputs, report, witnesses, resimulate)
    plans += decompose_registers(new, layout, places, new_registers, matcher, solver, args.spares, register_outputs, report,
                                 witnesses, resimulate)
    width = args.width + len(witnesses)
    matcher = Matcher(new, layout, places, width, buffered=args.drive_rules)
    planned = {plan[0] for plan in plans}
    patch_gates = set()
    boundary = {}

    def copy_cone(start, anchor):
        stack = [start]
        while stack:
            net = stack.pop()
            if net in boundary or net.startswith("1'b"):
                continue
            driver = new.driver.get(net)
            if driver and driver[0] and driver[0] in patch_gates:
                continue
            if net in register_outputs:
                boundary[net] = (register_outputs[net], False)
                continue
            found = matcher.match(net, anchor)
            if found is not None:
                boundary[net] = found
                continue
            if net in new.cuts:
                raise SystemExit("no net of the layout carries %s (%s)" % (net, new.cuts[net]))
            if driver is None or not driver[0]:
                raise SystemExit("net %s of the changed netlist has no driver" % net)
            patch_gates.add(driver[0])
            master, pins = new.netlist.instances[driver[0]]
            for pin in cells[master].inputs:
                if pin in pins:
                    stack.append(new.netlist.canonical(pins[pin]))

    def anchor_of(key):
        """Where the patch of an end lies: at the end's cell, or, for a new register, at the middle
        of the registers that its next state reads."""
        sink = sink_of(key)
        if sink[0] == "pin" and sink[1] in places:
            return places[sink[1]][1:]
        _, support = cone(new, end_root(new, key))
        points = [places[new.cuts[net].rsplit("/", 1)[0]][1:] for net in support or ()
                  if new.cuts[net].rsplit("/", 1)[0] in places]
        if not points:
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # roots: an output's id and the ends that take it
    roots = {}
    for key in changed + [name + "/next" for name in new_registers]:
        if key in planned:
            continue
        root = end_root(new, key)
        roots.setdefault(root, []).append(key)
        copy_cone(root, anchor_of(key))
    for key, root, old, operands, table, cost in plans:
        for _, _, kind, net in operands:
            if kind == "new":
                copy_cone(net, anchor_of(key))
        roots["plan " + key] = [key]
        report.append("rewritten %s: from %s; %d literals and %d copied gates" % (
            key, ", ".join("%s %s" % ("old data" if kind == "old" else kind, net) for _, _, kind, net in operands),
            cost[0] - cost[1] - (2 if operands[0][2] == "old" else 0), cost[1]))
    report.append("patch: %d gates of the changed netlist, %d nets matched in the layout (%d proved over every pattern, %d by signature), %d ends rewritten"
                  % (len(patch_gates), len(boundary), matcher.proved, matcher.by_signature, len(plans)))

    # the patch as a module of its own
    names = {}
    inputs = []
    lines = []
    ports_of = {}

    def layout_port(other):
        if other not in ports_of:
            ports_of[other] = "in%d" % len(inputs)
            inputs.append((ports_of[other], other))
        return ports_of[other]

    for net, (other, inverted) in sorted(boundary.items(), key=lambda item: (item[0], str(item[1]))):
        port = layout_port(other)
        names[net] = "(~%s)" % port if inverted else port
    for key, root, old, operands, table, cost in plans:
        for _, _, kind, net in operands:
            if kind in ("layout", "old"):
                layout_port(net)
    for index, name in enumerate(sorted(patch_gates, key=new.rank.__getitem__)):
        master, pins = new.netlist.instances[name]
        for output in cells[master].outputs:
            if output in pins:
                names.setdefault(new.netlist.canonical(pins[output]), "w%d_%s" % (index, output))
    body = []
    for index, name in enumerate(sorted(patch_gates, key=new.rank.__getitem__)):
        master, pins = new.netlist.instances[name]
        for output, text in cells[master].outputs.items():
            if output not in pins:
                continue
            mapping = {pin: names.get(new.netlist.canonical(pins[pin]), new.netlist.canonical(pins[pin]))
                       for pin in cells[master].inputs if pin in pins}
            for pin, value in list(mapping.items()):
                if value.startswith("1'b"):
                    continue
                if value not in names.values():
                    raise SystemExit("input %s of %s is neither matched nor in the patch" % (value, name))
            body.append("  assign %s = %s;  // %s %s" % (names[new.netlist.canonical(pins[output])],
                                                          to_verilog(text, mapping), master, name))
    outputs = []
    assigns = []
    for root in sorted(roots):
        port = "out%d" % len(outputs)
        outputs.append((port, root))
        if root.startswith("plan "):
            key, _, old, operands, table, _ = next(plan for plan in plans if plan[0] == root[5:])
            terms = [ports_of[net] if kind in ("layout", "old") else names[net] for _, _, kind, net in operands]
            assigns.append("  assign %s = %s;" % (port, table_expression(table, len(terms), terms)))
        else:
            assigns.append("  assign %s = %s;" % (port, names.get(root, root)))
    wires = sorted({value for value in names.values() if value.startswith("w")})
    lines.append("module eco_patch (%s);" % ", ".join([port for port, *_ in inputs] + [port for port, _ in outputs]))
    for port, other in inputs:
        if isinstance(other, tuple):
            lines.append("  input %s;  // new register %s/%s" % (port, *other))
        else:
            lines.append("  input %s;  // layout %s" % (port, other))
    for port, root in outputs:
        lines.append("  output %s;  // %s" % (port, ", ".join(roots[root])))
    for wire in wires:
        lines.append("  wire %s;" % wire)
    lines.extend(body)
    lines.extend(assigns)
    lines.append("endmodule")
    patch_file = os.path.join(args.out, "patch.v")
    with open(patch_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # free spares: logic cells under the pattern whose outputs drive nothing
    free = {}
    for name, (master, pins) in layout.netlist.instances.items():
        if not fnmatch.fnmatchcase(name, args.spares) or name not in places:
            continue
        cell = cells.get(master)
        if cell is None or cell.sequential or cell.block or not cell.inputs or not cell.outputs:
            continue
        outputs_used = [pin for pin in cell.outputs if pin in pins and layout.loads.get(layout.netlist.canonical(pins[pin]))]
        if outputs_used:
            continue
        free.setdefault(master, []).append(name)
    free_points = [places[name][1:] for names in free.values() for name in names]
    if not free:
        raise SystemExit("the layout has no free spare cell named %s" % args.spares)
    report.append("free spares: " + ", ".join("%s %d" % (master, len(names)) for master, names in sorted(free.items())))
    free_flops = []
    if new_registers:
        for name, (master, pins) in layout.netlist.instances.items():
            if not fnmatch.fnmatchcase(name, args.spares) or name not in places or not is_flop(cells.get(master)):
                continue
            if any(pin in pins and layout.loads.get(layout.netlist.canonical(pins[pin])) for pin in cells[master].outputs):
                continue
            free_flops.append(name)
        if len(free_flops) < len(new_registers):
            raise SystemExit("%d new registers and %d free spare flip-flops named %s"
                             % (len(new_registers), len(free_flops), args.spares))
        report.append("free spare flip-flops: %d" % len(free_flops))

    # The patch mapped onto the spare kinds of the clusters nearest to it: each cluster holds one cell
    # of each kind, so the mapping is first tried on the nearest cluster's kinds, a kind that it needs
    # more of than the clusters hold is barred and the mapping tried again, and the next cluster is
    # added when no mapping fits. A patch of many kinds finds each of its cells a spare near the cells
    # that it joins, where one of few kinds would reach far for the next spare of that kind.
    points = []
    for port, other in inputs:
        if not isinstance(other, tuple):
            driver = layout.driver.get(other)
            if driver and driver[0] in places:
                points.append(places[driver[0]][1:])
    for root in roots.values():
        for key in root:
            sink = sink_of(key)
            if sink[0] == "pin" and sink[1] in places:
                points.append(places[sink[1]][1:])
    if not points:
        raise SystemExit("the patch reads no placed net and drives no placed cell")
    patch_centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    clusters = {}
    for master, names_of_kind in free.items():
        for name in names_of_kind:
            clusters.setdefault(name.rsplit("_", 1)[0], []).append(name)
    def cluster_distance(cluster):
        members = clusters[cluster]
        x = sum(places[name][1] for name in members) / len(members)
        y = sum(places[name][2] for name in members) / len(members)
        return abs(x - patch_centre[0]) + abs(y - patch_centre[1])
    cluster_order = sorted(clusters, key=lambda cluster: (cluster_distance(cluster), cluster))
    mapped_file = os.path.join(args.out, "mapped.v")
    mapping = None
    attempts = 0
    for reach in range(1, len(cluster_order) + 1):
        chosen = cluster_order[:reach]
        available = {}
        for cluster in chosen:
            for name in clusters[cluster]:
                available.setdefault(layout.netlist.instances[name][0], []).append(name)
        barred = set()
        while True:
            kinds = sorted(master for master in available if master not in barred)
            if not kinds:
                break
            attempts += 1
            if os.path.exists(mapped_file):
                os.remove(mapped_file)
            environment = dict(os.environ, PATCH_FILE=patch_file, PATCH_TOP="eco_patch", PATCH_CELLS=" ".join(kinds),
                               PATCH_OUT=mapped_file)
            with open(os.path.join(args.out, "remap.log"), "w") as log:
                status = subprocess.run(args.remap, shell=True, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
            if status or not os.path.exists(mapped_file):
                break
            mapped = Model(read_netlist(mapped_file), cells, {})
            counts = {}
            for name, (master, pins) in mapped.netlist.instances.items():
                if master not in kinds:
                    raise SystemExit("the mapped patch uses %s, which it was not given" % master)
                counts[master] = counts.get(master, 0) + 1
            over = {master: count - len(available[master]) for master, count in counts.items() if count > len(available[master])}
            if not over:
                mapping = (chosen, available, counts)
                break
            barred.add(max(over, key=lambda master: (over[master], master)))
        if mapping is not None:
            break
    if mapping is None:
        raise SystemExit("mapping the patch onto the spare cells failed in every reach of clusters, see %s/remap.log" % args.out)
    chosen, available, counts = mapping
    report.append("mapped onto the kinds of the %d nearest spare clusters (%s) after %d mappings; each cell then takes the nearest free spare of its kind"
                  % (len(chosen), " ".join(chosen), attempts))

    # every net of the mapped patch in terms of the layout
    port_target = {}
    register_nets = {}
    for port, other in inputs:
        if isinstance(other, tuple):
            register_nets[other[0]] = ("new", "eco_q%d" % len(register_nets))
            port_target[port] = register_nets[other[0]]
            continue
        driver = layout.driver[other]
        port_target[port] = ("port", driver[1]) if not driver[0] else ("pin", driver[0], driver[1])
    for name in new_registers:
        if name not in register_nets:
            raise SystemExit("new register %s is read by no changed end" % name)
    target = {}
    for net in set(mapped.driver) | set(mapped.loads):
        if net in port_target:
            target[net] = port_target[net]
    for port, root in outputs:
        net = mapped.netlist.canonical(port)
        if net in port_target:
            target[port] = port_target[net]
        elif net.startswith("1'b"):
            raise SystemExit("the patch drives %s with a constant" % port)
        else:
            target[net] = ("new", "eco_%s" % port.replace("out", "d"))
            target[port] = target[net]
    for net in set(mapped.driver) | set(mapped.loads):
        if net not in target and not net.startswith("1'b"):
            target[net] = ("new", "eco_n%s" % net.strip("_"))

    # A changed end of the layout must take the output of a cell of the mapped patch. One that the
    # mapping leaves on a net that the layout has already maps onto no cell: on its own net the ECO
    # would change nothing there, and on another the change is no longer the patch that was proved.
    # (A new register may take a layout net as it is.)
    input_nets = {mapped.netlist.canonical(port): other for port, other in inputs}
    for port, root in outputs:
        net = mapped.netlist.canonical(port)
        driven = net in mapped.driver and mapped.driver[net][0] in mapped.netlist.instances
        for key in roots[root]:
            if key.rsplit("/", 1)[0] in new_registers:
                continue
            if not driven:
                other = input_nets.get(net, net)
                raise SystemExit("changed end %s maps onto no cell: the mapped patch leaves it on %s"
                                 % (key, "layout net %s" % other if not isinstance(other, tuple) else "new register %s" % other[0]))

    # nearest free spare of each kind, gate by gate from the inputs
    new_places = {}

    # A layout net is read where its wire runs: the router branches from the nearest kept wire, so a
    # net that already runs past a spare cluster is read there with a short branch, not at its driver.
    def place_of(spec):
        if spec[0] == "pin" and spec[1] in places:
            return read_point(layout, places, spec, free_points)
        return new_places.get(spec)

    sinks = {}
    for port, root in outputs:
        for key in roots[root]:
            sinks.setdefault(mapped.netlist.canonical(port), []).append(sink_of(key))
    fixed_points = [place_of(spec) for spec in port_target.values()]
    fixed_points += [places[sink[1]][1:] for group in sinks.values() for sink in group if sink[0] == "pin" and sink[1] in places]
    fixed_points = [point for point in fixed_points if point]
    centre = (sum(point[0] for point in fixed_points) / len(fixed_points), sum(point[1] for point in fixed_points) / len(fixed_points))

    # Each new register takes the free spare flop nearest the changed ends that read it and the nets
    # that its next state reads. Its
    # clock pin joins the leaf of its port's tree whose driver or nearest sink stands closest to it.
    register_spares = {}
    flop_lines = []
    chain_threads = []
    leaves_of = {}
    for name in new_registers:
        master, pins = new.netlist.instances[name]
        cell = cells[master]
        output = next(pin for pin in cell.outputs if pin in pins)
        # A spare scan flop shifts with the chain that it taps, so it serves only a register of that
        # chain's clock.
        choices = []
        other_clock = []
        for spare in free_flops:
            spare_master, spare_pins = layout.netlist.instances[spare]
            spare_cell = cells[spare_master]
            if spare in register_spares.values() or not works_as(spare_cell, cell, output):
                continue
            if "SI" in spare_pins:
                chain = chain_clock(layout, cells, layout.netlist.canonical(spare_pins["SI"]), args.spares)
                if chain != new.netlist.canonical(register_clocks[name]):
                    other_clock.append((spare, chain))
                    continue
            choices.append(spare)
        if not choices:
            raise SystemExit("no free spare flip-flop works as %s (%s) on a chain of its clock %s%s"
                             % (name, master, register_clocks[name],
                                ", %d tap chains of another clock" % len(other_clock) if other_clock else ""))
        # nearest the changed ends that read the register, where its output is timed against a path
        # that the patch makes longer; the patch's centre where none does
        output_net = new.netlist.canonical(pins[output])
        readers = []
        for key in changed:
            sink = sink_of(key)
            if sink[0] != "pin" or sink[1] not in places:
                continue
            _, support = cone(new, end_root(new, key))
            if support and output_net in support:
                readers.append(places[sink[1]][1:])
        # and the layout nets that its next state reads, the readers counting twice
        gates, support = cone(new, end_root(new, name + "/next"))
        cone_nets = set(support or ())
        for gate in gates or ():
            gate_master, gate_pins = new.netlist.instances[gate]
            cone_nets |= {new.netlist.canonical(gate_pins[pin]) for pin in cells[gate_master].outputs if pin in gate_pins}
        inputs_read = []
        for net in cone_nets:
            if net in boundary and not isinstance(boundary[net][0], tuple):
                driver = layout.driver.get(boundary[net][0])
                if driver and driver[0] in places:
                    inputs_read.append(places[driver[0]][1:])
        points = readers * 2 + (inputs_read if args.register_place == "readers-inputs" else [])
        spot = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)) if points else centre
        spare = min(choices, key=lambda item: (abs(places[item][1] - spot[0]) + abs(places[item][2] - spot[1]), item))
        # or the spare flop that the ECO names for it
        for choice in args.register_spare:
            register, _, named = choice.partition("=")
            if register == name.split("$")[0]:
                if named not in choices:
                    raise SystemExit("spare flop %s, named for %s, is not free on a chain of its clock" % (named, name))
                spare = named
        register_spares[name] = spare
        spare_x, spare_y = places[spare][1:]
        new_places[register_nets[name]] = (spare_x, spare_y)

        clock = register_clocks[name]
        if clock not in leaves_of:
            leaves_of[clock] = clock_leaves(layout, clock)
        if not leaves_of[clock]:
            raise SystemExit("the layout has no leaf of the clock tree of %s" % clock)
        best = None
        for net, (driver, loads) in leaves_of[clock].items():
            members = [driver[0]] + loads if driver and driver[0] else loads
            reach = min((abs(places[member][1] - spare_x) + abs(places[member][2] - spare_y), member)
                        for member in members if member in places)
            if best is None or (reach[0], net) < (best[0], best[1]):
                best = (reach[0], net, driver, reach[1], len(loads))
        distance, leaf, driver, member, sink_count = best
        clock_pin = next(iter(cell.clocks))
        connections = {clock_pin: ("pin", driver[0], driver[1]), output: register_nets[name]}
        flop_lines.append((spare, layout.netlist.instances[spare][0], name, leaf, distance / 1000, member, sink_count,
                           connections))

        # A spare scan flop keeps its scan input on the chain that it taps, and the link that
        # followed the tap moves onto its output, so that the chain shifts through the new register.
        spare_pins = layout.netlist.instances[spare][1]
        if "SI" in spare_pins:
            tap = layout.netlist.canonical(spare_pins["SI"])
            link = chain_link(layout, cells, tap, args.spares)
            if link is None or link[0] != "pin":
                raise SystemExit("spare flop %s taps %s, which leads to no chain link that a pin can leave" % (spare, tap))
            chain_threads.append((spare, tap, link, register_nets[name]))

    def on_spare(sink):
        if sink[0] == "pin" and sink[1] in register_spares:
            return ("pin", register_spares[sink[1]], sink[2])
        return sink

    for group in sinks.values():
        group[:] = [on_spare(sink) for sink in group]
    assigned = {}
    used = set()
    spare_lines = []

    # A layout net that a register drives lies on paths that were timed without the patch's load,
    # and a register's output is weak. Where a free spare buffer stands within BUFFER_REACH_UM of that
    # register, the patch reads the net through it: the register then drives a short branch, and the
    # buffer the long one. (Only when the option is given.)
    buffered = 0
    buffer_masters = [master for master in free if is_buffer(cells[master])]
    register_reads = []
    pinned = set()

    def register_inputs():
        """The patch's inputs that a register of the layout drives: net, its layout pin, the layout
        net and the register's place."""
        for port, other in inputs:
            if isinstance(other, tuple):
                continue
            net = mapped.netlist.canonical(port)
            spec = target.get(net)
            if spec is None or spec[0] != "pin" or spec[1] not in places or not mapped.loads.get(net):
                continue
            driver_cell = cells.get(layout.netlist.instances[spec[1]][0])
            if driver_cell is None or not driver_cell.sequential:
                continue
            yield net, spec, other, places[spec[1]][1:]

    def free_buffers_by_distance(here):
        return sorted((abs(places[spare][1] - here[0]) + abs(places[spare][2] - here[1]), spare, master)
                      for master in buffer_masters for spare in free[master] if spare not in used)

    def read_through_spare(net, spec, other, spare, master, distance):
        nonlocal buffered
        used.add(spare)
        buffer_net = ("new", "eco_b%d" % buffered)
        buffered += 1
        cell = cells[master]
        output = next(iter(cell.outputs))
        spare_lines.append((spare, master, "buffer of %s" % other, distance / 1000, {cell.inputs[0]: spec, output: buffer_net}))
        new_places[buffer_net] = places[spare][1:]
        target[net] = buffer_net

    if args.drive_rules:
        # A register's output that the patch reads is taken at a buffer that its net already has, so
        # that the register keeps its load, or else at a free spare buffer beside the register, which
        # stays there when the spares move. Hold buffers are delay cells and are not taken.
        for net, spec, other, here in register_inputs():
            own = []
            for load, pin in layout.loads.get(other, []):
                if not load or load not in places or fnmatch.fnmatchcase(load, args.spares):
                    continue
                load_master, load_pins = layout.netlist.instances[load]
                load_cell = cells.get(load_master)
                if load_cell is None or not is_buffer(load_cell) or fnmatch.fnmatchcase(load_master, DELAY_CELLS):
                    continue
                output = next(iter(load_cell.outputs))
                if output in load_pins:
                    own.append((abs(places[load][1] - here[0]) + abs(places[load][2] - here[1]), load, load_master, output))
            if own:
                distance, load, load_master, output = min(own)
                target[net] = ("pin", load, output)
                register_reads.append((spec[1], other, "%s (%s), a buffer of its net" % (load, load_master), distance / 1000))
                continue
            choices = free_buffers_by_distance(here)
            if not choices or choices[0][0] > args.beside_um * 1000:
                nearest = "nearest %s at %.1f um" % (choices[0][1], choices[0][0] / 1000) if choices else "none free"
                raise SystemExit("drive rule 1 not met: the patch reads %s/%s (net %s), whose net has no buffer, and no free spare "
                                 "buffer stands within %.1f um of it (%s)" % (spec[1], spec[2], other, args.beside_um, nearest))
            distance, spare, master = choices[0]
            read_through_spare(net, spec, other, spare, master, distance)
            pinned.add(spare)
            register_reads.append((spec[1], other, "%s (%s), a spare buffer" % (spare, master), distance / 1000))
    elif args.buffer_registers:
        for net, spec, other, here in register_inputs():
            choices = free_buffers_by_distance(here)
            if not choices:
                break
            distance, spare, master = choices[0]
            if distance > BUFFER_REACH_UM * 1000:
                continue
            read_through_spare(net, spec, other, spare, master, distance)
        report.append("register outputs read through a spare buffer: %d" % buffered)

    # The cells that drive a changed end of the layout go first, each to the spare nearest that end,
    # since they sit on a path that was timed without them; the rest follow from the inputs.
    def drives_end(name):
        if name not in mapped.netlist.instances:
            return False
        master, pins = mapped.netlist.instances[name]
        return any(sink[0] == "pin" and sink[1] in places and not sink[1] in register_spares.values()
                   for pin, net in pins.items() if pin not in cells[master].inputs
                   for sink in sinks.get(mapped.netlist.canonical(net), []))
    # the rest from the outputs back, each between the cells that it drives and its fixed inputs
    order = [name for name in mapped.gates if drives_end(name)]
    packed_at = {}
    order += [name for name in reversed(mapped.gates) if name not in order]
    for name in order:
        master, pins = mapped.netlist.instances[name]
        cell = cells[master]
        points = []
        end_points = [places[sink[1]][1:] for pin, net in pins.items() if pin not in cell.inputs
                      for sink in sinks.get(mapped.netlist.canonical(net), []) if sink[0] == "pin" and sink[1] in places]
        for pin, net in pins.items():
            net = mapped.netlist.canonical(net)
            if drives_end(name):
                continue
            if pin in cell.inputs:
                driver = mapped.driver.get(net)
                if driver and driver[0] in assigned:
                    points.append(places[assigned[driver[0]]][1:])
                elif net in target and place_of(target[net]):
                    points.append(place_of(target[net]))
            else:
                for sink in sinks.get(net, []):
                    if sink[0] == "pin" and sink[1] in places:
                        points.append(places[sink[1]][1:])
                for load, _ in mapped.loads.get(net, []):
                    if load in assigned:
                        points.append(places[assigned[load]][1:])
        if drives_end(name):
            points = end_points
        elif name in packed_at:
            points = [packed_at[name]]
        # a cell that reads layout nets alone stands among their drivers, so that it loads them with a
        # short branch: they may lie on paths that were timed without it
        fixed_inputs = [place_of(target[mapped.netlist.canonical(net)]) for pin, net in pins.items()
                        if pin in cell.inputs and mapped.netlist.canonical(net) in target
                        and target[mapped.netlist.canonical(net)][0] == "pin" and place_of(target[mapped.netlist.canonical(net)])]
        if not drives_end(name) and name not in packed_at and fixed_inputs and len(fixed_inputs) == len([pin for pin in pins if pin in cell.inputs]):
            points = fixed_inputs
        if not points:
            points = [centre]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        choices = [spare for spare in free[master] if spare not in used]
        spare = min(choices, key=lambda item: (abs(places[item][1] - x) + abs(places[item][2] - y), item))
        used.add(spare)
        assigned[name] = spare
        distance = (abs(places[spare][1] - x) + abs(places[spare][2] - y)) / 1000
        spare_lines.append((spare, master, name, distance, {pin: target[mapped.netlist.canonical(net)] for pin, net in pins.items()}))

    # The greedy choice above takes spares gate by gate, so a path can zigzag between clusters. Each
    # spare gate then moves to another free spare of its kind, or swaps with a spare of its kind that
    # the patch uses, wherever that shortens the patch's nets (half the perimeter of each net's box,
    # its layout pins and the changed ends fixed), until no move does.
    def patch_nets():
        nets = {}
        for line in flop_lines:
            for pin, spec in line[-1].items():
                if spec[0] == "new":
                    nets.setdefault(spec, []).append(("cell", line[0]))
        for index, line in enumerate(spare_lines):
            for pin, spec in line[-1].items():
                if spec[0] == "new":
                    nets.setdefault(spec, []).append(("gate", index))
                elif spec[0] == "pin" and spec[1] in places:
                    nets.setdefault(("layout", spec[1], spec[2]), []).append(("gate", index))
        for port, root in outputs:
            for key in roots[root]:
                sink = on_spare(sink_of(key))
                if sink[0] == "pin" and sink[1] in places and target[port][0] == "new":
                    nets.setdefault(target[port], []).append(("cell", sink[1]))
        for spare, tap, link, spec in chain_threads:
            if link[1] in places:
                nets.setdefault(spec, []).append(("cell", link[1]))
        for key in list(nets):
            if key[0] == "layout":
                nets[key].append(("point", read_point(layout, places, ("pin", key[1], key[2]), free_points)))
        return nets

    def box_cost(members, where):
        xs = []
        ys = []
        for kind, item in members:
            x, y = where[item] if kind == "gate" else item if kind == "point" else places[item][1:]
            xs.append(x)
            ys.append(y)
        return (max(xs) - min(xs)) + (max(ys) - min(ys)) if len(xs) > 1 else 0

    if spare_lines:
        nets = patch_nets()
        nets_of = {}
        for key, members in nets.items():
            for kind, item in members:
                if kind == "gate":
                    nets_of.setdefault(item, set()).add(key)
        where = {index: places[line[0]][1:] for index, line in enumerate(spare_lines)}
        before_cost = sum(box_cost(members, where) for members in nets.values())
        moves = 0
        for _ in range(20):
            improved = False
            for index, line in enumerate(spare_lines):
                master = line[1]
                # a cell that drives a changed end stays beside it
                if line[0] in pinned or drives_end(line[2]):
                    continue
                touched = nets_of.get(index, set())
                current = sum(box_cost(nets[key], where) for key in touched)
                best = None
                for spare in free[master]:
                    if spare == line[0] or spare in used:
                        continue
                    saved = where[index]
                    where[index] = places[spare][1:]
                    cost = sum(box_cost(nets[key], where) for key in touched)
                    where[index] = saved
                    if cost < current - 1 and (best is None or cost < best[0]):
                        best = (cost, "free", spare)
                for other, other_line in enumerate(spare_lines):
                    if other == index or other_line[1] != master or other_line[0] in pinned or drives_end(other_line[2]):
                        continue
                    both = touched | nets_of.get(other, set())
                    old_cost = sum(box_cost(nets[key], where) for key in both)
                    where[index], where[other] = where[other], where[index]
                    cost = sum(box_cost(nets[key], where) for key in both)
                    where[index], where[other] = where[other], where[index]
                    if cost < old_cost - 1 and (best is None or cost - old_cost + current < best[0]):
                        best = (cost - old_cost + current, "swap", other)
                if best is None:
                    continue
                if best[1] == "free":
                    used.discard(line[0])
                    used.add(best[2])
                    spare_lines[index] = (best[2],) + line[1:]
                    where[index] = places[best[2]][1:]
                else:
                    other = best[2]
                    other_line = spare_lines[other]
                    spare_lines[index] = (other_line[0],) + line[1:]
                    spare_lines[other] = (line[0],) + other_line[1:]
                    where[index], where[other] = where[other], where[index]
                moves += 1
                improved = True
            if not improved:
                break
        after_cost = sum(box_cost(members, where) for members in nets.values())
        report.append("spare choice improved by %d moves: the patch nets' boxes from %.1f to %.1f um in all"
                      % (moves, before_cost / 1000, after_cost / 1000))

    # A net of the patch that a spare of one drive strength drives to a load far from it, such as a
    # spare flop's output to the changed read path, takes a free spare buffer beside its driver, which
    # drives the loads that lie more than LONG_NET_NEAR_UM away. (Only with --buffer-registers.)
    end_loads = []
    for port, root in outputs:
        for key in roots[root]:
            end_loads.append((on_spare(sink_of(key)), target[port]))
    for spare, tap, link, spec in chain_threads:
        end_loads.append((link, spec))
    moved = {}
    long_buffers = 0
    long_rows = []
    if args.drive_rules:
        capacitance = pin_capacitance(args.liberty)

        def point(instance):
            return places[instance][1:]

        def patch_net_pins():
            """Each net of the patch with its driver and loads, a load as where its pin is kept:
            ("gate", index), ("flop", index) or ("sink", instance), then the pin and the instance."""
            drivers = {}
            loads = {}
            for kind, group in (("flop", flop_lines), ("gate", spare_lines)):
                for index, line in enumerate(group):
                    for pin, spec in line[-1].items():
                        if spec[0] != "new":
                            continue
                        if pin in cells[line[1]].outputs:
                            drivers[spec] = (kind, index, pin, line[0])
                        else:
                            loads.setdefault(spec, []).append((kind, index, pin, line[0]))
            for sink, spec in end_loads:
                if sink[0] != "pin" or sink[1] not in places:
                    continue
                spec = moved.get((sink[1], sink[2]), spec)
                if spec[0] == "new":
                    loads.setdefault(spec, []).append(("sink", sink[1], sink[2], sink[1]))
            return drivers, loads

        def estimate(driver, loads):
            """Half the perimeter of the pins' box in um, and the wire and pin load in fF."""
            points = [point(driver[3])] + [point(load[3]) for load in loads]
            length = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)) / 1000
            pins = sum(capacitance.get(layout.netlist.instances[load[3]][0], {}).get(load[2], PIN_FF) for load in loads)
            return length, WIRE_FF_PER_UM * length + pins

        def gap(first, second):
            return abs(first[0] - second[0]) + abs(first[1] - second[1])

        def free_buffers(here):
            return sorted((gap(places[spare][1:], here), spare, master) for master in buffer_masters
                          for spare in free[master] if spare not in used and gap(places[spare][1:], here) <= args.beside_um * 1000)

        def master_of(driver):
            return (flop_lines if driver[0] == "flop" else spare_lines)[driver[1]][1]

        # A spare of the smallest drive (x1) or a spare flop takes a buffer from the long net's load; a
        # spare gate of twice that drive from twice the load, since the buffer's own delay would then
        # cost about what the gate's weaker drive does.
        def limit_of(driver):
            master = master_of(driver)
            weak = driver[0] == "flop" or re.search(r"x1_", master) or re.search(r"xp", master)
            return args.long_net_ff if weak else 2 * args.long_net_ff

        # The flops' outputs go first, then the nets of the weakest drivers, the heaviest first. A driver
        # with no free buffer beside it moves to a free spare of its kind that has one, where its nets
        # are shortest.
        moves_left = 4 * (len(spare_lines) + len(flop_lines))
        buffered_nets = set()
        end_drivers = {index for index, line in enumerate(spare_lines) if drives_end(line[2])}
        settled = set(end_drivers)
        while True:
            drivers, loads = patch_net_pins()
            pending = []
            for spec, driver in drivers.items():
                if spec in buffered_nets:
                    continue
                length, load = estimate(driver, loads.get(spec, []))
                if load > limit_of(driver) and not is_buffer(cells[master_of(driver)]):
                    pending.append((driver[0] != "flop", limit_of(driver) > args.long_net_ff, -load, spec, length, load))
            if not pending:
                break
            _, _, _, spec, length, load = min(pending)
            driver = drivers[spec]
            master = master_of(driver)
            here = point(driver[3])
            choices = free_buffers(here)
            if not choices:
                moves_left -= 1
                places_free = [spare for spare in free.get(master, []) if spare not in used and free_buffers(places[spare][1:])]
                if driver[0] == "flop" or driver[1] in settled or not places_free or moves_left < 0:
                    raise SystemExit("drive rule 2 not met: patch net %s (%.1f um, %.1f fF) is driven by %s (%s), with no free spare "
                                     "buffer within %.1f um of it%s" % (spec[1], length, load, driver[3], master, args.beside_um,
                                     "" if driver[0] == "flop" or driver[1] in settled else " and no free spare %s beside one" % master))
                line = spare_lines[driver[1]]
                own_nets = [net for net in line[-1].values() if net[0] == "new"]

                # a layout net that the gate reads gains a branch from its driver
                layout_inputs = [place_of(net) for pin, net in line[-1].items() if net[0] == "pin" and net[1] in places]

                def cost(spare):
                    total = sum(gap(places[spare][1:], where) for where in layout_inputs)
                    for net in own_nets:
                        others = [item for item in ([drivers[net]] if net in drivers else []) + loads.get(net, [])
                                  if not (item[0] == "gate" and item[1] == driver[1])]
                        points = [point(item[3]) for item in others] + [places[spare][1:]]
                        total += max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
                    return total
                spare = min(places_free, key=lambda item: (cost(item), item))
                used.discard(line[0])
                used.add(spare)
                spare_lines[driver[1]] = (spare,) + line[1:]
                print("drive: %s (%s) moves from %s to %s, beside a free spare buffer, for net %s"
                      % (line[2], master, line[0], spare, spec[1]), file=sys.stderr)
                continue
            distance, spare, buffer_master = choices[0]
            used.add(spare)
            far_spec = ("new", "%s_far" % spec[1])
            near = [item for item in loads.get(spec, []) if gap(point(item[3]), here) <= args.beside_um * 1000]
            far = [item for item in loads.get(spec, []) if item not in near] or loads.get(spec, [])
            # the driver and the loads that it keeps stay where they are, so that this net stays short
            buffered_nets.add(spec)
            buffered_nets.add(far_spec)
            settled |= {item[1] for item in [driver] + near if item[0] == "gate"}
            settled.add(len(spare_lines))
            for kind, index, pin, instance in far:
                if kind == "sink":
                    moved[(instance, pin)] = far_spec
                else:
                    (flop_lines if kind == "flop" else spare_lines)[index][-1][pin] = far_spec
            cell = cells[buffer_master]
            spare_lines.append((spare, buffer_master, "buffer of %s" % spec[1], distance / 1000,
                                {cell.inputs[0]: spec, next(iter(cell.outputs)): far_spec}))
            long_buffers += 1
            far_length, far_load = estimate(("gate", len(spare_lines) - 1, "", spare), far)
            long_rows.append([spec[1], "%s (%s)" % (driver[3], master), "%s (%.1f um away)" % (spare, distance / 1000),
                              length, load, far_spec[1], far_length, far_load])

        # every net of the patch as driven at the end: one driver, and each long one a buffer
        drivers, loads = patch_net_pins()
        outputs_of = {}
        for group in (flop_lines, spare_lines):
            for line in group:
                for pin, spec in line[-1].items():
                    if spec[0] == "new" and pin in cells[line[1]].outputs:
                        outputs_of.setdefault(spec, []).append(line[0])
        for spec, drivers_of in sorted(outputs_of.items()):
            if len(drivers_of) > 1:
                raise SystemExit("patch net %s has %d drivers: %s" % (spec[1], len(drivers_of), " ".join(drivers_of)))
        for spec, driver in sorted(drivers.items()):
            length, load = estimate(driver, loads.get(spec, []))
            if load > limit_of(driver) and not is_buffer(cells[master_of(driver)]):
                raise SystemExit("drive rule 3 not met: patch net %s (%.1f um, %.1f fF) is driven by %s (%s)"
                                 % (spec[1], length, load, driver[3], master_of(driver)))
        for row in long_rows:
            driver = drivers[("new", row[0])]
            row[1] = "%s (%s)" % (driver[3], master_of(driver))
    elif args.buffer_registers:
        lines = [(line[0], line[1], line[-1]) for line in flop_lines] + [(line[0], line[1], line[-1]) for line in spare_lines]
        drivers = {}
        loads = {}
        for spare, master, connections in lines:
            for pin, spec in connections.items():
                if spec[0] != "new":
                    continue
                if pin in cells[master].outputs:
                    drivers[spec] = (spare, master)
                else:
                    loads.setdefault(spec, []).append(((spare, pin), places[spare][1:]))
        for sink, spec in end_loads:
            if spec[0] == "new" and sink[0] == "pin" and sink[1] in places:
                loads.setdefault(spec, []).append(((sink[1], sink[2]), places[sink[1]][1:]))
        # the spare flops' outputs first, the weakest drivers, then the other nets in name order
        done = set()
        flop_driven = [spec for spec in sorted(drivers) if is_flop(cells[drivers[spec][1]])]
        for spec, reach in [(spec, BUFFER_REACH_UM) for spec in flop_driven] + \
                [(spec, BUFFER_REACH_UM) for spec in sorted(drivers) if spec not in flop_driven]:
            driver, master = drivers[spec]
            if is_buffer(cells[master]) or spec in done:
                continue
            here = places[driver][1:]
            far = [(load, point) for load, point in loads.get(spec, [])
                   if abs(point[0] - here[0]) + abs(point[1] - here[1]) > LONG_NET_NEAR_UM * 1000]
            if not far or max(abs(point[0] - here[0]) + abs(point[1] - here[1]) for _, point in far) <= LONG_NET_UM * 1000:
                continue
            choices = [(abs(places[spare][1] - here[0]) + abs(places[spare][2] - here[1]), spare, buffer_master)
                       for buffer_master in buffer_masters for spare in free[buffer_master] if spare not in used]
            if not choices or min(choices)[0] > reach * 1000:
                continue
            distance, spare, buffer_master = min(choices)
            used.add(spare)
            done.add(spec)
            far_spec = ("new", "%s_far" % spec[1])
            cell = cells[buffer_master]
            spare_lines.append((spare, buffer_master, "buffer of %s" % spec[1], distance / 1000,
                                {cell.inputs[0]: spec, next(iter(cell.outputs)): far_spec}))
            for load, _ in far:
                moved[load] = far_spec
            long_buffers += 1
        for spare, master, name, distance, connections in spare_lines:
            for pin in list(connections):
                if (spare, pin) in moved:
                    connections[pin] = moved[(spare, pin)]
        for spare, master, name, leaf, distance, member, sink_count, connections in flop_lines:
            for pin in list(connections):
                if (spare, pin) in moved:
                    connections[pin] = moved[(spare, pin)]
        report.append("long patch nets driven through a spare buffer beside their driver: %d" % long_buffers)

        # A long net that a spare gate of the smallest drive still drives, with no free buffer in
        # reach, moves its driver to the free spare of its kind that shortens it most, the driver's
        # other nets counting once and this one twice.
        def spec_points(spec, skip):
            points = []
            for index, line in enumerate(spare_lines):
                if index != skip and spec in line[-1].values():
                    points.append(places[line[0]][1:])
            for line in flop_lines:
                if spec in line[-1].values():
                    points.append(places[line[0]][1:])
            for sink, end_spec in end_loads:
                if moved.get((sink[1], sink[2]) if sink[0] == "pin" else None, end_spec) == spec and sink[0] == "pin" and sink[1] in places:
                    points.append(places[sink[1]][1:])
            if spec[0] == "pin" and spec[1] in places:
                points.append(places[spec[1]][1:])
            return points

        def span(points):
            return (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points)) if len(points) > 1 else 0

        moved_drivers = 0
        for index, line in enumerate(spare_lines):
            master = line[1]
            if not re.search(r"x1_", master):
                continue
            output_specs = [spec for pin, spec in line[-1].items() if pin in cells[master].outputs and spec[0] == "new"]
            for spec in output_specs:
                here = places[line[0]][1:]
                others = spec_points(spec, index)
                if not others or span(others + [here]) <= LONG_NET_UM * 1000:
                    continue
                input_specs = [spec_in for pin, spec_in in line[-1].items() if pin not in cells[master].outputs]

                def cost(point):
                    return 2 * span(others + [point]) + sum(span(spec_points(spec_in, index) + [point]) for spec_in in input_specs)
                best = min([(cost(places[spare][1:]), spare) for spare in free[master] if spare not in used] + [(cost(here), line[0])])
                if best[1] != line[0]:
                    used.discard(line[0])
                    used.add(best[1])
                    spare_lines[index] = (best[1],) + line[1:]
                    moved_drivers += 1
        report.append("weak drivers of long patch nets moved: %d" % moved_drivers)

    # the rules of drive as applied, for the run record
    if args.drive_rules:
        report.append("drive rules: a register output that the patch reads is taken at a buffer of its net or at a free spare buffer "
                      "within %.1f um of the register; a patch net whose estimated load is over %.1f fF (%.2f fF per um of its box's "
                      "half perimeter, plus its pins) and driven by a spare of the smallest drive (x1) or a spare flop, or over %.1f fF "
                      "and driven by a spare gate of twice that drive, is driven by a spare buffer within %.1f um of its driver, so that "
                      "no spare of the smallest drive drives a long net" % (args.beside_um, args.long_net_ff, WIRE_FF_PER_UM,
                      2 * args.long_net_ff, args.beside_um))
        report.append("register outputs read: %d" % len(register_reads))
        report.append("  %-44s %-10s %-56s %s" % ("register", "net", "read at", "um"))
        for register, net, where, distance in register_reads:
            report.append("  %-44s %-10s %-56s %.1f" % (register, net, where, distance))
        report.append("long patch nets: %d, each now driven by a spare buffer" % len(long_rows))
        report.append("  %-14s %-48s %-32s %7s %7s   %-16s %7s %7s" % ("net", "driver", "buffer", "um", "fF", "buffered net", "um", "fF"))
        for net, driver, buffer, length, load, far_net, far_length, far_load in long_rows:
            report.append("  %-14s %-48s %-32s %7.1f %7.1f   %-16s %7.1f %7.1f" % (net, driver, buffer, length, load, far_net, far_length, far_load))
        # layout nets that the patch loads, with the branch from their driver to the nearest reader
        report.append("layout nets read by the patch:")
        for port, other in inputs:
            if isinstance(other, tuple):
                continue
            spec = target.get(mapped.netlist.canonical(port))
            if spec is None or spec[0] != "pin" or spec[1] not in places:
                continue
            readers = [places[line[0]][1:] for line in spare_lines if spec in line[-1].values() and line[-1].get(next(iter(cells[line[1]].outputs))) != spec]
            if not readers:
                continue
            here = places[spec[1]][1:]
            branch = min(abs(x - here[0]) + abs(y - here[1]) for x, y in readers) / 1000
            report.append("  %-16s driven by %s/%s (%s), %d readers, nearest %.1f um away"
                          % (other if spec[1] == layout.driver.get(other, ("",))[0] else "%s at %s" % (other, spec[1]), spec[1], spec[2],
                             layout.netlist.instances[spec[1]][0], len(readers), branch))

    # edits for the layout script
    edits = ["# spare, its master, then each pin with the net it takes"]
    edits.append("set eco_spares {")
    cells_used = [(line[0], line[1], line[-1]) for line in flop_lines] + [(line[0], line[1], line[-1]) for line in spare_lines]
    for spare, master, connections in cells_used:
        words = " ".join("%s {%s}" % (pin, " ".join(tcl_word(word) for word in spec)) for pin, spec in sorted(connections.items()))
        edits.append("    {%s %s {%s}}" % (tcl_word(spare), master, words))
    edits.append("}")
    edits.append("# changed ends, with the net that their pin or port takes")
    edits.append("set eco_sinks {")
    for sink, spec in end_loads:
        if sink[0] == "pin" and (sink[1], sink[2]) in moved:
            spec = moved[(sink[1], sink[2])]
        edits.append("    {{%s} {%s}}" % (" ".join(tcl_word(word) for word in sink), " ".join(tcl_word(word) for word in spec)))
    edits.append("}")
    with open(os.path.join(args.out, "edits.tcl"), "w") as handle:
        handle.write("\n".join(edits) + "\n")

    report.append("mapped patch: %d cells (%s)" % (len(spare_lines), ", ".join("%s %d" % item for item in sorted(counts.items()))))
    for spare, master, name, distance, connections in spare_lines:
        report.append("  %-28s %-22s %6.1f um from its target" % (spare, master, distance))
    for spare, master, name, leaf, distance, member, sink_count, _ in flop_lines:
        report.append("new register %s on %s (%s), clock from %s (%d sinks), %.1f um from %s"
                      % (name, spare, master, leaf, sink_count, distance, member))
    for spare, tap, link, spec in chain_threads:
        report.append("scan chain through %s: its SI stays on %s, and %s/%s moves from there to its output %s"
                      % (spare, tap, link[1], link[2], spec[1]))
    for port, other in inputs:
        if isinstance(other, tuple):
            report.append("  input %-5s new register %s" % (port, other[0]))
        else:
            report.append("  input %-5s layout net %s" % (port, other))
    summary = {
        "changed": changed,
        "patch_gates": len(patch_gates),
        "matched_nets": len(boundary),
        "spares": [{"spare": spare, "master": master, "distance_um": round(distance, 2)} for spare, master, _, distance, _ in spare_lines]
        + [{"spare": line[0], "master": line[1], "distance_um": None} for line in flop_lines],
        "registers": [{"register": name, "spare": spare, "clock_leaf": leaf, "leaf_sinks": sink_count,
                       "leaf_distance_um": round(distance, 2), "nearest": member}
                      for spare, _, name, leaf, distance, member, sink_count, _ in flop_lines],
        "chain_threads": [{"spare": spare, "tap": tap, "link": "%s/%s" % link[1:], "output": spec[1]}
                          for spare, tap, link, spec in chain_threads],
        "register_reads": [{"register": register, "net": net, "read_at": where, "distance_um": round(distance, 2)}
                           for register, net, where, distance in register_reads],
        "long_nets": [{"net": net, "driver": driver, "buffer": buffer, "length_um": round(length, 1), "load_ff": round(load, 1),
                       "buffered_net": far_net, "buffered_length_um": round(far_length, 1), "buffered_load_ff": round(far_load, 1)}
                      for net, driver, buffer, length, load, far_net, far_length, far_load in long_rows],
    }
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    with open(os.path.join(args.out, "patch.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    sys.exit(main())
