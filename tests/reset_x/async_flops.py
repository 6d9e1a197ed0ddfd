"""List the flops of gate netlists that take an asynchronous clear or set, and hold them to a list."""
import argparse
import collections
import fnmatch
import re
import sys

ASYNC_PIN = re.compile(r"^(RESET|SET|CLR|PRE)N?$")
DATA_PINS = {"CLK", "D", "SE", "SI"}
STORAGE_OUTPUTS = {"Q", "QN"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(^|\s)//[^\n]*", r"\1", text)


def regular_cell(name):
    return re.sub(r"(_ASAP7_75t_)S?L$", r"\1R", name)


# CELL MODELS
# Port directions by cell, from the kit's behavioural models
def read_models(files):
    cells = {}
    for file in files:
        text = strip_comments(open(file).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\b([^;]*);", match.group(3), re.M):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", names)
                for name in re.findall(r"\w+", names):
                    directions[name] = kind
            cells[match.group(1)] = directions
    if not cells:
        raise NetlistError("no cell models read")
    return cells


# NETLISTS
STATEMENT_FORMS = [
    ("port", re.compile(r"^(input|output|inout|wire|supply0|supply1)\b", re.S)),
    ("assign", re.compile(r"^assign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*(\S+(?:\s*\[[^\]]*\])?)$", re.S)),
    ("instance", re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", re.S)),
]
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def net_name(text):
    return re.sub(r"\s+", "", text)


def read_netlist(file):
    text = strip_comments(open(file).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        instances = []
        assigns = []
        for number, statement in enumerate(body.split(";")):
            statement = statement.strip()
            if not statement:
                continue
            for form, pattern in STATEMENT_FORMS:
                parsed = pattern.match(statement)
                if parsed:
                    break
            else:
                raise NetlistError(f"{file}: module {name}: statement {number + 1} not understood: {statement[:120]}")
            if form == "assign":
                assigns.append((net_name(parsed.group(1)), net_name(parsed.group(2))))
            elif form == "instance":
                cell, instance, connection_text = parsed.groups()
                pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connection_text)}
                if CONNECTION.sub("", connection_text).replace(",", "").strip():
                    raise NetlistError(f"{file}: {instance}: connections not understood: {connection_text[:120]}")
                instances.append((cell, instance.lstrip("\\"), pins))
        modules[name] = (instances, assigns)
    if not modules:
        raise NetlistError(f"{file}: no module")
    return modules


# CONSTANT NETS
# Tie cells, buffers and inverters after them, and plain assigns
def constant_nets(instances, assigns, models):
    constant = {"1'b1": 1, "1'h1": 1, "1'b0": 0, "1'h0": 0}
    steps = []
    for cell, _, pins in instances:
        base = regular_cell(cell)
        if base.startswith("TIEHI") and "H" in pins:
            constant[pins["H"]] = 1
        elif base.startswith("TIELO") and "L" in pins:
            constant[pins["L"]] = 0
        elif re.match(r"(BUF|HB)", base) and {"A", "Y"} <= pins.keys():
            steps.append((pins["A"], pins["Y"], 0))
        elif re.match(r"(INV|CKINV)", base) and {"A", "Y"} <= pins.keys():
            steps.append((pins["A"], pins["Y"], 1))
    steps += [(source, target, 0) for target, source in assigns]
    changed = True
    while changed:
        changed = False
        for source, target, invert in steps:
            if source in constant and target not in constant:
                constant[target] = constant[source] ^ invert
                changed = True
    return constant


def register_name(instance):
    return instance.split("$", 1)[0]


def unit_of(register):
    return register.split(".", 1)[0] if "." in register else "(top level)"


def list_flops(name, instances, assigns, models, defined, macros):
    constant = constant_nets(instances, assigns, models)
    flops = {}
    for cell, instance, pins in instances:
        if cell in defined or any(fnmatch.fnmatchcase(cell, macro) for macro in macros):
            continue
        directions = models.get(regular_cell(cell))
        if directions is None:
            raise NetlistError(f"{name}: {instance}: no model, netlist or macro for cell {cell}")
        outputs = {pin for pin, kind in directions.items() if kind == "output"}
        if "CLK" not in directions or not outputs & STORAGE_OUTPUTS:
            continue
        controls = []
        for pin, kind in directions.items():
            if kind != "input" or pin in DATA_PINS:
                continue
            if not ASYNC_PIN.match(pin):
                raise NetlistError(f"{name}: {instance}: pin {pin} of {cell} is neither data, clock nor an asynchronous control")
            inactive = 1 if pin.endswith("N") else 0
            net = pins.get(pin)
            if net is None or constant.get(net) != inactive:
                controls.append(("set" if pin.startswith(("SET", "PRE")) else "clear") + f" on {pin} ({net or 'open'})")
        flops[register_name(instance)] = controls
    return flops


def compact(registers):
    """Bits of one register as name[low:high] where they run without a gap"""
    buses = collections.OrderedDict()
    for register in sorted(registers):
        match = re.match(r"^(.*)\[(\d+)\]$", register)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(register, [])
    words = []
    for base, bits in buses.items():
        bits.sort()
        if not bits:
            words.append(base)
        elif bits == list(range(bits[0], bits[-1] + 1)) and len(bits) > 1:
            words.append(f"{base}[{bits[0]}:{bits[-1]}]")
        else:
            words += [f"{base}[{bit}]" for bit in bits]
    return words


# REQUIRED LIST
def read_required(file):
    rows = []
    for number, line in enumerate(open(file), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or not words[2].isdigit():
            raise NetlistError(f"{file}:{number}: expected MODULE REGISTERS COUNT, found '{line}'")
        rows.append((words[0], words[1], int(words[2]), number))
    if not rows:
        raise NetlistError(f"{file}: no rows")
    return rows


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="cell name pattern of a macro")
    parser.add_argument("--required", required=True, help="MODULE REGISTERS COUNT rows")
    args = parser.parse_args()

    try:
        models = read_models(args.models)
        modules = {}
        for file in args.netlists:
            modules.update(read_netlist(file))
        required = read_required(args.required)
        listed = {}
        for name, (instances, assigns) in modules.items():
            listed[name] = list_flops(name, instances, assigns, models, set(modules), args.macro)
    except (NetlistError, OSError) as error:
        print(f"ASYNC FLOPS FAIL: {error}")
        return 1

    # LISTING
    for name, flops in listed.items():
        asynchronous = {register: controls for register, controls in flops.items() if controls}
        units = collections.defaultdict(list)
        for register in asynchronous:
            units[unit_of(register)].append(register)
        print(f"{name}: {len(asynchronous)} of {len(flops)} flops with an asynchronous clear or set, in {len(units)} units")
        for unit in sorted(units):
            inside = [register[len(unit) + 1:] if "." in register else register for register in units[unit]]
            print(f"  {unit} ({len(inside)}): {' '.join(compact(inside))}")
        for register in sorted(asynchronous):
            print(f"    {register}: {', '.join(asynchronous[register])}")

    # COMPARISON
    problems = []
    covered = collections.defaultdict(set)
    for module, pattern, count, number in required:
        if module not in listed:
            problems.append(f"{args.required}:{number}: no netlist holds module {module}")
            continue
        regex = pattern_regex(pattern)
        matching = [register for register in listed[module] if regex.match(register)]
        asynchronous = [register for register in matching if listed[module][register]]
        covered[module].update(asynchronous)
        if len(asynchronous) != count:
            problems.append(f"{module}: {pattern}: {len(asynchronous)} flops with an asynchronous clear or set, {count} required")
        for register in sorted(set(matching) - set(asynchronous)):
            problems.append(f"{module}: {register} has no asynchronous clear or set, but {pattern} requires one")
    for module, flops in listed.items():
        for register in sorted(flops):
            if flops[register] and register not in covered[module]:
                problems.append(f"{module}: {register} has an asynchronous {flops[register][0]} and is not in the list")

    for problem in problems:
        print(f"ERROR: {problem}")
    summary = ", ".join(f"{name} {sum(1 for controls in flops.values() if controls)}" for name, flops in listed.items())
    if problems:
        print(f"ASYNC FLOPS FAIL: {len(problems)} differences from {args.required} ({summary})")
        return 1
    print(f"ASYNC FLOPS PASS: {summary} flops with an asynchronous clear or set, each as {args.required} requires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
