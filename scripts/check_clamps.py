"""One clamp on every partition output net of the top (openroad -python)."""
import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/menard_top/3_place.odb")
parser.add_argument("--liberty", default="build/menard_codec/handoff/menard_codec_SS.lib")
parser.add_argument("--kit", default="build/kit")
parser.add_argument("--partition", default="menard_codec")
parser.add_argument("--instances", default="u_codec*")
parser.add_argument("--count", type=int, default=8, help="partition instances expected")
parser.add_argument("--clamps", default="*u_clamp.u_clamp")
parser.add_argument("--test-mode", default="test_mode")
# Yosys names a register that drives a port of its module after the net in the
# top, so the ring node's clamp enables lose their u_ring_node prefix.
parser.add_argument("--control-registers", nargs="+",
                    default=["g_control*.u_control.*", "u_ring_node.*", "ring_clamp_open*"])
parser.add_argument("--verbose", type=int, default=20, help="failures printed in full")
args = parser.parse_args()

failures = collections.Counter()
printed = 0


def fail(kind, message):
    global printed
    failures[kind] += 1
    if printed < args.verbose:
        print("FAIL  " + message)
        printed += 1


def stop(message):
    print("FAIL  " + message)
    print("check_clamps: FAIL")
    sys.exit(1)


for path in (args.odb, args.liberty):
    if not os.path.isfile(path):
        stop(f"missing {path}")

database = odb.read_db(odb.dbDatabase.create(), args.odb)
block = database.getChip().getBlock() if database and database.getChip() else None
if block is None:
    stop(f"no block in {args.odb}")


def is_buffer(master):
    return master.getName().startswith(("BUF", "HB"))


def is_register(master):
    return master.getName().startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return drivers + ports


def input_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]


def name_of(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def rail(inst):
    nets = {iterm.getNet().getName() for iterm in inst.getITerms()
            if iterm.getSigType() == "POWER" and iterm.getNet()}
    return " and ".join(sorted(nets)) or "no supply"


# Partition outputs by its Liberty, against its abstract in the database
def liberty_outputs(path):
    widths = {}
    outputs = 0
    kind = None
    depth = 0
    with open(path) as liberty:
        text = liberty.read()
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text):
        widths[match.group(1)] = int(match.group(2))
    for line in text.splitlines():
        group = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', line)
        if group and depth == 2:
            kind = group.groups()
        direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if direction and depth == 3 and kind and direction.group(1) == "output":
            outputs += widths.get(kind[1], 0) if kind[0] == "bus" else 1
        bus_type = re.match(r"\s*bus_type\s*:\s*\"?(\w+)", line)
        if bus_type and depth == 3 and kind:
            widths[kind[1]] = widths.get(bus_type.group(1), 0)
        depth += line.count("{") - line.count("}")
    return outputs


partitions = sorted((inst for inst in block.getInsts()
                     if inst.getMaster().getName() == args.partition
                     and fnmatch.fnmatchcase(inst.getName(), args.instances)),
                    key=lambda inst: inst.getName())
if len(partitions) != args.count:
    stop(f"{len(partitions)} {args.partition} instances named {args.instances} in {args.odb}, "
         f"expected {args.count}")
master = partitions[0].getMaster()
abstract_outputs = [mterm.getName() for mterm in master.getMTerms()
                    if mterm.getIoType() == "OUTPUT" and mterm.getSigType() == "SIGNAL"]
library_outputs = liberty_outputs(args.liberty)
if library_outputs != len(abstract_outputs):
    stop(f"{args.partition} has {len(abstract_outputs)} outputs in the database and "
         f"{library_outputs} in {args.liberty}")
print(f"{args.partition}: {len(abstract_outputs)} output pins in its abstract and Liberty, "
      f"{len(partitions)} instances")


