# Functional ECO patch

import gzip
import hashlib
import json
import os
import re
import sys
import subprocess
import time

import numpy as np
import odb

WORDS = 256
BIASES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
INSERTED_PORTS = ("scan_in", "scan_out")
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}
REGISTER_MASTERS = ("DFFHQN", "SDFH", "DFFASRHQN")
DELAY_MASTERS = ("HB",)
SCAN_TWIN = "SDFHx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"

started = time.time()


def say(text):
    print(f"eco: {text} ({time.time() - started:.0f} s)", flush=True)


def fail(text):
    print(f"eco: FAIL, {text}", flush=True)
    sys.exit(1)


# Read the cell functions
def read_liberty(files):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells.setdefault(name, pins)
    return cells


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|[01]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"unread function {expression}")
    python = []
    names = []
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            python.append(f"v[{token!r}]")
            names.append(token)
        else:
            python.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")",
                           "0": "zero", "1": "one"}[token])
    return eval("lambda v, zero, one: " + " ".join(python)), sorted(set(names))


# Translate a cell function to SMT-LIB
def smt_function(expression, terms):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "(":
            inner = either()
            take()
            result = inner
        elif token == "!":
            return f"(not {atom()})"
        elif token == "0":
            result = "false"
        elif token == "1":
            result = "true"
        else:
            result = terms[token]
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def both():
        parts = [atom()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            parts.append(atom())
        return parts[0] if len(parts) == 1 else f"(and {' '.join(parts)})"

    def differ():
        parts = [both()]
        while peek() == "^":
            take()
            parts.append(both())
        result = parts[0]
        for part in parts[1:]:
            result = f"(xor {result} {part})"
        return result

    def either():
        parts = [differ()]
        while peek() == "+":
            take()
            parts.append(differ())
        return parts[0] if len(parts) == 1 else f"(or {' '.join(parts)})"

    result = either()
    if position != len(tokens):
        raise ValueError(f"unread function {expression}")
    return result


# Read a mapped Verilog netlist
def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    cells = {}
    aliases = []

    def net_name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
        return token

    def split_concat(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            inner = expression[1:-1]
            return [net_name(part) for part in re.findall(r"\\\S+\s|[\w\[\]']+", inner)]
        return [net_name(expression)]

    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = net_name(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        assign = re.match(r"^assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*$", statement + " ")
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unread statement in {path}: {statement[:80]}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", instance.group(3)):
            nets = split_concat(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        cells[net_name(instance.group(2))] = (instance.group(1), pins)
    if aliases:
        fail(f"{path} has {len(aliases)} assign statements, which the patch does not follow")
    return ports, cells


# Read the routed database
def read_database(block):
    ports = {}
    cells = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports[bterm.getName()] = "input" if bterm.getIoType() == "INPUT" else "output"
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
                continue
            pins[iterm.getMTerm().getName()] = net.getName()
        cells[inst.getName()] = (inst.getMaster().getName(), pins)
    return ports, cells


# Simulate a netlist on random pseudo-inputs
# The patterns come in groups of biased bits, so that a decode of a rare address, such as a word, size and
# alignment together, is hit in both netlists.
def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    group = WORDS // len(BIASES)
    bits = np.concatenate([generator.random((group, 64)) < bias for bias in BIASES])
    return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)


def plain(name):
    return name.replace("\\", "")


def is_register(master):
    return master.startswith(REGISTER_MASTERS)


def is_macro(master):
    return master.startswith(("fakeram", "fakeregfile"))


def pin_direction(library, master, pin):
    if is_macro(master):
        return "output" if pin.startswith("rd_out") else "input"
    functions = library.get(master)
    base_pin = pin.split("[")[0]
    return functions[base_pin][0] if functions and base_pin in functions else "input"


class Netlist:
    def __init__(self, label, ports, cells, library):
        self.label = label
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.library = library
        self.keys = {}
        self.cell_set = set()
        zero = np.zeros(WORDS, dtype=np.uint64)
        one = ~zero
        for name, direction in ports.items():
            if direction == "input":
                if name in HELD_PORTS:
                    self.values[name] = one.copy() if HELD_PORTS[name] else zero.copy()
                    self.keys[name] = "true" if HELD_PORTS[name] else "false"
                else:
                    self.values[name] = random_word("port:" + name)
                    self.keys[name] = "port:" + name
        combinational = []
        for name, (master, pins) in cells.items():
            functions = library.get(master)
            for pin, net in pins.items():
                if pin_direction(library, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if is_macro(master) or master.startswith("ICG") or is_register(master):
                for pin, net in pins.items():
                    if net in self.driver and self.driver[net][0] == name:
                        self.values[net] = random_word(f"state:{plain(name)}:{pin}")
                        self.keys[net] = f"state:{plain(name)}:{pin}"
            elif functions is None:
                if any(net in self.driver and self.driver[net][0] == name for net in pins.values()):
                    fail(f"{label}: no function for {master}")
            else:
                combinational.append(name)
        self.combinational = combinational
        self.cell_set = set(combinational)
        self.evaluate(zero, one)

    def evaluate(self, zero, one):
        compiled = {}
        order = []
        waiting = {}
        ready = []
        for name in self.combinational:
            master, pins = self.cells[name]
            inputs = [net for pin, net in pins.items() if self.library[master][pin][0] == "input"]
            missing = sum(1 for net in inputs if net not in self.values and net in self.driver)
            for net in inputs:
                if net not in self.values and net not in self.driver:
                    self.values[net] = zero.copy()
                    self.keys[net] = "false"
            waiting[name] = missing
            if not missing:
                ready.append(name)
        consumers = {}
        for name in self.combinational:
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if self.library[master][pin][0] == "input" and net not in self.values:
                    consumers.setdefault(net, []).append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.cells[name]
            for pin, net in pins.items():
                direction, function = self.library[master][pin]
                if direction != "output":
                    continue
                if function is None:
                    fail(f"{self.label}: {master}/{pin} has no function")
                if (master, pin) not in compiled:
                    compiled[master, pin] = compile_function(function)
                evaluate, names = compiled[master, pin]
                self.values[net] = evaluate({key: self.values[pins[key]] for key in names}, zero, one)
                for consumer in consumers.get(net, []):
                    waiting[consumer] -= 1
                    if waiting[consumer] == 0:
                        ready.append(consumer)
        self.position = {name: index for index, name in enumerate(order)}
        if len(order) != len(self.combinational):
            fail(f"{self.label}: {len(self.combinational) - len(order)} cells are on a combinational loop")
        self.order = order

    def cone_cells(self, net, limit):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            cell = self.driver.get(current)
            if not cell or cell[0] not in self.cell_set or cell[0] in found:
                continue
            found.add(cell[0])
            if len(found) > limit:
                return None
            master, pins = self.cells[cell[0]]
            stack.extend(pin_net for pin, pin_net in pins.items() if self.library[master][pin][0] == "input")
        return found

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if is_register(master):
                for pin in ("D", "SETN", "RESETN"):
                    if pin in pins:
                        points[f"{plain(name)}/{pin}"] = pins[pin]
            elif master.startswith("ICG"):
                points[f"{plain(name)}/ENA"] = pins["ENA"]
            elif is_macro(master):
                for pin, net in pins.items():
                    if pin_direction(self.library, master, pin) == "input" and pin != "clk":
                        points[f"{plain(name)}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith(INSERTED_PORTS):
                points[f"port:{port}"] = port
        return points


# Prove pairs of nets equal with ABC
# Each pair becomes one output of a miter over the cones of both nets, down to shared registers, ports and macro
# outputs. SAT sweeping and SAT solving replace every proved output by constant 0, and any output left is taken as
# different, so an undecided pair is never counted as equal.
CONE_LIMIT = 6000
PROOF_LIMIT = 2000
truth_tables = {}


def truth_table(master, pin, function):
    if (master, pin) not in truth_tables:
        evaluate, names = compile_function(function)
        size = 1 << len(names)
        columns = {name: np.array([~np.uint64(0) if (row >> bit) & 1 else np.uint64(0) for row in range(size)],
                                  dtype=np.uint64) for bit, name in enumerate(names)}
        zero = np.zeros(size, dtype=np.uint64)
        result = evaluate(columns, zero, ~zero)
        rows = [row for row in range(size) if result[row]]
        truth_tables[master, pin] = (names, rows)
    return truth_tables[master, pin]


def prove(pairs, work, label):
    inputs = {}
    names = {}
    lines = []
    outputs = []
    results = [None] * len(pairs)
    constants = {"false": "c0", "true": "c1"}

    def symbol(netlist, net):
        key = netlist.keys.get(net)
        if key in constants:
            return constants[key]
        if key is not None:
            if key not in inputs:
                inputs[key] = f"i{len(inputs)}"
            return inputs[key]
        if net not in netlist.driver:
            return "c0"
        if (netlist.label, net) not in names:
            names[netlist.label, net] = f"{netlist.label[0]}{len(names)}"
        return names[netlist.label, net]

    done = set()
    for index, (left, left_net, right, right_net, inverted) in enumerate(pairs):
        cones = [left.cone_cells(left_net, PROOF_LIMIT), right.cone_cells(right_net, PROOF_LIMIT)]
        if cones[0] is None or cones[1] is None:
            results[index] = "large"
            continue
        for netlist, cone in ((left, cones[0]), (right, cones[1])):
            for cell in cone:
                master, pins = netlist.cells[cell]
                for pin, net in pins.items():
                    direction, function = netlist.library[master][pin]
                    if direction != "output" or (netlist.label, net) in done:
                        continue
                    done.add((netlist.label, net))
                    variables, rows = truth_table(master, pin, function)
                    lines.append(".names " + " ".join(symbol(netlist, pins[name]) for name in variables)
                                 + " " + symbol(netlist, net))
                    for row in rows:
                        lines.append("".join("1" if (row >> bit) & 1 else "0" for bit in range(len(variables)))
                                     + " 1" if variables else "1")
        output = f"o{len(outputs)}"
        outputs.append(index)
        lines.append(f".names {symbol(left, left_net)} {symbol(right, right_net)} {output}")
        lines.extend(["11 1", "00 1"] if inverted else ["10 1", "01 1"])
        results[index] = "pending"
    if outputs:
        path = os.path.join(work, f"{label}.blif")
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(inputs.values()) + "\n")
            handle.write(".outputs " + " ".join(f"o{number}" for number in range(len(outputs))) + "\n")
            handle.write(".names c0\n.names c1\n1\n")
            handle.write("\n".join(lines) + "\n.end\n")
        reduced = os.path.join(work, f"{label}_left.aig")
        say(f"{label}: {len(outputs)} pairs to prove in {path}")
        run = subprocess.run(["yosys-abc", "-c", f"read_blif {path}; strash; &get -n; &st; &fraig -x -C 1000; "
                              f"&sat -a -z -C 10000; &w {reduced}"], capture_output=True, text=True, timeout=3600)
        if run.returncode or not os.path.isfile(reduced):
            fail(f"ABC stopped on {path}: {run.stdout[-400:]} {run.stderr[-400:]}")
        with open(reduced, "rb") as handle:
            header = handle.readline().split()
            if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(outputs):
                fail(f"unexpected AIGER header in {reduced}: {header}")
            literals = [int(handle.readline()) for _ in range(len(outputs))]
        for index, literal in zip(outputs, literals):
            results[index] = "equal" if literal == 0 else "differ"
    return results


def main():
    base_odb, patched_netlist, patch_file, out_dir = sys.argv[1:5]
    libraries = sys.argv[5:]
    os.makedirs(out_dir, exist_ok=True)
    library = read_liberty(libraries)
    say(f"read {len(library)} cells from {len(libraries)} Liberty files")

    # Find the units that the patch changes
    # A unit is named after its module (etm_shaper is u_shaper), and the top's own cells carry no unit prefix.
    units = set()
    for path in re.findall(r"^\+\+\+ \S*?rtl/(\w+)\.sv", open(patch_file).read(), re.M):
        units.add("" if path == "margao_etm" else "u_" + path[len("etm_"):] + ".")
    say("units changed by the patch: " + ", ".join(sorted(unit.rstrip(".") or "top" for unit in units)))

    database = odb.dbDatabase.create()
    odb.read_db(database, base_odb)
    block = database.getChip().getBlock()
    base = Netlist("base", *read_database(block), library)
    say(f"simulated the routed database, {len(base.cells)} cells, {WORDS * 64} patterns")
    patched = Netlist("patched", *read_verilog(patched_netlist), library)
    say(f"simulated the patched netlist, {len(patched.cells)} cells")

    # Follow each output port through its buffers
    # The routed ports are driven by output buffers, so the endpoint is the input of the buffer nearest the port.
    base_points = {key: (key.split("/")[0], key.split("/")[1], net) for key, net in base.endpoints().items()
                   if not key.startswith("port:")}
    for port, direction in base.ports.items():
        if direction != "output" or port.startswith(INSERTED_PORTS):
            continue
        net = port
        while net in base.driver:
            cell, pin = base.driver[net]
            master, pins = base.cells[cell]
            if not master.startswith("BUF"):
                break
            base_points[f"port:{port}"] = (cell, "A", pins["A"])
            net = pins["A"]
        if f"port:{port}" not in base_points:
            fail(f"output {port} has no buffer in the routed database")
    patched_points = patched.endpoints()
    by_plain = {plain(name): name for name in base.cells}

    # Compare the endpoints by simulation
    changed = []
    added = []
    same = []
    for key, net in sorted(patched_points.items()):
        if key not in base_points:
            added.append(key)
        elif np.array_equal(patched.values[net], base.values[base_points[key][2]]):
            same.append(key)
        else:
            changed.append(key)

    # Check the clock-tree clones of a gate against the gate
    lost = []
    flat_points = {key.replace(".", "_"): key for key in patched_points}
    for key in sorted(set(base_points) - set(patched_points)):
        original = flat_points.get(re.sub(r"_split\d+/", "/", key))
        if original and np.array_equal(patched.values[patched_points[original]], base.values[base_points[key][2]]):
            continue
        lost.append(key)
    if lost:
        fail("endpoints of the routed database are missing from the patched netlist: " + ", ".join(lost[:10]))
    say(f"simulation: {len(changed)} endpoints differ, {len(added)} are new")

    # Prove the endpoints that simulation cannot tell apart
    # A changed decode, such as one more mapped word, differs on too few patterns to be seen, so every endpoint
    # whose patched cone reaches a changed unit is proved equal or shown to differ.
    def in_units(cell):
        return any(cell.startswith(unit) if unit else "." not in cell for unit in units)

    # Arithmetic cones above the proof limit are left to simulation, where a change shows on many patterns.
    suspects = []
    large = []
    for key in same:
        cone = patched.cone_cells(patched_points[key], PROOF_LIMIT)
        if cone is None:
            full = patched.cone_cells(patched_points[key], 10 ** 6)
            if any(in_units(plain(cell)) for cell in full):
                large.append((key, "large"))
        elif any(in_units(plain(cell)) for cell in cone):
            suspects.append(key)
    results = prove([(patched, patched_points[key], base, base_points[key][2], False) for key in suspects],
                    out_dir, "endpoints")
    unproved = list(large)
    for key, result in zip(suspects, results):
        if result == "differ":
            changed.append(key)
        elif result != "equal":
            unproved.append((key, result))
    say(f"proof: {len(suspects) + len(large)} endpoints reach a changed unit, {results.count('differ')} differ, "
        f"{results.count('equal')} equal, {len(large)} with cones over {PROOF_LIMIT} cells left to simulation")
    if any(result == "undecided" for _, result in unproved):
        fail("undecided endpoints: " + ", ".join(key for key, result in unproved if result == "undecided")[:400])

    # Index the routed nets by function
    zero = np.zeros(WORDS, dtype=np.uint64)
    index = {}
    for net, value in base.values.items():
        if np.array_equal(value, zero) or np.array_equal(value, ~zero):
            continue
        cell = base.driver.get(net)
        master = base.cells[cell[0]][0] if cell else "port"
        if master.startswith(DELAY_MASTERS) or base.keys.get(net, "").startswith("state:") and \
                ("GCLK" in base.keys[net]):
            continue
        if any(base.cells[load][0].startswith(("ICG", "SDFH", "DFF")) and pin == "CLK"
               for load, pin in base.loads.get(net, [])):
            continue
        rank = 2 if master == "port" else 1 if master.startswith(("BUF", "INV")) else 0
        index.setdefault(value.tobytes(), []).append((rank, net))
    for candidates in index.values():
        candidates.sort()
    registers = {plain(name) for name, (master, _) in base.cells.items() if is_register(master)}

    # Build the patch back from the endpoints to taps
    # A patched net that simulates like a routed net is a candidate tap. Every tap is proved, and a refuted one
    # is barred, so that the next round copies the logic behind it instead.
    barred = set()
    for round_number in range(1, 8):
        new_cells = []
        new_nets = []
        taps = {}
        resolved = {}

        def pick(value):
            for rank, net in index.get(value.tobytes(), []):
                yield net

        def resolve(net):
            if net in resolved:
                return resolved[net]
            value = patched.values[net]
            cell = patched.driver.get(net)
            master, pins = patched.cells[cell[0]] if cell else ("port", {})
            constant = np.array_equal(value, zero) or np.array_equal(value, ~zero)
            tap = None
            if not cell and net in base.ports and constant:
                resolved[net] = net
                return net
            if not constant:
                for candidate in pick(value):
                    if (net, candidate, False) not in barred:
                        tap = (candidate, False)
                        break
                if tap is None and not (cell and is_register(master)):
                    for candidate in pick(~value):
                        if (net, candidate, True) not in barred:
                            tap = (candidate, True)
                            break
            if tap and not tap[1]:
                resolved[net] = tap[0]
                taps[net] = tap
            elif tap:
                output = f"eco_net_{len(new_nets)}"
                new_nets.append(output)
                new_cells.append({"name": f"eco_cell_{len(new_cells)}", "master": INVERTER,
                                  "pins": {"A": tap[0], "Y": output}, "from": "inverted tap"})
                taps[net] = tap
                resolved[net] = output
            elif cell and is_register(master):
                if plain(cell[0]) in registers:
                    fail(f"the output of register {cell[0]} has no match in the routed database")
                resolved[net] = f"eco_net_{len(new_nets)}"
                new_nets.append(resolved[net])
            elif cell:
                output = f"eco_net_{len(new_nets)}"
                new_nets.append(output)
                resolved[net] = output
                connections = {}
                for pin, pin_net in pins.items():
                    connections[pin] = resolve(pin_net) if library[master][pin][0] == "input" else output
                new_cells.append({"name": f"eco_cell_{len(new_cells)}", "master": master, "pins": connections,
                                  "from": plain(cell[0])})
            else:
                fail(f"patched net {net} has no driver and is no port")
            return resolved[net]

        rewire = []
        for key in sorted(changed):
            target = resolve(patched_points[key])
            cell, pin, old = base_points[key]
            rewire.append({"inst": by_plain.get(cell, cell), "pin": pin, "old": old, "new": target,
                           "endpoint": key})
        registers_added = []
        for key in sorted(added):
            cell, pin = key.split("/")
            if pin != "D":
                fail(f"new endpoint {key} is not a register input")
            instance = [name for name in patched.cells if plain(name) == cell][0]
            master, pins = patched.cells[instance]
            if pins.get("CLK") not in ("clk", "hclk"):
                fail(f"new register {instance} is clocked by {pins.get('CLK')}, not by a clock port")
            registers_added.append({"name": instance, "master": SCAN_TWIN, "from_master": master, "clock": pins["CLK"],
                                    "pins": {"D": resolve(pins["D"]), "QN": resolve(pins["QN"])}})
        pairs = [(patched, net, base, tap[0], tap[1]) for net, tap in taps.items()]
        results = prove(pairs, out_dir, f"taps_{round_number}")
        refuted = [(net, tap) for (net, tap), result in zip(taps.items(), results) if result != "equal"]
        say(f"round {round_number}: {len(new_cells)} cells, {len(taps)} taps, {len(refuted)} refuted or unproved")
        if not refuted:
            break
        for net, tap in refuted:
            barred.add((net, tap[0], tap[1]))
    else:
        fail("taps still refuted after the last round")

    cone_cells = set()
    for key in changed + added:
        cone_cells |= patched.cone_cells(patched_points[key], 10 ** 6)
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if net not in new_nets and net not in base.driver and net not in base.ports:
                fail(f"new cell {cell['name']} pin {pin} meets {net}, which is no routed net")

    patch = {"units": sorted(units), "changed": sorted(changed), "added": sorted(added), "rewire": rewire,
             "new_cells": new_cells, "new_nets": new_nets, "registers": registers_added,
             "taps": {plain(net): ("!" if tap[1] else "") + tap[0] for net, tap in taps.items()},
             "cone_cells": len(cone_cells), "proved_endpoints": len(suspects),
             "simulated_only": [key for key, _ in unproved]}
    with open(os.path.join(out_dir, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1)
    say(f"patch: {len(new_cells)} cells and {len(registers_added)} registers to add, {len(taps)} taps, "
        f"{len(rewire)} endpoints to rewire; the changed cones hold {len(cone_cells)} cells of the patched netlist")


main()
