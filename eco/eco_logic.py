# ============================================================================
# eco_logic.py : patched logic copied into the final database
# ============================================================================

# Gate and net names of the two syntheses differ, so logic is matched by
# function, on random simulation of both netlists. Sign-off's equivalence
# check proves the result, so a false match cannot pass unseen.

import hashlib
import json
import os
import random
import re
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech, Timing

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402
import sites  # noqa: E402

started = time.time()
start_db = os.environ["ECO_START"]
patched_path = os.environ["ECO_SYNTH"]
base_synth_path = os.environ["ECO_BASE_SYNTH"]
out_db = os.environ["ECO_OUT"]
report = Path(os.environ["ECO_REPORT"])
threads = int(os.environ.get("ECO_THREADS", "4"))


def fail(message):
    print(f"eco: {message}")
    sys.exit(1)


# ============================================================================
# Database
# ============================================================================

tech = Tech()
design = Design(tech)
design.evalTclString(f"set stage_input {{{os.path.relpath(start_db, os.environ['FLOW_DIR'])}}}")
design.evalTclString("source flow/open.tcl")
design.evalTclString(f"set_thread_count {threads}")
block = design.getBlock()
db = block.getDb()
fillers = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER"))
design.evalTclString("remove_fillers")
print(f"eco: {fillers} fill cells removed ({time.time() - started:.0f} s)")


# A net needs a new route when its pins change, which a new cell's input on
# a kept net does as much as a moved load.
def net_pins():
    return {net.getName(): sorted([i.getInst().getName() + "/" + i.getMTerm().getName() for i in net.getITerms()]
                                  + [b.getName() for b in net.getBTerms()])
            for net in block.getNets() if not net.isSpecial()}


pins_before = net_pins()


# ============================================================================
# Cell functions
# ============================================================================