# Cell functions from the kit's Liberty, one threshold flavour
def kit_functions(paths):
    functions = {}
    cell = pin = None
    for path in paths:
        with open(path) as liberty:
            for line in liberty:
                group = re.match(r"\s*(cell|pin)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if group:
                    if group.group(1) == "cell":
                        cell = group.group(2).rsplit("_ASAP7", 1)[0]
                    else:
                        pin = group.group(2)
                    continue
                function = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if function and cell:
                    expression = function.group(1)
                    if "^" in expression:
                        continue
                    for liberty_op, python_op in (("!", " not "), ("*", " and "), ("+", " or ")):
                        expression = expression.replace(liberty_op, python_op)
                    functions[(cell, pin)] = compile(expression.strip(), cell, "eval")
    return functions


kit_libs = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_SS_*.lib")))
if not kit_libs:
    stop(f"no kit Liberty in {args.kit} (make kit)")
functions = kit_functions(kit_libs)


def control_register(inst):
    return is_register(inst.getMaster()) and any(
        fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in args.control_registers)


# A clamp control must come from control registers and test_mode alone, open
# every clamp in test mode, and otherwise open when its registers hold one and
# close when they hold zero.
def evaluate(net, test_mode, stored, registers, strays, depth=0):
    sources = driver(net)
    if len(sources) != 1:
        strays.append(f"net {net.getName()} with {len(sources)} drivers")
        return 0
    source = sources[0]
    if isinstance(source, odb.dbBTerm):
        if source.getName() != args.test_mode:
            strays.append(f"port {source.getName()}")
        return test_mode
    inst = source.getInst()
    cell = inst.getMaster().getName().rsplit("_ASAP7", 1)[0]
    if is_register(inst.getMaster()):
        if not control_register(inst):
            strays.append(f"register {inst.getName()}")
        registers.add(inst.getName())
        return stored ^ (source.getMTerm().getName() == "QN")
    function = functions.get((cell, source.getMTerm().getName()))
    if function is None or depth > 100:
        strays.append(f"{inst.getName()} ({cell})")
        return 0
    values = {iterm.getMTerm().getName(): evaluate(iterm.getNet(), test_mode, stored, registers,
                                                   strays, depth + 1)
              for iterm in input_iterms(inst)}
    return int(bool(eval(function, {}, values)))


control_cache = {}


def control_verdict(net):
    if net.getId() not in control_cache:
        registers = set()
        strays = []
        cases = {(test_mode, stored): evaluate(net, test_mode, stored, registers, strays)
                 for test_mode in (0, 1) for stored in (0, 1)}
        if strays:
            verdict = "comes from " + ", ".join(sorted(set(strays))[:3])
        elif not registers:
            verdict = "comes from no control register"
        elif cases[(1, 0)] != 1 or cases[(1, 1)] != 1:
            verdict = "does not open in test mode"
        elif cases[(0, 1)] != 1 or cases[(0, 0)] != 0:
            verdict = "does not follow its registers"
        else:
            verdict = ("ok", tuple(sorted(registers)))
        control_cache[net.getId()] = verdict
    return control_cache[net.getId()]


# From every partition output pin forward to exactly one clamp, which must be
# the only load of the pin's net. A buffer there is still VDD logic that reads
# VDD_MC unclamped, so the walk goes on through buffers only to name the clamp.
clamp_instances = {inst.getName(): inst for inst in block.getInsts()
                   if fnmatch.fnmatchcase(inst.getName(), args.clamps)}
clamps_reached = collections.Counter()
sources = collections.Counter()
between_cells = 0
per_partition = {}

for partition in partitions:
    good = 0
    for pin in abstract_outputs:
        start = partition.findITerm(pin)
        where = f"{partition.getName()}/{pin}"
        net = start.getNet() if start else None
        if net is None:
            fail("unconnected", f"{where} is unconnected")
            continue
        clamp = None
        between = []
        for _ in range(16):
            drivers = driver(net)
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if ports:
                fail("port", f"{where} reaches port {ports[0]} without a clamp")
                break
            if len(drivers) != 1:
                fail("drivers", f"{where}: net {net.getName()} has {len(drivers)} drivers")
                break
            if len(loads) != 1:
                fail("loads", f"{where}: net {net.getName()} has {len(loads)} loads "
                              f"({', '.join(name_of(iterm) for iterm in loads[:3])}) before its clamp")
                break
            load = loads[0].getInst()
            cell = load.getMaster()
            if load.getName() in clamp_instances and cell.getName().startswith("AND2"):
                clamp = load
                break
            if not is_buffer(cell):
                fail("cell", f"{where} feeds {name_of(loads[0])} ({cell.getName()}) before its clamp")
                break
            between.append(load)
            outputs = [iterm for iterm in load.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
            if net is None:
                fail("unconnected", f"{where} ends at {load.getName()}")
                break
        else:
            fail("cell", f"{where}: more than 16 buffers before a clamp")
        between_cells += len(between)
        if clamp is None:
            continue

        clamps_reached[clamp.getName()] += 1
        if between:
            cells = ", ".join(f"{inst.getName()} ({inst.getMaster().getName()} on {rail(inst)})"
                              for inst in between)
            fail("between", f"{where} reaches clamp {clamp.getName()} through {cells}")
            continue
        controls = [iterm for iterm in input_iterms(clamp) if iterm.getNet() != net]
        if len(controls) != 1:
            fail("control", f"{where}: clamp {clamp.getName()} has {len(controls)} control inputs")
            continue
        verdict = control_verdict(controls[0].getNet())
        if verdict[0] != "ok":
            fail("control", f"{where}: clamp {clamp.getName()} control {verdict}")
            continue
        sources.update(verdict[1])
        good += 1
    per_partition[partition.getName()] = good

# Every clamp serves exactly one partition pin
for name, count in clamps_reached.items():
    if count > 1:
        fail("shared", f"clamp {name} serves {count} partition pins")
for name in clamp_instances:
    if name not in clamps_reached:
        fail("spare", f"clamp {name} serves no partition pin")
off_lib = collections.Counter(inst.getMaster().getName() for inst in clamp_instances.values()
                              if inst.getMaster().getName() != "AND2x2_ASAP7_75t_R")

for name, good in per_partition.items():
    status = "pass" if good == len(abstract_outputs) else "FAIL"
    print(f"{status}  {name}: {good} of {len(abstract_outputs)} outputs through one clamp")
total = sum(per_partition.values())
expected = len(abstract_outputs) * len(partitions)
print(f"      {total} of {expected} clamped outputs, {len(clamp_instances)} clamp instances, "
      f"{between_cells} cells between partition outputs and clamps")
print(f"      clamp controls from {len(sources)} registers and {args.test_mode}, "
      f"{len(control_cache)} control nets")
if off_lib:
    print("      clamps resized by repair: " + ", ".join(f"{count} {cell}" for cell, count in off_lib.items()))
if failures:
    print("      failures: " + ", ".join(f"{count} {kind}" for kind, count in sorted(failures.items())))
ok = not failures and total == expected
print("check_clamps: " + ("PASS" if ok else "FAIL"))
sys.exit(0 if ok else 1)
