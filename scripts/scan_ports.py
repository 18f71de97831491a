import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("top", help="netlist of sbuf_top")
parser.add_argument("partition", help="netlist of sbuf_slice")
arguments = parser.parse_args()

failures = []
LISTED = 8


def fail(text):
    failures.append(text)
    print("FAIL  " + text)


def finish():
    if failures:
        print("SCAN PORTS FAIL %d checks" % len(failures))
        sys.exit(1)
    print("SCAN PORTS PASS")
    sys.exit(0)


def listing(items):
    items = sorted(items)
    shown = ", ".join(items[:LISTED])
    return shown + (" and %d more" % (len(items) - LISTED) if len(items) > LISTED else "")


# PIN DIRECTIONS
# The cells of every threshold share the pins of their RVT twin.
def liberty_directions(paths):
    directions = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for found in token.finditer(text):
            kind, name, direction = found.groups()
            if kind == "cell":
                cell = re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)
                directions.setdefault(cell, {})
            elif kind:
                pin = name.split("[")[0]
            elif cell and pin:
                directions[cell][pin] = direction
    return directions


platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
libraries = glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*"))
libraries += [os.path.join(platform, "lib/NLDM/%s.lib" % macro) for macro in os.environ.get("MACROS", "").split()]
for path in [arguments.top, arguments.partition] + libraries:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("%s is missing or empty" % path)
if len(libraries) < 5:
    fail("no Liberty files under %s" % platform)
if failures:
    finish()
cell_pins = liberty_directions(libraries)


# NETLISTS
# A module keeps its ports, and each instance its cell and the net on each
# pin bit. Bus bits and escaped names are both written as name[bit].
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.sinks = defaultdict(list)


def bits(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def net_bits(expression, ranges):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for item in split_concatenation(expression[1:-1]) for bit in net_bits(item, ranges)]
    if re.fullmatch(r"\d*'[bB][01]+", expression):
        return ["1'b" + digit for digit in expression.split("'")[1][1:]]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return bits(expression, ranges)


def split_concatenation(text):
    items = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return items


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        module = Module(name)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(FILLER|TAPCELL|DECAP)\w*\s", statement):
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for net in names.split(","):
                    net = net.strip().lstrip("\\").strip()
                    if high is not None:
                        module.ranges[net] = (int(high), int(low))
                    if kind != "wire":
                        for bit in bits(net, module.ranges):
                            module.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                module.instances["assign %d" % len(module.instances)] = ("assign", statement)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError("%s: unread statement in %s: %s" % (path, name, statement[:80]))
            cell, instance_name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                pins[pin] = net_bits(expression, module.ranges)
            module.instances[instance_name.lstrip("\\")] = (cell, pins)
        modules[name] = module
    return modules


try:
    modules = read_netlist(arguments.top)
    modules.update(read_netlist(arguments.partition))
except (OSError, ValueError) as error:
    fail("netlists not read: %s" % error)
    finish()
if "sbuf_top" not in modules or "sbuf_slice" not in modules:
    fail("the netlists hold %s, not sbuf_top and sbuf_slice" % listing(modules))
    finish()