lib_files = design.evalTclString("concat $cell_libs $macro_libs").split()
functions = {}     # master -> {output pin: compiled function or a marker}
directions = {}    # master -> {pin: direction}
for path in lib_files:
    text = Path(path).read_text(errors="replace")
    starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
    for number, cell in enumerate(starts):
        name = cell.group(1)
        if name in functions:
            continue
        body = text[cell.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
        gating = "clock_gating_integrated_cell" in body
        pins, outputs = {}, {}
        pin_starts = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body))
        for index, pin in enumerate(pin_starts):
            pin_body = body[pin.end():pin_starts[index + 1].start() if index + 1 < len(pin_starts) else len(body)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            pins[pin.group(2)] = direction.group(1)
            if direction.group(1) != "output":
                continue
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            if gating:
                outputs[pin.group(2)] = "clock"
            elif function is None or re.fullmatch(r"IQN?", function.group(1).strip()):
                outputs[pin.group(2)] = "state"
            else:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                outputs[pin.group(2)] = compile(expression, name, "eval")
        functions[name] = outputs
        directions[name] = pins
print(f"eco: {len(functions)} Liberty cells read ({time.time() - started:.0f} s)")


def direction(master, pin):
    pins = directions.get(master, {})
    return pins.get(pin) or pins.get(pin.split("[", 1)[0])


# ============================================================================
# Simulation
# ============================================================================

# Three sections of patterns: even, mostly low and mostly high, so that wide
# gates and compares switch too.
SECTION = 2048
WIDTH = 3 * SECTION
MASK = (1 << WIDTH) - 1


def free_value(key):
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    words = [generator.getrandbits(SECTION) for _ in range(5)]
    low = words[1] & words[2] & words[3]
    high = words[1] | words[3] | words[4]
    return words[0] | (low << SECTION) | (high << (2 * SECTION))


class Circuit:
    """Drivers and values of one netlist's nets."""

    def __init__(self, cells, inputs, register_key):
        self.cells = cells                  # instance -> (master, {pin: net})
        self.register_key = register_key    # instance -> name shared by both netlists
        self.driver = {}
        for port, net in inputs.items():
            self.driver[net] = ("port", port)
        for inst, (master, pins) in cells.items():
            for pin, net in pins.items():
                if net is not None and direction(master, pin) == "output":
                    self.driver[net] = (inst, pin)
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, pending = self._evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def _evaluate(self, net):
        if net in ("1'b0", "1'b1"):
            return (MASK if net.endswith("1") else 0), None
        driver = self.driver.get(net)
        if driver is None:
            return 0, None
        inst, pin = driver
        if inst == "port":
            return (0 if pin == "scan_en" else free_value("port:" + pin)), None
        master, pins = self.cells[inst]
        function = functions[master].get(pin)
        if function == "clock":
            return None, None
        if function == "state" or function is None:
            return free_value(f"state:{self.register_key(inst)}/{pin}"), None
        inputs = {p: n for p, n in pins.items() if direction(master, p) != "output"}
        pending = [n for n in inputs.values() if n is not None and n not in self.values]
        if pending:
            return None, pending
        values = {p: 0 for p, d in directions[master].items() if d != "output"}
        for p, n in inputs.items():
            values[p] = 0 if n is None else self.values[n]
            if values[p] is None:
                return None, None
        return eval(function, {}, {"v": values}) & MASK, None


def is_register(master):
    return functions.get(master, {}).get("QN") == "state" or functions.get(master, {}).get("Q") == "state"


def is_macro(master):
    return master.startswith("fakeram")


# ---- Database netlist -------------------------------------------------------
# The database escapes brackets in names that the netlist writes plainly.
def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def db_instance_name(name):
    return plain(name).replace("[", "\\[").replace("]", "\\]")


db_name = {}
db_cells = {}
for inst in block.getInsts():
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        pins[iterm.getMTerm().getName()] = net.getName()
    db_cells[plain(inst.getName())] = (inst.getMaster().getName(), pins)
    db_name[plain(inst.getName())] = inst.getName()
db_inputs, db_outputs = {}, {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.isSpecial():
        continue
    (db_inputs if bterm.getIoType() == "INPUT" else db_outputs)[plain(bterm.getName())] = net.getName()

# ---- Patched netlist --------------------------------------------------------
patched = Netlist(patched_path)
base_synth = Netlist(base_synth_path)
missing = {m for m, _ in patched.cells.values()} - set(functions)
if missing:
    fail(f"no Liberty for {sorted(missing)}")
patched_inputs = {p: p for p, d in patched.ports.items() if d == "input"}
patched_outputs = {p: p for p, d in patched.ports.items() if d == "output"}


# Registers that synthesis left with an index for a name come in the same
# order in both syntheses. The pairing is checked below by their fan-in.
def auto_registers(cells):
    return sorted((i for i, (m, _) in cells.items() if functions[m].get("QN") == "state" and re.fullmatch(r"_\d+_", i)),
                  key=lambda name: int(name.strip("_")))


base_auto = auto_registers(base_synth.cells)
patched_auto = auto_registers(patched.cells)
if len(base_auto) != len(patched_auto):
    fail(f"{len(base_auto)} unnamed registers in the base synthesis, {len(patched_auto)} in the patched one")
to_base_name = dict(zip(patched_auto, base_auto))

# ---- Dependence on new registers ----------------------------------------------
# A function of a register that the database lacks cannot be in the database,
# however its random values compare.
def new_state_nets(circuit, registers, loads):
    reached = set()
    stack = [pins.get("QN") or pins.get("Q") for inst, (master, pins) in circuit.cells.items() if inst in registers]
    for inst, (master, pins) in circuit.cells.items():
        if is_register(master) or is_macro(master):
            continue
        for pin, net in pins.items():
            if net is not None and direction(master, pin) != "output":
                loads.setdefault(net, []).append(inst)
    while stack:
        net = stack.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        for inst in loads.get(net, []):
            master, pins = circuit.cells[inst]
            stack.extend(n for p, n in pins.items() if direction(master, p) == "output")
    return reached


db_circuit = Circuit(db_cells, db_inputs, lambda inst: inst)
patched_circuit = Circuit(patched.cells, patched_inputs, lambda inst: to_base_name.get(inst, inst))


# ============================================================================
# Endpoints
# ============================================================================

def clock_enable(circuit, net):
    """Enable of the clock gate that drives a clock net, or 'free'."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = circuit.driver.get(net)
        if driver is None or driver[0] == "port":
            return "free"
        master, pins = circuit.cells[driver[0]]
        if functions[master].get(driver[1]) == "clock":
            return circuit.value(pins["ENA"])
        inputs = [n for p, n in pins.items() if direction(master, p) != "output"]
        if len(inputs) != 1:
            fail(f"clock net {net} is driven by {master}")
        net = inputs[0]
    return "free"


def endpoints(circuit, outputs, name_of):
    ends = {}
    for inst, (master, pins) in circuit.cells.items():
        if is_register(master):
            key = name_of(inst)
            ends[f"{key}/D"] = ("D", inst, circuit.value(pins["D"]) if pins.get("D") else 0)
            ends[f"{key}/CLK"] = ("CLK", inst, clock_enable(circuit, pins.get("CLK")))
        elif is_macro(master):
            for pin, net in pins.items():
                if direction(master, pin) == "input" and not pin.startswith("clk"):
                    ends[f"{inst}/{pin}"] = (pin, inst, circuit.value(net))
    for port, net in outputs.items():
        if not port.startswith("scan_out"):
            ends[f"port:{port}"] = ("port", port, circuit.value(net))
    return ends


db_ends = endpoints(db_circuit, db_outputs, lambda inst: inst)
patched_ends = endpoints(patched_circuit, patched_outputs, lambda inst: to_base_name.get(inst, inst))

# The unnamed registers' pairing holds only if their data functions agree.
unpaired = [name for name, base_name in to_base_name.items()
            if patched_ends[f"{base_name}/D"][2] != db_ends.get(f"{base_name}/D", (None, None, -1))[2]]
if unpaired:
    fail(f"{len(unpaired)} unnamed registers differ from their pairs at D, such as {unpaired[0]}")

added_registers = {i for i, (m, _) in patched.cells.items()
                   if is_register(m) and to_base_name.get(i, i) not in db_cells}
patched_loads = {}
on_new_state = new_state_nets(patched_circuit, added_registers, patched_loads)


def endpoint_net(circuit, outputs, kind, inst):
    if kind == "port":
        return outputs[inst]
    return circuit.cells[inst][1].get(kind)


changed = sorted(key for key, (kind, inst, value) in patched_ends.items()
                 if key not in db_ends or db_ends[key][2] != value
                 or (kind != "CLK" and endpoint_net(patched_circuit, patched_outputs, kind, inst) in on_new_state))
removed = sorted(key for key in db_ends if key not in patched_ends)
if removed:
    fail(f"{len(removed)} endpoints of the database are not in the patched netlist, such as {removed[:3]}")
gated = [key for key in changed if key.endswith("/CLK") and (key in db_ends or patched_ends[key][2] != "free")]
if gated:
    fail(f"clock enables changed at {gated[:5]}, which this stage does not copy")
changed = [key for key in changed if not key.endswith("/CLK")]
report.parent.mkdir(parents=True, exist_ok=True)
Path(f"{report}.endpoints").write_text("".join(f"{key}\n" for key in changed))
print(f"eco: {len(changed)} changed endpoints ({time.time() - started:.0f} s)")


# ============================================================================
# Patch
# ============================================================================

# ---- Substitution points ------------------------------------------------------
MIN_ACTIVITY = 16

# With the new registers at one constant, the patched logic behaves as the
# base did. A patched net on the new state whose values then equal a database
# net's is a substitution point: that net's loads can take the patched net,
# and the logic behind them is kept. A point is taken only if it mends some
# changed endpoint and changes no endpoint that already agrees.
db_loads = {}
for inst, (master, pins) in db_cells.items():
    if is_register(master) or is_macro(master):
        continue
    for pin, net in pins.items():
        if net is not None and direction(master, pin) != "output":
            db_loads.setdefault(net, []).append(inst)


def fanout_nets(roots):
    reached, stack = set(), list(roots)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for inst in db_loads.get(net, []):
            master, pins = db_cells[inst]
            stack.extend(n for p, n in pins.items() if direction(master, p) == "output" and n is not None)
    return reached


endpoint_nets = {}
for key, (kind, inst, _) in db_ends.items():
    if kind != "CLK":
        endpoint_nets.setdefault(endpoint_net(db_circuit, db_outputs, kind, inst), []).append(key)

output_of = {}
for inst, (master, pins) in patched.cells.items():
    for pin, net in pins.items():
        if net in on_new_state and direction(master, pin) == "output":
            output_of[net] = inst
depth = {}
frontier = [pins.get("QN") for inst, (m, pins) in patched.cells.items() if inst in added_registers]
level = 0
while frontier:
    following = []
    for net in frontier:
        if net in depth:
            continue
        depth[net] = level
        for inst in patched_loads.get(net, []):
            master, pins = patched.cells[inst]
            following.extend(n for p, n in pins.items() if direction(master, p) == "output")
    frontier, level = following, level + 1

best = None
for constant in (0, MASK):
    forced = Circuit(patched.cells, patched_inputs, lambda inst: to_base_name.get(inst, inst))
    for inst in added_registers:
        forced.values[patched.cells[inst][1]["QN"]] = constant
    agree = sum(1 for key in changed if key in db_ends
                and forced.value(endpoint_net(patched_circuit, patched_outputs, *patched_ends[key][:2])) == db_ends[key][2])
    if best is None or agree > best[0]:
        best = (agree, forced)
forced = best[1]

db_roots = {}
for net, driver in db_circuit.driver.items():
    value = db_circuit.value(net)
    if value is None or driver[0] == "port":
        continue
    master, pins = db_cells[driver[0]]
    inputs = [n for p, n in pins.items() if direction(master, p) != "output"]
    if len(inputs) == 1 and db_circuit.value(inputs[0]) == value:
        continue
    db_roots.setdefault(value, []).append(net)

working = dict(db_circuit.values)
patched_values = {key: value for key, (_, _, value) in patched_ends.items()}
open_ends = {key for key in changed if key in db_ends}
points = []
for net in sorted(depth, key=lambda n: (depth[n], n)):
    if not open_ends:
        break
    value = forced.value(net)
    roots = db_roots.get(value)
    if value is None or not roots:
        continue
    ones = bin(value).count("1")
    if not MIN_ACTIVITY <= ones <= WIDTH - MIN_ACTIVITY:
        continue
    cone = fanout_nets(roots)
    trial = Circuit(db_cells, db_inputs, lambda inst: inst)
    trial.values = {n: v for n, v in working.items() if n not in cone}
    for root in roots:
        trial.values[root] = patched_circuit.value(net)
    mended, broken = set(), set()
    for end_net in cone:
        for key in endpoint_nets.get(end_net, []):
            now = trial.value(end_net)
            if now == patched_values.get(key) and key in open_ends:
                mended.add(key)
            elif now != patched_values.get(key) and key not in open_ends:
                broken.add(key)
    if not mended or broken:
        continue
    for end_net in cone:
        working[end_net] = trial.value(end_net)
    open_ends -= mended
    points.append((net, roots, len(mended)))
print(f"eco: {len(points)} substitution points mend {len(changed) - len(open_ends) - len(added_registers)} endpoints, "
      f"{len(open_ends)} left for cone copies")

# Every database net by its values after substitution, the driver's own net
# first.
built = {}
for net in sorted(db_circuit.driver):
    value = working.get(net)
    if value is not None and net not in db_inputs.values():
        built.setdefault(value, net)
for port, net in db_inputs.items():
    built.setdefault(db_circuit.value(net), net)

scan_cells = design.evalTclString("set scan_cells").split()
scan_twin = {f"{plain}_ASAP7_75t_{vt}": f"{scan}_ASAP7_75t_{vt}"
             for plain, scan in zip(scan_cells[0::2], scan_cells[1::2]) for vt in ("L", "R", "SL")}
scan_enable = block.findNet("scan_en")
new_insts, new_nets = [], []
made = {}          # patched net -> database net
tie = {}


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"cannot create net {name}")
    new_nets.append(net)
    return net


# A net is taken as built only if it switches often enough in the patterns
# for a near miss to show, and does not depend on a new register.
def matchable(net, value):
    if value is None or value not in built or net in on_new_state:
        return False
    ones = bin(value).count("1")
    return MIN_ACTIVITY <= ones <= WIDTH - MIN_ACTIVITY


def database_net(net):
    """The database net that carries a patched net, built on demand."""
    if net in made:
        return made[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in made:
            stack.pop()
            continue
        if current in ("1'b0", "1'b1"):
            level = current[-1]
            if level not in tie:
                master = "TIEHIx1_ASAP7_75t_R" if level == "1" else "TIELOx1_ASAP7_75t_R"
                inst = odb.dbInst_create(block, db.findMaster(master), f"eco_tie_{level}")
                new_insts.append(inst)
                tie[level] = new_net(f"eco_tie_{level}")
                inst.findITerm("H" if level == "1" else "L").connect(tie[level])
            made[current] = tie[level]
            stack.pop()
            continue
        value = patched_circuit.value(current)
        driver = patched_circuit.driver.get(current)
        if matchable(current, value):
            made[current] = block.findNet(built[value])
            stack.pop()
            continue
        if driver is None:
            fail(f"patched net {current} has no driver and no match")
        inst_name, pin = driver
        if inst_name == "port":
            fail(f"port {pin} has no net in the database")
        master, pins = patched.cells[inst_name]
        if inst_name in new_registers:
            made[current] = new_registers[inst_name][1]
            stack.pop()
            continue
        if functions[master].get(pin) in ("state", "clock"):
            fail(f"patched net {current} comes from {master} {inst_name}, which the database lacks")
        inputs = [n for p, n in pins.items() if direction(master, p) != "output"]
        pending = [n for n in inputs if n not in made]
        if pending:
            stack.extend(pending)
            continue
        inst = odb.dbInst_create(block, db.findMaster(master), f"eco{inst_name}")
        if inst is None:
            fail(f"cannot create {master} eco{inst_name}")
        new_insts.append(inst)
        for p, n in pins.items():
            if direction(master, p) == "output":
                made_net = new_net(f"eco{n}" if not n.startswith("\\") else f"eco_{n}")
                inst.findITerm(p).connect(made_net)
                made[n] = made_net
            else:
                inst.findITerm(p).connect(made[n])
        stack.pop()
    return made[net]


# ---- New registers ----------------------------------------------------------
new_registers = {}
for key in changed:
    if key.startswith("port:"):
        continue
    name, pin = key.rsplit("/", 1)
    if f"{name}/D" in db_ends or is_macro(patched.cells.get(name, ("",))[0]):
        continue
    master, pins = patched.cells[name]
    scan_master = db.findMaster(scan_twin[master])
    # The database keeps the flow's escaped brackets in instance names, as
    # its parasitics and netlist writers expect; R25's unescaped names left
    # the new flops out of sign-off's parasitics.
    inst = odb.dbInst_create(block, scan_master, db_instance_name(name))
    new_insts.append(inst)
    output = new_net("eco_" + re.sub(r"[\[\]]", "_", name.split("$")[0]) + "q")
    inst.findITerm("QN").connect(output)
    new_registers[name] = (inst, output)
print(f"eco: {len(new_registers)} new registers")


# ---- Reconnection -----------------------------------------------------------
# An endpoint keeps the buffers that serve it alone (hold delays, mostly),
# and the first of them takes the new function.
def chain_head(iterm):
    while True:
        net = iterm.getNet()
        if net is None or len(net.getITerms()) != 2 or net.getBTerms():
            return iterm
        source = [i for i in net.getITerms() if i.isOutputSignal()]
        if not source:
            return iterm
        inst = source[0].getInst()
        master = inst.getMaster().getName()
        if not re.match(r"(BUFx\d+f?|HB\dxp67)_ASAP7", master):
            return iterm
        iterm = inst.findITerm("A")


old_nets = set()
reconnected = []
for net, roots, _ in points:
    source = database_net(net)
    own = {inst.getName() for inst in new_insts}
    for root in roots:
        target = block.findNet(root)
        for iterm in list(target.getITerms()):
            if iterm.isOutputSignal() or iterm.getInst().getName() in own:
                continue
            iterm.disconnect()
            iterm.connect(source)
            reconnected.append(f"point {net} {iterm.getInst().getName()}/{iterm.getMTerm().getName()} {source.getName()}")
        old_nets.add(root)

for key in sorted(open_ends) + [key for key in changed if key not in db_ends]:
    kind, name, _ = patched_ends[key]
    if kind == "port":
        fail(f"output port {name} changed, which this stage does not handle")
    inst_name = to_base_name.get(name, name)
    pins = patched.cells[name][1]
    pin = "D" if kind == "D" else kind
    source = database_net(pins[pin])
    if inst_name in new_registers:
        iterm = new_registers[inst_name][0].findITerm(pin)
    else:
        inst = block.findInst(db_name.get(inst_name, inst_name))
        if inst is None:
            fail(f"no instance {inst_name} in the database")
        iterm = chain_head(inst.findITerm(pin))
    if iterm.getNet() is not None:
        old_nets.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(source)
    reconnected.append(f"{key} {iterm.getInst().getName()}/{iterm.getMTerm().getName()} {source.getName()}")
print(f"eco: {len(new_insts)} cells added, {len(reconnected)} pins reconnected")


# ============================================================================
# Check by simulation
# ============================================================================

# The database as changed must give every endpoint the patched netlist's
# values, clock enables included.
def check_endpoints(label):
    cells = {}
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                pins[iterm.getMTerm().getName()] = net.getName()
        cells[plain(inst.getName())] = (inst.getMaster().getName(), pins)
    circuit = Circuit(cells, db_inputs, lambda inst: inst)
    ends = endpoints(circuit, db_outputs, lambda inst: inst)
    wrong = sorted(key for key, (_, _, value) in patched_ends.items() if ends.get(key, (0, 0, -1))[2] != value)
    extra = sorted(key for key in ends if key not in patched_ends)
    for key in wrong[:20]:
        print(f"eco: {label}: endpoint {key} differs from the patched netlist")
    if wrong or extra:
        fail(f"{label}: {len(wrong)} endpoints differ from the patched netlist, {len(extra)} are extra")
    print(f"eco: {label}: all {len(ends)} endpoints agree with the patched netlist in simulation")


if os.environ.get("ECO_BAD_POINT"):
    # Bad case: one reconnected pin goes back to its old net.
    pin_name = reconnected[0].split()[-2]
    inst_name, pin = pin_name.rsplit("/", 1)
    iterm = block.findInst(inst_name).findITerm(pin)
    old = block.findNet(sorted(old_nets)[0])
    iterm.disconnect()
    iterm.connect(old)
check_endpoints("patched")


# ============================================================================
# Dead logic
# ============================================================================

# Cells whose outputs reach no pin and no port, repeated until none is left.
removed_cells = []
candidates = set()
for name in old_nets:
    net = block.findNet(name)
    if net is not None:
        candidates.add(net)
while candidates:
    net = candidates.pop()
    if net.getBTerms() or any(not i.isOutputSignal() for i in net.getITerms()):
        continue
    for source in [i for i in net.getITerms() if i.isOutputSignal()]:
        inst = source.getInst()
        master = inst.getMaster()
        if master.isBlock() or is_register(master.getName()):
            fail(f"{inst.getName()} ({master.getName()}) would be removed as dead")
        outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        if any(o.getBTerms() or any(not i.isOutputSignal() for i in o.getITerms()) for o in outputs):
            continue
        inputs = [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        removed_cells.append((inst.getName(), master.getName()))
        odb.dbInst_destroy(inst)
        for other in inputs:
            if not other.isSpecial():
                candidates.add(other)
                old_nets.add(other.getName())
dead_nets = [net for net in block.getNets()
             if not net.isSpecial() and not net.getITerms() and not net.getBTerms()]
for net in dead_nets:
    old_nets.discard(net.getName())
    odb.dbNet_destroy(net)
print(f"eco: {len(removed_cells)} dead cells and {len(dead_nets)} dead nets removed")


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def centroid(insts):
    points = [location(i) for i in insts if i.getPlacementStatus() != "NONE"]
    if not points:
        fail("no placed neighbour to place a new cell by")
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def neighbours(inst):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or net == scan_enable:
            continue
        found.extend(i.getInst() for i in net.getITerms() if i.getInst() != inst)
    return found


# ============================================================================
# Placement
# ============================================================================

# The new cells are placed as one group, by timing. Each starts at the
# centre of the placed cells that it connects to, new cells nearest to placed
# logic first. The group is then relaxed: each new cell moves to the
# weighted centre of the pins of its nets, with the kept cells held, until it
# settles, which minimizes the group's weighted squared wire length (a
# quadratic placement). Nets of more than PULL_PINS pins, such as the reset
# tree's, do not pull. Each cell then takes the nearest free site that the
# kept wires leave clear (sites.py), and a few passes move each cell once
# more to the best site for its placed neighbours.
#
# Timing: unchanged nets keep the base's extracted parasitics, and each net
# of the group, new or with new pins, takes the wire capacitance of its
# half-perimeter. A net whose driver has less than TIMING_MARGIN_PS of setup
# slack pulls harder in the next round, so that the cells of the kept
# logic's critical paths stay by that logic and the long wires go where
# slack allows them. R24 placed each cell once
# at the centre of its first placed neighbours, which spread the prescaler
# over 150 um by 75 um and read -180 ps of setup slack after routing; a
# first relaxation without weights pulled the new gates of a critical kept
# path 130 um away to the prescaler.
PULL_PINS = 24
RELAX_ROUNDS = 200
REFINE_PASSES = 2
TIMING_ROUNDS = 4
TIMING_MARGIN_PS = 60.0
WIRE_CAP_FF_PER_UM = 0.173323  # the platform's signal wire, setRC.tcl
design.evalTclString("set ::clock_tree_built 1; set ::scan_en_free 1")
design.evalTclString(f"read_sdc {os.environ['SDC_FILE']}")
design.evalTclString("set_propagated_clock [all_clocks]; source $platform_dir/setRC.tcl; set_wire_rc -clock -layer M5")
design.evalTclString(f"read_spef {os.environ['ECO_BASE_SPEF']}")
timing = Timing(design)
print(f"eco: base parasitics read for placement timing ({time.time() - started:.0f} s)")

pending = list(new_insts)
for _ in range(len(pending) + 1):
    if not pending:
        break
    waiting = []
    for inst in pending:
        placed = [n for n in neighbours(inst) if n.getPlacementStatus() != "NONE"]
        if not placed:
            waiting.append(inst)
            continue
        x, y = centroid(placed)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    if len(waiting) == len(pending):
        fail(f"{len(waiting)} new cells have no placed neighbour")
    pending = waiting


def pulling_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or net == scan_enable or iterm.getMTerm().getName() == "CLK":
            continue
        if len(net.getITerms()) + len(net.getBTerms()) > PULL_PINS:
            continue
        nets.append(net)
    return nets


new_names = {inst.getName() for inst in new_insts}
group_nets = sorted({n for inst in new_insts for n in pulling_nets(inst)}, key=lambda n: n.getName())
new_net_names = {n.getName() for n in new_nets}
weight = {net.getName(): 1.0 for net in group_nets}
point = {inst.getName(): location(inst) for inst in new_insts}


def pull_target(inst):
    """Weighted centre of the other pins of the cell's nets."""
    sum_x = sum_y = total = 0.0
    for net in pulling_nets(inst):
        w = weight.get(net.getName(), 1.0)
        for other in net.getITerms():
            cell = other.getInst()
            if cell == inst:
                continue
            x, y = point[cell.getName()] if cell.getName() in new_names else location(cell)
            sum_x, sum_y, total = sum_x + w * x, sum_y + w * y, total + w
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            sum_x += w * (box.xMin() + box.xMax()) / 2
            sum_y += w * (box.yMin() + box.yMax()) / 2
            total += w
    if not total:
        return point[inst.getName()]
    return (int(sum_x / total), int(sum_y / total))


def relax():
    for _ in range(RELAX_ROUNDS):
        moved = 0
        for inst in new_insts:
            target = pull_target(inst)
            moved = max(moved, abs(target[0] - point[inst.getName()][0]) + abs(target[1] - point[inst.getName()][1]))
            point[inst.getName()] = target
        if moved < 10:
            break


def net_length(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        x, y = location(iterm.getInst())
        xs.append(x)
        ys.append(y)
    return (max(xs) - min(xs) + max(ys) - min(ys)) / block.getDbUnitsPerMicron()


def net_slack_ps(net):
    """Setup slack at the net's driver, new nets loaded by their length."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return min(timing.getPinSlack(iterm, edge, timing.Max) for edge in (timing.Rise, timing.Fall)) * 1e12
    return float("inf")


# Each new register takes the ungated leaf nearest to it that has taken
# fewer than LEAF_NEW_REGISTERS of them. In run R25 all 7 went to one leaf
# of 12 registers, and two of its clock pins read 61.0 ps of slew at TT in
# sign-off, over the limit of 60 ps.
LEAF_NEW_REGISTERS = 2


def clock_new_registers():
    """Connect each new register to its nearest ungated leaf with room."""
    taken = {}
    for name, (inst, _) in sorted(new_registers.items()):
        x, y = location(inst)
        ranked = sorted(free_leaves, key=lambda leaf: (min(abs(px - x) + abs(py - y) for px, py in free_leaves[leaf]),
                                                       leaf))
        leaf = next(leaf for leaf in ranked if taken.get(leaf, 0) < LEAF_NEW_REGISTERS)
        taken[leaf] = taken.get(leaf, 0) + 1
        inst.findITerm("CLK").connect(block.findNet(leaf))
    return taken


free_leaves = {}
for inst in block.getInsts():
    if not is_register(inst.getMaster().getName()) or plain(inst.getName()) in new_registers:
        continue
    if db_ends.get(f"{plain(inst.getName())}/CLK", (None, None, None))[2] == "free":
        clock = inst.findITerm("CLK").getNet()
        free_leaves.setdefault(clock.getName(), []).append(location(inst))
if not free_leaves:
    fail("no register with an ungated clock")


def group_timing():
    clock_new_registers()
    for net in group_nets:
        load = WIRE_CAP_FF_PER_UM * net_length(net)
        design.evalTclString(f"set_load {load:.3f} [get_nets {{{net.getName()}}}]")
    return {net.getName(): net_slack_ps(net) for net in group_nets}


# ---- Taps on buffer trees ---------------------------------------------------
# A new cell's input on a kept net that drives a tree of buffers, such as
# the reset tree's root, may take any net of the tree instead, since the
# buffers do not invert. Loading the root slows every path through the tree,
# and the reset's runs through the base's least setup slack, so each such
# input takes the nearest net of the tree whose driver keeps
# TIMING_MARGIN_PS of setup slack and whose later arrival leaves the new
# cell's own paths that margin too. Buffer trees end at the base's taps.
BUFFER = re.compile(r"(BUFx\d+f?|HB\dxp67)_ASAP7")


def buffer_tree(root):
    nets, stack = [], [root]
    while stack:
        net = stack.pop()
        nets.append(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal() and BUFFER.match(iterm.getInst().getMaster().getName()) \
                    and iterm.getInst().getName() not in new_names:
                out = iterm.getInst().findITerm("Y").getNet()
                if out is not None and out not in nets:
                    stack.append(out)
    return nets


def driver_of(net):
    return next((i for i in net.getITerms() if i.isOutputSignal()), None)


def pin_time_ps(iterm, what):
    values = [what(iterm, edge, timing.Max) for edge in (timing.Rise, timing.Fall)]
    return (min(values) if what == timing.getPinSlack else max(values)) * 1e12


clock_new_registers()
tapped = []
for inst in new_insts:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None or net.isSpecial() or net.getName() in new_net_names \
                or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
            continue
        tree = buffer_tree(net)
        root_driver = driver_of(net)
        if len(tree) < 2 or root_driver is None:
            continue
        own_slack = pin_time_ps(iterm, timing.getPinSlack)
        root_arrival = pin_time_ps(root_driver, timing.getPinArrival)
        x, y = point[inst.getName()]
        choices = []
        for candidate in tree:
            driver = driver_of(candidate)
            if driver is None:
                continue
            later = pin_time_ps(driver, timing.getPinArrival) - root_arrival
            margin = min(pin_time_ps(driver, timing.getPinSlack), own_slack - later)
            distance = min(abs(location(i.getInst())[0] - x) + abs(location(i.getInst())[1] - y)
                           for i in candidate.getITerms() if i.getInst() != inst)
            choices.append((margin < TIMING_MARGIN_PS, -margin if margin < TIMING_MARGIN_PS else distance,
                            candidate.getName(), candidate, margin, distance))
        _, _, _, chosen, margin, distance = min(choices)
        if chosen != net:
            iterm.disconnect()
            iterm.connect(chosen)
        tapped.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {net.getName()} -> {chosen.getName()} "
                      f"({len(tree)} nets, margin {margin:.1f} ps, {distance / block.getDbUnitsPerMicron():.1f} um)")
for line in tapped:
    print(f"eco: tap {line}")
check_endpoints("tapped")
group_nets = sorted({n for inst in new_insts for n in pulling_nets(inst)}, key=lambda n: n.getName())
weight = {net.getName(): 1.0 for net in group_nets}

reach = 30 * block.getDbUnitsPerMicron()
rerouted = {n.getName() for n in new_nets} | old_nets
kept = None
best = None
for timing_round in range(TIMING_ROUNDS):
    relax()
    # Flip-flops first, since they need the widest clear windows, then the
    # rest from the group's centre outwards.
    centre = (sum(p[0] for p in point.values()) // len(point), sum(p[1] for p in point.values()) // len(point))
    order = sorted(new_insts, key=lambda i: (not is_register(i.getMaster().getName()),
                                             abs(point[i.getName()][0] - centre[0])
                                             + abs(point[i.getName()][1] - centre[1])))
    targets = [(inst, *point[inst.getName()]) for inst in order]
    if kept is None:
        region = (min(t[1] for t in targets) - 4 * reach, min(t[2] for t in targets) - 4 * reach,
                  max(t[1] for t in targets) + 4 * reach, max(t[2] for t in targets) + 4 * reach)
        kept = sites.KeptShapes(block, rerouted, region)
    placed_report = {name: (d, c) for name, d, c in sites.place(block, targets, kept, reach)}
    for _ in range(REFINE_PASSES):
        for inst in order:
            point = {i.getName(): location(i) for i in new_insts}
            for name, d, c in sites.place(block, [(inst, *pull_target(inst))], kept, reach):
                placed_report[name] = (d, c)
    slack = group_timing()
    worst = min(slack.values())
    length = sum(net_length(net) for net in group_nets)
    print(f"eco: placement round {timing_round + 1}: {length:.0f} um of half-perimeter length, "
          f"worst setup slack through the group {worst:.1f} ps ({time.time() - started:.0f} s)")
    if best is None or worst > best[0]:
        best = (worst, {i.getName(): (i.getLocation(), i.getOrient()) for i in new_insts}, dict(placed_report))
    if worst >= TIMING_MARGIN_PS:
        break
    for name, value in slack.items():
        if value < TIMING_MARGIN_PS:
            weight[name] *= 1 + min(3.0, (TIMING_MARGIN_PS - value) / 100.0)
    point = {i.getName(): location(i) for i in new_insts}
# The best round's placement stands.
for inst in new_insts:
    (x, y), orient = best[1][inst.getName()]
    inst.setOrient(orient)
    inst.setLocation(x, y)
placed_report = [(name, *best[2][name]) for name in sorted(best[2])]
slack = group_timing()
for name in sorted(slack, key=slack.get)[:5]:
    print(f"eco: net {name}: {net_length(block.findNet(name)):.1f} um, setup slack {slack[name]:.1f} ps at its driver")
design.evalTclString("check_placement")
print(f"eco: {sites.connect_supplies(block, new_insts)} supply pins of new cells connected")
Path(f"{report}.placement").write_text("".join(f"{name} {distance / block.getDbUnitsPerMicron():.2f} um "
                                               f"{crossing} crossings\n" for name, distance, crossing in placed_report))
print(f"eco: new cells placed on sites clear of kept M1, V1 and M2 wires, at most "
      f"{max(d for _, d, _ in placed_report) / block.getDbUnitsPerMicron():.1f} um from their targets, "
      f"{sum(c for _, _, c in placed_report)} kept M2 crossings over their pins ({time.time() - started:.0f} s)")


# ============================================================================
# Clock of the new registers
# ============================================================================

# New registers take leaf nets of nearby registers whose clock is not gated,
# at most LEAF_NEW_REGISTERS a leaf, so that they need no clock gate of their
# own (clock_new_registers, which placement also calls, so that its timing
# sees the new registers clocked).
new_register_names = {db_instance_name(name) for name in new_registers}
leaves = clock_new_registers()
for leaf, count in sorted(leaves.items()):
    print(f"eco: {count} new registers clocked from leaf net {leaf} ({len(free_leaves[leaf])} registers)")


# ============================================================================
# Scan
# ============================================================================

# The chains run through each clock leaf's flops in turn. Each new flop goes
# into the chain ahead of the nearest scan flop of the leaf that clocks it,
# and takes over that flop's scan input net, so that the leaf's flops stay
# together. Its scan enable comes from that flop's leaf of the scan enable
# tree, since the port itself arrives too early for hold.
stitched = []
scan_flops = [inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDF") and inst.getName() not in new_register_names]
for name, (inst, output) in sorted(new_registers.items()):
    x, y = location(inst)
    leaf = inst.findITerm("CLK").getNet().getName()
    same_leaf = [f for f in scan_flops if f.findITerm("CLK").getNet().getName() == leaf]
    if not same_leaf:
        fail(f"new flop {name} has no scan flop on its clock leaf {leaf}")
    after = min(same_leaf, key=lambda f: abs(location(f)[0] - x) + abs(location(f)[1] - y))
    scan_input = after.findITerm("SI")
    chain_net = scan_input.getNet()
    scan_input.disconnect()
    inst.findITerm("SI").connect(chain_net)
    scan_input.connect(output)
    enable_net = after.findITerm("SE").getNet()
    inst.findITerm("SE").connect(enable_net)
    old_nets.update({chain_net.getName(), enable_net.getName()})
    stitched.append(f"{name} ahead of {after.getName()} on leaf {leaf}")
    scan_flops.append(inst)
print(f"eco: {len(stitched)} new flops stitched into the scan chains")


# ---- Chain list -------------------------------------------------------------
# Each chain is traced from its scan input through buffers and flops to its
# scan output, and listed as the scan stage lists it.
def scan_successors(net, index):
    """Scan inputs and the scan output reached from a net through buffers."""
    found, stack = [], [net]
    while stack:
        current = stack.pop()
        if any(b.getName() == f"scan_out[{index}]" for b in current.getBTerms()):
            found.append("end")
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                found.append(iterm.getInst())
            elif re.match(r"(BUFx\d+f?|HB\dxp67)_ASAP7", master):
                stack.append(iterm.getInst().findITerm("Y").getNet())
    return found


def trace_chain(index):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    members = []
    while True:
        found = scan_successors(net, index)
        if len(found) != 1:
            fail(f"scan chain {index} forks or stops after {members[-1].getName() if members else 'its input'}")
        if found[0] == "end":
            return members
        members.append(found[0])
        if len(members) > len(scan_flops):
            fail(f"scan chain {index} loops")
        net = found[0].findITerm("QN").getNet()


# Without the new flops, each chain must be the one that the base's tree
# stage listed when it stitched the chains.
base_chains = {}
for line in Path(os.environ["ECO_BASE_CHAINS"]).read_text().splitlines():
    fields = line.split()
    if len(fields) != 5 or fields[0] != "chain":
        fail(f"unreadable line in the base's chain list: {line!r}")
    base_chains[int(fields[1])] = (int(fields[2]), fields[3], fields[4])

chain_count = len([b for b in block.getBTerms() if b.getName().startswith("scan_in[")])
if sorted(base_chains) != list(range(chain_count)):
    fail(f"the base's chain list holds chains {sorted(base_chains)}, {chain_count} expected")
chain_lines = []
for index in range(chain_count):
    members = trace_chain(index)
    kept = [inst.getName() for inst in members if inst.getName() not in new_register_names]
    if (len(kept), kept[0], kept[-1]) != base_chains[index]:
        fail(f"scan chain {index} without the new flops is {(len(kept), kept[0], kept[-1])}, "
             f"and the base lists {base_chains[index]}")
    chain_lines.append(f"chain {index} {len(members)} {members[0].getName()} {members[-1].getName()}\n")
Path(f"{report}.chains").write_text("".join(chain_lines))
print(f"eco: {chain_count} chains traced, {sum(int(l.split()[2]) for l in chain_lines)} flops")


# ============================================================================
# Changed nets
# ============================================================================

pins_after = net_pins()
changed_nets = sorted(name for name, pins in pins_after.items() if pins_before.get(name) != pins)
Path(f"{report}.nets").write_text("".join(f"{name}\n" for name in changed_nets))
for name in changed_nets:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
design.evalTclString(f"write_db {out_db}")

summary = {
    "cells_added": len(new_insts),
    "cells_removed": len(removed_cells),
    "registers_added": sorted(new_registers),
    "endpoints_changed": len(changed),
    "pins_reconnected": len(reconnected),
    "nets_changed": len(changed_nets),
    "fill_removed": fillers,
    "clock_leaves": leaves,
    "scan": stitched,
    "seconds": round(time.time() - started),
}
Path(f"{report}.json").write_text(json.dumps(summary, indent=1) + "\n")
Path(f"{report}.cells").write_text(
    "".join(f"added {i.getName()} {i.getMaster().getName()}\n" for i in new_insts)
    + "".join(f"removed {name} {master}\n" for name, master in removed_cells))
print(f"eco: {len(new_insts)} cells added, {len(removed_cells)} removed, {len(changed_nets)} nets to route")