def base(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def kind_of(cell):
    if cell in modules:
        return "module"
    name = base(cell)
    if re.match(r"(BUF|HB)", name):
        return "buffer"
    if re.match(r"(INV|CKINV)", name):
        return "inverter"
    if name.startswith("SDFH"):
        return "scan flop"
    if name.startswith("TIELO"):
        return "tie 0"
    if name.startswith("TIEHI"):
        return "tie 1"
    return "other"


def direction(cell, pin):
    if cell in modules:
        return modules[cell].ports.get("%s[0]" % pin, modules[cell].ports.get(pin))
    return cell_pins.get(base(cell), {}).get(pin)


# Connects every pin bit to its net. A module instance's bus pin takes its
# bits from the most significant down, as the module declares them.
for module in modules.values():
    for bit, kind in module.ports.items():
        if kind == "input":
            module.drivers[bit] = ("port", bit)
    for instance_name, (cell, pins) in module.instances.items():
        if cell == "assign":
            fail("%s: assign statements are not followed (%s)" % (module.name, pins[:60]))
            continue
        for pin, nets in pins.items():
            pin_bits = [pin]
            if cell in modules:
                pin_bits = bits(pin, modules[cell].ranges)
            elif len(nets) > 1:
                pin_bits = ["%s[%d]" % (pin, index) for index in range(len(nets) - 1, -1, -1)]
            pin_direction = direction(cell, pin)
            if pin_direction is None:
                fail("%s: no direction for pin %s of %s" % (module.name, pin, cell))
                continue
            for pin_bit, net in zip(pin_bits, nets):
                if pin_direction == "output":
                    module.drivers[net] = (instance_name, pin_bit)
                else:
                    module.sinks[net].append((instance_name, pin_bit))
if failures:
    finish()
top = modules["sbuf_top"]
partition = modules["sbuf_slice"]
partitions = {name: pins for name, (cell, pins) in top.instances.items() if cell == "sbuf_slice"}
if len(partitions) != 8:
    fail("the top holds %d partitions, not 8" % len(partitions))
    finish()


def pin_net(module, instance_name, pin_bit):
    cell, pins = module.instances[instance_name]
    for pin, nets in pins.items():
        names = bits(pin, modules[cell].ranges) if cell in modules else [pin]
        if pin_bit in names:
            return nets[names.index(pin_bit)]
    return None


# FANOUT OF THE SCAN INPUTS
# Walks from a net through buffers and inverters, and into the partitions
# and out of them again, to the first pin that is neither.
def fanout(module, net, where, found):
    for instance_name, pin in module.sinks.get(net, []):
        cell = module.instances[instance_name][0]
        kind = kind_of(cell)
        name = where + instance_name + "/" + pin
        if kind in ("buffer", "inverter"):
            fanout(module, module.instances[instance_name][1]["Y"][0], where, found)
        elif kind == "scan flop" and pin == "SI":
            found["scan inputs"].append(name)
        elif kind == "module":
            found["partition pins"].append(name)
            inner = modules[cell]
            outputs = defaultdict(list)
            fanout(inner, pin, where + instance_name + "/", outputs)
            for key in ("scan inputs", "other pins"):
                found[key] += outputs[key]
            for port in outputs["outputs"]:
                fanout(module, pin_net(module, instance_name, port.split("/")[-1]), where, found)
        else:
            found["other pins"].append("%s (%s)" % (name, base(cell)))
    if net in module.ports and module.ports[net] == "output":
        key = "outputs" if module is not top or re.fullmatch(r"scan_out\[\d+\]", net) else "other pins"
        found[key].append(where + net)


scan_inputs = sorted((bit for bit in top.ports if re.fullmatch(r"scan_in\[\d+\]", bit)),
                     key=lambda bit: int(bit[8:-1]))
reached = 0
through = 0
for port in scan_inputs:
    found = defaultdict(list)
    fanout(top, port, "", found)
    if found["other pins"]:
        fail("%s reaches other pins than scan inputs: %s" % (port, listing(found["other pins"])))
    if not found["scan inputs"] and not found["outputs"]:
        fail("%s reaches no scan input and no scan output" % port)
    reached += len(found["scan inputs"])
    through += bool(found["partition pins"])
if len(scan_inputs) < 2:
    fail("the top has %d scan_in ports" % len(scan_inputs))
if not failures:
    print("pass  scan inputs: %d scan_in ports, %d of them through a partition, reach %d scan inputs of flops "
          "and nothing else" % (len(scan_inputs), through, reached))


# SCAN ENABLES
# Walks back from a net through buffers and inverters to its source: a
# port, a tie or constant, or another cell's output pin. Gives the kind of
# source, its name, the instance and pin, and the inversions on the way.
def source(module, net):
    inversions = 0
    while True:
        if net in ("1'b0", "1'b1"):
            return "constant", net, None, inversions
        driver = module.drivers.get(net)
        if driver is None:
            return "nothing", net, None, inversions
        instance_name, pin = driver
        if instance_name == "port":
            return "port", pin, None, inversions
        cell, pins = module.instances[instance_name]
        kind = kind_of(cell)
        if kind not in ("buffer", "inverter"):
            return kind, "%s/%s (%s)" % (instance_name, pin, base(cell)), (instance_name, pin), inversions
        inversions += kind == "inverter"
        net = pins["A"][0]


# Value of a source with scan_en held at 0, or None for any other source.
def held_value(kind, name, inversions):
    values = {"constant": name == "1'b1", "tie 0": 0, "tie 1": 1}
    if kind == "port" and name == "scan_en":
        return inversions % 2
    if kind in values:
        return int(values[kind]) ^ (inversions % 2)
    return None


before = len(failures)
checked = 0
tied = 0
for module in (top, partition):
    for instance_name, (cell, pins) in module.instances.items():
        if kind_of(cell) != "scan flop":
            continue
        checked += 1
        kind, name, driver, inversions = source(module, pins["SE"][0])
        tied += kind != "port"
        if held_value(kind, name, inversions) != 0:
            fail("%s%s/SE is driven by %s %s with %d inversions, so scan_en at 0 does not hold it at 0" %
                 ("sbuf_slice " if module is partition else "", instance_name, kind, name, inversions))
for instance_name in sorted(partitions):
    kind, name, driver, inversions = source(top, pin_net(top, instance_name, "scan_en"))
    if held_value(kind, name, inversions) != 0:
        fail("%s/scan_en is driven by %s %s with %d inversions" % (instance_name, kind, name, inversions))
if len(failures) == before:
    print("pass  scan enables: every scan flop of the top and of the partition master, %d in all, is held at 0 "
          "with scan_en at 0, %d of them by a tie" % (checked, tied))


# CHAIN CLOCKS
# Every link of a chain joins two flops of one clock, and the last scan
# port pair is the only chain on ring_clk. A partition's net is looked up
# in the instance named by where.
def clock_of(module, net, where):
    kind, name, driver, inversions = source(module, net)
    if kind == "port" and module is partition:
        return clock_of(top, pin_net(top, where, name), None)
    return name if kind == "port" else "%s %s" % (kind, name)


clock_cache = {}


def flop_clock(module, instance_name, where):
    key = (module.name, instance_name, where)
    if key not in clock_cache:
        clock_cache[key] = clock_of(module, module.instances[instance_name][1]["CLK"][0], where)
    return clock_cache[key]


def feeder_clock(module, net, where):
    kind, name, driver, inversions = source(module, net)
    if kind == "port":
        if module is top:
            return name
        return feeder_clock(top, pin_net(top, where, name), None)
    if kind in ("constant", "tie 0", "tie 1"):
        return "tied"
    if kind == "scan flop":
        return flop_clock(module, driver[0], where)
    if kind == "module":
        return feeder_clock(modules[module.instances[driver[0]][0]], driver[1], driver[0])
    return "%s %s" % (kind, name)


before = len(failures)
mixed = []
links = 0
port_clocks = defaultdict(set)
for module, where in [(top, None)] + [(partition, name) for name in sorted(partitions)]:
    for instance_name, (cell, pins) in module.instances.items():
        if kind_of(cell) != "scan flop":
            continue
        clock = flop_clock(module, instance_name, where)
        feeder = feeder_clock(module, pins["SI"][0], where)
        if re.fullmatch(r"scan_in\[\d+\]", feeder):
            port_clocks[feeder].add(clock)
            continue
        if feeder == "tied":
            continue
        links += 1
        if feeder != clock:
            mixed.append("%s%s (%s from %s)" % (where + "/" if where else "", instance_name, clock, feeder))
for port in top.ports:
    if re.fullmatch(r"scan_out\[\d+\]", port):
        port_clocks[port].add(feeder_clock(top, port, None))
if mixed:
    fail("%d scan inputs take a flop of another clock: %s" % (len(mixed), listing(mixed)))
last = len(scan_inputs) - 1
wrong = []
for port, clocks in sorted(port_clocks.items()):
    expected = "ring_clk" if int(port.split("[")[1][:-1]) == last else "core_clk"
    if clocks != {expected}:
        wrong.append("%s on %s" % (port, ", ".join(sorted(clocks))))
if len(port_clocks) != 2 * len(scan_inputs):
    fail("%d of %d scan ports lead to a chain" % (len(port_clocks), 2 * len(scan_inputs)))
if wrong:
    fail("scan ports on another clock than expected (scan_in[%d] and scan_out[%d] on ring_clk, the rest on "
         "core_clk): %s" % (last, last, listing(wrong)))
if len(failures) == before:
    print("pass  chain clocks: none of %d chain links joins two clocks, scan_in[%d] and scan_out[%d] are on "
          "ring_clk and the other %d scan ports on core_clk" % (links, last, last, len(port_clocks) - 2))
finish()
